# SLVT share of a level's cells, and of the whole block with its partitions

source [file join [file dirname [info script]] .. lib.tcl]

set limit 0.28
set macro_lefs [glob [file join $lef_dir fakeregfile_*x64.lef]]
set abstract [file join $flow_root build fec_decoder abstract fec_decoder.lef]
if {[file exists $abstract]} {
    lappend macro_lefs $abstract
}
read_kit_lefs $macro_lefs
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set level [$block getName]
set failures 0
proc report_share {name cells slvt} {
    global limit failures
    set share [expr {$cells ? double($slvt) / $cells : 1.0}]
    set figures [format "%.1f%% (%d SLVT of %d cells)" [expr {100 * $share}] $slvt $cells]
    if {$cells == 0 || $share > $limit} {
        puts [format "FAIL SLVT share, %s: %s, over %.0f%%" $name $figures [expr {100 * $limit}]]
        incr failures
    } else {
        puts "pass SLVT share, $name: $figures"
    }
}

# Partitions placed in this level, each with the figures of its own check
set partition_figures [dict create]
set instances [dict create]
if {[info exists ::env(CHECK_PARTITIONS)]} {
    foreach entry $::env(CHECK_PARTITIONS) {
        lassign [split $entry =] master file
        if {[catch {open $file} channel]} {
            puts "FAIL partition figures: cannot read $file for $master"
            exit 1
        }
        set text [read $channel]
        close $channel
        if {![regexp {^cells (\d+) slvt (\d+)\n?$} $text -> cells slvt]} {
            puts "FAIL partition figures: $file holds no cell counts"
            exit 1
        }
        dict set partition_figures $master [list $cells $slvt]
        dict set instances $master 0
    }
}

# Taps, fillers and decaps carry no logic and are not counted.
set cells 0
set slvt 0
set physical 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $instances $name]} {
        dict incr instances $name
        continue
    }
    if {![string match *_ASAP7_75t_* $name]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        incr physical
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
    }
}
puts "$level: $physical taps, fillers and decaps left out"
report_share "$level own cells" $cells $slvt

if {[info exists ::env(CHECK_FIGURES)]} {
    file mkdir [file dirname $::env(CHECK_FIGURES)]
    set channel [open $::env(CHECK_FIGURES) w]
    puts $channel "cells $cells slvt $slvt"
    close $channel
}

# Whole block: every instance of a partition counts that partition's cells
if {[dict size $instances]} {
    set block_cells $cells
    set block_slvt $slvt
    set parts [list "$level own"]
    dict for {master count} $instances {
        lassign [dict get $partition_figures $master] partition_cells partition_slvt
        if {$count == 0} {
            puts "FAIL partition figures: $level holds no instance of $master"
            incr failures
        }
        set block_cells [expr {$block_cells + $count * $partition_cells}]
        set block_slvt [expr {$block_slvt + $count * $partition_slvt}]
        lappend parts "$count x $master"
    }
    puts "whole block: [join $parts { + }]"
    report_share "whole block" $block_cells $block_slvt
}

if {$failures} {
    exit 1
}
