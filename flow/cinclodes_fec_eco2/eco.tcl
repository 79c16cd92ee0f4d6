# cinclodes_fec release 1.2 hand edits: the ECO file alone
# The routed 1.1 top already holds the 1.0 hand edits.

source [file join $flow_root flow eco_file.tcl]
