# SLVT share of the placed cells, from a DEF

source [file join [file dirname [info script]] .. lib.tcl]

set limit 0.28
set macro_lefs [glob [file join $lef_dir fakeregfile_*x64.lef]]
set abstract [file join $flow_root build fec_decoder abstract fec_decoder.lef]
if {[file exists $abstract]} {
    lappend macro_lefs $abstract
}
read_kit_lefs $macro_lefs
read_def $::env(CHECK_DEF)

# Taps, fillers and decaps carry no logic and are not counted.
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_* $name]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
    }
}
set share [expr {$cells ? double($slvt) / $cells : 1.0}]
if {$cells == 0 || $share > $limit} {
    puts [format "FAIL SLVT share %.1f%% of %d cells, over %.0f%%" [expr {100 * $share}] $cells [expr {100 * $limit}]]
    exit 1
}
puts [format "pass SLVT share %.1f%% of %d cells" [expr {100 * $share}] $cells]
