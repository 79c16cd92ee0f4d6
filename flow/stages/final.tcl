# Final database, DEF and netlist of the level in FLOW_LEVEL

set here [file dirname [info script]]
source [file join $here .. lib.tcl]
source [file join $flow_root flow $::env(FLOW_LEVEL) setup.tcl]

open_stage fill

# Written ahead of extraction, which drops the router's patches
set final_dir [file join $build_dir final]
file mkdir $final_dir
write_db [file join $build_dir final.odb]
write_def [file join $final_dir final.def]
write_verilog [file join $final_dir final.v]

set report [report_folder final]
detailed_route -check_only -output_drc [file join $report drc.rpt]

extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
report_stage final
