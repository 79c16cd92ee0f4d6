# Picture of the cells that an ECO stage changed, from its DEF and change list

source [file join [file dirname [info script]] lib.tcl]

set macro_lefs [glob [file join $lef_dir fakeregfile_*x64.lef]]
lappend macro_lefs [file join $flow_root build fec_decoder abstract fec_decoder.lef]
read_kit_lefs $macro_lefs
read_def $::env(LAYOUT_DEF)

# Cells the ECO file adds
set added {}
set in [open $::env(LAYOUT_ECO_FILE)]
while {[gets $in line] >= 0} {
    if {[lindex $line 0] eq "add"} {
        dict set added [lindex [split $line] 1] 1
    }
}
close $in

# Highlight groups by kind of change
# Green for the ECO file's cells, yellow for the repair's new cells, cyan for
# resized and red for moved cells. A name in the change list keeps its escaped
# brackets, as the database holds it.
set block [ord::get_db_block]
set counts [dict create added 0 inserted 0 resized 0 moved 0]
set groups [dict create added 0 inserted 1 resized 2 moved 4]
set in [open $::env(LAYOUT_CHANGES)]
while {[gets $in line] >= 0} {
    set words [split $line]
    set kind [lindex $words 0]
    if {$kind ni {inserted resized moved}} continue
    set name [lindex $words 1]
    if {[$block findInst $name] eq "NULL"} {
        error "$kind cell $name is not in $::env(LAYOUT_DEF)"
    }
    if {$kind eq "inserted" && [dict exists $added $name]} {
        set kind added
    }
    gui::highlight_inst $name [dict get $groups $kind]
    dict incr counts $kind
}
close $in
puts "highlighted: $counts"
if {[dict get $counts added] == 0} {
    error "no cell of the ECO file among the inserted cells"
}

# Macros and highlights over the whole die
# The other placed cells are hidden, so that the highlights stand out. At
# 0.06 um a pixel a small cell still covers a few pixels.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
set die [$block getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -resolution 0.06 $::env(LAYOUT_PNG)
