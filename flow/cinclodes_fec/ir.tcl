# cinclodes_fec early drop analysis on the placed top, fed from the bumps

set here [file dirname [info script]]
source [file join $here .. lib.tcl]
source [file join $here setup.tcl]

set corners {typical}
set macro_libs [dict create typical [concat \
    [list [file join $lib_dir fakeregfile_64x64.lib]] \
    [list [file join $partition_views fec_decoder_typical.lib]]]]
set clock_tree_built 1
open_stage cts
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set_power_activity -input -activity 0.5

# Block powers: each partition at its own estimate, each deskew macro at the
# power that the specification gives it
set partition_mw 0.0
set in [open [file join $flow_root build fec_decoder reports power power_mw.txt]]
foreach {name value} [read $in] {
    if {$name eq "total_mw"} {
        set partition_mw $value
    }
}
close $in
foreach macro [macro_instances] {
    if {[[$macro getMaster] getName] eq "fec_decoder"} {
        set_pdnsim_inst_power -inst [$macro getName] -power [expr {$partition_mw * 1e-3}]
    } else {
        set_pdnsim_inst_power -inst [$macro getName] -power 1.8e-3
    }
}

# Bumps: 50 um checkerboard, VDD where i + j is even, fed over a 16 um pad
set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set report [report_folder ir]
set die [[ord::get_db_block] getDieArea]
foreach net {VDD VSS} parity {0 1} volts [list $supply 0.0] {
    set sources [file join $report $net.vsrc]
    set out [open $sources w]
    for {set i 0} {25 + 50 * $i < [to_microns [$die xMax]]} {incr i} {
        for {set j 0} {25 + 50 * $j < [to_microns [$die yMax]]} {incr j} {
            if {($i + $j) % 2 == $parity} {
                puts $out "[expr {25 + 50 * $i}], [expr {25 + 50 * $j}], 16, $volts"
            }
        }
    }
    close $out
    analyze_power_grid -net $net -vsrc $sources -corner typical \
        -voltage_file [file join $report $net.voltage.csv]
}
report_power -corner typical > [file join $report power.rpt]
