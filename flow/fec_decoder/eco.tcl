# fec_decoder hand edits for the ECO stage

# flow/stages/eco.tcl sources this file with the routed design open and
# timed, after the incremental global route has started and ahead of timing
# repair. Cells and nets changed here are legalized, routed and listed in
# reports/eco/changes.txt with the repair's own changes.

# Hand edits
