# Targets for the bad floorplan: those of the top, with two small macros
# standing in for the partitions

set target(die_width) 430.704
set target(die_height) 179.820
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
set target(partition_master) fakeregfile_128x64
set target(partition_count) 2
set target(max_channel) 12.0
