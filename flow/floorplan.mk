# Floorplan
# The outline comes from the synthesized area (floorplan.py), written into the build folder.
include $(FLOW_BUILD)/floorplan_size.mk

export MAKE_TRACKS = $(FLOW_SETTINGS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SETTINGS)/route_layers.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SETTINGS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SETTINGS)/macro_place.tcl
export TAPCELL_TCL = $(FLOW_SETTINGS)/rows.tcl
export PDN_TCL = $(FLOW_SETTINGS)/pdn.tcl
export MACRO_HALO = 6
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
