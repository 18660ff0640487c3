# Scan enable tree
# scan_en reaches the test enable of every scan flop and clock gate, about 8,000 pins. Left to the electrical
# repair it grew a chain of up to 24 buffers and inverters, which the setup repair then rebuilt although the net
# has some 15 ns to spare (release 3.0). Here the pins are split across the longer side of their box into two
# parts, each a whole number of groups of eight where it can be, until eight or fewer remain. Each group gets a
# buffer at its centre, and the buffers are grouped the same way up to the port buffer. Timing repair leaves the
# tree alone (post_cts.tcl).
set block [ord::get_db_block]
set port_net [[$block findBTerm scan_en] getNet]

# The port buffer drives the tree, and the spare flops that were tied to the port net join it.
set scan_enable $port_net
set loads {}
foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[string match input* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set scan_enable [[$inst findITerm X] getNet]
    } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
    }
}
if {$scan_enable ne $port_net} {
    foreach iterm [$scan_enable getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
}
set fanout_limit 8
set masters [list [[ord::get_db] findMaster sg13g2_buf_1] [[ord::get_db] findMaster sg13g2_buf_4] \
    [[ord::get_db] findMaster sg13g2_buf_8]]

proc split_groups {points limit} {
    if {[llength $points] <= $limit} { return [list $points] }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $points]
    set groups [expr {([llength $sorted] + $limit - 1) / $limit}]
    set half [expr {$groups / 2 * $limit}]
    concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_groups [lrange $sorted $half end] $limit]
}

# Loads with their places
set points {}
foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { utl::error FLW 975 "[[$iterm getInst] getName] has no placed scan enable pin" }
    lappend points [list $iterm $x $y]
}
if {[llength $points] < 1000} { utl::error FLW 976 "scan_en reaches only [llength $points] pins" }

# Levels of buffers up to the port
set level 0
set built 0
while {[llength $points] > $fanout_limit} {
    incr level
    set master [lindex $masters [expr {min($level, 3) - 1}]]
    set next {}
    set index 0
    foreach group [split_groups $points $fanout_limit] {
        incr index
        set buffer [odb::dbInst_create $block $master scan_enable_buffer_${level}_$index]
        set net [odb::dbNet_create $block scan_enable_net_${level}_$index]
        [$buffer findITerm X] connect $net
        set sum_x 0
        set sum_y 0
        foreach point $group {
            lassign $point iterm x y
            $iterm disconnect
            $iterm connect $net
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend next [list [$buffer findITerm A] $x $y]
        incr built
    }
    set points $next
}
foreach point $points {
    [lindex $point 0] connect $scan_enable
}

# Supplies of the new buffers, by the grid's global connections
global_connect
utl::info FLW 977 "scan_en tree: $built buffers in $level levels"
