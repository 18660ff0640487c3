# Terms between the clock report's core_clk mean register arrival and the sign-off command's
# The clock report measures from an ideal edge at the pin, on the flow's nominal SPEF, without derate. The sign-off
# times with a driving cell at every input, its own extraction of the corner and the constraints' derates. This
# script adds those terms one at a time, at one corner in a session of its own, and prints the mean of the latest
# rising arrival over the core_clk register clock pins after each.
# Environment: TERMS_DEF, TERMS_NOMINAL_SPEF, TERMS_CORNER_SPEF, TERMS_CELLS_LIB, TERMS_SRAM_LIBS, FLOW_HOME, PDK_ROOT
proc fail {message} { puts "clock_arrival_terms: cannot complete: $message"; exit 2 }
foreach name {TERMS_DEF TERMS_NOMINAL_SPEF TERMS_CORNER_SPEF TERMS_CELLS_LIB TERMS_SRAM_LIBS FLOW_HOME PDK_ROOT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach file [concat $::env(TERMS_DEF) $::env(TERMS_NOMINAL_SPEF) $::env(TERMS_CORNER_SPEF) $::env(TERMS_CELLS_LIB) $::env(TERMS_SRAM_LIBS)] {
    if {![file exists $file]} { fail "missing file $file" }
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $::env(TERMS_CELLS_LIB)
foreach lib $::env(TERMS_SRAM_LIBS) { read_liberty $lib }
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob $sram_dir/lef/RM_IHPSG13_*_c2_bm_bist.lef] { read_lef $lef }
read_def $::env(TERMS_DEF)
create_clock -name core_clk -period 7.142 [get_ports core_clk]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]

proc mean_arrival {} {
    sta::find_timing
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins] {
        set cell [get_property [$pin instance] ref_name]
        if {[string match RM_IHPSG13_* $cell] || [string match sg13g2_slgcp* $cell]} continue
        set vertex [lindex [$pin vertices] 0]
        set latest ""
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            set fields [split [$path tag]]
            if {[llength $fields] < 5 || [lindex $fields 3] ne "core_clk" || [lindex $fields 4] ne "^"} continue
            if {![string match ^* [lindex $fields 2]]} continue
            set arrival [$path arrival]
            if {$latest eq "" || $arrival > $latest} { set latest $arrival }
        }
        $paths finish
        if {$latest eq ""} { fail "[get_full_name $pin] has no core_clk arrival" }
        set sum [expr {$sum + $latest}]
        incr count
    }
    if {!$count} { fail "core_clk reaches no register" }
    return [list $count [expr {$sum / $count * 1e9}]]
}

proc step {label} {
    lassign [mean_arrival] count mean
    puts [format "TERMS %-58s %5d registers  mean %.3f ns" $label $count $mean]
}
read_spef $::env(TERMS_NOMINAL_SPEF)
step "nominal SPEF, ideal edge at the pin, no derate"
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports core_clk]
step "+ sg13g2_buf_4 driving the pin"
read_spef $::env(TERMS_CORNER_SPEF)
step "+ the sign-off's extraction of the corner"
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
step "+ 5% late derate"
