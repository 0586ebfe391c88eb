# Floorplan and scan check

source flow/scripts/platform.tcl
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
read_db $build_dir/place.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0

# Record one result
proc result {ok what} {
    global failures
    if {$ok} {
        puts "check: pass  $what"
    } else {
        puts "check: FAIL  $what"
        incr failures
    }
}

# Convert database units to um
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# Targets from the physical design chapter
set halo 1.08
set pin_front 4.0
if {$design eq "sce_slice"} {
    set utilization_target 46.0
    set utilization_tolerance 3.0
    set placed_utilization_max 65.0
    set chains {0 1 2 3}
    set max_signal_layer 6
} else {
    set channel_max 12.0
    set chains {32 33 34 35}
    set max_signal_layer 7
}

# Damage a copy in memory to show that the check fails on a bad input
if {[info exists ::env(CHECK_DAMAGE)]} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
            $inst setOrient [expr {[$inst getOrient] eq "MY" ? "R0" : "MY"}]
            break
        }
    }
    set bterm [$block findBTerm clk]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            odb::dbBox_destroy $box
        }
        set die [$block getDieArea]
        odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M3] 0 [expr {[$die yMax] - 500}] 18 [$die yMax]
    }
    puts "check: damaged one macro's orientation and moved clk to the far edge"
}

set die [$block getDieArea]
set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
puts "check: $design, [llength $macros] macros, [llength $cells] cells"

# Utilization: cell area over row area, taps and fill left out
if {$design eq "sce_slice"} {
    proc utilization {block} {
        set cell_area 0.0
        set row_area 0.0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
                set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
            }
        }
        foreach row [$block getRows] {
            set box [$row getBBox]
            set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
        }
        return [expr {100.0 * $cell_area / $row_area}]
    }
    set floorplan_db [odb::dbDatabase_create]
    odb::read_db $floorplan_db $build_dir/floorplan.odb
    set floorplan_utilization [utilization [[$floorplan_db getChip] getBlock]]
    set placed_utilization [utilization $block]
    result [expr {abs($floorplan_utilization - $utilization_target) <= $utilization_tolerance}] \
        [format "floorplan utilization %.1f%% (target %.0f%% +/- %.0f)" $floorplan_utilization $utilization_target $utilization_tolerance]
    result [expr {$placed_utilization <= $placed_utilization_max}] \
        [format "placed utilization %.1f%% (at most %.0f%%)" $placed_utilization $placed_utilization_max]
}

# Macros: placed, fixed, inside the core, on the grid and apart
set core [$block getCoreArea]
set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
set bad {}
foreach inst $macros {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    if {!$inside || !$on_grid || !$fixed} {
        lappend bad [$inst getName]
    }
}
result [expr {[llength $bad] == 0}] "macros fixed, inside the core and on the grid [lrange $bad 0 4]"
set overlaps 0
foreach a $macros {
    foreach b $macros {
        if {$a eq $b} continue
        set p [$a getBBox]
        set q [$b getBBox]
        if {[$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
            incr overlaps
        }
    }
}
result [expr {$overlaps == 0}] "no macros overlap ($overlaps pairs)"

# Macro orientation and pin edges
if {$design eq "sce_slice"} {
    set bad {}
    set blocked {}
    foreach inst $macros {
        set orientation [$inst getOrient]
        if {$orientation ni {R0 MY}} {
            lappend bad "[$inst getName]:$orientation"
            continue
        }
        # The pins are on the master's west edge, east once mirrored
        set box [$inst getBBox]
        if {$orientation eq "R0"} {
            set front [list [expr {[$box xMin] - round($pin_front * $dbu)}] [$box yMin] [$box xMin] [$box yMax]]
        } else {
            set front [list [$box xMax] [$box yMin] [expr {[$box xMax] + round($pin_front * $dbu)}] [$box yMax]]
        }
        lassign $front x0 y0 x1 y1
        if {$x0 < [$core xMin] || $x1 > [$core xMax]} {
            lappend blocked [$inst getName]
        }
        foreach other $macros {
            if {$other eq $inst} continue
            set o [$other getBBox]
            if {[$o xMin] < $x1 && $x0 < [$o xMax] && [$o yMin] < $y1 && $y0 < [$o yMax]} {
                lappend blocked [$inst getName]
            }
        }
    }
    result [expr {[llength $bad] == 0}] "SRAMs in R0 or MY, pin edges vertical $bad"
    result [expr {[llength $blocked] == 0}] "every SRAM pin edge faces $pin_front um of open core $blocked"
} else {
    set bad {}
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    foreach inst $macros {
        set north [expr {[[$inst getBBox] yMin] > $middle}]
        set want [expr {$north ? "R0" : "MX"}]
        if {[$inst getOrient] ne $want} {
            lappend bad "[$inst getName]:[$inst getOrient]"
        }
    }
    result [expr {[llength $macros] == 8 && [llength $bad] == 0}] "eight slices, north row R0 and south row MX $bad"

    # Channels between neighbouring slices of a row
    set widths {}
    foreach a $macros {
        set p [$a getBBox]
        set nearest {}
        foreach b $macros {
            set q [$b getBBox]
            if {$a ne $b && [$q yMin] == [$p yMin] && [$q xMin] > [$p xMin]} {
                set gap [um [expr {[$q xMin] - [$p xMax]}]]
                if {$nearest eq "" || $gap < $nearest} {
                    set nearest $gap
                }
            }
        }
        if {$nearest ne ""} {
            lappend widths $nearest
        }
    }
    set widest [tcl::mathfunc::max {*}$widths]
    result [expr {$widest <= $channel_max}] [format "channels between slices at most %.1f um (widest %.2f)" $channel_max $widest]
}

# Keep-outs: no standard cell within the halo of a macro
set intruders {}
set reach [expr {round($halo * $dbu) - 1}]
foreach inst $macros {
    set box [$inst getBBox]
    foreach cell $cells {
        set c [$cell getBBox]
        if {[$c xMin] < [$box xMax] + $reach && [$box xMin] - $reach < [$c xMax] &&
            [$c yMin] < [$box yMax] + $reach && [$box yMin] - $reach < [$c yMax]} {
            lappend intruders [$cell getName]
        }
    }
}
result [expr {[llength $intruders] == 0}] "no cell within $halo um of a macro [lrange $intruders 0 4]"

# Pin sides
proc pin_box {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return $box
        }
    }
    return ""
}
set wrong {}
if {$design eq "sce_slice"} {
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set box [pin_box [$bterm getName]]
        if {$box eq "" || [$box yMin] != [$die yMin]} {
            lappend wrong [$bterm getName]
        }
    }
    result [expr {[llength $wrong] == 0}] "every signal port on the spine edge [lrange $wrong 0 4]"
    set box [pin_box clk]
    set offset [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2)}]]
    result [expr {$offset <= 2.0}] [format "clk %.2f um from the middle of the spine edge" $offset]
} else {
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set box [pin_box $name]
        if {[regexp {^(spill_|fill_)} $name]} {
            set ok [expr {$box ne "" && [$box xMax] == [$die xMax]}]
        } else {
            set ok [expr {$box ne "" && [$box xMin] == [$die xMin]}]
        }
        if {!$ok} {
            lappend wrong $name
        }
    }
    result [expr {[llength $wrong] == 0}] "stream, clock and test ports at the west end, spill and fill at the east end [lrange $wrong 0 4]"
}

# Supplies: every instance's supply pins on VDD or VSS
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $want} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
result [expr {[llength $loose] == 0}] "every supply pin on VDD or VSS [lrange $loose 0 4]"

# Routing layers: signal pins no higher than the level's top layer, supply
# pins of the slice on M6, and nothing of the slice in the M6 bands
set high {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
            if {(!$supply && $level > $max_signal_layer) || ($supply && $design eq "sce_slice" && [[$box getTechLayer] getName] ne "M6")} {
                lappend high "[$bterm getName]:[[$box getTechLayer] getName]"
            }
        }
    }
}
result [expr {[llength $high] == 0}] "pins on their layers [lrange [lsort -unique $high] 0 4]"

if {$design eq "sce_slice"} {
    set bands {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq "M6"} {
            lappend bands [list [$box yMin] [$box yMax]]
        }
    }
    set band_height [expr {0.0}]
    foreach band $bands {
        set band_height [expr {$band_height + [lindex $band 1] - [lindex $band 0]}]
    }
    set share [expr {100.0 * $band_height / [$die dy]}]
    result [expr {[llength $bands] == 3 && abs($share - 33.3) < 1.5}] [format "three M6 bands, %.1f%% of the M6 tracks" $share]

    set in_band 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
                foreach band $bands {
                    if {[$box yMin] < [lindex $band 1] && [lindex $band 0] < [$box yMax]} {
                        incr in_band
                    }
                }
            }
        }
    }
    result [expr {$in_band == 0}] "no strap in an M6 band ($in_band)"

    set lef $build_dir/sce_slice.lef
    if {[file exists $lef]} {
        set text [read [open $lef]]
        set m6 [regexp -all -inline {LAYER M6 ;\n(?:\s+RECT[^\n]*\n)+} $text]
        set rects [regexp -all {RECT} [lindex $m6 end]]
        result [expr {$rects == 4}] "abstract leaves the three M6 bands open ($rects M6 obstructions)"
    }
}

# Scan chains: trace each from scan_in through SI and QN to scan_out. A
# net is followed through the buffers that placement added on it.
proc chain_step {net port} {
    set nets [list $net]
    for {set depth 0} {$depth < 40} {incr depth} {
        set further {}
        foreach candidate $nets {
            if {$candidate eq "NULL"} continue
            foreach bterm [$candidate getBTerms] {
                if {[$bterm getName] eq $port} {
                    return [list port $bterm]
                }
            }
            foreach iterm [$candidate getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    return [list flop $inst]
                }
                if {[regexp {^BUF} [[$inst getMaster] getName]]} {
                    lappend further [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $further
    }
    return {}
}
set on_chain {}
foreach chain $chains {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set ended 0
    while {$length <= [llength $cells]} {
        lassign [chain_step $net "scan_out\[$chain\]"] kind object
        if {$kind eq "flop"} {
            dict set on_chain [$object getName] $chain
            incr length
            set net [[$object findITerm QN] getNet]
        } else {
            set ended [expr {$kind eq "port"}]
            break
        }
    }
    dict set lengths $chain $length
    result [expr {$ended && $length > 0}] "scan chain $chain runs from scan_in to scan_out through $length flops"
}
set flops 0
set plain {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[regexp {^SDFH} $master]} {
        incr flops
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
        lappend plain [$inst getName]
    }
}
result [expr {[dict size $on_chain] == $flops}] "every scan flop on a chain ([dict size $on_chain] of $flops)"
set spread [expr {[tcl::mathfunc::max {*}[dict values $lengths]] - [tcl::mathfunc::min {*}[dict values $lengths]]}]
result [expr {$spread <= 1}] "chains balanced within one flop ([dict values $lengths])"
result [expr {$design eq "sce_top" || [llength $plain] == 0}] "no plain flop left in the slice [lrange $plain 0 4]"
foreach name $plain {
    puts "check: note  plain flop $name stays off the chains"
}

if {$failures} {
    puts "check: $design FAILED, $failures failures"
    exit 1
}
puts "check: $design passed"
