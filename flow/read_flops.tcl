# Read flops at the SRAM pins
# Every wrapper registers its read data at once. Left to the placer, these flops follow their loads up to a
# millimetre away, so each is put in the nearest free row slot in front of its own output pin and held there
# through global placement. The read-enable gates between pin and flop follow on their own.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_HALO) * $micron)}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]

# Slots are as wide as the largest scan flop, so that repair can upsize a flop in place.
set slot_width [[[ord::get_db] findMaster sg13g2_sdfrbpq_2] getWidth]

# Input diodes
# The SRAM LEF puts the gate area of each input on Metal3 and a partial Metal2 area inside the macro, so the
# router's antenna check does not see a long Metal2 run into an input pin, which sign-off then fails (ratio 230
# against 200 on a preamble address pin in run r18). Every input driven by logic gets a diode beside its pin.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set ::tie_cells [list [lindex $::env(TIEHI_CELL_AND_PORT) 0] [lindex $::env(TIELO_CELL_AND_PORT) 0]]

proc driven_by_logic {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [expr {[[[$iterm getInst] getMaster] getName] ni $::tie_cells}]
        }
    }
    return [expr {[llength [$net getBTerms]] > 0}]
}

proc is_flop {inst} {
    string match sg13g2_*dfrbp* [[$inst getMaster] getName]
}

# The cell that drives an input pin's net and nothing but pins of that macro, or ""
proc own_driver {net macro} {
    set driver ""
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] eq "OUTPUT"} {
            set driver $inst
        } elseif {$inst ne $macro} {
            return ""
        }
    }
    if {$driver eq "" || [[$driver getMaster] getType] ne "CORE" || [[$driver getMaster] getName] in $::tie_cells} {
        return ""
    }
    return $driver
}

# Whether another macro stands in front of the pins within a channel's depth, so that the pins face an inner channel
proc faces_channel {macro} {
    set box [$macro getBBox]
    set facing_north [expr {[$macro getOrient] eq "MX"}]
    set depth [expr {200 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    foreach other [[ord::get_db_block] getInsts] {
        if {$other eq $macro || ![[$other getMaster] isBlock]} continue
        set other_box [$other getBBox]
        if {min([$box xMax], [$other_box xMax]) <= max([$box xMin], [$other_box xMin])} continue
        set gap [expr {$facing_north ? [$other_box yMin] - [$box yMax] : [$box yMin] - [$other_box yMax]}]
        if {$gap > 0 && $gap <= $depth} { return 1 }
    }
    return 0
}

# The flop that a read-data pin feeds, through at most three gates
proc read_flop {iterm} {
    set frontier [list [list [$iterm getNet] 3]]
    while {[llength $frontier]} {
        set frontier [lassign $frontier entry]
        lassign $entry net depth
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
            if {[$load getIoType] ne "INPUT"} continue
            set inst [$load getInst]
            if {[is_flop $inst]} {
                if {[[$load getMTerm] getName] eq "D"} { return $inst }
                continue
            }
            if {$depth == 0 || [[$inst getMaster] getType] ne "CORE"} continue
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT"} { lappend frontier [list [$output getNet] [expr {$depth - 1}]] }
            }
        }
    }
    return ""
}

# The row segment at height y that holds x, as rows are cut around the macros
proc row_at {y x} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x && $x < [$box xMax]} { return $row }
    }
    return ""
}

set flops 0
set diodes 0
set drivers 0
foreach macro [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$macro getMaster] getName]]} continue
    set box [$macro getBBox]

    # Pins face south in R0 and north in MX
    set facing_north [expr {[$macro getOrient] eq "MX"}]
    if {$facing_north} {
        set first_row [expr {[$core yMin] + int(ceil(double([$box yMax] + $halo - [$core yMin]) / $row_height)) * $row_height}]
        set step $row_height
    } else {
        set first_row [expr {[$core yMin] + int(floor(double([$box yMin] - $halo - [$core yMin]) / $row_height) - 1) * $row_height}]
        set step [expr {-$row_height}]
    }

    # Input drivers in front of an inner channel's pins
    # Global placement measures a net by its bounding box and does not see the macro rows, so it put the last gate
    # of a write-data bit on the far side of the neighbouring macro, right under the pin, where the route must go
    # round the whole shelf (3.9 ns of setup missed at the coefficient memory of channel 0, run r42). A gate that
    # drives only this macro's pins is therefore held in front of them too, when another macro faces them.
    set inner [faces_channel $macro]
    set placed_drivers {}

    set cells {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set pin_box [$iterm getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        if {[$iterm getIoType] eq "OUTPUT"} {
            set flop [read_flop $iterm]
            if {$flop ne ""} {
                lappend cells [list $pin_x $flop $slot_width]
                incr flops
            }
        } elseif {[driven_by_logic $net]} {
            set driver [expr {$inner ? [own_driver $net $macro] : ""}]
            set diode [odb::dbInst_create $block $diode_master sram_diode_[incr diodes]]
            [$diode findITerm A] connect $net
            lappend cells [list $pin_x $diode [$diode_master getWidth]]
            if {$driver ne "" && $driver ni $placed_drivers} {
                set width [expr {[is_flop $driver] ? $slot_width : [[$driver getMaster] getWidth]}]
                lappend cells [list $pin_x $driver $width]
                lappend placed_drivers $driver
                incr drivers
            }
        }
    }

    # Nearest row first, then the rows behind it, left to right
    set row_ends {}
    foreach entry [lsort -integer -index 0 $cells] {
        lassign $entry pin_x cell width
        set x [expr {[$core xMin] + (($pin_x - $width / 2 - [$core xMin]) / $site_width) * $site_width}]
        set best ""
        for {set row_index 0} {$row_index < 4} {incr row_index} {
            set y [expr {$first_row + $row_index * $step}]
            set end [expr {[dict exists $row_ends $y] ? [dict get $row_ends $y] : 0}]
            set row [row_at $y [expr {max($x, $end)}]]
            if {$row eq ""} continue
            set row_box [$row getBBox]
            set start [expr {max($x, [$row_box xMin], $end)}]
            if {$start + $width > [$row_box xMax]} continue
            if {$best eq "" || $start < [lindex $best 1]} { set best [list $row $start $y] }
            if {$start - $x < $slot_width} break
        }
        if {$best eq ""} {
            utl::error FLW 921 "no slot in front of [$macro getName] for [$cell getName]"
        }
        lassign $best row start y
        $cell setOrient [$row getOrient]
        $cell setLocation $start $y
        $cell setPlacementStatus FIRM
        dict set row_ends $y [expr {$start + $width}]
    }
    utl::info FLW 920 "[$macro getName]: $flops read flops and $diodes diodes so far at the pins"
}
utl::info FLW 922 "$flops read flops, $diodes input diodes and $drivers input drivers placed in front of their pins"

# Channel keep-outs
# Left open, a channel between two macro rows fills with logic from the middle band, whose nets crowd the mouth
# that the pins' own nets need. So each channel keeps only its first rows in front of the pins for the cells that
# belong there (read flops and gates, tie cells of the unused pins, hold delay cells of the inputs), and the rows
# behind them are cut. At the capture memory those cells need about 3.3 rows at full density, so four rows hold
# them with room for the clock tree's leaf buffers. Without rows the rest of the channel also has no rails, and
# so none of the rail-to-TopMetal1 via stacks that take a third of the Metal5 tracks under every strap.
set strip_rows 4
set strip [expr {$halo + $strip_rows * $row_height}]
set macros [lmap inst [$block getInsts] {expr {[string match RM_IHPSG13_* [[$inst getMaster] getName]] ? $inst : [continue]}}]

# Cut the row segments at height low to high out of x from left to right
proc cut_out {left low right high} {
    set block [ord::get_db_block]
    set cut 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $low || [$box yMax] > $high || [$box xMax] <= $left || [$box xMin] >= $right} continue
        set site [$row getSite]
        set width [$site getWidth]
        set pieces {}
        if {[$box xMin] < $left} { lappend pieces [$box xMin] [expr {($left - [$box xMin]) / $width}] }
        if {[$box xMax] > $right} {
            set start [expr {[$box xMin] + (($right - [$box xMin] + $width - 1) / $width) * $width}]
            lappend pieces $start [expr {([$box xMax] - $start) / $width}]
        }
        set name [$row getName]
        set y [$box yMin]
        set orient [$row getOrient]
        odb::dbRow_destroy $row
        set index 0
        foreach {x sites} $pieces {
            if {$sites > 0} { odb::dbRow_create $block ${name}_[incr index] $site $x $y $orient HORIZONTAL $sites $width }
        }
        incr cut
    }
    return $cut
}

set keepouts 0
foreach macro $macros {
    set box [$macro getBBox]
    set facing_north [expr {[$macro getOrient] eq "MX"}]
    foreach other $macros {
        set other_box [$other getBBox]
        set left [expr {max([$box xMin], [$other_box xMin])}]
        set right [expr {min([$box xMax], [$other_box xMax])}]
        if {$other eq $macro || $left >= $right} continue
        if {$facing_north} {
            set low [expr {[$box yMax] + $strip}]
            set high [expr {[$other_box yMin] - $halo}]
        } else {
            set low [expr {[$other_box yMax] + $halo}]
            set high [expr {[$box yMin] - $strip}]
        }
        if {$high - $low <= 0 || $high - $low > 200 * $micron} continue
        set rows [cut_out $left $low $right $high]
        incr keepouts
        utl::info FLW 924 [format "channel in front of %s: %d rows cut over %.2f um" [$macro getName] $rows [expr {($high - $low) / double($micron)}]]
    }
}
utl::info FLW 925 "$keepouts channel keep-outs"

# Streets beside the shelves
# Every channel empties through its east mouth and turns north or south right beside the macro rows that bound
# it, so a street is kept free of cells beside each stack of macros that end at one east edge, over its height
# with the channels between them. In release 3.0 it was 20 um wide. On the smaller core of release 4.0 the
# global route overflowed by 56 tracks with that (scratch f10), nearly all where the streets meet the middle band,
# and by 23 tracks with a street of 60 um and the corners below at 30% (f16).
set street [expr {60 * $micron}]
set corner_width [expr {120 * $micron}]
set corner_depth [expr {80 * $micron}]
set inner_edge [dict create north [$core yMax] south [$core yMin]]
foreach macro $macros {
    set box [$macro getBBox]
    if {[$box yMin] > ([$core yMin] + [$core yMax]) / 2} {
        dict set inner_edge north [expr {min([dict get $inner_edge north], [$box yMin])}]
    } else {
        dict set inner_edge south [expr {max([dict get $inner_edge south], [$box yMax])}]
    }
}
set columns {}
foreach macro $macros {
    set box [$macro getBBox]
    set shelf [expr {[$box yMin] > ([$core yMin] + [$core yMax]) / 2 ? "north" : "south"}]
    set key [list $shelf [$box xMax]]
    if {[dict exists $columns $key]} {
        lassign [dict get $columns $key] low high
        dict set columns $key [list [expr {min($low, [$box yMin])}] [expr {max($high, [$box yMax])}]]
    } else {
        dict set columns $key [list [$box yMin] [$box yMax]]
    }
}
dict for {key span} $columns {
    lassign $key shelf east
    lassign $span low high
    set street_box [list [expr {$east + $halo}] $low [expr {$east + $halo + $street}] $high]
    # A street that would run into a neighbouring macro's halo is left out (the capture memory beside the preamble).
    set clear 1
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$other_box xMin] - $halo < [lindex $street_box 2] && [$other_box xMax] + $halo > [lindex $street_box 0]
            && [$other_box yMin] - $halo < [lindex $street_box 3] && [$other_box yMax] + $halo > [lindex $street_box 1]} {
            set clear 0
        }
    }
    if {!$clear} continue
    set blockage [odb::dbBlockage_create $block {*}$street_box]
    $blockage setSoft
    utl::info FLW 926 [format "street beside the %s shelf at x %.2f from %.2f to %.2f um" $shelf \
                           [expr {($east + $halo) / double($micron)}] [expr {$low / double($micron)}] [expr {$high / double($micron)}]]

    # Corner of the shelf's inner edge
    # The nets of every channel of a shelf come down its street and cross the cell rows in front of the inner
    # macro's pins. Cells there are held to 30% density over 120 um on either side of the street and 80 um
    # into the band, so that their own pins take fewer of the vertical tracks that these nets need.
    if {$low != [dict get $inner_edge $shelf] && $high != [dict get $inner_edge $shelf]} continue
    set corner_box [expr {$shelf eq "north" ? \
        [list [expr {$east - $corner_width}] [expr {$low - $corner_depth}] [expr {$east + $halo + $street + $corner_width}] $low] : \
        [list [expr {$east - $corner_width}] $high [expr {$east + $halo + $street + $corner_width}] [expr {$high + $corner_depth}]]}]
    set corner [odb::dbBlockage_create $block {*}$corner_box]
    $corner setMaxDensity 30
    utl::info FLW 927 [format "30%% density at the inner corner of the %s shelf" $shelf]
}
