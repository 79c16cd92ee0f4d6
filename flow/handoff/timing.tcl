# Timing of one level in the mode SIGNOFF_MODE at one corner

source [file join [file dirname [info script]] open.tcl]

# Kit views with the sequential cells of the flat timing check, whose clock
# gates pass a clock edge also while shift mode holds their test enable at 1
set lib_dir $::env(HANDOFF_LIB_DIR)

set mode $::env(SIGNOFF_MODE)
set corner $::env(FLOW_CORNER)
set report_dir [file join $handoff_dir timing $design_name ${mode}_$corner]
file mkdir $report_dir

open_final [list $corner]
read_final_constraints $sdc_file [list $corner]
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# Worst paths
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > [file join $report_dir setup.rpt]
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > [file join $report_dir hold.rpt]
check_setup -verbose > [file join $report_dir check_setup.rpt]

# Summary
proc ps {seconds} {
    format %.1f [sta::time_sta_ui $seconds]
}

proc failing_endpoints {side} {
    set count 0
    foreach end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
        incr count
    }
    return $count
}

set figures [list \
    level $design_name mode $mode corner $corner \
    setup_wns_ps [ps [sta::worst_slack_cmd max]] \
    setup_tns_ps [ps [sta::total_negative_slack_cmd max]] \
    setup_failing_endpoints [failing_endpoints max] \
    hold_wns_ps [ps [sta::worst_slack_cmd min]] \
    hold_tns_ps [ps [sta::total_negative_slack_cmd min]] \
    hold_failing_endpoints [failing_endpoints min]]

# Clock latency at the registers, midway between early and late arrival
proc midway_arrival {pin} {
    return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
}

foreach clock [all_clocks] {
    set latencies {}
    foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $clock] {
        if {[get_property [get_cells -of_objects $pin] is_macro]} continue
        lappend latencies [midway_arrival $pin]
    }
    if {![llength $latencies]} continue
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    lappend figures [get_name $clock]_latency_ps [format %.1f $mean] \
        [get_name $clock]_latency_spread_ps [format %.1f [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}]]
}

# Clock arrival at the partitions' clock pins, the same midway point
set partition_arrivals {}
foreach partition [get_cells -quiet -filter "ref_name == fec_decoder" *] {
    set arrival [midway_arrival [get_pins [get_full_name $partition]/core_clk]]
    lappend partition_arrivals $arrival
    lappend figures [get_full_name $partition]_core_clk_ps [format %.1f $arrival]
}
if {$design_name eq "cinclodes_fec"} {
    if {[llength $partition_arrivals] != 4} {
        error "found [llength $partition_arrivals] of the 4 partition clock pins"
    }
    lappend figures partition_core_clk_spread_ps \
        [format %.1f [expr {[tcl::mathfunc::max {*}$partition_arrivals] - [tcl::mathfunc::min {*}$partition_arrivals]}]]
}

set out [open [file join $report_dir figures.txt] w]
foreach {name value} $figures {
    puts $out "$name $value"
}
close $out
