# Scan flops in place of the plain ones
# This runs before the power grid, because the flow's own scan replacement crashes on a built grid.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_masters {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# The scan twin has two more pins, so each flop is built anew under its own name with the same connections.
set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_masters $plain]} continue
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend connections [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_masters $plain]] $name]
    foreach {pin net} $connections {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    incr swapped
}
utl::info FLW 902 "$swapped flops swapped for scan flops"

# Test enable of the inferred clock gates
# Synthesis ties the test enable of the clock gates that it infers low. In shift mode each must pass the clock, so
# it joins scan_en, as the gates that the RTL places do.
set joined 0
set emptied {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set test_enable [$inst findITerm SCE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable} continue
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr joined
    if {$net ne "NULL" && $net ni $emptied} { lappend emptied $net }
}

# Ties left without a load
foreach net $emptied {
    if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} continue
    set driver [[lindex [$net getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
    odb::dbNet_destroy $net
}
utl::info FLW 903 "$joined inferred clock gates take scan_en as test enable"
