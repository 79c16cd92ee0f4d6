# Shared procedures of the layout flow

set flow_root [file normalize [file join [file dirname [info script]] ..]]
if {[info exists ::env(FLOW_HOME)]} {
    set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
} else {
    set platform_dir /opt/orfs/flow/platforms/asap7
}
set lef_dir [file join $platform_dir lef]
set lib_dir [file join $platform_dir lib NLDM]

# Kit views
proc read_kit_lefs {macro_lefs} {
    global lef_dir
    read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
    foreach vt {R L SL} {
        read_lef [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
    }
    foreach lef $macro_lefs {
        read_lef $lef
    }
}

# One Liberty set for each corner; macro_libs maps a corner to its macro views.
proc read_kit_libraries {corners macro_libs} {
    global lib_dir
    define_corners {*}$corners
    foreach corner $corners {
        set tag [dict get {slow SS fast FF typical TT} $corner]
        foreach vt {LVT RVT SLVT} {
            foreach group {AO OA SIMPLE} {
                read_liberty -corner $corner [file join $lib_dir asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz]
            }
            read_liberty -corner $corner [file join $lib_dir asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz]
            read_liberty -corner $corner [file join $lib_dir asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib]
        }
        if {[dict exists $macro_libs $corner]} {
            foreach lib [dict get $macro_libs $corner] {
                read_liberty -corner $corner $lib
            }
        }
    }
}

proc set_kit_parasitics {} {
    global platform_dir
    source [file join $platform_dir setRC.tcl]

    # The platform leaves the power layers without resistance, which stops
    # the drop analysis, so they take the extraction rules' values.
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1

    # Clock nets are routed on M5 and above, not at the platform's average.
    set_wire_rc -clock -layer M5
}

# Cells that repair and resizing may not choose
proc set_kit_dont_use {} {
    # DFFHQx4 has no scan twin, and the fractional drives crowd the pins.
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG* DFFASRHQN*}
}

# The SDC, with a count of the object queries in it that found nothing
proc read_constraints {sdc} {
    with_output_to_variable messages {read_sdc $sdc}
    puts -nonewline $messages
    set ::unmatched_constraints [regexp -all -line {^\[WARNING STA-\d+\] .* not found\.?$} $messages]
}

# Open the synthesized netlist with its views and constraints
proc open_netlist {} {
    global design_name netlist macro_lefs macro_libs sdc_file corners
    read_kit_lefs $macro_lefs
    read_kit_libraries $corners $macro_libs
    read_verilog $netlist
    link_design $design_name
    read_constraints $sdc_file
    set_kit_parasitics
    set_kit_dont_use
}

# Open a saved stage with its timing views and constraints
proc open_stage {stage} {
    global build_dir design_name macro_libs sdc_file corners
    read_db [file join $build_dir $stage.odb]
    read_kit_libraries $corners $macro_libs
    if {$stage ni {floorplan place}} {
        set ::clock_tree_built 1
    }
    read_constraints $sdc_file
    set_kit_parasitics
    set_kit_dont_use
}

proc save_stage {stage} {
    global build_dir
    write_db [file join $build_dir $stage.odb]
    write_def [file join $build_dir $stage.def]
    write_verilog [file join $build_dir $stage.v]
}

# Geometry helpers
proc dbu {} {
    return [[ord::get_db_tech] getDbUnitsPerMicron]
}

proc to_microns {value} {
    return [expr {double($value) / [dbu]}]
}

proc snap_down {value pitch} {
    return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

proc snap_up {value pitch} {
    return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

# Soft placement blockage over a box given in microns
proc soft_blockage {x0 y0 x1 y1} {
    set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * [dbu])}}]
    set blockage [odb::dbBlockage_create [ord::get_db_block] {*}$box]
    $blockage setSoft
}

# Full names of the ports that match the patterns, for pin constraints
proc port_names {patterns} {
    return [lmap port [get_ports $patterns] {get_full_name $port}]
}

proc macro_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc master_area {master} {
    return [expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
}

# Cell and macro area of the netlist, in um2
proc netlist_area {} {
    set cells 0.0
    set macros 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set macros [expr {$macros + [master_area $master]}]
        } else {
            set cells [expr {$cells + [master_area $master]}]
        }
    }
    return [list $cells $macros]
}

# Rows that cross a box are cut into the pieces beside it
proc cut_rows_at_box {llx lly urx ury} {
    set block [ord::get_db_block]
    set box_llx [expr {round($llx * [dbu])}]
    set box_lly [expr {round($lly * [dbu])}]
    set box_urx [expr {round($urx * [dbu])}]
    set box_ury [expr {round($ury * [dbu])}]
    foreach row [$block getRows] {
        set bbox [$row getBBox]
        if {[$bbox yMax] <= $box_lly || [$bbox yMin] >= $box_ury} continue
        if {[$bbox xMax] <= $box_llx || [$bbox xMin] >= $box_urx} continue
        set site [$row getSite]
        set site_width [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set origin [$row getOrigin]
        set x0 [lindex $origin 0]
        set y0 [lindex $origin 1]
        set x1 [$bbox xMax]
        odb::dbRow_destroy $row
        set left_sites [expr {($box_llx - $x0) / $site_width}]
        if {$left_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $x0 $y0 $orient HORIZONTAL $left_sites $site_width
        }
        set right_x [expr {$x0 + (($box_urx - $x0 + $site_width - 1) / $site_width) * $site_width}]
        set right_sites [expr {($x1 - $right_x) / $site_width}]
        if {$right_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $right_x $y0 $orient HORIZONTAL $right_sites $site_width
        }
    }
}

# Report folder of a stage
proc report_folder {stage} {
    global build_dir
    set folder [file join $build_dir reports $stage]
    file mkdir $folder
    return $folder
}

# Reports of a stage at the slow corner
proc report_stage {stage} {
    set report [report_folder $stage]
    report_design_area
    report_cell_usage -verbose -file [file join $report cell_usage.json]
    report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > [file join $report setup_slow.rpt]
    report_checks -path_delay min -corner fast -group_path_count 20 -sort_by_slack -digits 1 > [file join $report hold_fast.rpt]
    set wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    set tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    set hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    lassign [placed_figures] cells cell_area utilization
    set out [open [file join $report figures.txt] w]
    puts $out "wns_ps $wns"
    puts $out "tns_ps $tns"
    puts $out "hold_ps $hold"
    puts $out "cells $cells"
    puts $out "cell_area_um2 [format %.1f $cell_area]"
    puts $out "utilization_pct [format %.1f $utilization]"
    close $out

    # Checks for the slack report; the routing ones only once there are wires
    check_setup -verbose -unconstrained_endpoints > [file join $report unconstrained.txt]
    set unconstrained [count_lines [file join $report unconstrained.txt] {^\s*[^\s\[]}]
    set placement_report [file join $report placement.rpt]
    file delete $placement_report
    set placement_failed [catch {check_placement -report_file_name $placement_report}]
    set placement_faults [count_lines $placement_report {"shape":}]
    if {$placement_failed && $placement_faults == 0} {
        set placement_faults 1
    }
    lassign [macro_faults] unplaced illegal
    if {[routed_design]} {
        set unrouted [unrouted_nets]
        set drc [count_lines [file join $report drc.rpt] {^violation type}]
    } else {
        set unrouted -
        set drc -
    }
    set out [open [file join $report checks.txt] w]
    puts $out "wns_ps $wns"
    puts $out "tns_ps $tns"
    puts $out "hold_ps $hold"
    puts $out "unconstrained_endpoints $unconstrained"
    puts $out "unmatched_constraints [expr {[info exists ::unmatched_constraints] ? $::unmatched_constraints : "-"}]"
    puts $out "unplaced_macros $unplaced"
    puts $out "illegal_macros $illegal"
    puts $out "placement_violations $placement_faults"
    puts $out "unconnected_supply_pins [unconnected_supply_pins]"
    puts $out "unrouted_nets $unrouted"
    puts $out "drc_violations $drc"
    close $out
}

proc count_lines {file pattern} {
    if {![file exists $file]} {
        return 0
    }
    set in [open $file]
    set count [regexp -all -line -- $pattern [read $in]]
    close $in
    return $count
}

# Cells without taps and fillers, their area, and the share of the core that
# cells, taps and macros take
proc placed_figures {} {
    set cells 0
    set cell_area 0.0
    set used_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [master_area $master]
        set type [$master getType]
        if {$type eq "CORE_SPACER"} continue
        set used_area [expr {$used_area + $area}]
        if {$type ne "CORE_WELLTAP" && ![$master isBlock]} {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [[ord::get_db_block] getCoreArea]
    set core_area [expr {[to_microns [$core dx]] * [to_microns [$core dy]]}]
    return [list $cells $cell_area [expr {100.0 * $used_area / $core_area}]]
}

# Macros that are not fixed in place, and those outside the core, off the
# manufacturing grid or over another macro
proc macro_faults {} {
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [[ord::get_db_block] getCoreArea]
    set macros [macro_instances]
    set unplaced 0
    set illegal 0
    foreach macro $macros {
        if {[$macro getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
            incr unplaced
        }
        set box [$macro getBBox]
        set fault [expr {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]}]
        lassign [$macro getLocation] x y
        if {$grid > 0 && ($x % $grid || $y % $grid)} {
            set fault 1
        }
        foreach other $macros {
            if {$other eq $macro} continue
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                set fault 1
            }
        }
        incr illegal $fault
    }
    return [list $unplaced $illegal]
}

proc unconnected_supply_pins {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr count
            }
        }
    }
    return $count
}

proc routed_design {} {
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            return 1
        }
    }
    return 0
}

# Signal nets with two pins or more and no wire
proc unrouted_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            incr count
        }
    }
    return $count
}
