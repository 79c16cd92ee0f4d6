# cinclodes_fec detailed route

set here [file dirname [info script]]
source [file join $here .. lib.tcl]
source [file join $here setup.tcl]

open_stage repair
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set report [file join $build_dir reports route]
file mkdir $report
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc [file join $report drc.rpt]
check_wiring

save_stage route
extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
report_stage route
