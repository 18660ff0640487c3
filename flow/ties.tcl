# Shared ties at the SRAM pins
# Electrical repair merges tie cells that serve neighbouring cell pins, but it gives each constant SRAM pin (the
# BIST inputs, masks and the second port's unused pins) a tie of its own, 1,310 cells in release 3.0. Here the ties
# of one macro and one value are merged in runs of up to eight pins (the fanout limit) within 40 um along its pin
# edge, and the kept tie moves to the middle of its run. Its net is dont_touch, since the repair splits it again
# otherwise.
set block [ord::get_db_block]
set fanout_limit 8
set span [expr {40 * [$block getDbUnitsPerMicron]}]
set tie_masters {sg13g2_tiehi sg13g2_tielo}

# Ties whose loads are pins of one macro
set runs [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $tie_masters} continue
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set macro ""
    set pins {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $output} continue
        set load [$iterm getInst]
        if {![[$load getMaster] isBlock] || ($macro ne "" && $load ne $macro)} {
            set macro ""
            break
        }
        set macro $load
        lassign [$iterm getAvgXY] found x y
        if {!$found} { utl::error FLW 970 "[$load getName]/[[$iterm getMTerm] getName] has no pin shape" }
        lappend pins [list $x $iterm]
    }
    if {$macro eq ""} continue
    dict lappend runs "[$macro getName] $master" {*}[lmap pin $pins {list {*}$pin $inst}]
}

# Merge each macro's ties in runs along the edge
set removed 0
set kept 0
dict for {key pins} $runs {
    set pins [lsort -integer -index 0 $pins]
    set runs_here {}
    set run {}
    foreach pin $pins {
        if {[llength $run] && ([llength $run] >= $fanout_limit || [lindex $pin 0] - [lindex $run 0 0] > $span)} {
            lappend runs_here $run
            set run {}
        }
        lappend run $pin
    }
    if {[llength $run]} { lappend runs_here $run }
    foreach run $runs_here {
        lassign [lindex $run 0] first_x first_iterm tie
        set net [[lindex [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
        set sum 0
        foreach pin $run {
            lassign $pin x iterm other
            incr sum $x
            if {$other eq $tie} continue
            set other_net [$iterm getNet]
            $iterm disconnect
            $iterm connect $net
            if {[llength [$other_net getITerms]] == 1} {
                odb::dbInst_destroy $other
                odb::dbNet_destroy $other_net
                incr removed
            }
        }
        $net setDoNotTouch 1
        set location [$tie getLocation]
        $tie setLocation [expr {$sum / [llength $run]}] [lindex $location 1]
        incr kept
    }
}
utl::info FLW 971 "SRAM pin ties: $kept kept, $removed merged into them"
