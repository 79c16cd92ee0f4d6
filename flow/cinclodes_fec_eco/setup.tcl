# cinclodes_fec release 1.1 layout settings: the 1.0 top, changed by its ECO file

source [file join $flow_root flow cinclodes_fec setup.tcl]

# The stages read the routed 1.0 database from this level's own folder.
set build_dir [file join $flow_root build cinclodes_fec_eco]

# ECO file
# FLOW_ECO_FILE names another file for one run.
if {[info exists ::env(FLOW_ECO_FILE)]} {
    set eco_file $::env(FLOW_ECO_FILE)
} else {
    set eco_file [file join $flow_root eco cinclodes_fec.eco]
}

# Setup margin of the ECO's repair
# The new cones are routed after the repair and lost 4 to 5 ps there, so a
# repair to 0 ps left the slowest vote path at -0.6 ps in the flow's timer.
# Repairing to 8 ps leaves +3.9 ps after routing, for 98 more resized cells.
set eco_setup_margin 8
