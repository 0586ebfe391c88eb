# Post-route stage, second session: route the nets that the repair changed
# (eco.tcl) on the incremental global routes kept in its database, then
# fill again

source flow/scripts/load.tcl
set round $::env(ECO_ROUND)
read_db $build_dir/eco${round}_repair.odb
set report_dir $build_dir/reports
set top_layer [expr {$design eq "sce_slice" ? "M6" : "M7"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# A retry, after the router stopped on pins without an access point, takes
# the wires off those pins' nets too (see below)
set attempt [expr {[info exists ::env(ECO_ATTEMPT)] ? $::env(ECO_ATTEMPT) : 1}]
set unreachable_file $build_dir/eco${round}_unreachable.txt
set unreachable {}
if {$attempt == 1} {
    file delete $unreachable_file
} elseif {[file exists $unreachable_file]} {
    set in [open $unreachable_file]
    # One net name a line, read as lines, since the names hold backslashes
    set unreachable [split [string trim [read $in]] \n]
    close $in
    set block [ord::get_db_block]
    foreach name $unreachable {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco_route: no net $name of $unreachable_file"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco_route: attempt $attempt, wires taken off [llength $unreachable] more nets whose pins had no access point"

    # The pins without access sat on cells beside the repair's new and
    # resized ones (run 26, three attempts in a row on the top), so a retry
    # also takes the wires off every net of each cell that lies in the same
    # row within 0.5 um of such a cell
    set changed_file $build_dir/eco${round}_changed.txt
    if {![file exists $changed_file]} {
        error "eco_route: $changed_file is missing"
    }
    set in [open $changed_file]
    set changed [split [string trim [read $in]] \n]
    close $in
    set dbu [$block getDefUnits]
    set reach [expr {round(0.5 * $dbu)}]
    set rows {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set beside {}
    foreach name $changed {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set box [$inst getBBox]
        if {![dict exists $rows [$box yMin]]} continue
        foreach entry [dict get $rows [$box yMin]] {
            lassign $entry x0 x1 other
            if {$x1 >= [$box xMin] - $reach && $x0 <= [$box xMax] + $reach} {
                dict set beside [$other getName] $other
            }
        }
    }
    set cleared 0
    dict for {name other} $beside {
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr cleared
            }
        }
    }
    puts "eco_route: attempt $attempt, wires taken off $cleared more nets of [dict size $beside] cells beside [llength $changed] new and resized cells"

    # The router finds no access point on a pin of a net that kept its
    # wires once it rips that net up, wherever the violations lead it, so
    # from the fourth attempt on every net is routed again on the guides
    # that the database keeps
    if {$attempt >= 4} {
        set cleared 0
        foreach net [$block getNets] {
            if {[$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr cleared
            }
        }
        puts "eco_route: attempt $attempt, wires taken off all $cleared other nets, to be routed again on their guides"
    }
}

set in [open $build_dir/eco${round}_touched.txt]
set touched [string trim [read $in]]
close $in
if {![string is integer -strict $touched]} {
    error "eco_route: eco${round}_touched.txt holds '$touched', not a count of nets"
}
puts "eco_route: round $round, $touched nets to route"
# The router can stop with DRT-1231 on a pin without an access point, on a
# net that the repair did not touch (the top's first round, run 26: a
# flop's D pin beside the repair's new cells). Each such pin's net, and
# all nets of its cell once a pin comes back, lose their wires, and the
# stage (flow/flow.mk) runs the route again in a new session on the
# repaired database; the fourth and last attempt routes every net again
# (see above). A session that the next attempt ran from within kept its
# database in memory (the top's four took 38 GB with swap, run 26).
if {$touched > 0} {
    utl::teeStringBegin
    set failed [catch {
        detailed_route -output_drc $report_dir/eco${round}_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
    } message]
    set text [utl::teeStringEnd]
    if {$failed} {
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
        if {![llength $pins] || $attempt >= 4} {
            error "eco_route: detailed_route stopped on attempt $attempt: $message"
        }
        set block [ord::get_db_block]
        set before [llength $unreachable]
        foreach {match pin_name} $pins {
            # The router writes the name as the database holds it, with
            # escaped brackets; try it plain as well
            set slash [string last / $pin_name]
            set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} {
                set pin_name [string map {\\ {}} $pin_name]
                set slash [string last / $pin_name]
                set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
            }
            if {$inst eq "NULL"} {
                error "eco_route: no cell for the pin $pin_name"
            }
            set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
            set nets {}
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                lappend nets [[$iterm getNet] getName]
            }
            if {![llength $nets] || [[$iterm getNet] getName] in $unreachable} {
                foreach other [$inst getITerms] {
                    if {[$other getNet] ne "NULL" && ![[$other getNet] isSpecial]} {
                        lappend nets [[$other getNet] getName]
                    }
                }
            }
            foreach name $nets {
                if {$name ni $unreachable} {
                    lappend unreachable $name
                }
            }
            puts "eco_route: attempt $attempt stopped at $pin_name without an access point"
        }
        if {[llength $unreachable] == $before} {
            error "eco_route: the pins without an access point on attempt $attempt are on nets whose wires are off already"
        }
        set out [open $unreachable_file w]
        puts $out [join $unreachable \n]
        close $out
        # Exit status 3 asks the stage for the next attempt, in a new
        # session, so that this one's memory is free for it
        exit 3
    }
}
# The markers of this route, or of the route before it when no net changed
if {$touched > 0} {
    set drc_report $report_dir/eco${round}_drc.rpt
} elseif {$round == 1} {
    set drc_report $report_dir/route_drc.rpt
} else {
    set drc_report $report_dir/eco[expr {$round - 1}]_drc.rpt
}
if {[file exists $drc_report]} {
    set markers [llength [regexp -all -inline {violation type:} [read [open $drc_report]]]]
    puts "eco_route: $markers detailed route markers ([file tail $drc_report])"
} else {
    puts "eco_route: no marker report [file tail $drc_report], so the markers are not counted"
}

set filler_cells {}
foreach vt {L R SL} {
    lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $filler_cells
global_connect
check_placement -verbose

write_db $build_dir/eco$round.odb

# A next round times this database on its own extraction. Every round
# writes it, so that a run with fewer rounds can be taken on by one with
# more without repeating a round. The kit has one set of extraction rules,
# so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco$round.spef
puts "eco_route: wrote eco$round.spef"
