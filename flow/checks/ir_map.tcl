# Static IR drop map at 1.25 times the workload's power

source flow/scripts/load.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set out_dir $::env(CHECK_OUT)

# Static drop is linear in the sink currents, so the map at 1.25 times the
# power is the workload's map scaled by 1.25
set scale 1.25
set supply 0.7
set budget_pct $::env(BUDGET_PCT)
set failures 0
puts "ir_map: $design from $::env(CHECK_DB), budget $budget_pct% per rail at $scale times the workload"

# Give M8 and M9 the extraction rules' resistance, as the top's grid stage
# does, because the platform leaves them at zero and the analysis stops
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
read_sdc flow/sdc/$design.func.sdc

# Damage a copy in memory to show that an open grid is refused: every M5
# strap of VDD is removed, which cuts the cells' rails from the supply pins
if {$::env(IR_DAMAGE) ne "" && $design eq "sce_top"} {
    # At the top, every via of VDD from M6 up to M7 inside u_slice_0 is
    # removed, which leaves that copy unreached by the top's grid
    set slice [[$block findInst u_slice_0] getBBox]
    set removed 0
    foreach swire [[$block findNet VDD] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            if {[[$via getBottomLayer] getName] eq "M6" && [$box xMin] >= [$slice xMin] && [$box xMax] <= [$slice xMax] \
                    && [$box yMin] >= [$slice yMin] && [$box yMax] <= [$slice yMax]} {
                odb::dbSBox_destroy $box
                incr removed
            }
        }
    }
    puts "ir_map: damage, $removed vias of VDD from M6 to M7 over u_slice_0 removed"
} elseif {$::env(IR_DAMAGE) ne ""} {
    set removed 0
    foreach swire [[$block findNet VDD] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M5"} {
                odb::dbSBox_destroy $box
                incr removed
            }
        }
    }
    puts "ir_map: damage, $removed M5 shapes of VDD removed"
}

# Power of each SRAM at the requirement's figure, in W
set macro_power {fakeregfile_128x64 0.002 fakeram7_256x32 0.0015 fakeram_256x64 0.0025 fakeram_256x128 0.004}

# Read the workload's power of every instance, or estimate it where no
# workload run exists yet
set power_file $::env(POWER_FILE)
set target {}
if {$power_file ne "" && [file exists $power_file]} {
    set power_source "workload"
    set file [open $power_file]
    set header [split [gets $file] "\t"]
    set name_column [lsearch -regexp $header {^(instance|name)$}]
    # Sign-off's file gives watts (total_w); milliwatt columns are read too
    set power_column [lsearch -regexp $header {^(total_w|total|total_mw|power_mw)$}]
    if {$name_column < 0 || $power_column < 0} {
        puts "ir_map: FAIL $power_file has no instance and total power columns (header: $header)"
        exit 1
    }
    set to_watts [expr {[lindex $header $power_column] eq "total_w" ? 1.0 : 1e-3}]
    while {[gets $file line] >= 0} {
        set fields [split $line "\t"]
        dict set target [lindex $fields $name_column] [expr {[lindex $fields $power_column] * $to_watts}]
    }
    close $file
    puts "ir_map: workload power of [dict size $target] instances from $power_file"
} elseif {$::env(IR_ESTIMATE) ne ""} {
    set power_source "estimate"
    puts "ir_map: no workload power per instance, estimating cells at an input activity of 0.1"
    set_power_activity -input -activity 0.1
} else {
    puts "ir_map: FAIL no workload power per instance ($power_file is missing), so the drop cannot be judged"
    exit 1
}

# Set each instance's power. The analysis adds set powers to the timer's
# own, so a workload figure is entered less the timer's figure. A slice copy
# that the workload file leaves out draws the slice level's total.
if {$power_source eq "workload"} {
    set_power_activity -global -activity 0.0
}
set set_total 0.0
set macros_counted 0
set slices_counted 0
set missing 0
set unmatched 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
        continue
    }
    set sta_inst [get_cells -quiet $name]
    set own 0.0
    if {[llength $sta_inst] == 1} {
        set own [lindex [sta::instance_power $sta_inst [sta::cmd_scene]] 3]
    } elseif {![[$inst getMaster] isBlock]} {
        incr unmatched
    }
    if {$master eq "sce_slice"} {
        # A slice copy draws the slice level's total from the slice's own
        # map (SRAMs at their IR figures). Sign-off's power file lists the
        # copy itself at 0 W, since its timing view carries no power, and
        # the copy's cells under its own name, which no database instance
        # of the top carries.
        set slice_power [expr {[string trim [read [open $::env(BLOCK_POWER)]]]}]
        set_pdnsim_inst_power -inst $name -power [expr {$slice_power - $own}]
        set set_total [expr {$set_total + $slice_power}]
        incr slices_counted
    } elseif {$power_source eq "workload" && [dict exists $macro_power $master]} {
        # The workload file gives an SRAM its leakage alone (0.13 mW), and
        # sign-off counts the SRAMs' power apart from it; the requirement
        # sets each SRAM's figure for IR analysis
        set_pdnsim_inst_power -inst $name -power [expr {[dict get $macro_power $master] - $own}]
        set set_total [expr {$set_total + [dict get $macro_power $master]}]
        incr macros_counted
    } elseif {$power_source eq "workload" && [dict exists $target $name]} {
        set_pdnsim_inst_power -inst $name -power [expr {[dict get $target $name] - $own}]
        set set_total [expr {$set_total + [dict get $target $name]}]
    } elseif {$power_source eq "workload"} {
        incr missing
        set set_total [expr {$set_total + $own}]
    } elseif {[dict exists $macro_power $master]} {
        set_pdnsim_inst_power -inst $name -power [dict get $macro_power $master]
        set set_total [expr {$set_total + $own + [dict get $macro_power $master]}]
    } else {
        set set_total [expr {$set_total + $own}]
    }
}
if {$unmatched > 0} {
    puts "ir_map: FAIL $unmatched instances of the database have no timer instance, so their power is unknown"
    exit 1
}
if {$missing > 0.05 * [llength [$block getInsts]]} {
    puts "ir_map: FAIL $missing instances have no workload figure in $power_file"
    exit 1
}
puts "ir_map: $macros_counted SRAMs at the requirement's figures for IR analysis"
if {$design eq "sce_top"} {
    if {$slices_counted != 8} {
        puts "ir_map: FAIL $slices_counted slice copies found in the top, not 8"
        exit 1
    }
    puts "ir_map: 8 slice copies at [format %.2f [expr {$slice_power * 1e3}]] mW each, the slice's own map"
}
puts [format "ir_map: %s power %.2f mW at the workload, %.2f mW at %s times" $power_source [expr {$set_total * 1e3}] [expr {$set_total * $scale * 1e3}] $scale]
set power_out [open $out_dir/$design.power w]
puts $power_out $set_total
close $power_out

# Feed the top from the bump points of its sign-off configuration, and the
# slice from its own supply pins
proc write_sources {net voltage path} {
    set text [read [open signoff/sce_top.toml]]
    if {![regexp "sources\\.$net = \\\[(.*?)\\n\\\]" $text -> body]} {
        error "ir_map: no sources.$net in signoff/sce_top.toml"
    }
    set points [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $body]
    set file [open $path w]
    foreach {match x y} $points {
        puts $file "$x, $y, 1.0, $voltage"
    }
    close $file
    return [expr {[llength $points] / 3}]
}

# A slice copy's row in the voltage file is its pin's base node at the
# copy's centre. The analysis joins that node to a terminal on every shape
# of the copy's supply pin (OpenROAD's PDNSim network builder,
# IRNetwork::generatePolygonsFromITerms), so the copy's current leaves over
# all of its M6 pin shapes that the top's grid reaches. Count, for each
# copy, the pin shapes that a via from M6 up to M7 of the net lands on, and
# refuse a copy that the grid reaches at fewer than two of them.
proc slice_pins_joined {block net_name} {
    set net [$block findNet $net_name]
    set vias {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            if {[[$via getBottomLayer] getName] eq "M6"} {
                lappend vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set short {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sce_slice"} {
            continue
        }
        set shapes 0
        set met 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} {
                continue
            }
            foreach geometry [$iterm getGeometries] {
                lassign $geometry layer rect
                if {[$layer getName] ne "M6"} {
                    continue
                }
                incr shapes
                set x0 [$rect xMin]; set y0 [$rect yMin]; set x1 [$rect xMax]; set y1 [$rect yMax]
                foreach via $vias {
                    lassign $via vx0 vy0 vx1 vy1
                    if {$vx0 < $x1 && $vx1 > $x0 && $vy0 < $y1 && $vy1 > $y0} {
                        incr met
                        break
                    }
                }
            }
        }
        puts "ir_map: $net_name of [$inst getName]: the top's grid lands on $met of its $shapes M6 pin shapes"
        if {$met < 2} {
            lappend short "[$inst getName] is reached at $met of $shapes M6 pin shapes"
        }
    }
    return [join $short "; "]
}

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set worst {}
foreach net {VDD VSS} voltage [list $supply 0.0] {
    set source_args {}
    if {$design eq "sce_top"} {
        set count [write_sources $net $voltage $out_dir/$net.vsrc]
        puts "ir_map: $net fed at $count bump points"
        set source_args [list -vsrc $out_dir/$net.vsrc]
    } else {
        puts "ir_map: $net fed at the slice's supply pins"
    }
    # Before the analysis, which would refuse the open shapes in its own
    # words
    if {$design eq "sce_top"} {
        set joined [slice_pins_joined $block $net]
        if {$joined ne ""} {
            puts "ir_map: FAIL $net, $joined, so the analysis would feed a slice copy at one node and no figure is trusted"
            incr failures
            continue
        }
    }
    analyze_power_grid -net $net -voltage_file $out_dir/$net.csv {*}$source_args

    # Read the voltage at every instance's supply pin
    set file [open $out_dir/$net.csv]
    gets $file
    set pins 0
    set drop_max 0.0
    set place ""
    set out_of_range 0
    set map [open $out_dir/$net.map w]
    while {[gets $file line] >= 0} {
        lassign [split $line ","] inst terminal layer x y node_voltage
        set drop [expr {$net eq "VDD" ? $supply - $node_voltage : $node_voltage}]
        if {$drop < -1e-6 || $drop > $supply} {
            incr out_of_range
        }
        if {$drop > $drop_max} {
            set drop_max $drop
            set place "$inst/$terminal at ($x, $y)"
        }
        puts $map "$x $y [expr {$drop * $scale}]"
        incr pins
    }
    close $file
    close $map

    # Refuse a result that cannot be physical
    if {$pins == 0} {
        puts "ir_map: FAIL $net, the analysis gave no instance pin voltages, so no figure is reported"
        incr failures
        continue
    }
    if {$out_of_range > 0} {
        puts "ir_map: FAIL $net, $out_of_range pin voltages lie outside 0 to $supply V, so no figure is reported"
        incr failures
        continue
    }
    set percent [expr {100.0 * $scale * $drop_max / $supply}]
    dict set worst $net $percent
    set verdict [expr {$percent <= $budget_pct ? "pass" : "FAIL"}]
    if {$verdict ne "pass" || $power_source ne "workload"} {
        incr failures
    }
    puts [format "ir_map: %s %s worst drop %.2f mV (%.2f%% of %.2f V) at %s times the %s power, budget %.1f%%, at %s over %d pins" \
        $verdict $net [expr {$drop_max * $scale * 1e3}] $percent $supply $scale $power_source $budget_pct $place $pins]
}

# Compare the rails, which carry the same current over mirrored grids
if {[dict size $worst] == 2} {
    set vdd [dict get $worst VDD]
    set vss [dict get $worst VSS]
    if {$vdd <= 0.0 || $vss <= 0.0 || $vdd > 3.0 * $vss || $vss > 3.0 * $vdd} {
        puts [format "ir_map: FAIL the rails disagree (VDD %.2f%%, VSS %.2f%%) by more than three times, so the analysis is not trusted" $vdd $vss]
        incr failures
    }
}

if {$power_source ne "workload"} {
    puts "ir_map: FAIL $design, power is an estimate, so the drop is not judged"
    exit 1
}
if {$failures > 0} {
    puts "ir_map: FAIL $design"
    exit 1
}
puts "ir_map: PASS $design"
