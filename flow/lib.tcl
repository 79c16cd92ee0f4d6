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

# Open a saved stage with its timing views and constraints
proc open_stage {stage} {
    global build_dir design_name macro_libs sdc_file corners
    read_db [file join $build_dir $stage.odb]
    read_kit_libraries $corners $macro_libs
    read_sdc $sdc_file
    set_kit_parasitics
    set_kit_dont_use
}

proc save_stage {stage} {
    global build_dir
    write_db [file join $build_dir $stage.odb]
    write_def [file join $build_dir $stage.def]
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

# Reports of a stage at the slow corner
proc report_stage {stage} {
    global build_dir
    set report [file join $build_dir reports $stage]
    file mkdir $report
    report_design_area
    report_cell_usage -verbose -file [file join $report cell_usage.json]
    report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > [file join $report setup_slow.rpt]
    report_checks -path_delay min -corner fast -group_path_count 20 -sort_by_slack -digits 1 > [file join $report hold_fast.rpt]
    set figures [file join $report figures.txt]
    set out [open $figures w]
    puts $out "wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
    puts $out "tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
    puts $out "hold_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
    close $out
}
