# Endpoints of one stage within a window of their check, with their start points, setup at the slow corner and
# hold at the fast one
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
if {![string match {[23]_*} $::env(REPORT_STAGE)]} {
    set_propagated_clock [all_clocks]
}
if {$::env(REPORT_ROUTED) == 1} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

proc point_name {pin} {
    if {[catch {get_full_name $pin} name]} { return "?" }
    return $name
}

proc clock_name {clock} {
    if {$clock eq "" || [catch {get_name $clock} name]} { return "none" }
    return $name
}

set out [open $::env(CLASSES_OUT) w]
puts $out "check\tcorner\tslack\tstart_clock\tend_clock\tstart\tend"
foreach {check corner delay} {setup slow max hold fast min} {
    set paths [find_timing_paths -path_delay $delay -scene $corner -group_path_count 200000 -endpoint_path_count 1 \
                   -slack_max [expr {$check eq "setup" ? $::env(CLASSES_SETUP_WINDOW) : $::env(CLASSES_HOLD_WINDOW)}]]
    puts "path_classes: [llength $paths] $check paths"
    foreach path $paths {
        puts $out [join [list $check $corner [format %.4f [get_property $path slack]] \
            [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]] \
            [point_name [get_property $path startpoint]] [point_name [get_property $path endpoint]]] "\t"]
    }
}
close $out
