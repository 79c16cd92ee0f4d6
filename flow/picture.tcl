# Layout picture of a stage from its DEF

source [file join [file dirname [info script]] lib.tcl]

set macro_lefs [glob [file join $lef_dir fakeregfile_*x64.lef]]
set abstract [file join $flow_root build fec_decoder abstract fec_decoder.lef]
if {[file exists $abstract]} {
    lappend macro_lefs $abstract
}
read_kit_lefs $macro_lefs
read_def $::env(LAYOUT_DEF)

# Cells, macros and blockages, with the grid and signal wires left out
save_image -resolution 0.1 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/M1 false} \
    -display_option {Layers/M2 false} \
    -display_option {Layers/M5 false} \
    -display_option {Layers/M6 false} \
    $::env(LAYOUT_PNG)
