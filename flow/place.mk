# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SETTINGS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SETTINGS)/place_global.tcl
# Test multiplexers where global placement leaves them (0), beside their clock pins (pins), or at the centroid
# of their sinks (sinks)
export CLOCK_MUX_PLAN ?= 0
export PRE_IO_PLACEMENT_TCL = $(FLOW_SETTINGS)/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4
