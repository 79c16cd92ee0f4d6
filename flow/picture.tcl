# Layout picture of a stage from its DEF

source [file join [file dirname [info script]] lib.tcl]

set macro_lefs [glob [file join $lef_dir fakeregfile_*x64.lef]]
set abstract [file join $flow_root build fec_decoder abstract fec_decoder.lef]
if {[file exists $abstract]} {
    lappend macro_lefs $abstract
}
read_kit_lefs $macro_lefs
read_def $::env(LAYOUT_DEF)

# Cells, macros, blockages and signal wires, with the grid left out. A placed
# stage hides the layers that carry only the grid there.
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {[info exists ::env(LAYOUT_HIDDEN_LAYERS)]} {
    set hidden_layers $::env(LAYOUT_HIDDEN_LAYERS)
} else {
    set hidden_layers {M1 M2 M5 M6}
}
foreach layer $hidden_layers {
    lappend options -display_option [list Layers/$layer false]
}
set resolution 0.1
if {[info exists ::env(LAYOUT_RESOLUTION)]} {
    set resolution $::env(LAYOUT_RESOLUTION)
}
save_image -resolution $resolution {*}$options $::env(LAYOUT_PNG)
