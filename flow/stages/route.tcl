# Detailed route of the level in FLOW_LEVEL

set here [file dirname [info script]]
source [file join $here .. lib.tcl]
source [file join $flow_root flow $::env(FLOW_LEVEL) setup.tcl]

open_stage repair
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set report [report_folder route]
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc [file join $report drc.rpt]
check_wiring

save_stage route
extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
report_stage route
