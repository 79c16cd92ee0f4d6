# cinclodes_fec floorplan

set here [file dirname [info script]]
source [file join $here .. lib.tcl]
source [file join $here .. scan.tcl]
source [file join $here setup.tcl]

open_netlist

# No crosstalk buffering over the partitions and macros
source tools/top_floorplan_settings.tcl

swap_scan_flops scan_en

# Partitions and deskew macros
set block [ord::get_db_block]
set partitions {}
set deskew_macros {}
foreach macro [macro_instances] {
    if {[[$macro getMaster] getName] eq "fec_decoder"} {
        lappend partitions $macro
    } else {
        lappend deskew_macros $macro
    }
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [to_microns [$partition_master getWidth]]
set partition_height [to_microns [$partition_master getHeight]]

# Outline
# The die is fixed. The partitions take the north with the margin above them,
# and the south strip is what lies below them, which must hold the keep-out
# with room for the crossbar's wires above it.
lassign [netlist_area] cell_area macro_area
set deskew_area 0.0
foreach macro $deskew_macros {
    set deskew_area [expr {$deskew_area + [master_area [$macro getMaster]]}]
}
set partition_count [llength $partitions]
set row_width [expr {2 * $partition_margin + $partition_count * $partition_width \
    + ($partition_count - 1) * $partition_channel}]
if {$row_width > $die_width} {
    error [format "floorplan: the row of partitions needs %.3f um of the die's %.3f um" $row_width $die_width]
}
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set strip_height [expr {$core_height - $partition_gap - $partition_height - $partition_north_margin + $core_margin}]
if {$strip_height < $keepout_floor + $keepout_size + $keepout_clearance} {
    error [format "floorplan: the south strip of %.2f um cannot hold the keep-out" $strip_height]
}
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source [file join $platform_dir openRoad make_tracks.tcl]
puts [format "floorplan: cells %.1f um2, deskew macros %.1f um2, partition %.3f x %.3f um, strip %.2f um, die %.3f x %.3f um (%.2f:1), strip utilization %.3f" \
    $cell_area $deskew_area $partition_width $partition_height $strip_height $die_width $die_height \
    [expr {$die_width / $die_height}] \
    [expr {$cell_area / ($core_width * $strip_height - $deskew_area - $keepout_size * $keepout_size)}]]

# Partitions in a row along the north edge, stream k in the k-th place
set partition_y [snap_down [expr {$die_height - $partition_north_margin - $partition_height - $core_margin}] $row_height]
set partition_y [expr {$partition_y + $core_margin}]
set partition_x {}
set index 0
foreach partition $partitions {
    set x [expr {$core_margin + [snap_up [expr {$partition_margin - $core_margin \
        + $index * ($partition_width + $partition_channel)}] $site_width]}]
    place_macro -macro_name [$partition getName] -location [list $x $partition_y] -orientation R0
    $partition setPlacementStatus FIRM
    lassign [$partition getLocation] placed_x placed_y
    lappend partition_x [to_microns $placed_x]
    incr index
}
set partition_y [to_microns $placed_y]

# Every partition at the same place in the M7 pattern
foreach x [lrange $partition_x 1 end] {
    set distance [expr {$x - [lindex $partition_x 0]}]
    if {abs($distance - round($distance / $m7_pitch) * $m7_pitch) > 0.0005} {
        error [format "floorplan: partitions %.3f um apart, no multiple of the M7 pitch of %.3f um" \
            $distance $m7_pitch]
    }
}

# The flit and degrade registers stay in the strip and drive the north pins
# over the partitions on M7, so the band of the partitions, their channels and
# the north margin is closed to the placer (repair may still use it).
soft_blockage $core_margin $partition_y [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]

# Keep-out for the thermal and voltage monitor
set keepout_x0 [snap_down [expr {$keepout_centre * $die_width - $keepout_size / 2}] 0.001]
set keepout_x1 [expr {$keepout_x0 + $keepout_size}]
set keepout_y0 $keepout_floor
set keepout_y1 [expr {$keepout_floor + $keepout_size}]
set keepout_box [lmap value [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1] {expr {round($value * [dbu])}}]
odb::dbBlockage_create $block {*}$keepout_box
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout_box
}

# The crossbar's east-west wires pass the keep-out in the channel above it,
# and cells there took the tracks at its north-west corner: the channel stays
# free of cells, from a little west of the corner to the partitions.
soft_blockage [expr {$keepout_x0 - $keepout_corner_margin}] $keepout_y1 $keepout_x1 $partition_y

# Deskew macro pairs, one lane a quarter along the south edge
# A lane's logic lies between its pins and the crossbar in the middle of the
# strip, so both macros of the pair face the middle: MY (pins east) in the
# west half and R0 (pins west) in the east half. The outer macro's pins look
# into a channel between the two, with room for hold buffers and for the wires
# that climb over the inner macro. A pair that would touch the keep-out moves
# to the nearer side of it, and leaves room for its logic where its pins face
# the keep-out.
set front [expr {$macro_halo + $hold_buffer_strip}]
set pin_edges {}
foreach {first second} $deskew_macros {
    set lane [expr {[llength $pin_edges] / 2}]
    set macro_width [to_microns [[$first getMaster] getWidth]]
    set macro_height [to_microns [[$first getMaster] getHeight]]
    set pair_width [expr {2 * $macro_width + $lane_channel}]
    set centre [expr {($lane + 0.5) * $die_width / 4}]
    set west [expr {$centre - $pair_width / 2}]
    if {$west + $pair_width + $front > $keepout_x0 && $west - $front < $keepout_x1} {
        set west_side [expr {$keepout_x0 - $front - $pair_width}]
        set east_side [expr {$keepout_x1 + $front}]
        set west_nearer [expr {abs($west_side - $west) < abs($east_side - $west)}]
        if {$west_nearer && $centre < $die_width / 2} {
            set west [expr {$west_side - $keepout_room}]
        } elseif {$west_nearer} {
            set west $west_side
        } elseif {$centre < $die_width / 2} {
            set west $east_side
        } else {
            set west [expr {$east_side + $keepout_room}]
        }
    }
    set west [expr {$core_margin + [snap_down [expr {$west - $core_margin}] $site_width]}]
    set east [expr {$core_margin + [snap_up [expr {$west + $macro_width + $lane_channel - $core_margin}] $site_width]}]
    set y $core_margin
    if {$centre < $die_width / 2} {
        set orient MY
        set side east
        set edges [list [expr {$west + $macro_width}] [expr {$east + $macro_width}]]
    } else {
        set orient R0
        set side west
        set edges [list $west $east]
    }
    foreach macro [list $first $second] x [list $west $east] edge $edges {
        place_macro -macro_name [$macro getName] -location [list $x $y] -orientation $orient
        $macro setPlacementStatus FIRM
        lassign [$macro getLocation] placed_x placed_y
        set shift [expr {[to_microns $placed_x] - $x}]
        lappend pin_edges [list $side [expr {$edge + $shift}] [to_microns $placed_y] [expr {[to_microns $placed_y] + $macro_height}]]
    }
}

# Room for hold buffers in front of the macro pins
foreach edge $pin_edges {
    lassign $edge side x y0 y1
    if {$side eq "west"} {
        set x0 [expr {$x - $front}]
        set x1 [expr {$x - $macro_halo}]
    } else {
        set x0 [expr {$x + $macro_halo}]
        set x1 [expr {$x + $front}]
    }
    soft_blockage $x0 $y0 $x1 $y1
}

# Rows and taps, with no rows in the keep-out
cut_rows_at_box $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# Pins by interface edge
set quarter [expr {$die_width / 4}]
for {set lane 0} {$lane < 4} {incr lane} {
    set lane_ports [port_names [list lane_valid\[$lane\]]]
    for {set bit [expr {80 * $lane}]} {$bit < 80 * ($lane + 1)} {incr bit} {
        lappend lane_ports "lane_data\[$bit\]"
    }
    set_io_pin_constraint -pin_names $lane_ports \
        -region bottom:[format %.3f [expr {$lane * $quarter + 2}]]-[format %.3f [expr {($lane + 1) * $quarter - 2}]]
}
set north_west [lindex $partition_x 1]
set north_east [expr {[lindex $partition_x 2] + $partition_width}]
set_io_pin_constraint -pin_names [port_names {flit_* degrade_req*}] \
    -region top:[format %.3f $north_west]-[format %.3f $north_east]
set strip_top [expr {$core_margin + $strip_height}]
set_io_pin_constraint -pin_names [port_names {ring_*}] \
    -region left:[format %.3f [expr {$core_margin + 1}]]-[format %.3f $strip_top]
set_io_pin_constraint -pin_names [port_names {core_rst_n scan_en test_mode mbist_* scan_in* scan_out*}] \
    -region right:[format %.3f [expr {$core_margin + 1}]]-[format %.3f $strip_top]
place_pin -pin_name core_clk -layer M5 -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers M5 \
    -exclude bottom:[format %.3f [expr {$keepout_x0 - 1}]]-[format %.3f [expr {$keepout_x1 + 1}]]

# Power grid
source [file join $here pdn.tcl]

save_stage floorplan
