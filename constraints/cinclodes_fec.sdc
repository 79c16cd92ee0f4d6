# cinclodes_fec constraints, in ps and fF

# Mode
# Sign-off names the mode. Without one, the layout flow times the functional
# clocks with every test input free, so scan shift paths get hold repair and
# the memory BIST logic is timed at speed.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
if {$mode ni {func shift mbist flow}} {
    error "cinclodes_fec.sdc: unknown mode $mode"
}

# Clocks
if {$mode eq "shift"} {
    set core_period 10000
    set ring_period 10000
} else {
    set core_period 709
    set ring_period 5000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls by mode
set test_controls [get_ports {scan_en test_mode mbist_en}]
switch $mode {
    func {
        # Functional traffic: scan and memory BIST are off.
        set_case_analysis 0 [get_ports scan_en]
        # Functional traffic: clock gates follow their own enables.
        set_case_analysis 0 [get_ports test_mode]
        # Functional traffic: the deskew macros and partition buffers carry data.
        set_case_analysis 0 [get_ports mbist_en]
    }
    shift {
        # Scan shift: every scan flop takes its scan input.
        set_case_analysis 1 [get_ports scan_en]
        # Scan shift: every clock gate is held open.
        set_case_analysis 1 [get_ports test_mode]
    }
    mbist {
        # Memory BIST at speed: the BIST controllers own every macro.
        set_case_analysis 1 [get_ports mbist_en]
        # Memory BIST at speed: scan is off.
        set_case_analysis 0 [get_ports scan_en]
        # Memory BIST at speed: clock gates follow their own enables.
        set_case_analysis 0 [get_ports test_mode]
    }
}

# Port electrical environment
set_load 5 [all_outputs]
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# Port groups by interface and clock
set lane_inputs [get_ports {lane_data[*] lane_valid[*]}]
set flit_outputs [get_ports {flit_data[*] flit_valid flit_last flit_corrected flit_uncorrectable}]
set degrade_outputs [get_ports {degrade_req[*]}]
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid ring_rst_n scan_in[20]}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid scan_out[20]}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_control_inputs [get_ports [concat {core_rst_n scan_en test_mode mbist_en} $core_scan_in]]
set core_control_outputs [get_ports [concat {mbist_done mbist_fail} $core_scan_out]]

source /opt/signoff/sdc.tcl

# core_clk ports
set core_outside [at_mean_arrival core_clk]
if {$mode eq "shift"} {
    set lane_budget 2500
    set flit_budget 2500
    set degrade_budget 2500
    set control_input_budget 2500
    set control_output_budget 2500
} else {
    set lane_budget 250
    set flit_budget 355
    set degrade_budget 320
    set control_input_budget 250
    set control_output_budget 355
}
set_input_delay {*}$core_outside -max $lane_budget $lane_inputs
set_input_delay {*}$core_outside -min 0 $lane_inputs
set_input_delay {*}$core_outside -max $control_input_budget $core_control_inputs
set_input_delay {*}$core_outside -min 0 $core_control_inputs
set_output_delay {*}$core_outside -max $flit_budget $flit_outputs
set_output_delay {*}$core_outside -min 0 $flit_outputs
set_output_delay {*}$core_outside -max $degrade_budget $degrade_outputs
set_output_delay {*}$core_outside -min 0 $degrade_outputs
set_output_delay {*}$core_outside -max $control_output_budget $core_control_outputs
set_output_delay {*}$core_outside -min 0 $core_control_outputs

# ring_clk ports
set ring_outside [at_mean_arrival ring_clk]
if {$mode eq "shift"} {
    set ring_budget 2500
} else {
    set ring_budget 2250
}
set_input_delay {*}$ring_outside -max $ring_budget $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max $ring_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Crossings between core_clk and ring_clk
# Every crossing passes a two-flop synchronizer, or carries data that is held
# while the other domain may take it. The configuration and clear bits stay
# still from their request until the core has loaded them. The snapshot words,
# which no reset writes, change only before the snapshot acknowledge rises, and
# the ring reads them only once it has seen that rise. Each path is therefore
# bounded by one core period whatever the clock trees do, and has no hold check.
set_max_delay 709 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Same bound for the ring-to-core direction.
set_max_delay 709 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Asynchronous clocks: no hold relation from core to ring.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Asynchronous clocks: no hold relation from ring to core.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Scan ports outside shift
if {$mode ne "shift"} {
    # A scan input is captured only while scan_en is 1, which this mode never
    # has. The chains run from the east pins to partitions across the die, so
    # their setup is timed in shift alone, while hold stays checked here.
    set_false_path -setup -from [get_ports {scan_in[*]}]
    # Scan outputs carry the chains only while shifting, so their setup too is
    # timed in shift alone.
    set_false_path -setup -to [get_ports {scan_out[*]}]
}

# Static test controls in the flow
if {$mode eq "flow"} {
    # Every sign-off mode holds scan_en and test_mode constant, and mbist_en is
    # constant in func and mbist, so their fan-out gets four cycles here rather
    # than a single-cycle buffer tree.
    set_multicycle_path -setup 4 -from $test_controls
    # Hold stays at the launch edge for the same static controls.
    set_multicycle_path -hold 3 -from $test_controls
    # The same controls reach the ring domain, where the crossing bound would
    # hold them to one core period, so they get the same four cycles there.
    set_max_delay [expr {4 * $core_period}] -ignore_clock_latency -from $test_controls -to [get_clocks ring_clk]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The deskew macros come with a typical view only, so they take twice the
# derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
