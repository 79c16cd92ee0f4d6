# fec_decoder floorplan and scan targets

# Outline frozen with the RTL
set target(die_width) 95.472
set target(die_height) 122.040

set target(min_utilization) 0.55
set target(max_utilization) 0.75
set target(max_routing_layer) M6
set target(pin_sides) {* bottom}
set target(keepouts) {}
set target(scan_chains) 4
set target(partition_master) ""
set target(partition_count) 0
set target(max_channel) 0
