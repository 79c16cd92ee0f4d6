# cinclodes_fec release 1.1 hand edits: those of 1.0, then the ECO file

source [file join $flow_root flow cinclodes_fec eco.tcl]
source [file join $flow_root flow eco_file.tcl]
