# Scan chains stitched again by clock leaf, once the tree is built
#
# The chains are first stitched by placement (scan_stitch.tcl), before the
# tree, so that neighbours in a chain often sit on different leaves. On the
# routed slice of run 25, 5,360 of its about 9,100 hold buffers ended at
# scan inputs: a scan hop has no logic between two registers, so any skew
# between their leaves is a hold miss. Here each leaf's registers follow
# one another, leaf after leaf, so that most hops join two registers of
# one leaf. The leaves are ordered along a serpentine over 10.8 um strips
# by the mean position of their registers, and the registers of a leaf
# along the same serpentine. The chains keep their count and ports, and
# their lengths differ by one register at most.
#
# Expects: block, scan_chains, scan_in_port, scan_out_port, scan_offset.

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set strip [expr {round(10.8 * $dbu)}]

proc restitch_serpentine_key {x y} {
    global strip
    set row [expr {int($y) / $strip}]
    return [list $row [expr {$row % 2 ? -int($x) : int($x)}]]
}

# Follow a net forward through single buffers, past the port buffer and any
# buffer that placement repair put on the first hop
proc restitch_net_after_buffers {net} {
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [$iterm getInst]
            }
        }
        if {[llength $loads] != 1 || [llength [$net getBTerms]] > 1} break
        set load [lindex $loads 0]
        if {![regexp {^BUF} [[$load getMaster] getName]]} break
        set net [[$load findITerm Y] getNet]
    }
    return $net
}

# Find the buffer input nearest the scan output port, or the port itself
proc restitch_pin_before_buffers {bterm} {
    set pin $bterm
    set net [$bterm getNet]
    while {1} {
        set driver {}
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$driver eq "" || $loads != 1 || ![regexp {^BUF} [[$driver getMaster] getName]]} break
        set pin [$driver findITerm A]
        set net [$pin getNet]
    }
    return $pin
}

# Group the scan registers by the net on their clock pin
set leaf_members {}
foreach inst [$block getInsts] {
    if {![regexp {^SDFHx} [[$inst getMaster] getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} {
        error "scan_restitch: [$inst getName] has no clock net"
    }
    dict lappend leaf_members [$clock getName] $inst
}

# Count the hops between two leaves in the present chains
proc restitch_leaf_hops {} {
    set block [ord::get_db_block]
    set hops 0
    set total 0
    foreach inst [$block getInsts] {
        if {![regexp {^SDFHx} [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm SI] getNet]
        if {$net eq "NULL"} continue
        set net [restitch_net_before_buffers $net]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {[regexp {^SDFHx} [[$driver getMaster] getName]]} {
                incr total
                if {[[$driver findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
                    incr hops
                }
            }
        }
    }
    return [list $hops $total]
}

# Follow a net backward through single-load buffers
proc restitch_net_before_buffers {net} {
    while {1} {
        set driver {}
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$driver eq "" || $loads != 1 || ![regexp {^BUF} [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} break
    }
    return $net
}

# Note the buffers on the present scan hops: a buffer that drives one scan
# input alone, and the single-load buffers in front of it
set hop_buffers {}
foreach inst [$block getInsts] {
    if {![regexp {^SDFHx} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SI] getNet]
    while {$net ne "NULL"} {
        set driver {}
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$driver eq "" || $loads != 1 || ![regexp {^BUF} [[$driver getMaster] getName]]} break
        dict set hop_buffers [$driver getName] 1
        set net [[$driver findITerm A] getNet]
    }
}

lassign [restitch_leaf_hops] hops_before hops_total
puts "scan_restitch: before, $hops_before of $hops_total register to register scan hops join two clock nets"

# Order the leaves, then the registers of each
set leaf_order {}
dict for {leaf members} $leaf_members {
    set sx 0
    set sy 0
    foreach inst $members {
        lassign [$inst getLocation] x y
        incr sx $x
        incr sy $y
    }
    set n [llength $members]
    lappend leaf_order [list $leaf {*}[restitch_serpentine_key [expr {$sx / $n}] [expr {$sy / $n}]]]
}
set leaf_order [lsort -integer -index 1 [lsort -integer -index 2 $leaf_order]]
set flops {}
foreach entry $leaf_order {
    set members {}
    foreach inst [dict get $leaf_members [lindex $entry 0]] {
        lassign [$inst getLocation] x y
        lappend members [list {*}[restitch_serpentine_key $x $y] $inst]
    }
    foreach member [lsort -integer -index 0 [lsort -integer -index 1 $members]] {
        lappend flops [lindex $member 2]
    }
}

# Stitch the chains again. SDFH has QN only, so data inverts at every stage.
set count [llength $flops]
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [expr {$chain + $scan_offset}]
    set length [expr {$count / $scan_chains + ($chain < $count % $scan_chains ? 1 : 0)}]
    set in_bterm [$block findBTerm "$scan_in_port\[$port\]"]
    set out_bterm [$block findBTerm "$scan_out_port\[$port\]"]
    if {$in_bterm eq "NULL" || $out_bterm eq "NULL" || [$in_bterm getNet] eq "NULL"} {
        error "scan_restitch: no connected ports for chain $port"
    }
    set previous [restitch_net_after_buffers [$in_bterm getNet]]
    set tail [restitch_pin_before_buffers $out_bterm]
    foreach inst [lrange $flops $first [expr {$first + $length - 1}]] {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set qn [$inst findITerm QN]
        if {[$qn getNet] eq "NULL"} {
            $qn connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
        }
        set previous [$qn getNet]
    }
    incr first $length
    # A last register whose output is a port of its own drives the scan
    # output through a buffer, so that two ports don't share one net
    if {[llength [$previous getBTerms]] > 0} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_tail_buffer_$port]
        set tail_net [odb::dbNet_create $block scan_tail_net_$port]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $tail_net
        lassign [$inst getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set previous $tail_net
    }
    $tail disconnect
    $tail connect $previous
    puts "scan_restitch: chain $port has $length flops"
}

# Remove the buffers of old scan hops that now drive nothing, and the
# scan-only nets of registers that no longer drive a hop
set removed 0
set found 1
while {$found} {
    set found 0
    foreach name [dict keys $hop_buffers] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} continue
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
        dict unset hop_buffers $name
        incr removed
        set found 1
    }
}
set dropped 0
foreach net [$block getNets] {
    if {![string match *_scan_q [$net getName]]} continue
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr dropped
    }
}
lassign [restitch_leaf_hops] hops_after hops_total
puts "scan_restitch: removed $removed buffers of old scan hops and $dropped scan-only nets"
puts "scan_restitch: after, $hops_after of $hops_total register to register scan hops join two clock nets, over [dict size $leaf_members] clock nets"
