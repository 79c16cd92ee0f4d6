# Targets for the bad floorplan: those of the top, on a small die

set target(min_utilization) 0.30
set target(max_utilization) 0.75
set target(max_routing_layer) M7
set target(pin_sides) {
    core_clk bottom
    lane_* bottom
    scan_* right
}
set target(keepouts) {{0.60 8.0 30.0}}
set target(scan_chains) 1
set target(partition_master) ""
set target(max_channel) 12.0
