# cinclodes_fec layout settings

set design_name cinclodes_fec
set build_dir [file join $flow_root build cinclodes_fec]
if {[info exists ::env(FLOW_NETLIST)]} {
    set netlist $::env(FLOW_NETLIST)
} else {
    set netlist [file join $build_dir synth synth.v]
}
set sdc_file [file join $flow_root constraints cinclodes_fec.sdc]
set view_sdc_file [file join $flow_root constraints cinclodes_fec_view.sdc]
set corners {slow fast}

set partition_views [file join $flow_root build fec_decoder abstract]
set macro_lefs [list \
    [file join $lef_dir fakeregfile_64x64.lef] \
    [file join $partition_views fec_decoder.lef]]
set macro_libs [dict create \
    slow [list [file join $lib_dir fakeregfile_64x64.lib] [file join $partition_views fec_decoder_slow.lib]] \
    fast [list [file join $lib_dir fakeregfile_64x64.lib] [file join $partition_views fec_decoder_fast.lib]]]

# Floorplan
# The outline was frozen with the RTL (430.704 x 179.820 um), so no netlist
# change can move it. It came from the first layouts: the row of partitions
# sets the width, and the keep-out with the crossbar's channel above it sets
# the height of the south strip.
set site_width 0.054
set row_height 0.27
set die_width 430.704
set die_height 179.820
set core_margin 1.08
set partition_margin 8.1
# The partitions sit 4.05 um from the north edge rather than 8.1, which gives
# the south strip 50.49 um for the deskew buffers' pair read logic.
set partition_north_margin 4.05
set partition_channel 10.8
set partition_gap 2.16
set keepout_size 30.0
set keepout_floor 8.0
set keepout_centre 0.60
set keepout_clearance 8.1
set keepout_corner_margin 2.0
set macro_halo 1.08
set hold_buffer_strip 3.0
set lane_channel 8.1
# Room for lane 2's logic between the keep-out and the pins of its macro pair
set keepout_room 25.0
set tap_distance 20

# Power grid
# Bumps feed each rail once per 5,000 um2, so the drop is mostly spread in the
# mesh: M8 and M9 carry as much metal as their rules allow (0.48 um straps need
# only 0.06 um between them, where 1 um straps need 1 um), and M7, which the
# top's signals hardly use, takes a pair every 2.592 um.
# The partition's drop analysis is fed at the vias from these M7 straps to its
# M6 pins, so every partition must see the straps at the same places. The
# partitions sit on the 0.048 um M5 track grid, so with 2.7 um straps their
# pitch would have to be a multiple of 10.8 um. 2.592 um goes 41 times into the
# present partition pitch of 106.272 um.
set strap_pitch 5.4
set m5_pitch 2.7
set m7_pitch 2.592
set mesh_width 0.48
set mesh_spacing 0.06
set mesh_pitch 1.08
set deskew_m5_pitch 1.08
set deskew_pitch 2.7

# Routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# Placement
set placement_density 0.70
set scan_band 10.0

# Scan chains by clock, as indexes of scan_in and scan_out
# Chains 0 to 15 run through the partitions.
set scan_chains {core_clk {16 17 18 19} ring_clk {20}}

# Clock tree
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}

# Global route and the repair on its parasitics
# M6 is the only layer that runs east-west over the deskew macros, so it keeps
# less in reserve there than the layers below, which reach the pins.
set routing_adjustments {M2-M5 0.25 M6-M7 0.15}
set route_setup_margin 5
set route_hold_margin 0

# ECO on extracted parasitics
# Flat timing across the hierarchy has read about 10 ps of setup below the
# top's own, so the ECO brings the top's setup up to 25 ps. Hold keeps the
# SDC's margins alone. FLOW_ECO_SETUP_MARGIN and FLOW_ECO_HOLD_MARGIN
# override these for one run.
set eco_setup_margin 25
set eco_hold_margin 0

# Filler
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
