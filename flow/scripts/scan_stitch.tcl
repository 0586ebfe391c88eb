# Scan chain stitching

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set strip [expr {round(10.8 * $dbu)}]

# Order the scan flops along a serpentine over 10.8 um strips, so that each
# chain stays in one part of the block
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDFHx} [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        set row [expr {$y / $strip}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend flops [list $row $key $inst]
    }
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]

# Find the net of port NAME[INDEX]
proc port_net {name index} {
    set bterm [[ord::get_db_block] findBTerm "$name\[$index\]"]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name\[$index\]"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "$name\[$index\]"]
        $bterm connect $net
    }
    return $net
}

# Remove a net that nothing reads, with the cells that drive only it, and
# then their input nets in turn: the tie and buffers that the RTL put on a
# scan output
proc prune_dead_net {net} {
    if {[llength [$net getBTerms]] > 0} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        lappend drivers [$iterm getInst]
    }
    set inputs {}
    foreach inst [lsort -unique $drivers] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} return
        }
    }
    foreach inst [lsort -unique $drivers] {
        puts "scan_stitch: removed [$inst getName] ([[$inst getMaster] getName])"
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        if {[$input isSpecial]} continue
        prune_dead_net $input
    }
}

# Cut the order into chains that differ by one flop at most. SDFH has QN
# only, so data inverts at every stage of a chain.
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$count / $scan_chains + ($chain < $count % $scan_chains ? 1 : 0)}]
    set members [lrange $flops $first [expr {$first + $length - 1}]]
    incr first $length
    set previous [port_net $scan_in_port [expr {$chain + $scan_offset}]]
    foreach member $members {
        set inst [lindex $member 2]
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set qn [$inst findITerm QN]
        if {[$qn getNet] eq "NULL"} {
            $qn connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
        }
        set previous [$qn getNet]
    }

    # Drive the scan output from the last flop, and remove the RTL's tie
    # and the buffers behind it. Left in place, the old net kept the port's
    # name, so the written netlist drove scan_out twice.
    set out_bterm [$block findBTerm "$scan_out_port\[[expr {$chain + $scan_offset}]\]"]
    set old_net [$out_bterm getNet]
    $out_bterm disconnect
    $out_bterm connect $previous
    if {$old_net ne "NULL"} {
        prune_dead_net $old_net
    }
    puts "scan_stitch: chain [expr {$chain + $scan_offset}] has [llength $members] flops"
}
