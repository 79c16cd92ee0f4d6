# Final layout of the level in FLOW_LEVEL, for the hand-off sessions

set here [file dirname [info script]]
source [file join $here .. lib.tcl]
source [file join $flow_root flow $::env(FLOW_LEVEL) setup.tcl]

set handoff_dir $::env(HANDOFF_DIR)

# Macro views of one corner
# The register files have a typical view only, which serves every corner.
proc corner_macro_libs {corner} {
    global design_name lib_dir partition_views
    if {$design_name eq "cinclodes_fec"} {
        return [list [file join $lib_dir fakeregfile_64x64.lib] \
            [file join $partition_views fec_decoder_$corner.lib]]
    }
    return [list [file join $lib_dir fakeregfile_128x64.lib]]
}

proc handoff_spef {corner} {
    global handoff_dir design_name
    return [file join $handoff_dir spef ${design_name}_$corner.spef]
}

# The final DEF with the kit and macro views of the given corners
proc open_final {corners} {
    global build_dir macro_lefs
    set libs {}
    foreach corner $corners {
        dict set libs $corner [corner_macro_libs $corner]
    }
    read_kit_lefs $macro_lefs
    read_kit_libraries $corners $libs
    read_def [file join $build_dir final final.def]
}

# An SDC on the handed-over parasitics
# The port budgets count from the clock arrival of the built tree, so the
# parasitics are read before the SDC, and again after it sets the port loads.
proc read_final_constraints {sdc corners} {
    set ::clock_tree_built 1
    foreach corner $corners {
        read_spef -corner $corner [handoff_spef $corner]
    }
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    foreach corner $corners {
        read_spef -corner $corner [handoff_spef $corner]
    }
}
