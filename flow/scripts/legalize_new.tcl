# Legalization of a repair's new and resized cells only, for the stages that
# repair on incremental global routes. Every other placed cell is locked
# while the legalizer runs, so that its nets keep their routes.
#
# On the slice, the global route stage's hold repair added 998 buffers and
# the full legalization after it moved cells by 17,728 um in all; the
# incremental route over the nets that those moves touched ran 56 minutes
# and stopped with GRT-0232, "Routing congestion too high" (run 24).

# Each instance's master, taken before the repair
proc note_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# Legalize the cells that are new or have a new master since note_masters
proc legalize_new {masters stage} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    puts "$stage: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added, [llength $locked] kept in place"
}

# End an incremental route. On the top with narrow rail stacks, the
# incremental route after the global route stage's repair stopped with
# GRT-0228 (an edge's usage read 65535, a count that had wrapped below zero)
# where a full route of the same placement passed, so the nets are then
# routed again from the start.
proc end_incremental_route {report} {
    if {[catch {global_route -end_incremental -allow_congestion -congestion_report_file $report} message]} {
        if {![string match "*GRT-0228*" $message] && ![string match "*GRT-0229*" $message]} {
            error $message
        }
        puts "global_route: incremental route stopped ($message), all nets routed again"
        global_route -congestion_iterations $::env(GROUTE_ITERATIONS) -allow_congestion -verbose \
            -congestion_report_file $report
    }
}
