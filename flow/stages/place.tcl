# Placement of the level in FLOW_LEVEL

set here [file dirname [info script]]
source [file join $here .. lib.tcl]
source [file join $here .. scan.tcl]
source [file join $flow_root flow $::env(FLOW_LEVEL) setup.tcl]

open_stage floorplan
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# Global placement, timed at the functional period
global_placement -timing_driven -density $placement_density

# Scan chains by location, one set for each clock
dict for {clock chains} $scan_chains {
    set scan_inputs [lmap chain $chains {string cat "scan_in\[$chain\]"}]
    set scan_outputs [lmap chain $chains {string cat "scan_out\[$chain\]"}]
    stitch_scan_chains [scan_flops_on_clock $clock] $scan_inputs $scan_outputs $scan_band
}

# Electrical repair and legal placement
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# Setup repair ahead of the clock tree
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_stage place
save_stage place
