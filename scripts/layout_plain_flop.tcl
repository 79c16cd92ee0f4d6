# Copy of a layout with one flop left out of its chain as a plain flop, to show that the floorplan check fails

source [file join [file dirname [info script]] .. flow lib.tcl]

read_kit_lefs [concat [glob [file join $lef_dir fakeregfile_*x64.lef]] \
    [glob -nocomplain [file join $flow_root build fec_decoder abstract fec_decoder.lef]]]
read_def $::env(BREAK_DEF)
set block [ord::get_db_block]

# A scan flop whose output feeds the scan input of another scan flop
# directly: a new flop of BREAK_ECO_FILE where one qualifies, else one from
# the middle of the sorted names
set names [lsort [lmap inst [$block getInsts] {
    expr {[regexp {^SDFHx[123]_} [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]]
set names [concat [lrange $names [expr {[llength $names] / 2}] end] [lrange $names 0 [expr {[llength $names] / 2 - 1}]]]
if {[info exists ::env(BREAK_ECO_FILE)] && $::env(BREAK_ECO_FILE) ne ""} {
    set channel [open $::env(BREAK_ECO_FILE)]
    set new_flops {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^#\s*new flop\s+(\S+)} $line -> name]} {
            lappend new_flops [string map {\\ {}} $name]
        }
    }
    close $channel
    set preferred [lmap name $names {expr {[string map {\\ {}} $name] in $new_flops ? $name : [continue]}}]
    set names [concat $preferred $names]
}
set flop ""
foreach name $names {
    set inst [$block findInst $name]
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL" || [[$inst findITerm SI] getNet] eq "NULL"} continue
    foreach iterm [$output getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            set flop $inst
            set next_input $iterm
            break
        }
    }
    if {$flop ne ""} break
}
if {$flop eq ""} {
    puts "FAIL no scan flop drives another directly"
    exit 1
}

# Join its neighbours, then swap it
set name [$flop getName]
set scan_master [[$flop getMaster] getName]
set chain_input [[$flop findITerm SI] getNet]
$next_input disconnect
$next_input connect $chain_input

regexp {^SDFHx([123])_ASAP7_75t_(R|L|SL)$} $scan_master -> drive vt
set plain_master [[ord::get_db] findMaster DFFHQNx${drive}_ASAP7_75t_$vt]
set nets {}
foreach pin {CLK D QN} {
    dict set nets $pin [[$flop findITerm $pin] getNet]
}
set location [$flop getLocation]
set orient [$flop getOrient]
set status [$flop getPlacementStatus]
odb::dbInst_destroy $flop
set plain [odb::dbInst_create $block $plain_master $name]
$plain setLocation {*}$location
$plain setOrient $orient
$plain setPlacementStatus $status
dict for {pin net} $nets {
    [$plain findITerm $pin] connect $net
}
puts "$name left out of its chain and swapped from $scan_master to [$plain_master getName]"

write_def $::env(BREAK_OUT)
