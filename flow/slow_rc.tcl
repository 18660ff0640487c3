# Signal wire capacitance of the sign-off's slow corner for the flow's timing repairs
# The kit's wire values are nominal, and sign-off times the slow corner with 12% more wire capacitance. Repair that
# reads the nominal values left long wires short of sign-off (the core reset's wire to an SRAM read flop, the LMS
# write-back of an inner channel, an SRAM address pin's slew), so the signal layers' capacitance is scaled here
# ahead of each setup repair. Clock wires and vias keep the kit's values.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set scaled 0
while {[gets $rc_file line] >= 0} {
    if {[regexp {^set_layer_rc -layer (Metal[2-5]) -resistance (\S+) -capacitance (\S+)} $line -> layer ohms farads]} {
        set_layer_rc -layer $layer -resistance $ohms -capacitance [expr {$farads * 1.12}]
        incr scaled
    } elseif {[regexp {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $line -> ohms farads]} {
        set_wire_rc -signal -resistance $ohms -capacitance [expr {$farads * 1.12}]
        incr scaled
    }
}
close $rc_file
if {$scaled != 5} {
    utl::error FLW 937 "expected five signal wire values in the kit's setRC.tcl, found $scaled"
}
