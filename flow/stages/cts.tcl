# Clock tree of the level in FLOW_LEVEL

set here [file dirname [info script]]
source [file join $here .. lib.tcl]
source [file join $flow_root flow $::env(FLOW_LEVEL) setup.tcl]

open_stage place
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers

# Port budgets now count from the built tree's mean arrival.
set clock_tree_built 1
read_constraints $sdc_file
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold
detailed_placement
check_placement

estimate_parasitics -placement
report_stage cts
save_stage cts
