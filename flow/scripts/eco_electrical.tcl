# Post-route slew and load repair

source flow/scripts/load.tcl

# This round follows the timing rounds, on the last round's extraction. It
# repairs slew and load, and register clock pins over the clock slew
# limit, then the timing that those repairs moved. A timing round's route
# can lengthen a net that its repair saw short: after run 37's second
# round an OR3x1 drove 36 um of wire to a 328 ps slew at SS, against the
# cells' 320 ps.
set round $::env(ECO_ROUND)
set source_db eco[expr {$round - 1}]
set source_spef $build_dir/$source_db.spef
read_db $build_dir/$source_db.odb
puts "eco: slew and load round $round on $source_db.odb"
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set report_dir $build_dir/reports
file delete -force $report_dir/eco${round}_drc.rpt
set top_layer [expr {$design eq "sce_slice" ? "M6" : "M7"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# Read the SPEF, the constraints and the SPEF again, as eco.tcl does
proc read_parasitics {} {
    foreach corner $::corners {
        read_spef -corner $corner $::source_spef
    }
}
read_parasitics
read_sdc flow/sdc/$design.func.sdc
read_parasitics
report_check_types -max_slew -max_capacitance -violators > $report_dir/eco${round}_electrical_before.txt
puts [format "eco: before repair, setup WNS %.1f ps at ss, hold WNS %.1f ps at ss and %.1f ps at ff, %d slew and %d load violations" \
    [worst_slack -max -corner ss] [worst_slack -min -corner ss] [worst_slack -min -corner ff] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

# Note each net's pins and each cell's master
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
    }
    return [lsort $pins]
}
remove_fillers
set before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set before [$net getName] [net_pins $net]
}
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair on incremental global routes of infinite capacity, as eco.tcl does
global_route -start_incremental -infinite_cap

# Size up the driver of each net with a pin over the slew limit on the
# extraction, to the next drive of its kind. The resizer times the nets of
# this session on wire load models, and its repair passed by run 37's
# OR3x1 on 36 um of wire (328 ps at SS).
proc drive_of {master} {
    if {![regexp {^(.+)x(p?)([0-9]+)(p[0-9]+)?(_ASAP7.*)$} $master -> kind below whole fraction flavor]} {
        return {}
    }
    set drive [expr {$below eq "p" ? double("0.$whole") : double($whole)}]
    if {$fraction ne ""} {
        set drive [expr {$drive + double("0.[string range $fraction 1 end]")}]
    }
    return [list $kind $flavor $drive]
}
proc next_drive {master} {
    set own [drive_of $master]
    if {$own eq ""} {
        return ""
    }
    lassign $own kind flavor drive
    set best ""
    set best_drive inf
    foreach cell [get_lib_cells */${kind}x*${flavor}] {
        set name [get_name $cell]
        set barred 0
        foreach pattern $::dont_use_cells {
            if {[string match $pattern $name]} {
                set barred 1
            }
        }
        if {$barred} continue
        set other [drive_of $name]
        if {$other eq "" || [lindex $other 0] ne $kind || [lindex $other 1] ne $flavor} continue
        set other_drive [lindex $other 2]
        if {$other_drive > $drive && $other_drive < $best_drive} {
            set best $name
            set best_drive $other_drive
        }
    }
    return $best
}
set sized {}
set in [open $report_dir/eco${round}_electrical_before.txt]
foreach line [split [read $in] \n] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} continue
    set net [get_nets -of_objects $pin]
    set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
    if {$driver eq ""} continue
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    if {[dict exists $sized $name]} continue
    set master [get_property $cell ref_name]
    set bigger [next_drive $master]
    if {$bigger eq ""} {
        puts "eco: $pin_name over the slew limit, no larger drive for $name ($master)"
        continue
    }
    replace_cell $cell [lindex [get_lib_cells */$bigger] 0]
    dict set sized $name $bigger
    puts "eco: $pin_name over the slew limit, $name from $master to $bigger"
}
close $in


# Free the test controls for the repair, as eco.tcl does. The legalization
# that comes first moves nothing on the routed cells.
unset_case_analysis [get_ports {scan_en test_mode}]
detailed_placement
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Give the register clock pins over the clock slew limit (60 ps at TT,
# checked here at SS) a leaf buffer of their own beside them, on the same
# net. The slow edge then ends at the buffer's input. Run 37's slice had
# two history registers 24 um from the other sinks of their leaf, at
# 136 ps. Driving them from another leaf of their branch instead put some
# on the tree's delay nets and took hold to -43.5 ps.
set clock_groups {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        set slew [get_property $pin slew_max]
        if {$slew <= 60.0} continue
        dict lappend clock_groups [$net getName] $iterm
        puts [format "eco: %s at %.1f ps on %s" [get_full_name $pin] $slew [$net getName]]
    }
}
set clock_buffers 0
set clock_pins 0
dict for {net_name iterms} $clock_groups {
    set x 0
    set y 0
    set pins {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] px py
        incr x $px
        incr y $py
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set x [expr {$x / [llength $iterms]}]
    set y [expr {$y / [llength $iterms]}]
    set load [lindex $iterms 0]
    set old_driver [[[$load getNet] getFirstOutput] getInst]
    insert_buffer -load_pins $pins -buffer_cell BUFx4_ASAP7_75t_L -buffer_name eco_clock_buffer_$clock_buffers -net_name eco_clock_net_$clock_buffers
    set buffer [[[$load getNet] getFirstOutput] getInst]
    if {$buffer eq $old_driver || ![regexp {^BUF} [[$buffer getMaster] getName]]} {
        error "eco: the register clock pins of $net_name are not driven by a new buffer after insert_buffer"
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    puts "eco: [$buffer getName] drives [llength $iterms] register clock pins of $net_name"
    incr clock_buffers
    incr clock_pins [llength $iterms]
}
puts "eco: $clock_buffers leaf buffers for $clock_pins register clock pins over 60 ps"

# Repair the timing that the buffers moved, as the later timing rounds do:
# hold may not cost setup
if {$clock_buffers > 0} {
    repair_timing -setup -setup_margin 0 -repair_tns $::env(REPAIR_TNS) -max_iterations $::env(ECO_ITERATIONS)
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
}
puts [format "eco: after repair, setup WNS %.1f ps at ss, hold WNS %.1f ps at ss and %.1f ps at ff, %d slew and %d load violations, on the parasitics read" \
    [worst_slack -max -corner ss] [worst_slack -min -corner ss] [worst_slack -min -corner ff] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

# Legalize only the new and resized cells. Every other cell is locked in
# place, so that its wires stay valid.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
# The new and resized cells, one name a line, for a route that has to be
# run again (eco_route.tcl)
set changed_out [open $build_dir/eco${round}_changed.txt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        puts $changed_out $name
    }
}
close $changed_out
puts "eco: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added, [llength $locked] kept in place"

# Take the wires off every net whose pins changed or moved, so that the
# router does them again. The router keeps the wires of the rest.
set touched 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr touched
}
puts "eco: $touched nets changed"
# Congestion that the incremental route leaves goes to the detailed router,
# as in the global route stages: without it the first round on the slice
# of the clean build (run 27) stopped here with GRT-0232
global_route -end_incremental -allow_congestion -infinite_cap

# The router runs in a session of its own (eco_route.tcl) on this database,
# which keeps the incremental global routes as guides. This session holds
# the timing graph and three corners' parasitics, and the top's post-route
# stage, with the router in the same session, was stopped by the
# out-of-memory killer at 33.4 GB, where its route stage had peaked at
# 12.1 GB (run 22t).
# A net that shares its name with an instance makes the written netlist
# illegal Verilog (one name space a module): the top's trunk names each
# delay buffer like the net it drives, and Verilator refused the top's
# netlist for it. Such nets are renamed; their wires stay as they are.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set new_name ${name}_net
    set suffix 0
    while {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} {
        set new_name ${name}_net[incr suffix]
    }
    $net rename $new_name
    incr renamed
}
puts "eco: $renamed nets renamed apart from instances of the same name"

set out [open $build_dir/eco${round}_touched.txt w]
puts $out $touched
close $out
write_db $build_dir/eco${round}_repair.odb
