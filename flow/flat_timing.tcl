# Flat timing of the top with its partitions, one mode and corner a session

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_dir $::env(FLAT_TOP_DIR)
set partition_dir $::env(FLAT_PARTITION_DIR)
set sdc_file $::env(FLAT_SDC)
set seq_lib_dir $::env(FLAT_SEQ_LIB_DIR)
set out_dir $::env(FLAT_OUT_DIR)
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform_dir $::env(PLATFORM_DIR)
} else {
    set platform_dir /opt/orfs/flow/platforms/asap7
}
set tag [dict get {slow SS typical TT fast FF} $corner]
file mkdir $out_dir

proc stop {message} {
    puts "FLAT FAIL: $message"
    exit 1
}

proc ps {seconds} {
    format %.1f [sta::time_sta_ui $seconds]
}

# Statistics of a list of times in ps, "-" for none
proc mean {values} {
    if {![llength $values]} {
        return -
    }
    format %.1f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc least {values} {
    expr {[llength $values] ? [format %.1f [tcl::mathfunc::min {*}$values]] : "-"}
}

proc most {values} {
    expr {[llength $values] ? [format %.1f [tcl::mathfunc::max {*}$values]] : "-"}
}

proc spread {values} {
    expr {[llength $values] ? [format %.1f [expr {[most $values] - [least $values]}]] : "-"}
}

# Inputs
set top_netlist [file join $top_dir layout final.v]
set partition_netlist [file join $partition_dir layout final.v]
set top_spef [file join $top_dir parasitics $tag.spef]
set partition_spef [file join $partition_dir parasitics $tag.spef]
foreach file [list $top_netlist $partition_netlist $top_spef $partition_spef $sdc_file] {
    if {![file readable $file]} {
        stop "cannot read $file"
    }
}

# Kit views of this corner
# sta links a hierarchy without LEF. OpenROAD needs the cells' LEF, and keeps
# the partitions as modules only with link_design -hier.
set lef_dir [file join $platform_dir lef]
set lib_dir [file join $platform_dir lib NLDM]
set with_lef [expr {[info commands read_lef] ne ""}]
if {$with_lef} {
    read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
    foreach vt {R L SL} {
        read_lef [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
    }
    read_lef [file join $lef_dir fakeregfile_64x64.lef]
    read_lef [file join $lef_dir fakeregfile_128x64.lef]
}

foreach vt {LVT RVT SLVT} {
    foreach group {AO OA SIMPLE} {
        read_liberty [file join $lib_dir asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz]
    }
    read_liberty [file join $lib_dir asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz]
    read_liberty [file join $seq_lib_dir asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib]
}
# The macros have a typical view only, which serves every corner.
read_liberty [file join $lib_dir fakeregfile_64x64.lib]
read_liberty [file join $lib_dir fakeregfile_128x64.lib]

# Netlists
# Each level is named by its parasitics, which must match its netlist.
proc spef_design {file} {
    set in [open $file]
    set design ""
    while {$design eq "" && [gets $in line] >= 0} {
        regexp {^\*DESIGN\s+"([^"]*)"} $line -> design
    }
    close $in
    return $design
}
set top_name [spef_design $top_spef]
set partition_name [spef_design $partition_spef]
read_verilog $partition_netlist
read_verilog $top_netlist
if {$with_lef} {
    link_design -hier $top_name
} else {
    link_design $top_name
}

set partitions {}
foreach instance [get_cells *] {
    if {![get_property $instance is_hierarchical]} continue
    set module [get_property $instance ref_name]
    if {$module ne $partition_name && ![string match ${partition_name}_* $module]} {
        stop "[get_full_name $instance] is a $module, not a $partition_name"
    }
    lappend partitions [get_full_name $instance]
}
if {![llength $partitions]} {
    stop "no instance of $partition_name in $top_name"
}

set unlinked {}
foreach instance [get_cells -hierarchical *] {
    if {[get_property $instance is_hierarchical]} continue
    if {[get_property $instance liberty_cell] in {"" NULL}} {
        lappend unlinked "[get_full_name $instance] ([get_property $instance ref_name])"
    }
}
if {[llength $unlinked]} {
    stop "[llength $unlinked] instances without a timing view: [lrange $unlinked 0 9]"
}

# Parasitics
proc read_parasitics {} {
    global top_spef partition_spef partitions
    read_spef $top_spef
    foreach instance $partitions {
        read_spef -path $instance $partition_spef
    }
}
read_parasitics

# A driver without parasitics fails only where its net has a load. The full
# adders' CON outputs are left open and have no wire.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
set partial 0
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) partially} $line -> count]} {
        set partial $count
        continue
    }
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [sta::find_pin $name]
    if {$pin in {"" NULL}} {
        lappend unannotated $name
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1} {
        lappend unannotated $name
    }
}
if {$partial || [llength $unannotated]} {
    stop "$partial partially and [llength $unannotated] wholly unannotated drivers with loads: [lrange $unannotated 0 9]"
}

# Constraints
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1

# The port budgets count from the mean clock arrival at the top's own
# registers, as in the top's sign-off. The SDC's helper finds the registers by
# all_registers, so the partitions' registers are hidden from it while the SDC
# is read.
set partition_patterns [lmap instance $partitions { string cat $instance /* }]
rename ::sta::all_registers ::sta::every_register
proc ::sta::all_registers {args} {
    lmap object [::sta::every_register {*}$args] {
        set name [get_full_name $object]
        set inside 0
        foreach pattern $::partition_patterns {
            if {[string match $pattern $name]} {
                set inside 1
            }
        }
        if {$inside} continue
        set object
    }
}
rename ::all_registers ::top_import_all_registers
interp alias {} ::all_registers {} ::sta::all_registers
read_sdc $sdc_file
interp alias {} ::all_registers {}
rename ::top_import_all_registers ::all_registers
rename ::sta::all_registers {}
rename ::sta::every_register ::sta::all_registers

foreach clock [all_clocks] {
    set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# The partitions' buffer macros have a typical view only. The top's SDC
# derates only its own macros, so these take the partition's doubled derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
write_sdc -no_timestamp [file join $out_dir effective.sdc]

read_parasitics

# Whole design
set setup_slack [ps [sta::worst_slack_cmd max]]
set hold_slack [ps [sta::worst_slack_cmd min]]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > [file join $out_dir setup.rpt]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > [file join $out_dir hold.rpt]
check_setup -verbose > [file join $out_dir check_setup.rpt]

# Worst path to every endpoint, by where it starts and ends: inside one
# partition, in the top, or across a partition's edge
proc region {pin} {
    set name [get_full_name $pin]
    foreach instance $::partitions {
        if {[string match $instance/* $name]} {
            return $instance
        }
    }
    return top
}

set regions [open [file join $out_dir regions.tsv] w]
puts $regions [join {check region endpoints slack_ps startpoint endpoint} \t]
set region_slack {}
foreach check {setup hold} side {max min} {
    set worst {}
    set counts {}
    foreach end [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 100000000 -endpoint_path_count 1] {
        set from [region [get_property $end startpoint]]
        set to [region [get_property $end endpoint]]
        if {$from ne $to} {
            set class across
        } elseif {$to eq "top"} {
            set class top
        } else {
            set class partition
        }
        dict incr counts $class
        if {![dict exists $worst $class]} {
            dict set worst $class $end
        }
    }
    foreach class {top partition across} {
        if {![dict exists $worst $class]} {
            dict set region_slack $check,$class -
            continue
        }
        set end [dict get $worst $class]
        set slack [format %.1f [get_property $end slack]]
        dict set region_slack $check,$class $slack
        puts $regions [join [list $check $class [dict get $counts $class] $slack \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]] \t]
    }
}
close $regions

# Boundary paths
# Each partition pin carries paths in one direction. The worst path to every
# endpoint gives the slack and the registers on each side, whose clock
# latency is taken midway between early and late, as the SDC's helper does.
proc latency {pin} {
    expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
}

proc register_clock_pin {pin} {
    if {[get_property $pin is_port]} {
        return ""
    }
    if {[get_property $pin is_register_clock]} {
        return $pin
    }
    foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
        if {[get_property $other is_register_clock]} {
            return $other
        }
    }
    return ""
}

set boundary [open [file join $out_dir boundary.tsv] w]
puts $boundary [join {instance direction check endpoints slack_ps startpoint endpoint launch_ps capture_ps skew_min_ps skew_mean_ps skew_max_ps} \t]
file delete [file join $out_dir boundary.rpt]
set boundary_setup {}
set boundary_hold {}
set top_side {}
set partition_side {}
foreach instance $partitions {
    set inputs [get_pins -filter "direction == input" $instance/*]
    set outputs [get_pins -filter "direction == output" $instance/*]
    foreach direction {in out} pins [list $inputs $outputs] {
        foreach check {setup hold} side {max min} {
            # sta frees the paths that it found once another search runs, so
            # the report comes first and the clock arrivals last.
            report_checks -path_delay $side -through $pins -format full_clock_expanded -digits 1 \
                >> [file join $out_dir boundary.rpt]
            set ends [find_timing_paths -path_delay $side -through $pins -sort_by_slack \
                -group_path_count 1000000 -endpoint_path_count 1]
            if {![llength $ends]} continue
            set worst [lindex $ends 0]
            set slack [format %.1f [get_property $worst slack]]
            set worst_start [get_full_name [get_property $worst startpoint]]
            set worst_end [get_full_name [get_property $worst endpoint]]
            set pairs {}
            foreach end $ends {
                set launch [register_clock_pin [get_property $end startpoint]]
                if {$launch eq "" || [get_property [get_property $end endpoint] is_port]} continue
                set capture [get_property $end endpoint_clock_pin]
                if {$capture in {"" NULL}} continue
                lappend pairs $launch $capture
            }

            # Clock latency on both sides
            set launches {}
            set captures {}
            set skews {}
            foreach {launch capture} $pairs {
                set launch_time [latency $launch]
                set capture_time [latency $capture]
                dict set launches [get_full_name $launch] $launch_time
                dict set captures [get_full_name $capture] $capture_time
                lappend skews [expr {$capture_time - $launch_time}]
            }
            if {$direction eq "in"} {
                set top_side [dict merge $top_side $launches]
                set partition_side [dict merge $partition_side $captures]
            } else {
                set top_side [dict merge $top_side $captures]
                set partition_side [dict merge $partition_side $launches]
            }
            lappend boundary_$check $slack
            puts $boundary [join [list $instance $direction $check [llength $ends] $slack $worst_start $worst_end \
                [mean [dict values $launches]] [mean [dict values $captures]] \
                [least $skews] [mean $skews] [most $skews]] \t]
        }
    }
}
close $boundary

# Clock latency of every register, top and partitions apart, for each clock
# that reaches the partitions
set register_figures {}
foreach clock [all_clocks] {
    set latencies {}
    foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $clock] {
        if {[get_property [get_cells -of_objects $pin] is_macro]} continue
        dict lappend latencies [expr {[region $pin] eq "top" ? "top" : "partition"}] [latency $pin]
    }
    if {![dict exists $latencies partition] || ![dict exists $latencies top]} continue
    set name [get_full_name $clock]
    lappend register_figures ${name}_top_latency_ps [mean [dict get $latencies top]] \
        ${name}_partition_latency_ps [mean [dict get $latencies partition]]
}

# Figures
set top_latencies [dict values $top_side]
set partition_latencies [dict values $partition_side]
if {[llength $top_latencies] && [llength $partition_latencies]} {
    set port_skew [format %.1f [expr {[mean $partition_latencies] - [mean $top_latencies]}]]
} else {
    set port_skew -
}
set figures [list mode $mode corner $corner setup_ps $setup_slack hold_ps $hold_slack]
foreach key [dict keys $region_slack] {
    lassign [split $key ,] check class
    lappend figures ${class}_${check}_ps [dict get $region_slack $key]
}
lappend figures \
    boundary_setup_ps [least $boundary_setup] \
    boundary_hold_ps [least $boundary_hold] \
    top_port_registers [llength $top_latencies] \
    top_port_latency_ps [mean $top_latencies] \
    top_port_latency_spread_ps [spread $top_latencies] \
    partition_port_registers [llength $partition_latencies] \
    partition_port_latency_ps [mean $partition_latencies] \
    partition_port_latency_spread_ps [spread $partition_latencies] \
    port_skew_ps $port_skew \
    {*}$register_figures \
    instances [join $partitions ,]
set out [open [file join $out_dir figures.txt] w]
foreach {name value} $figures {
    puts $out "$name $value"
}
close $out
foreach {name value} $figures {
    puts "FLAT $name $value"
}

if {$setup_slack < 0 || $hold_slack < 0} {
    stop "$mode $corner: setup $setup_slack ps, hold $hold_slack ps"
}
puts "FLAT PASS: $mode $corner"
