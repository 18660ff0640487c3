# ADC capture flops at their pins
# The capture flops and their reset gates are held in the row of their own pin, at the core's west edge, through
# global placement. Left to the placer they followed the FIFOs up to 1.1 mm into the die, and once the pins were
# spread at a row pitch, that wire took 0.48 ns at the fast corner and the ADC window's setup failed there.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# The gates from a pin's net to the first flop, at most three deep
proc capture_path {net {depth 3}} {
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[string match sg13g2_*dfrbp* [[$inst getMaster] getName]]} {
            return [list $inst]
        }
        if {$depth == 0} continue
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            set rest [capture_path [$output getNet] [expr {$depth - 1}]]
            if {[llength $rest]} { return [linsert $rest 0 $inst] }
        }
    }
    return {}
}

set held 0
foreach bterm [$block getBTerms] {
    if {![string match {adc_data*} [$bterm getName]]} continue
    set cells [capture_path [$bterm getNet]]
    if {![llength $cells] || ![string match u_adc_capture.* [[lindex $cells end] getName]]} {
        utl::error FLW 972 "no capture flop found behind [$bterm getName]"
    }
    set pin [$bterm getBBox]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set row_y [expr {[$core yMin] + int(double($pin_y - [$core yMin]) / $row_height) * $row_height}]
    set x [$core xMin]
    foreach cell $cells {
        $cell setLocation $x $row_y
        $cell setPlacementStatus FIRM
        set x [expr {$x + [[$cell getMaster] getWidth] + 2 * $site_width}]
        incr held
    }
}
utl::info FLW 973 "$held ADC capture cells held at their pins"
