# Clock multiplexer with a slow select net, timing model against flat timing
# CLOCK_MUX_SETUP is held (select held at 0) or free (scan clock arc disabled); CLOCK_MUX_MODEL reads another timer's model.
set liberty $::env(CLOCK_MUX_LIBERTY)
set setup [expr {[info exists ::env(CLOCK_MUX_SETUP)] ? $::env(CLOCK_MUX_SETUP) : "free"}]
set bound [expr {[info exists ::env(CLOCK_MUX_BOUND)] ? $::env(CLOCK_MUX_BOUND) : 2.0}]
set work [expr {[info exists ::env(CLOCK_MUX_WORK)] ? $::env(CLOCK_MUX_WORK) : "."}]
set here [file dirname [file normalize [info script]]]
set period 10.0

proc constrain {setup clock_port output_port input_port} {
    global period
    create_clock -name functional -period $period [get_ports $clock_port]
    set_propagated_clock [all_clocks]
    set_input_delay 0 -clock functional [get_ports $input_port]
    set_output_delay 0 -clock functional [get_ports $output_port]
    set_load 0.020 [get_ports $output_port]
    if {$setup eq "held"} {
        set_case_analysis 0 [get_ports test_mode]
    }
}

proc clock_to_output {port} {
    global period
    set path [lindex [find_timing_paths -to [get_ports $port] -path_delay max] 0]
    return [expr {$period - [get_property $path slack]}]
}

# Flat
read_lef $::env(CLOCK_MUX_TECH_LEF)
read_lef $::env(CLOCK_MUX_CELL_LEF)
read_liberty $liberty
read_verilog $here/clock_mux_select.v
link_design clock_mux_select

# Select net as test_mode's in the block (0.117 pF on a sg13g2_buf_1, run r33 slow SPEF)
set_load 0.117 [get_nets select]
constrain $setup functional_clock data_out data_in
if {$setup eq "free"} {
    set_disable_timing -from A1 -to X [get_cells u_clock_mux]
}

report_checks -path_delay max -to [get_ports data_out] -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 4
set flat [clock_to_output data_out]
set select_slew [get_property [get_pins u_clock_mux/S] slew_max_rise]
set muxed_slew [get_property [get_pins u_clock_mux/X] slew_max_rise]

# Model, read back into a top of one instance
if {[info exists ::env(CLOCK_MUX_MODEL)] && $::env(CLOCK_MUX_MODEL) ne ""} {
    set model $::env(CLOCK_MUX_MODEL)
} else {
    set model $work/clock_mux_select_$setup.lib
    write_timing_model -library_name clock_mux_select_model -cell_name clock_mux_select_model $model
}
read_liberty $model

# OpenROAD links only cells with a LEF master, so the model gets a plain one
set ports {functional_clock input scan_clock input test_mode input data_in input data_out output}
set abstract $work/clock_mux_select_model.lef
set file [open $abstract w]
puts $file "VERSION 5.8 ;\nMACRO clock_mux_select_model\n  CLASS BLOCK ;\n  SIZE 20 BY 20 ;"
set y 1
foreach {port direction} $ports {
    puts $file "  PIN $port\n    DIRECTION [string toupper $direction] ;\n    PORT\n      LAYER Metal2 ;"
    puts $file "        RECT 0 $y 0.2 [expr {$y + 0.2}] ;\n    END\n  END $port"
    incr y 2
}
puts $file "END clock_mux_select_model\nEND LIBRARY"
close $file
read_lef $abstract
set top $work/clock_mux_select_top.v
set file [open $top w]
puts $file "module clock_mux_select_top (functional_clock, scan_clock, test_mode, data_in, data_out);"
puts $file "  input functional_clock, scan_clock, test_mode, data_in;"
puts $file "  output data_out;"
puts $file "  clock_mux_select_model u_block (.functional_clock(functional_clock), .scan_clock(scan_clock),"
puts $file "    .test_mode(test_mode), .data_in(data_in), .data_out(data_out));"
puts $file "endmodule"
close $file
read_verilog $top
link_design clock_mux_select_top
constrain $setup functional_clock data_out data_in

report_checks -path_delay max -to [get_ports data_out] -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 4
set modelled [clock_to_output data_out]

# Figures
set difference [expr {($modelled - $flat) * 1000.0}]
puts [format "setup %s: select slew %.4f ns, multiplexer output slew %.4f ns" $setup $select_slew $muxed_slew]
puts [format "setup %s: clock to output flat %.4f ns, model %.4f ns, model minus flat %+.1f ps (bound %.1f ps)" \
    $setup $flat $modelled $difference $bound]
puts "setup $setup: model $model"
if {abs($difference) > $bound} {
    puts "clock_mux_select: model and flat timing differ by more than $bound ps"
    exit 1
}
puts "clock_mux_select: model within $bound ps of flat timing"
