# Hand-off views of the final block at one corner
# Each corner runs in a session of its own. With several corners loaded, every view would get the slow corner's
# clock-to-output and hide hold misses at the top.
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set design $::env(DESIGN_NAME)

# Libraries of the corner
foreach library $::env(VIEW_LIBRARIES) {
    read_liberty $library
}
read_db $::env(VIEW_ODB)

# Parasitics
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $view_dir/${design}_$corner.spef
read_spef $view_dir/${design}_$corner.spef

# Functional constraints with the built trees
# The copy read here has no set_driving_cell, because the timing model would count that cell into every arc and
# the top brings its own drivers.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Clock multiplexers
# The model is written with test_mode free and the scan clock input of each multiplexer cut, which passes only the
# functional clock as mode func does. Held by case analysis, the select net gets no slew from this timer, while
# sign-off's timer carries its slew (0.83 ns at the slow corner on the release 1.1 layout) through the select arc
# into the late clock, so the model's cfg_clk registers came out 11 ps early. VIEW_SELECT=held keeps the older
# writing for comparison.
set select $::env(VIEW_SELECT)
set clock_muxes [get_cells -quiet {*_clock_mux.u_cell}]
if {![llength $clock_muxes]} {
    error "views: no clock multiplexer found"
}
if {$select eq "free"} {
    unset_case_analysis [get_ports test_mode]
    set_disable_timing -from A1 -to X $clock_muxes
} elseif {$select ne "held"} {
    error "views: VIEW_SELECT is '$select', not free or held"
}

# Timing model
# The library is named by grade and corner, so that an SoC flow that holds both grades can tell them apart.
write_timing_model -library_name ${design}_$::env(VIEW_GRADE)_$corner $view_dir/${design}_$corner.lib

# Abstract
# Each layer that the block uses is blocked over the whole outline, so that the SoC's router stays off it. The
# obstructions drawn from the block's own shapes left 2 to 31% of those layers open (run r17).
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
