# Floorplan
# Outline of the frozen RTL at the starting utilization of 56% and 3:2. flow/floorplan.py checks after each
# synthesis that the synthesized area still fills it within one point.
export DIE_AREA = 0 0 1386.24 2056.32
export CORE_AREA = 25.44 26.46 1360.80 2029.86

export MAKE_TRACKS = $(FLOW_SETTINGS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SETTINGS)/route_layers.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SETTINGS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SETTINGS)/macro_place.tcl
export TAPCELL_TCL = $(FLOW_SETTINGS)/rows.tcl
export POST_TAPCELL_TCL = $(FLOW_SETTINGS)/read_flops.tcl
export PDN_TCL = $(FLOW_SETTINGS)/pdn.tcl
export MACRO_HALO = 6
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
