# fec_decoder floorplan and scan targets

set target(min_utilization) 0.55
set target(max_utilization) 0.75
set target(max_routing_layer) M6
set target(pin_sides) {* bottom}
set target(keepouts) {}
set target(scan_chains) 4
set target(partition_master) ""
set target(max_channel) 0
