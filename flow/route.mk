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
