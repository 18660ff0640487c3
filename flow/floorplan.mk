# Floorplan
# Outline of release 3.0, derived by flow/floorplan.py from its synthesis at 6.25 ns: the core for 56% at 3:2
# would need a die of 2,904,644 um2, so the largest 3:2 core within the die limit is taken. The script checks
# after each synthesis that the synthesized area still fills it at 56% +/- 1%.
export DIE_AREA = 0 0 1368.00 2026.08
export CORE_AREA = 25.44 26.46 1342.56 1999.62

export MAKE_TRACKS = $(FLOW_SETTINGS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SETTINGS)/route_layers.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SETTINGS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SETTINGS)/macro_place.tcl
export TAPCELL_TCL = $(FLOW_SETTINGS)/rows.tcl
export POST_TAPCELL_TCL = $(FLOW_SETTINGS)/read_flops.tcl
export PDN_TCL = $(FLOW_SETTINGS)/pdn.tcl
export MACRO_HALO = 6
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
