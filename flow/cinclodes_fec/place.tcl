# cinclodes_fec placement

set here [file dirname [info script]]
source [file join $here .. lib.tcl]
source [file join $here .. scan.tcl]
source [file join $here setup.tcl]

open_stage floorplan
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# Global placement, timed at the functional period
global_placement -timing_driven -density $placement_density

# Scan chains by location: four in the core domain, one in the ring domain
set scan_inputs {}
set scan_outputs {}
for {set chain 16} {$chain < 20} {incr chain} {
    lappend scan_inputs "scan_in\[$chain\]"
    lappend scan_outputs "scan_out\[$chain\]"
}
stitch_scan_chains [scan_flops_on_clock core_clk] $scan_inputs $scan_outputs $scan_band
stitch_scan_chains [scan_flops_on_clock ring_clk] {scan_in[20]} {scan_out[20]} $scan_band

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
