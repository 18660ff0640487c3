# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export ROUTING_LAYER_ADJUSTMENT = 0.3
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SETTINGS)/pre_global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 0
export DETAILED_ROUTE_END_ITERATION = 64
# Antenna repair after global route
# Nets into the SRAM pins run long on Metal2, so diodes go in before the detailed route.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Decoupling
# Each decap cell's capacitance in pF comes from an AC simulation of its transistors (make decap-capacitance). The
# target lies well above the 2,734 pF that the free sites held in run r20, so every gap of four sites or more gets
# a decap cell.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SETTINGS)/pre_detail_route.tcl
export DECAP_CELLS = sg13g2_decap_8 0.0355 sg13g2_decap_4 0.0179
export DECAP_TARGET_CAP = 4000
