# cinclodes_fec floorplan and scan targets

# Outline frozen with the RTL
set target(die_width) 430.704
set target(die_height) 179.820

# The strip's own utilization, counted over the core less the partitions.
set target(min_utilization) 0.15
set target(max_utilization) 0.75
set target(max_routing_layer) M7
set target(pin_sides) {
    core_clk bottom
    lane_* bottom
    flit_* top
    degrade_req* top
    ring_* left
    core_rst_n right
    scan_* right
    test_mode right
    mbist_* right
}
# Keep-out: 30 um square, lower edge 8 um above the south edge, centred at
# 60% of the die width.
set target(keepouts) {{0.60 8.0 30.0}}
set target(scan_chains) 5
set target(partition_master) fec_decoder
set target(partition_count) 4
set target(max_channel) 12.0
