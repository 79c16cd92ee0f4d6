# Floorplan and scan targets of a placed level, from its DEF

source [file join [file dirname [info script]] .. lib.tcl]

set level $::env(CHECK_LEVEL)
if {[info exists ::env(CHECK_TARGETS)]} {
    source $::env(CHECK_TARGETS)
} else {
    source [file join $flow_root flow $level targets.tcl]
}

set macro_lefs [glob [file join $lef_dir fakeregfile_*x64.lef]]
set abstract [file join $flow_root build fec_decoder abstract fec_decoder.lef]
if {$target(partition_master) ne "" && [file exists $abstract]} {
    lappend macro_lefs $abstract
}
read_kit_lefs $macro_lefs
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}
proc pass {message} {
    puts "pass $message"
}

# The flow's settings, read apart so that their names stay out of this script
if {[info exists ::env(CHECK_SETUP)]} {
    set setup_file $::env(CHECK_SETUP)
} else {
    set setup_file [file join $flow_root flow $level setup.tcl]
}
set settings [interp create]
foreach name {flow_root lef_dir lib_dir} {
    $settings eval [list set $name [set $name]]
}
if {[catch {$settings eval [list source $setup_file]} message]} {
    fail "settings: cannot read $setup_file ($message)"
}
proc setting {name} {
    global settings
    if {[catch {$settings eval [list set $name]} value]} {
        return "none"
    }
    return $value
}

# Die: the frozen outline, in the layout and in the settings
# The targets keep their own copy of the outline, so that an edit to the
# settings alone is caught here and not carried into the layout unseen.
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [to_microns [$die dx]]
set die_height [to_microns [$die dy]]
set outline [format "%.3f x %.3f um" $target(die_width) $target(die_height)]
if {[$die dx] != round($target(die_width) * [dbu]) || [$die dy] != round($target(die_height) * [dbu])} {
    fail [format "die size: %.3f x %.3f um, not %s" $die_width $die_height $outline]
} else {
    pass [format "die size: %s (%.0f um2)" $outline [expr {$die_width * $die_height}]]
}
set setup_width [setting die_width]
set setup_height [setting die_height]
if {![string is double -strict $setup_width] || ![string is double -strict $setup_height]
        || $setup_width != $target(die_width) || $setup_height != $target(die_height)} {
    fail "die settings: $setup_width x $setup_height um, not $outline"
} else {
    pass "die settings: $outline"
}

# Utilization of the rows, partitions left out
set cell_area 0.0
set block_area 0.0
set partitions {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {$target(partition_master) ne "" && [$master getName] eq $target(partition_master)} {
        lappend partitions $inst
        set block_area [expr {$block_area + [master_area $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}
set core_area [expr {[to_microns [$core dx]] * [to_microns [$core dy]] - $block_area}]
set utilization [expr {$cell_area / $core_area}]
# Filler cells take the rows of a finished layout, so the target is held on the
# placed layout only.
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
if {$stage ne "place"} {
    puts [format "not checked utilization: %.3f with filler on the %s layout" $utilization $stage]
} elseif {$utilization < $target(min_utilization) || $utilization > $target(max_utilization)} {
    fail [format "utilization: %.3f, outside %.2f to %.2f" $utilization $target(min_utilization) $target(max_utilization)]
} else {
    pass [format "utilization: %.3f" $utilization]
}

# Wire segments of the routed signal nets, as {net level x0 y0 x1 y1}
proc signal_segments {block} {
    set segments {}
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $decoder begin $wire
        set last {}
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op != $odb::dbWireDecoder_POINT} {
                set last {}
                continue
            }
            set point [$decoder getPoint]
            if {[llength $last]} {
                lappend segments [list $net [[$decoder getLayer] getRoutingLevel] {*}$last {*}$point]
            }
            set last $point
        }
    }
    return $segments
}
set segments [signal_segments $block]

# Keep-outs: no cell, row, blockage gap or metal below M8 inside
foreach keepout $target(keepouts) {
    lassign $keepout centre floor size
    set x0 [expr {round(($centre * $die_width - $size / 2) * [dbu])}]
    set y0 [expr {round($floor * [dbu]) + [$die yMin]}]
    set x1 [expr {$x0 + round($size * [dbu])}]
    set y1 [expr {$y0 + round($size * [dbu])}]
    set inside [list [to_microns $x0] [to_microns $y0] [to_microns $x1] [to_microns $y1]]
    set cells 0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            incr cells
        }
    }
    set rows 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            incr rows
        }
    }
    set shapes 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                set layer [$wire getTechLayer]
                if {$layer eq "NULL" || [$layer getRoutingLevel] == 0 || [$layer getRoutingLevel] > 7} continue
                if {[$wire xMax] > $x0 && [$wire xMin] < $x1 && [$wire yMax] > $y0 && [$wire yMin] < $y1} {
                    incr shapes
                }
            }
        }
    }
    # Signal wires below M8
    set wires 0
    foreach segment $segments {
        lassign $segment net level ax ay bx by
        if {$level > 0 && $level < 8 && max($ax, $bx) >= $x0 && min($ax, $bx) <= $x1
                && max($ay, $by) >= $y0 && min($ay, $by) <= $y1} {
            incr wires
        }
    }
    set blocked {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] <= $y0 && [$box yMax] >= $y1} {
            lappend blocked [[$box getTechLayer] getName]
        }
    }
    set missing {}
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        if {$layer ni $blocked} {
            lappend missing $layer
        }
    }
    if {$cells || $rows || $shapes || [llength $missing]} {
        fail "keep-out: $inside holds $cells cells, $rows rows, $shapes supply shapes below M8, and lacks routing blockages on {$missing}"
    } else {
        pass "keep-out: $inside is empty and blocked on M1 to M7"
    }
    if {$wires} {
        fail "keep-out signal wires: $wires segments below M8 in $inside"
    } else {
        pass "keep-out signal wires: none below M8 in $inside"
    }
}

# Pin sides and layers
set routing_levels {}
set top_level [[[ord::get_db_tech] findLayer $target(max_routing_layer)] getRoutingLevel]
set wrong_side 0
set too_high 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set side ""
    foreach {pattern expected} $target(pin_sides) {
        if {[string match $pattern $name]} {
            set side $expected
            break
        }
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                incr too_high
            }
            set actual [expr {
                [$box yMin] <= [$die yMin] ? "bottom" :
                [$box yMax] >= [$die yMax] ? "top" :
                [$box xMin] <= [$die xMin] ? "left" :
                [$box xMax] >= [$die xMax] ? "right" : "inside"}]
            if {$side ne "" && $actual ne $side} {
                if {$wrong_side < 10} {
                    puts "  $name is on the $actual edge, not $side"
                }
                incr wrong_side
            }
        }
    }
}
if {$wrong_side || $too_high} {
    fail "pins: $wrong_side on the wrong edge, $too_high above $target(max_routing_layer)"
} else {
    pass "pins: every pin on its edge, none above $target(max_routing_layer)"
}

# The flow's own routing layers
set max_routing_layer [setting max_routing_layer]
if {$max_routing_layer ne $target(max_routing_layer)} {
    fail "routing layers: the flow routes up to $max_routing_layer, not $target(max_routing_layer)"
} else {
    pass "routing layers: the flow routes up to $max_routing_layer"
}

# Signal wires above the top routing layer
set routed_nets [llength [lsort -unique [lmap segment $segments {lindex $segment 0}]]]
set high_nets [llength [lsort -unique [lmap segment $segments {
    expr {[lindex $segment 1] > $top_level ? [lindex $segment 0] : [continue]}
}]]]
if {$high_nets} {
    fail "signal wires: above $target(max_routing_layer) on $high_nets of $routed_nets routed nets"
} else {
    pass "signal wires: none above $target(max_routing_layer)"
}

# Macros: signal pin edge faces the cells on its nets, within the die, on the grid
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq $target(partition_master)} continue
    set box [$inst getBBox]
    set origin [$inst getLocation]
    if {[lindex $origin 0] % $grid || [lindex $origin 1] % $grid} {
        fail "macro: [$inst getName] is off the manufacturing grid"
    }
    if {[$box xMin] < [$die xMin] || [$box xMax] > [$die xMax] || [$box yMin] < [$die yMin] || [$box yMax] > [$die yMax]} {
        fail "macro: [$inst getName] lies outside the die"
    }
    set pin_x 0
    set pins 0
    set logic_x 0
    set loads 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin_box [$iterm getBBox]
        incr pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        incr pins
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] > 20} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            set other_box [[$other getInst] getBBox]
            incr logic_x [expr {([$other_box xMin] + [$other_box xMax]) / 2}]
            incr loads
        }
    }
    set pin_x [expr {$pin_x / $pins}]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set facing [expr {$pin_x < $centre ? "west" : "east"}]
    if {$loads == 0} {
        fail "macro: [$inst getName] has no logic on its pins"
        continue
    }
    set logic_x [expr {$logic_x / $loads}]
    set logic_side [expr {$logic_x < $centre ? "west" : "east"}]
    set offset [format %.1f [to_microns [expr {$logic_x - $centre}]]]
    if {$facing ne $logic_side} {
        fail "macro: [$inst getName] ([$inst getOrient]) faces its pins $facing, but its logic lies $offset um off its centre"
    } else {
        pass "macro: [$inst getName] ([$inst getOrient]) faces its pins $facing, to logic $offset um off its centre"
    }
}

# Partitions in one row along the north edge
# Every channel between neighbours and every margin to the die edge (west of
# the first, east of the last, north of each) is held to the channel limit.
if {[llength $partitions] != $target(partition_count)} {
    fail "partitions: [llength $partitions] of $target(partition_master), not $target(partition_count)"
}
if {[llength $partitions]} {
    set boxes [lsort -integer -index 0 [lmap inst $partitions {
        set box [$inst getBBox]
        list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$inst getName]
    }]]
    set gaps [list [list "west margin" [expr {[lindex $boxes 0 0] - [$die xMin]}]]]
    for {set i 1} {$i < [llength $boxes]} {incr i} {
        lassign [lindex $boxes [expr {$i - 1}]] - west_edge west_bottom west_top west_name
        lassign [lindex $boxes $i] east_edge - east_bottom east_top east_name
        if {$east_bottom >= $west_top || $west_bottom >= $east_top} {
            fail "partitions: $west_name and $east_name are not in one row"
        }
        lappend gaps [list "channel $west_name to $east_name" [expr {$east_edge - $west_edge}]]
    }
    lappend gaps [list "east margin" [expr {[$die xMax] - [lindex $boxes end 1]}]]
    foreach box $boxes {
        lappend gaps [list "north margin of [lindex $box 4]" [expr {[$die yMax] - [lindex $box 3]}]]
    }
    set over {}
    foreach gap $gaps {
        lassign $gap name width
        puts [format "  %-34s %7.3f um" $name [to_microns $width]]
        if {$width < 0 || [to_microns $width] > $target(max_channel)} {
            lappend over $name
        }
    }
    if {[llength $over]} {
        fail [format "channels: {%s} outside 0 to %.1f um" [join $over ", "] $target(max_channel)]
    } else {
        pass [format "channels: %d channels and margins within %.1f um" [llength $gaps] $target(max_channel)]
    }
}

# Scan chains: walk each from its scan input port to a scan output port,
# through the buffers and inverters that repair put on the way
proc next_on_chain {net} {
    set flops {}
    set ports {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach out [$net getBTerms] {
            if {[string match scan_out* [$out getName]]} {
                lappend ports [$out getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend flops $inst
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return [list $flops $ports]
}

set on_chain {}
set chains 0
set broken {}
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    set net [$bterm getNet]
    set length 0
    set reached ""
    while {$net ne "NULL"} {
        lassign [next_on_chain $net] flops ports
        if {[llength $ports]} {
            set reached [lindex $ports 0]
            break
        }
        if {[llength $flops] != 1} break
        set inst [lindex $flops 0]
        if {[dict exists $on_chain [$inst getName]]} break
        dict set on_chain [$inst getName] 1
        incr length
        set net [[$inst findITerm QN] getNet]
    }
    if {$length > 0 && $reached ne ""} {
        incr chains
    } elseif {$length > 0 || $target(partition_master) eq ""} {
        lappend broken [$bterm getName]
    }
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set off_chain [expr {$scan_flops - [dict size $on_chain]}]
if {$chains != $target(scan_chains) || $off_chain || [llength $broken]} {
    fail "scan: $chains chains of $target(scan_chains), $off_chain of $scan_flops scan flops on none, broken at {$broken}"
} else {
    pass "scan: $chains chains hold all $scan_flops scan flops"
}

# Plain flops: only the two stages of a synchronizer stay off the chains.
# PATH.u_first must drive the D of PATH.u_second, directly or through the
# buffers that repair adds.
proc source_net {net} {
    for {set step 0} {$step < 16 && $net ne "NULL"} {incr step} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

proc synchronizer_stage {block inst} {
    if {![regexp {^(.*)\.u_(first|second)$} [$inst getName] -> path]} {
        return 0
    }
    set first [$block findInst $path.u_first]
    set second [$block findInst $path.u_second]
    if {$first eq "NULL" || $second eq "NULL" || ![string match DFF* [[$second getMaster] getName]]} {
        return 0
    }
    set output [[$first findITerm QN] getNet]
    return [expr {$output ne "NULL" && [source_net [[$second findITerm D] getNet]] eq $output}]
}

set plain {}
set stages 0
foreach inst [$block getInsts] {
    if {![string match DFF* [[$inst getMaster] getName]]} continue
    if {[synchronizer_stage $block $inst]} {
        incr stages
    } else {
        lappend plain "[$inst getName] ([[$inst getMaster] getName])"
    }
}
if {[llength $plain]} {
    fail "plain flops: [llength $plain] outside the synchronizers: [join [lrange $plain 0 9] {, }]"
} else {
    pass "plain flops: none but $stages synchronizer stages"
}

if {$failures} {
    puts "floorplan check: $failures FAILED"
    exit 1
}
puts "floorplan check: passed"
