# Slice abstract and timing view

source flow/scripts/load.tcl
set source $::env(ABSTRACT_SOURCE)
read_db $build_dir/$source.odb
set corner $::env(VIEW_CORNER)

# Read the constraints without the driving cell, with the built tree. A
# routed database is extracted. An earlier one, which lets the top start
# before the slice is routed, has estimated wires.
set timing_views 1
set ::clock_tree_built 1
if {$source in {route final}} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/abstract_$corner.spef
    read_sdc flow/sdc/$design.func.sdc
    read_spef -corner $corner $build_dir/abstract_$corner.spef
} else {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    read_sdc flow/sdc/$design.func.sdc
}

# Write the timing view of this corner
file mkdir $build_dir/views
write_timing_model -library_name ${design}_$corner $build_dir/views/${design}_$corner.lib
puts "abstract: wrote $build_dir/views/${design}_$corner.lib from $source.odb"

if {$corner ne "ss"} {
    exit
}

# Write the abstract, then replace its obstructions: M1 to M5 are covered
# above the pins, and M6 is covered except over the reservation bands, which
# the top routes through.
set raw $build_dir/sce_slice.raw.lef
write_abstract_lef $raw
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

set pin_top 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set pin_top [expr {max($pin_top, double([$box yMax]) / $dbu)}]
        }
    }
}
set obstruction_bottom [expr {$pin_top + 0.1}]

set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6"} {
        lappend bands [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
}
set bands [lsort -real -index 0 $bands]

set obs "  OBS\n"
foreach layer {M1 M2 M3 M4 M5} {
    append obs "    LAYER $layer ;\n"
    append obs [format "      RECT 0 %.3f %.3f %.3f ;\n" $obstruction_bottom $width $height]
}
append obs "    LAYER M6 ;\n"
set from $obstruction_bottom
foreach band $bands {
    append obs [format "      RECT 0 %.3f %.3f %.3f ;\n" $from $width [lindex $band 0]]
    set from [lindex $band 1]
}
append obs [format "      RECT 0 %.3f %.3f %.3f ;\n" $from $width $height]
append obs "  END\n"

set text [read [open $raw]]
if {![regsub {  OBS\n.*?\n  END\n} $text $obs text]} {
    error "abstract: no OBS section in $raw"
}
set out [open $build_dir/sce_slice.lef w]
puts -nonewline $out $text
close $out
puts "abstract: wrote $build_dir/sce_slice.lef with [llength $bands] open M6 bands"
