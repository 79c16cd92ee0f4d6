# ECO file of the level's setup (eco_file), applied to the routed top

source [file join $flow_root flow scan.tcl]

# Names as the netlist writes them lose their escape. A new instance gets
# escaped brackets, as the netlist reader stores them, so that its name is
# written back unchanged.
proc plain_name {name} {
    if {[string index $name 0] eq "\\"} {
        set name [string range $name 1 end]
    }
    return $name
}

proc stored_name {name} {
    set name [string map {\\[ [ \\] ]} [plain_name $name]]
    return [string map {[ \\[ ] \\]} $name]
}

# ECO file
# Every line is read before anything changes, so that a bad file stops the
# stage with the database untouched.
set eco_items {}
set eco_clocks [dict create]
set item_words [dict create add 3 connect 4 disconnect 3 remove 2]
set in [open $eco_file]
set number 0
while {[gets $in line] >= 0} {
    incr number
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 0} continue
    if {[regexp {^\s*#\s*new\s+flop\M} $line]} {
        if {![regexp {^\s*#\s*new\s+flop\s+(\S+)\s+clock\s+(\S+)\s*$} $line -> flop clock_net]} {
            error "eco: $eco_file:$number: cannot read the new flop line: $line"
        }
        set flop [stored_name $flop]
        set clock_net [plain_name $clock_net]
        if {[dict exists $eco_clocks $flop]} {
            if {[lindex [dict get $eco_clocks $flop] 0] ne $clock_net} {
                error "eco: $eco_file:$number: a second clock for $flop"
            }
            continue
        }
        dict set eco_clocks $flop [list $clock_net $number]
        continue
    }
    if {[string index [lindex $words 0] 0] eq "#"} continue
    set command [lindex $words 0]
    if {![dict exists $item_words $command] || [llength $words] != [dict get $item_words $command]} {
        error "eco: $eco_file:$number: cannot read: $line"
    }
    lappend eco_items [list $number {*}$words]
}
close $in

# Edits, in the file's order
set db [ord::get_db]
set eco_added {}
set eco_touched [dict create]
set edits [dict create add 0 connect 0 disconnect 0 remove 0]

proc eco_instance {name number} {
    global block eco_file
    set inst [$block findInst [plain_name $name]]
    if {$inst eq "NULL"} {
        set inst [$block findInst [stored_name $name]]
    }
    if {$inst eq "NULL"} {
        error "eco: $eco_file:$number: no instance $name"
    }
    return $inst
}

proc eco_pin {inst pin number} {
    global eco_file
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $eco_file:$number: [[$inst getMaster] getName] has no pin $pin"
    }
    return $iterm
}

foreach item $eco_items {
    set arguments [lassign $item number command]
    switch $command {
        add {
            lassign $arguments name master_name
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "eco: $eco_file:$number: no cell $master_name"
            }
            set name [stored_name $name]
            if {[$block findInst $name] ne "NULL"} {
                error "eco: $eco_file:$number: instance $name exists already"
            }
            odb::dbInst_create $block $master $name
            lappend eco_added $name
        }
        connect {
            lassign $arguments name pin net_name
            set iterm [eco_pin [eco_instance $name $number] $pin $number]
            set net [$block findNet [plain_name $net_name]]
            if {$net eq "NULL"} {
                set net [$block findNet [stored_name $net_name]]
            }
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [stored_name $net_name]]
            }
            if {[$iterm getNet] ne "NULL"} {
                dict set eco_touched [[$iterm getNet] getName] 1
                $iterm disconnect
            }
            $iterm connect $net
            dict set eco_touched [$net getName] 1
        }
        disconnect {
            lassign $arguments name pin
            set iterm [eco_pin [eco_instance $name $number] $pin $number]
            if {[$iterm getNet] eq "NULL"} {
                error "eco: $eco_file:$number: $name/$pin is not connected"
            }
            dict set eco_touched [[$iterm getNet] getName] 1
            $iterm disconnect
        }
        remove {
            set inst [eco_instance [lindex $arguments 0] $number]
            set master_name [[$inst getMaster] getName]
            if {[[$inst getMaster] isBlock] || [string match SDFH* $master_name]} {
                error "eco: $eco_file:$number: [$inst getName] ($master_name) is a block or on a scan chain, and stays"
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL"} {
                    dict set eco_touched [[$iterm getNet] getName] 1
                }
            }
            odb::dbInst_destroy $inst
        }
    }
    dict incr edits $command
}

# New flops: clock, then the scan twin
# The file names the clock net of each new flop, from its neighbours on the
# same clock gate. Synchronizer stages stay plain flops, as in the 1.0 flow.
set eco_flops {}
set plain_flops 0
foreach name $eco_added {
    set inst [$block findInst $name]
    set master_name [[$inst getMaster] getName]
    if {![string match DFF* $master_name]} continue
    if {![dict exists $eco_clocks $name]} {
        error "eco: new flop $name has no clock line"
    }
    lassign [dict get $eco_clocks $name] clock_name number
    set clock_net [$block findNet $clock_name]
    if {$clock_net eq "NULL"} {
        error "eco: $eco_file:$number: no clock net $clock_name"
    }
    set clock_pin [$inst findITerm CLK]
    if {[$clock_pin getNet] ne "NULL" && [$clock_pin getNet] ne $clock_net} {
        error "eco: $name/CLK is on [[$clock_pin getNet] getName], its clock line names $clock_name"
    }
    $clock_pin connect $clock_net
    if {[scan_candidate $inst]} {
        lappend eco_flops $name
    } elseif {[regexp {^DFFHQNx[123]_} $master_name]} {
        incr plain_flops
    } else {
        error "eco: new flop $name ($master_name) has no scan twin"
    }
}
foreach name [dict keys $eco_clocks] {
    if {$name ni $eco_added || ![string match DFF* [[[$block findInst $name] getMaster] getName]]} {
        error "eco: $eco_file:[lindex [dict get $eco_clocks $name] 1]: $name is no new flop"
    }
}
if {[swap_scan_flops scan_en] != [llength $eco_flops]} {
    error "eco: swapped other flops than the [llength $eco_flops] new ones"
}

# Placement of the new cells
# Each goes to the mean of the centres of its nets, each net's centre taken
# over its placed pins, and the stage's legalization finds it a site. A cell
# that reaches only other new cells waits until they have places. The scan
# pins do not count: the swap put the scan enable on the port's own net, and
# the chain is stitched by place afterwards.
proc net_centre {net} {
    set x 0.0
    set y 0.0
    set pins 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getPlacementStatus] eq "NONE"} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
            set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
        incr pins
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
        incr pins
    }
    if {$pins == 0} {
        return {}
    }
    return [list [expr {$x / $pins}] [expr {$y / $pins}]]
}

proc place_at {inst x y} {
    global block
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        set distance [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
        if {$x < [$box xMin] || $x > [$box xMax]} {
            set distance [expr {$distance + min(abs($x - [$box xMin]), abs($x - [$box xMax]))}]
        }
        if {$best eq "" || $distance < $best_distance} {
            set best $row
            set best_distance $distance
        }
    }
    set box [$best getBBox]
    set site [[$best getSite] getWidth]
    set width [[$inst getMaster] getWidth]
    set x [expr {min(max(round($x), [$box xMin]), [$box xMax] - $width)}]
    set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
    $inst setOrient [$best getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus PLACED
}

set unplaced $eco_added
while {[llength $unplaced]} {
    set waiting {}
    foreach name $unplaced {
        set inst [$block findInst $name]
        set centres {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[[$iterm getMTerm] getName] in {SE SI}} continue
            set centre [net_centre $net]
            if {[llength $centre]} {
                lappend centres $centre
            }
        }
        if {[llength $centres] == 0} {
            lappend waiting $name
            continue
        }
        set x [expr {[tcl::mathop::+ {*}[lmap centre $centres {lindex $centre 0}]] / [llength $centres]}]
        set y [expr {[tcl::mathop::+ {*}[lmap centre $centres {lindex $centre 1}]] / [llength $centres]}]
        place_at $inst $x $y
    }
    if {[llength $waiting] == [llength $unplaced]} {
        error "eco: no placed pin on any net of [join $waiting {, }]"
    }
    set unplaced $waiting
}

# Scan stitching
# Each new scan flop goes into a chain of its own clock, between the two
# neighbouring flops where it lengthens the chain least, and takes the scan
# enable of the flop that it feeds. Each flop inverts, so the chain keeps the
# polarity that its length gives. The ends of the chains stay as they are.
proc chain_predecessor {inst} {
    set net [[$inst findITerm SI] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master]} {
            return $driver
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc distance {first second} {
    lassign [$first getLocation] x0 y0
    lassign [$second getLocation] x1 y1
    return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

set flops_by_clock [dict create]
foreach clock [dict keys $scan_chains] {
    dict set flops_by_clock $clock [lmap inst [scan_flops_on_clock $clock] {$inst getName}]
}
set stitched {}
foreach name $eco_flops {
    set inst [$block findInst $name]
    set clocks [dict keys [dict filter $flops_by_clock script {clock names} {expr {$name in $names}}]]
    if {[llength $clocks] != 1} {
        error "eco: new flop $name is clocked by {$clocks}, not by one clock of the scan chains"
    }
    set best ""
    foreach other [dict get $flops_by_clock [lindex $clocks 0]] {
        if {$other eq $name || ($other in $eco_flops && $other ni $stitched)} continue
        set next [$block findInst $other]
        set previous [chain_predecessor $next]
        if {$previous eq ""} continue
        set cost [expr {[distance $previous $inst] + [distance $inst $next] - [distance $previous $next]}]
        if {$best eq "" || $cost < $best_cost} {
            set best [list $previous $next]
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        error "eco: no chain of clock [lindex $clocks 0] to take $name"
    }
    lassign $best previous next
    set next_scan_in [$next findITerm SI]
    set chain_net [$next_scan_in getNet]
    set output_net [[$inst findITerm QN] getNet]
    if {$output_net eq "NULL"} {
        set output_net [odb::dbNet_create $block ${name}_scan_out]
        [$inst findITerm QN] connect $output_net
    }
    $next_scan_in disconnect
    [$inst findITerm SI] connect $chain_net
    $next_scan_in connect $output_net
    set enable [$inst findITerm SE]
    $enable disconnect
    $enable connect [[$next findITerm SE] getNet]
    foreach net [list $chain_net $output_net [$enable getNet]] {
        dict set eco_touched [$net getName] 1
    }
    lappend stitched $name
    puts "eco: scan flop $name between [$previous getName] and [$next getName] ([lindex $clocks 0])"
}

# Connections
# A new cell with an open input, and a changed net without exactly one
# driver or without a load, stop the stage. Nets left with no pin go.
foreach name $eco_added {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            error "eco: input [[$iterm getMTerm] getName] of new cell $name is open"
        }
    }
}
set removed_nets 0
foreach net_name [dict keys $eco_touched] {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers + $loads == 0} {
        odb::dbNet_destroy $net
        incr removed_nets
    } elseif {$drivers != 1 || $loads == 0} {
        error "eco: net $net_name has $drivers drivers and $loads loads"
    }
}
global_connect

puts "eco: [dict get $edits add] cells added, [dict get $edits remove] removed,\
    [dict get $edits connect] pins connected, [dict get $edits disconnect] disconnected,\
    $removed_nets nets left without pins removed; [llength $stitched] new scan flops stitched,\
    $plain_flops new synchronizer flops left plain"

# Repair of the changed logic
source tools/eco_repair_settings.tcl
