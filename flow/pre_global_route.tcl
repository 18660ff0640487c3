# Signal layers
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Capacity
source [file join [file dirname [info script]] routing_capacity.tcl]

# Wire capacitance of the slow corner for the repairs after global routing
source [file join [file dirname [info script]] slow_rc.tcl]
foreach {layer adjustment} $::layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

