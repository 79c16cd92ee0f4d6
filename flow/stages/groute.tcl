# Global route of the level in FLOW_LEVEL

set here [file dirname [info script]]
source [file join $here .. lib.tcl]
source [file join $flow_root flow $::env(FLOW_LEVEL) setup.tcl]

open_stage cts
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
dict for {layers adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

set report [report_folder groute]
global_route -congestion_report_file [file join $report congestion.rpt] -verbose

estimate_parasitics -global_routing
report_stage groute
save_stage groute
