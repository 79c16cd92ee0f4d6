# fec_decoder layout settings

set design_name fec_decoder
set build_dir [file join $flow_root build fec_decoder]
if {[info exists ::env(FLOW_NETLIST)]} {
    set netlist $::env(FLOW_NETLIST)
} else {
    set netlist [file join $build_dir synth synth.v]
}
set sdc_file [file join $flow_root constraints fec_decoder.sdc]
set view_sdc_file [file join $flow_root constraints fec_decoder_view.sdc]
set corners {slow fast}
set macro_lefs [list [file join $lef_dir fakeregfile_128x64.lef]]
set macro_libs [dict create \
    slow [list [file join $lib_dir fakeregfile_128x64.lib]] \
    fast [list [file join $lib_dir fakeregfile_128x64.lib]]]

# Floorplan
# The outline was frozen with the RTL (95.472 x 122.040 um), so no netlist
# change can move it. It came from the first layouts at 63% utilization.
set site_width 0.054
set row_height 0.27
set die_width 95.472
set die_height 122.040
set core_margin 1.08
set macro_halo 1.08
set hold_buffer_strip 3.0
set tap_distance 20

# Power grid
set strap_pitch 5.4

# Routing
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4

# Placement
set placement_density 0.68
set scan_band 10.0

# Scan chains by clock, as indexes of scan_in and scan_out
set scan_chains {core_clk {0 1 2 3}}

# Clock tree
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}

# Global route and the repair on its parasitics
set routing_adjustments {M2-M6 0.25}
set route_setup_margin 5
set route_hold_margin 5

# ECO on extracted parasitics
# The SDC's uncertainty and derates are the sign-off margins, so the ECO
# keeps none of its own. FLOW_ECO_SETUP_MARGIN and FLOW_ECO_HOLD_MARGIN
# override these for one run.
set eco_setup_margin 0
set eco_hold_margin 0

# Filler
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
