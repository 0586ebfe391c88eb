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

# Below the cover, in the strip along the pin edge, the slice's own shapes
# on M1 to M6 and the cuts between them stand as they are in the raw
# abstract, less those that touch a signal pin on their layer (the pin's
# own wire). Left open, the top's router drew wires over the slice's metal
# there, which only the GDS shows: spacing markers at the slices' pin edges
# and shorts between their ports in sign-off of run 26's top.
set text [read [open $raw]]
proc rect_of {line} {
    if {[regexp {^\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;} $line -> x0 y0 x1 y1]} {
        return [list $x0 $y0 $x1 $y1]
    }
    return {}
}
set pins {}
set strip {}
set section ""
set layer ""
foreach line [split $text "\n"] {
    if {[regexp {^  PIN (\S+)$} $line -> name]} {
        set section [expr {$name in {VDD VSS} ? "" : "pin"}]
    } elseif {[regexp {^  OBS$} $line]} {
        set section obs
    } elseif {[regexp {^  END} $line]} {
        set section ""
    } elseif {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
    } elseif {$section ne "" && [set rect [rect_of $line]] ne ""} {
        if {$section eq "pin"} {
            dict lappend pins $layer $rect
        } elseif {[regexp {^(M[1-6]|V[1-5])$} $layer] && [lindex $rect 1] < $obstruction_bottom} {
            dict lappend strip $layer $rect
        }
    }
}
set kept 0
set left 0
dict for {layer rects} $strip {
    set lines {}
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        set touches 0
        if {[dict exists $pins $layer]} {
            foreach pin [dict get $pins $layer] {
                lassign $pin px0 py0 px1 py1
                if {$px0 <= $x1 && $px1 >= $x0 && $py0 <= $y1 && $py1 >= $y0} {
                    set touches 1
                    break
                }
            }
        }
        if {$touches} {
            incr left
            continue
        }
        lappend lines [format "      RECT %s %s %s %.3f ;" $x0 $y0 $x1 [expr {min($y1, $obstruction_bottom)}]]
        incr kept
    }
    if {[llength $lines] > 0} {
        append obs "    LAYER $layer ;\n[join $lines \n]\n"
    }
}
append obs "  END\n"
puts "abstract: $kept shapes of the slice below the cover kept as obstructions, $left that touch a pin left out"
if {![regsub {  OBS\n.*?\n  END\n} $text $obs text]} {
    error "abstract: no OBS section in $raw"
}
# Give each supply strap of the slice as abutting pieces of at most 10.8 um
# (the top's M7 strap pitch), each overlapping the next by 1 um, so that
# every via from the top lies wholly inside one piece. The metal is the
# same. A drop analysis draws a block's current at the middle of each of its
# supply pin shapes: at 35 straps of 147 um each, the whole of a strap's
# current then ran along the 0.288 um strap to its middle, which the slice's
# own M5 straps take down along its length (6.81% at the top in the
# project's map of run 26; 2.52% with M6 made ideal in the same map).
proc split_strap {line} {
    if {![regexp {^(\s*RECT\s+)([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9.]+)( ;.*)$} $line -> head x0 y0 x1 y1 tail]} {
        return $line
    }
    set length [expr {$x1 - $x0}]
    if {$length <= 10.8} {
        return $line
    }
    set pieces [expr {int(ceil(($length - 1.0) / 9.8))}]
    set step [expr {($length - 1.0) / $pieces}]
    set out {}
    for {set i 0} {$i < $pieces} {incr i} {
        # Piece edges on a 4 nm grid
        set from [expr {$i == 0 ? $x0 : round(($x0 + $i * $step) / 0.004) * 0.004}]
        set to [expr {$i == $pieces - 1 ? $x1 : round(($x0 + ($i + 1) * $step + 1.0) / 0.004) * 0.004}]
        lappend out [format "%s%.3f %s %.3f %s%s" $head $from $y0 $to $y1 $tail]
    }
    return [join $out "\n"]
}
set lines {}
set supply ""
set layer ""
set split 0
foreach line [split $text "\n"] {
    if {[regexp {^  PIN (VDD|VSS)$} $line -> supply]} {
    } elseif {[regexp {^  END (VDD|VSS)$} $line]} {
        set supply ""
    } elseif {$supply ne "" && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
    } elseif {$supply ne "" && $layer eq "M6" && [string match "*RECT*" $line]} {
        set line [split_strap $line]
        incr split
    }
    lappend lines $line
}
set text [join $lines "\n"]
if {$split == 0} {
    error "abstract: no M6 supply strap found to give in pieces"
}
puts "abstract: $split M6 supply straps given in pieces of at most 10.8 um"

set out [open $build_dir/sce_slice.lef w]
puts -nonewline $out $text
close $out
puts "abstract: wrote $build_dir/sce_slice.lef with [llength $bands] open M6 bands"
