# Floorplan
# Outline derived by flow/floorplan.py from the synthesis of the mended RTL at 6.25 ns: the 3:2 core that the
# synthesized area, spares included, fills at 56%, a die of 2,791,781 um2 within the die limit of 2,800,000 um2.
# The script checks after each synthesis that the synthesized area still fills it at 56.0 to 56.5%.
export DIE_AREA = 0 0 1372.80 2033.64
export CORE_AREA = 25.44 26.46 1347.36 2007.18

export MAKE_TRACKS = $(FLOW_SETTINGS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SETTINGS)/route_layers.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SETTINGS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SETTINGS)/macro_place.tcl
export TAPCELL_TCL = $(FLOW_SETTINGS)/rows.tcl
export POST_TAPCELL_TCL = $(FLOW_SETTINGS)/read_flops.tcl
export PDN_TCL = $(FLOW_SETTINGS)/pdn.tcl
export MACRO_HALO = 6
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
