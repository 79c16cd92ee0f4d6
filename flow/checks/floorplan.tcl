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

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [to_microns [$die dx]]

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
if {$utilization < $target(min_utilization) || $utilization > $target(max_utilization)} {
    fail [format "utilization %.3f outside %.2f to %.2f" $utilization $target(min_utilization) $target(max_utilization)]
} else {
    pass [format "utilization %.3f" $utilization]
}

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
        fail "keep-out $inside holds $cells cells, $rows rows, $shapes supply shapes below M8, and lacks routing blockages on {$missing}"
    } else {
        pass "keep-out $inside is empty and blocked on M1 to M7"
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
    fail "$wrong_side pins on the wrong edge, $too_high pins above $target(max_routing_layer)"
} else {
    pass "every pin on its edge, none above $target(max_routing_layer)"
}

# The flow's own routing layers
set setup [file join $flow_root flow $level setup.tcl]
if {[file exists $setup]} {
    source $setup
    if {$max_routing_layer ne $target(max_routing_layer)} {
        fail "the flow routes up to $max_routing_layer, not $target(max_routing_layer)"
    } else {
        pass "the flow routes up to $max_routing_layer"
    }
}

# Signal wires above the top routing layer
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} continue
        if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
            incr high_wires
        }
    }
}
if {$high_wires} {
    fail "$high_wires signal wire shapes above $target(max_routing_layer)"
} else {
    pass "no signal wire above $target(max_routing_layer)"
}

# Macros: signal pin edge faces the cells on its nets, within the die, on the grid
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq $target(partition_master)} continue
    set box [$inst getBBox]
    set origin [$inst getLocation]
    if {[lindex $origin 0] % $grid || [lindex $origin 1] % $grid} {
        fail "[$inst getName] is off the manufacturing grid"
    }
    if {[$box xMin] < [$die xMin] || [$box xMax] > [$die xMax] || [$box yMin] < [$die yMin] || [$box yMax] > [$die yMax]} {
        fail "[$inst getName] lies outside the die"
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
        fail "[$inst getName] has no logic on its pins"
        continue
    }
    set logic_x [expr {$logic_x / $loads}]
    set logic_side [expr {$logic_x < $centre ? "west" : "east"}]
    set offset [format %.1f [to_microns [expr {$logic_x - $centre}]]]
    if {$facing ne $logic_side} {
        fail "[$inst getName] ([$inst getOrient]) faces its pins $facing, but its logic lies $offset um off its centre"
    } else {
        pass "[$inst getName] ([$inst getOrient]) faces its pins $facing, to logic $offset um off its centre"
    }
}

# Partition channels
if {[llength $partitions] > 1} {
    set spans [lsort -integer -index 0 [lmap inst $partitions {
        set box [$inst getBBox]
        list [$box xMin] [$box xMax]
    }]]
    set widest 0
    for {set i 1} {$i < [llength $spans]} {incr i} {
        set gap [expr {[lindex $spans $i 0] - [lindex $spans [expr {$i - 1}] 1]}]
        set widest [expr {max($widest, $gap)}]
    }
    if {[to_microns $widest] > $target(max_channel)} {
        fail [format "partition channel of %.2f um, over %.1f" [to_microns $widest] $target(max_channel)]
    } else {
        pass [format "partition channels at most %.2f um" [to_microns $widest]]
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
    fail "$chains scan chains of $target(scan_chains), $off_chain of $scan_flops scan flops on none, broken at {$broken}"
} else {
    pass "$chains scan chains hold all $scan_flops scan flops"
}

if {$failures} {
    puts "floorplan check: $failures FAILED"
    exit 1
}
puts "floorplan check: passed"
