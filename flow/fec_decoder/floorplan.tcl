# fec_decoder floorplan

set here [file dirname [info script]]
source [file join $here .. lib.tcl]
source [file join $here .. scan.tcl]
source [file join $here setup.tcl]

open_netlist

# Scan flops before sizing, since SDFH is a quarter wider than DFFHQN
swap_scan_flops scan_en

# Outline
lassign [netlist_area] cell_area macro_area
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source [file join $platform_dir openRoad make_tracks.tcl]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.3f x %.3f um, utilization %.3f" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height \
    [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Buffer macros
# The pair stands on the east edge of the core, one above the other, with its
# pin edge (west in R0) facing the input and output logic.
set core_east [expr {$core_margin + $core_width}]
set macro_y $core_margin
set pin_edges {}
foreach macro [macro_instances] {
    set master [$macro getMaster]
    set width [to_microns [$master getWidth]]
    set height [to_microns [$master getHeight]]
    set macro_x [snap_down [expr {$core_east - $width}] 0.001]
    # place_macro moves the macro onto the grid where its pins meet the tracks.
    place_macro -macro_name [$macro getName] -location [list $macro_x $macro_y] -orientation R0
    $macro setPlacementStatus FIRM
    lassign [$macro getLocation] placed_x placed_y
    set macro_x [to_microns $placed_x]
    set macro_y [to_microns $placed_y]
    puts [format "floorplan: %s at %.3f %.3f" [$macro getName] $macro_x $macro_y]
    lappend pin_edges [list $macro_x $macro_y [expr {$macro_y + $height}]]
    set macro_y [snap_up [expr {$macro_y + $height + 2 * $macro_halo}] $row_height]
}
set macro_west [tcl::mathfunc::min {*}[lmap edge $pin_edges {lindex $edge 0}]]

# Room for hold buffers in front of the macro pins: the placer leaves this
# strip free, and repair can still put its buffers there.
foreach edge $pin_edges {
    lassign $edge x y0 y1
    soft_blockage [expr {$x - $macro_halo - $hold_buffer_strip}] $y0 [expr {$x - $macro_halo}] $y1
}

# Rows and taps
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# Pins, all on the south edge: inputs west of the clock, outputs east of it
set middle [expr {$die_width / 2}]
set input_ports [port_names {rst_n enable in_* mbist_en scan_en test_mode scan_in*}]
set output_ports [port_names {out_* mbist_done mbist_fail scan_out*}]
set_io_pin_constraint -pin_names $input_ports \
    -region bottom:[format %.3f [expr {$core_margin + 2}]]-[format %.3f [expr {$middle - 1}]]
set_io_pin_constraint -pin_names $output_ports \
    -region bottom:[format %.3f [expr {$middle + 1}]]-[format %.3f [expr {$macro_west - $macro_halo}]]
place_pin -pin_name core_clk -layer M5 -location [list $middle 0] -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers M5 -exclude left:* -exclude right:* -exclude top:*

# Power grid
source [file join $here pdn.tcl]

save_stage floorplan
