# Scan flop swap and chain stitching by odb

# The synchronizer stages stay plain flops, so no chain can end on a first
# stage, and the reset synchronizers have no scan twin anyway.
proc scan_candidate {inst} {
    set name [$inst getName]
    if {[string match {*g_bit*u_first} $name] || [string match {*g_bit*u_second} $name]} {
        return 0
    }
    return [regexp {^DFFHQNx[123]_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]]
}

# Replace every plain flop by the scan flop of the same drive and Vt, under
# the same name, with its scan enable on the net of the given port.
proc swap_scan_flops {scan_enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $scan_enable_port] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        if {![scan_candidate $inst]} continue
        regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $enable_net
        incr swapped
    }
    puts "scan: $swapped flops swapped to SDFH"
    return $swapped
}

# A net left with a driver and no load loses the driver, and so on backwards,
# to clear the constants that held a scan output low.
proc remove_dangling_drivers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$driver eq "" || $loads > 0} return
        set next "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set next [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

# Stitch the scan flops of one clock domain into chains by location: the
# flops are cut into as many columns of equal count as there are chains, and
# each column is walked in a snake of horizontal bands. The flops nearest the
# scan pins open and close each chain, so that the ports' paths stay short.
proc pin_centre {term_name} {
    set box [[[ord::get_db_block] findBTerm $term_name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_entry {entries point} {
    lassign $point px py
    set best 0
    set best_distance inf
    set index 0
    foreach entry $entries {
        lassign $entry inst x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return $best
}

# The cell that drives a flop's clock pin: its clock gate, or the root
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    return [$net getName]
}

proc stitch_scan_chains {flops scan_inputs scan_outputs band_height} {
    set block [ord::get_db_block]
    set chains [llength $scan_inputs]
    set placed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend placed [list $inst $x $y]
    }

    # Ends first, from all flops, so that each chain closes beside its pins
    set heads {}
    set tails {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set index [nearest_entry $placed [pin_centre [lindex $scan_outputs $chain]]]
        lappend tails [lindex $placed $index 0]
        set placed [lreplace $placed $index $index]
        set index [nearest_entry $placed [pin_centre [lindex $scan_inputs $chain]]]
        lappend heads [lindex $placed $index]
        set placed [lreplace $placed $index $index]
    }

    set placed [lsort -integer -index 1 $placed]
    set total [llength $placed]
    set band [expr {round($band_height * [dbu])}]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last [expr {($chain + 1) * $total / $chains - 1}]
        set column [lrange $placed $first $last]
        set head [list [lindex $heads $chain]]
        set end_inst [lindex $tails $chain]

        # Flops behind one clock gate stay together, so that few shift paths
        # cross between gated branches of the tree, whose skew costs hold
        # buffers. The groups follow each other by their lowest band.
        set groups {}
        foreach entry $column {
            lassign $entry inst x y
            set row [expr {$y / $band}]
            set along [expr {$row % 2 ? -$x : $x}]
            dict lappend groups [clock_source $inst] [list $inst $row $along]
        }
        set ranked {}
        dict for {source members} $groups {
            set members [lsort -integer -index 1 [lsort -integer -index 2 $members]]
            lappend ranked [list [lindex $members 0 1] [lindex $members 0 2] $members]
        }
        set ordered $head
        foreach group [lsort -integer -index 0 [lsort -integer -index 1 $ranked]] {
            set ordered [concat $ordered [lindex $group 2]]
        }
        lappend ordered [list $end_inst]

        set source_net [[$block findBTerm [lindex $scan_inputs $chain]] getNet]
        foreach entry $ordered {
            set inst [lindex $entry 0]
            set scan_in [$inst findITerm SI]
            if {[$scan_in getNet] ne "NULL"} {
                $scan_in disconnect
            }
            $scan_in connect $source_net
            set source_net [[$inst findITerm QN] getNet]
            if {$source_net eq "NULL"} {
                set source_net [odb::dbNet_create $block [$inst getName]_scan_out]
                [$inst findITerm QN] connect $source_net
            }
        }

        set out_term [$block findBTerm [lindex $scan_outputs $chain]]
        set old_net [$out_term getNet]
        $out_term disconnect
        $out_term connect $source_net
        remove_dangling_drivers $old_net
        puts "scan: chain [lindex $scan_inputs $chain] to [lindex $scan_outputs $chain], [llength $ordered] flops"
    }
}

# Scan flops whose clock pin belongs to the given clock
proc scan_flops_on_clock {clock} {
    set found {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}
