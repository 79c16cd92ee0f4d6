# Constraints of one level in the mode SIGNOFF_MODE, as read on the final layout

source [file join [file dirname [info script]] open.tcl]

set lib_dir $::env(HANDOFF_LIB_DIR)
set mode $::env(SIGNOFF_MODE)

# Every corner is loaded, so the SDC's reference register for the port
# budgets is the one nearest the mean clock arrival at all three.
set corners {slow typical fast}
open_final $corners
read_final_constraints $sdc_file $corners

file mkdir [file join $handoff_dir sdc]
write_sdc -no_timestamp [file join $handoff_dir sdc ${design_name}_$mode.sdc]
