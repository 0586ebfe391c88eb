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

    # Drive the scan output from the last flop, freeing the RTL's tie cell
    set out_bterm [$block findBTerm "$scan_out_port\[[expr {$chain + $scan_offset}]\]"]
    set old_net [$out_bterm getNet]
    $out_bterm disconnect
    $out_bterm connect $previous
    if {$old_net ne "NULL"} {
        foreach iterm [$old_net getITerms] {
            set driver [$iterm getInst]
            if {[regexp {^TIE} [[$driver getMaster] getName]] && [llength [[$iterm getNet] getITerms]] == 1} {
                odb::dbInst_destroy $driver
            }
        }
        if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
            odb::dbNet_destroy $old_net
        }
    }
    puts "scan_stitch: chain [expr {$chain + $scan_offset}] has [llength $members] flops"
}
