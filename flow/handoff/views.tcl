# Parasitics of one level and corner, and the top's timing view and abstract

source [file join [file dirname [info script]] open.tcl]

# One corner a session, so the fast view keeps its own clock to output.
set corner $::env(FLOW_CORNER)
open_final [list $corner]
set_kit_parasitics

# ASAP7 has one set of extraction rules, so every corner gets the same RC.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
file mkdir [file join $handoff_dir spef]
write_spef [handoff_spef $corner]

# The partition's timing views and abstract come from the layout flow.
if {$design_name ne "cinclodes_fec"} {
    exit
}

# Timing view from the SDC without driving cells, in the flow's mode
read_final_constraints $view_sdc_file [list $corner]
file mkdir [file join $handoff_dir lib]
write_timing_model -corner $corner -library_name ${design_name}_$corner \
    [file join $handoff_dir lib ${design_name}_$corner.lib]

if {$corner ne "slow"} {
    exit
}

# Abstract
# The obstructions cover the whole outline on every layer used, but the
# monitor keep-out is cut out of them on its layers (M1 to M7), so that the
# chip can place the monitor there.
set lef_file [file join $handoff_dir lef $design_name.lef]
file mkdir [file dirname $lef_file]
write_abstract_lef -bloat_occupied_layers $lef_file

set keepout {}
foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    dict set keepout [[$box getTechLayer] getName] \
        [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [to_microns $value]}]
}
if {![dict size $keepout]} {
    error "no keep-out obstruction in the final layout"
}

set die [[ord::get_db_block] getDieArea]
set width [format %.3f [to_microns [$die xMax]]]
set height [format %.3f [to_microns [$die yMax]]]
set in [open $lef_file]
set lines [split [string trimright [read $in] \n] \n]
close $in
set out [open $lef_file w]
set layer ""
set opened {}
foreach line $lines {
    regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
    if {[dict exists $keepout $layer] && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]
        && $x0 == 0 && $y0 == 0 && $x1 == $width && $y1 == $height} {
        lassign [dict get $keepout $layer] left bottom right top
        puts $out "${indent}RECT  0 0 $width $bottom ;"
        puts $out "${indent}RECT  0 $top $width $height ;"
        puts $out "${indent}RECT  0 $bottom $left $top ;"
        puts $out "${indent}RECT  $right $bottom $width $top ;"
        lappend opened $layer
        continue
    }
    puts $out $line
}
close $out
if {[lsort $opened] ne [lsort [dict keys $keepout]]} {
    error "keep-out opened on [lsort $opened], not on every layer of [lsort [dict keys $keepout]]"
}
