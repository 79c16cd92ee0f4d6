# Standard-cell power of one level from the bench's activity
# Environment: POWER_LEVEL (fec_decoder or cinclodes_fec), POWER_SPEF, and
# for a report POWER_RUN, POWER_VCD, POWER_SCOPES (VCD scopes of the level's
# instances), POWER_REPORT and POWER_INSTANCES. Without POWER_RUN the
# parasitics are extracted into POWER_SPEF. POWER_DEF replaces the level's
# own final DEF.

set level $::env(POWER_LEVEL)
set spef $::env(POWER_SPEF)

source [file join [file dirname [info script]] .. flow lib.tcl]
source [file join $flow_root flow $level setup.tcl]

# Views at the typical corner
# Kit Liberty goes first, because the first file read sets the units.
if {$level eq "cinclodes_fec"} {
    dict set macro_libs typical [list \
        [file join $lib_dir fakeregfile_64x64.lib] \
        [file join $partition_views fec_decoder_typical.lib]]
} else {
    dict set macro_libs typical [list [file join $lib_dir fakeregfile_128x64.lib]]
}
read_kit_lefs $macro_lefs
read_kit_libraries typical $macro_libs
if {[info exists ::env(POWER_DEF)]} {
    read_def $::env(POWER_DEF)
} else {
    read_def [file join $build_dir final final.def]
}

# Parasitics of the final layout
if {![info exists ::env(POWER_RUN)]} {
    define_process_corner -ext_model_index 0 typical
    extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
    write_spef $spef
    exit
}

# Functional mode
# Port delays play no part in power, so the clock arrival that the SDC asks
# of a built tree is not measured.
set ::SIGNOFF_MODE func
read_sdc $sdc_file
if {[llength [all_clocks]] == 0} {
    error "no clock from $sdc_file"
}
set_propagated_clock [all_clocks]
read_spef $spef

# One section for each instance of the level
# The first instance also gets a line for each cell, for the breakdown by
# clock gate. Fillers and taps draw nothing.
set run $::env(POWER_RUN)
set report [open $::env(POWER_REPORT) w]
set cells [get_cells -filter "ref_name !~ FILLER* && ref_name !~ TAPCELL*" *]
set first 1
foreach scope $::env(POWER_SCOPES) {
    read_vcd -scope $scope $::env(POWER_VCD)
    puts $report "section $run $level $scope"
    with_output_to_variable text { report_activity_annotation }
    puts $report $text
    with_output_to_variable text { report_power -digits 6 }
    puts $report $text
    puts $report "end $run $level $scope"
    if {$first} {
        report_power -digits 6 -instances $cells > $::env(POWER_INSTANCES)
        set first 0
    }
}
close $report
