# Filler of the level in FLOW_LEVEL

set here [file dirname [info script]]
source [file join $here .. lib.tcl]
source [file join $flow_root flow $::env(FLOW_LEVEL) setup.tcl]

open_stage eco

# Plain fillers only: the decap cells carry M1 obstructions that the wires
# already laid can run into.
filler_placement $filler_cells
global_connect
check_placement

set report [report_folder fill]
detailed_route -check_only -output_drc [file join $report drc.rpt]
save_stage fill
