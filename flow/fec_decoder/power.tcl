# fec_decoder power estimate for the top's early drop analysis

set here [file dirname [info script]]
source [file join $here .. lib.tcl]
source [file join $here setup.tcl]

# Typical corner, as the drop limit is judged there
set corners {typical}
set macro_libs [dict create typical [dict get $macro_libs slow]]
set clock_tree_built 1
open_stage cts
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# No workload has been simulated yet, so every input toggles in one cycle of
# two, about the load of random payload. The macros count at their stated
# power in place of their model's.
set_power_activity -input -activity 0.5
set report [report_folder power]
report_power -corner typical > [file join $report power.rpt]
set cells_mw 0.0
set in [open [file join $report power.rpt]]
foreach line [split [read $in] \n] {
    if {[lindex $line 0] in {Sequential Combinational Clock}} {
        set cells_mw [expr {$cells_mw + [lindex $line 4] * 1e3}]
    }
}
close $in
set macro_mw [expr {2.5 * [llength [macro_instances]]}]
set out [open [file join $report power_mw.txt] w]
puts $out [format "cells_mw %.3f\nmacros_mw %.3f\ntotal_mw %.3f" $cells_mw $macro_mw [expr {$cells_mw + $macro_mw}]]
close $out
