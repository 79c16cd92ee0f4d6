# fec_decoder engineering changes on the routed database

set here [file dirname [info script]]
source [file join $here .. lib.tcl]
source [file join $here setup.tcl]

open_stage route
