# fec_decoder constraints, in ps and fF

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
    error "fec_decoder.sdc: unknown mode $mode"
}

# Core clock
if {$mode eq "shift"} {
    set core_period 10000
} else {
    set core_period 709
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Test controls by mode
set test_controls [get_ports {scan_en test_mode mbist_en}]
switch $mode {
    func {
        # Functional traffic: scan and memory BIST are off.
        set_case_analysis 0 [get_ports scan_en]
        # Functional traffic: clock gates follow their own enables.
        set_case_analysis 0 [get_ports test_mode]
        # Functional traffic: the buffer macros belong to the decoder.
        set_case_analysis 0 [get_ports mbist_en]
    }
    shift {
        # Scan shift: every scan flop takes its scan input.
        set_case_analysis 1 [get_ports scan_en]
        # Scan shift: every clock gate is held open.
        set_case_analysis 1 [get_ports test_mode]
    }
    mbist {
        # Memory BIST at speed: the BIST controller owns the buffer macros.
        set_case_analysis 1 [get_ports mbist_en]
        # Memory BIST at speed: scan is off.
        set_case_analysis 0 [get_ports scan_en]
        # Memory BIST at speed: clock gates follow their own enables.
        set_case_analysis 0 [get_ports test_mode]
    }
}

# Port electrical environment
set data_inputs [all_inputs -no_clocks]
set_load 5 [all_outputs]
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# Port budgets
# The outside of every port takes 400 ps of the period: the top register's
# clock to output, the flight to this edge and the top's share of skew.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
if {$mode eq "shift"} {
    set port_budget 2500
} else {
    set port_budget 400
}
set_input_delay {*}$outside -max $port_budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $port_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Static test controls in the flow
if {$mode eq "flow"} {
    # Every sign-off mode holds scan_en and test_mode constant, and mbist_en is
    # constant in func and mbist, so their fan-out gets four cycles here rather
    # than a single-cycle buffer tree.
    set_multicycle_path -setup 4 -from $test_controls
    # Hold stays at the launch edge for the same static controls.
    set_multicycle_path -hold 3 -from $test_controls
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The buffer macros come with a typical view only, so they take twice the
# derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
