# Repair on global-route parasitics of the level in FLOW_LEVEL

set here [file dirname [info script]]
source [file join $here .. lib.tcl]
source [file join $flow_root flow $::env(FLOW_LEVEL) setup.tcl]

open_stage groute
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
dict for {layers adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
check_placement

# A whole new route takes seconds here, and leaves no overflow behind that an
# incremental one would keep.
set report [report_folder repair]
global_route -congestion_report_file [file join $report congestion.rpt] -verbose

estimate_parasitics -global_routing
report_stage repair
save_stage repair
