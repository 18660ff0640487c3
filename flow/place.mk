# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SETTINGS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SETTINGS)/place_global.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SETTINGS)/adc_flops.tcl
export POST_RESIZE_TCL = $(FLOW_SETTINGS)/ties.tcl
# Test multiplexers where global placement leaves them (0), beside their clock pins (pins), or at the centroid
# of their sinks (sinks)
export CLOCK_MUX_PLAN ?= 0
export PRE_IO_PLACEMENT_TCL = $(FLOW_SETTINGS)/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4

# Electrical repair at placement and global route
# Repair keeps 15% of every slew and capacitance limit free, because sign-off's slow corner carries 12% more wire
# capacitance than the flow's estimates. Without it an SRAM address pin of run r43 had 0.64 ns of slew at sign-off's
# corner against its limit of 0.595 ns, which the ECO stage did not mend.
export SLEW_MARGIN = 15
export CAP_MARGIN = 15
