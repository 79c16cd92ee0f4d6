# Synthesis of one level, driven by tools/tools.mk through the environment
set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
set platform $env(PLATFORM_DIR)
file mkdir $out

set_thread_count $env(SYNTH_THREADS)

# Libraries, slow corner
# Standard cells in LVT and RVT only. SLVT is kept for repair after placement.
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
foreach lib $env(SYNTH_BLOCK_LIBS) {
    read_liberty $lib
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
flow_source $platform/setRC.tcl

# Cells
# The platform's own bars first. Every flop must have a scan twin (DFFHQN to
# SDFH), so the Q-output flops go, and scan flops, latches, clock gates and the
# asynchronous flop appear only where the RTL instantiates them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL* DFFASRHQN*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Registers
# Keep every register of the RTL under its own name and polarity, so that the
# sign-off comparison with the RTL can pair them. This includes the copies of
# the solver's broadcast registers.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design
set parameters {}
foreach assignment $env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $assignment
}
set blackboxes {}
foreach module $env(SYNTH_BLACKBOXES) {
    lappend blackboxes -blackbox $module
}
set includes {}
foreach folder $env(SYNTH_INCLUDES) {
    lappend includes -include $folder
}
read_rtl -top $top {*}$parameters {*}$blackboxes {*}$includes $env(SYNTH_RTL)

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Instantiated clock gates stay even where an enable is constant.
set gates [get_cells -hierarchical -quiet *u_gate]
if {[llength $gates] > 0} {
    set_dont_touch $gates
}

synthesize -stages $out/stages

# Results
write_netlist $out/synth.v
write_register_record $out/registers.tsv
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_estimate > $out/estimate.rpt
report_checks -path_count 4 > $out/paths.rpt
report_check_types > $out/electrical.rpt
report_self_check > $out/self_check.rpt
