# cinclodes_fec power grid: M1/M2 rails, M5/M6 straps in the strip, M7 and a
# dense M8/M9 mesh over the whole die, and the partitions joined on M7

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch $m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 1.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 1.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays between these straps break the cut spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: the M7 straps that cross them land on their M6 pins.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells fec_decoder -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# Deskew macros
# Each macro draws about 9.5 mW over rails 0.096 um wide, so M5 crosses it at
# a fifth of the core pitch and M6 and M7 at half of it. The drop analysis
# draws a macro's current at the middle of each rail, so one VDD and VSS pair
# straddles the middle of the macro.
set deskew_master [[ord::get_db] findMaster fakeregfile_64x64]
set deskew_m5_offset [expr {fmod([to_microns [$deskew_master getWidth]] / 2 - 0.096, $deskew_m5_pitch)}]
define_pdn_grid -name deskew -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid deskew -layer M5 -width 0.12 -spacing 0.072 -pitch $deskew_m5_pitch -offset $deskew_m5_offset
add_pdn_stripe -grid deskew -layer M6 -width 0.288 -spacing 0.096 -pitch $deskew_pitch -offset 0.513
add_pdn_stripe -grid deskew -layer M7 -width 0.544 -pitch $deskew_pitch -offset 0.5
add_pdn_connect -grid deskew -layers {M4 M5}
add_pdn_connect -grid deskew -layers {M5 M6}
add_pdn_connect -grid deskew -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid deskew -layers {M7 M8}

pdngen
