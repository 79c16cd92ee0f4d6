# cinclodes_fec release 1.2 layout settings: the 1.1 top, changed by its own ECO file

source [file join $flow_root flow cinclodes_fec_eco setup.tcl]

# The stages read the routed 1.1 database from this level's own folder.
set build_dir [file join $flow_root build cinclodes_fec_eco2]

# FLOW_ECO_FILE names another file for one run.
if {[info exists ::env(FLOW_ECO_FILE)]} {
    set eco_file $::env(FLOW_ECO_FILE)
} else {
    set eco_file [file join $flow_root eco 1.2 cinclodes_fec.eco]
}
