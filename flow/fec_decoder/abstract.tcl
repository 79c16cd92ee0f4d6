# fec_decoder abstract: LEF and one timing view for the corner in FLOW_CORNER

set here [file dirname [info script]]
source [file join $here .. lib.tcl]
source [file join $here setup.tcl]

# One corner a session, so the fast view keeps its own clock to output.
set corner $::env(FLOW_CORNER)
set stage $::env(FLOW_STAGE)
set abstract_dir [file join $build_dir abstract]
file mkdir $abstract_dir

read_db [file join $build_dir $stage.odb]
read_kit_libraries [list $corner] $macro_libs
if {$stage ne "place"} {
    set clock_tree_built 1
}
read_sdc $view_sdc_file
if {$stage ne "place"} {
    set_propagated_clock [all_clocks]
}
set_kit_parasitics
if {$stage in {place cts}} {
    estimate_parasitics -placement
} else {
    extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
}

write_timing_model -corner $corner -library_name ${design_name}_$corner \
    [file join $abstract_dir ${design_name}_$corner.lib]
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [file join $abstract_dir $design_name.lef]
}
