# Engineering change of the level in FLOW_LEVEL, on the routed database

set here [file dirname [info script]]
source [file join $here .. lib.tcl]
source [file join $flow_root flow $::env(FLOW_LEVEL) setup.tcl]

# Master, placement and signal nets of every cell, by name
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            lappend pins [[$iterm getMTerm] getName] [$net getName]
        }
        dict set states [$inst getName] [list [[$inst getMaster] getName] \
            [list {*}[$inst getLocation] [$inst getOrient]] $pins]
    }
    return $states
}

# Worst setup slack at slow and hold slack at fast, in ps
proc worst_slacks {} {
    return [list [format %.1f [worst_slack -corner slow -max]] [format %.1f [worst_slack -corner fast -min]]]
}

open_stage route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
dict for {layers adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
set block [ord::get_db_block]
set report [report_folder eco]

# Margins beyond the SDC's uncertainty and derates
if {[info exists ::env(FLOW_ECO_SETUP_MARGIN)]} {
    set eco_setup_margin $::env(FLOW_ECO_SETUP_MARGIN)
}
if {[info exists ::env(FLOW_ECO_HOLD_MARGIN)]} {
    set eco_hold_margin $::env(FLOW_ECO_HOLD_MARGIN)
}

# Timing of the routed wires
set rules [file join $platform_dir rcx_patterns.rules]
extract_parasitics -for_timing -ext_model_file $rules
lassign [worst_slacks] setup_before hold_before
puts "eco: before the change, setup $setup_before ps at slow, hold $hold_before ps at fast;\
    repair margins $eco_setup_margin ps setup, $eco_hold_margin ps hold"

set before [cell_states]
set nets_before [dict create]
foreach net [$block getNets] {
    dict set nets_before [$net getName] 1
}
global_route -start_incremental

source [file join $flow_root flow $::env(FLOW_LEVEL) eco.tcl]

# Timing repair on the extracted wires
# Hold repair also pads ends that meet hold narrowly, so each repair runs
# only when some end misses its margin.
repair_design
if {[worst_slack -max] < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin
}
if {[worst_slack -min] < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin
}
global_connect

# Cells that kept their master and place are locked, so only new, resized
# and moved ones are legalized.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    lassign [dict get $before $name] master place
    if {$master eq [[$inst getMaster] getName] && $place eq [list {*}[$inst getLocation] [$inst getOrient]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Changes by cell, and the nets whose pins changed or moved
set after [cell_states]
set changes {}
set touched {}
dict for {name state} $after {
    lassign $state master place pins
    if {![dict exists $before $name]} {
        lappend changes "inserted $name $master"
        lappend touched {*}[dict values $pins]
        continue
    }
    lassign [dict get $before $name] old_master old_place old_pins
    if {$old_master ne $master || $old_place ne $place} {
        if {$old_master ne $master} {
            lappend changes "resized $name $old_master $master"
        } else {
            lappend changes "moved $name $master"
        }
        lappend touched {*}[dict values $old_pins] {*}[dict values $pins]
    } elseif {$old_pins ne $pins} {
        lappend changes "reconnected $name $master"
        foreach pin [lsort -unique [concat [dict keys $old_pins] [dict keys $pins]]] {
            if {[dict exists $old_pins $pin] && [dict exists $pins $pin]
                && [dict get $old_pins $pin] eq [dict get $pins $pin]} continue
            foreach side [list $old_pins $pins] {
                if {[dict exists $side $pin]} {
                    lappend touched [dict get $side $pin]
                }
            }
        }
    }
}
dict for {name state} $before {
    if {![dict exists $after $name]} {
        lappend changes "removed $name [lindex $state 0]"
        lappend touched {*}[dict values [lindex $state 2]]
    }
}

# Those nets lose their wires, which the repair may have done already.
set nets {}
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend nets "net $name [expr {[dict exists $nets_before $name] ? "rerouted" : "new"}]"
}

if {[llength $changes] == 0} {
    puts "eco: the ECO made no change: no cell was inserted, removed, resized or moved,\
        and no net is routed again"
    detailed_route -check_only -output_drc [file join $report drc.rpt]

    # The incremental route session alone alters the database, so the routed
    # one is kept as it was written. The copies are dated now, because a copy
    # keeps the date of the routed files and make would run this stage again.
    foreach extension {odb def v} {
        set copy [file join $build_dir eco.$extension]
        file copy -force [file join $build_dir route.$extension] $copy
        file mtime $copy [clock seconds]
    }
    set setup_after $setup_before
    set hold_after $hold_before
} else {
    set counts [lmap kind {inserted removed resized moved reconnected} {
        string cat "[llength [lsearch -all $changes "$kind *"]] $kind"
    }]
    puts "eco: cells [join $counts {, }]; [llength $nets] nets to route"
    global_route -end_incremental

    # The router can stop on a pin without an access point, on a net that
    # the change did not touch. The nets and pins that its message names
    # lose their wires too, and the route runs again, twice at most.
    set attempts 0
    while {[catch {detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
            -output_drc [file join $report drc.rpt]} message]} {
        set stuck {}
        foreach word [split $message " \t\n,;'\"()"] {
            set net [$block findNet $word]
            if {$net eq "NULL" && [string first / $word] > 0} {
                set iterm [$block findITerm $word]
                if {$iterm ne "NULL"} {
                    set net [$iterm getNet]
                }
            }
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                lappend stuck [$net getName]
                lappend nets "net [$net getName] unblocked"
            }
        }
        if {[llength $stuck] == 0 || [incr attempts] > 2} {
            error $message
        }
        puts "eco: routing again without the wires of [join $stuck], after: $message"
    }
    check_wiring
    save_stage eco

    extract_parasitics -for_timing -ext_model_file $rules
    lassign [worst_slacks] setup_after hold_after
}
puts "eco: after the change, setup $setup_after ps at slow, hold $hold_after ps at fast"

# Change report: slacks, then a line for each cell and net
set out [open [file join $report changes.txt] w]
puts $out "setup_margin_ps $eco_setup_margin"
puts $out "hold_margin_ps $eco_hold_margin"
puts $out "setup_before_ps $setup_before"
puts $out "hold_before_ps $hold_before"
puts $out "setup_after_ps $setup_after"
puts $out "hold_after_ps $hold_after"
puts $out "cells_changed [llength $changes]"
puts $out "nets_routed [llength $nets]"
foreach line [concat $changes $nets] {
    puts $out $line
}
close $out

report_stage eco
