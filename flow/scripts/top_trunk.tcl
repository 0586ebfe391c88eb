# Top clock trunk

source flow/scripts/load.tcl
read_db $build_dir/place.odb
read_sdc flow/sdc/$design.func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set clock_net [$block findNet clk]

# Take the slices' clock pins off clk for their taps
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_clock_pins $iterm
    }
}
foreach iterm $macro_clock_pins {
    $iterm disconnect
}
estimate_parasitics -placement

# Find the spine's centre line
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set row_low inf
set row_high 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_low [expr {min($row_low, [$box yMin])}]
    set row_high [expr {max($row_high, [$box yMax])}]
}
set spine_y [expr {($row_low + $row_high) / 2}]

# Place a buffer between two nets
proc place_buffer {master name x y input output} {
    global block
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc clock_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
}

# Find the column centres from the slices' clock pins
set column_x {}
set column_slices {}
foreach iterm $macro_clock_pins {
    set inst [$iterm getInst]
    if {![regexp {^u_slice_([0-9]+)$} [$inst getName] -> index]} {
        error "top_trunk: unexpected block [$inst getName] on clk"
    }
    set column [expr {$index / 2}]
    set box [$iterm getBBox]
    dict set column_x $column [expr {([$box xMin] + [$box xMax]) / 2}]
    dict lappend column_slices $column $iterm
}
set columns [lsort -integer [dict keys $column_x]]
if {[llength $columns] != 4} {
    error "top_trunk: found [llength $columns] slice columns, not 4"
}

# Run the trunk from the clock port east to the spine's middle, with a
# repeater at most 85 um apart
set port_box [[lindex [$clock_net getBTerms] 0] getBBox]
set middle_x [expr {([dict get $column_x 1] + [dict get $column_x 2]) / 2}]
set repeaters [expr {int(ceil(double($middle_x - [$port_box xMax]) / (85 * $dbu)))}]
set driver_net $clock_net
for {set i 0} {$i < $repeaters} {incr i} {
    set x [expr {[$port_box xMax] + 2 * $dbu + $i * ($middle_x - [$port_box xMax]) / $repeaters}]
    set net [clock_net clk_trunk_$i]
    place_buffer $trunk_master clk_trunk_$i $x $spine_y $driver_net $net
    set driver_net $net
}
place_buffer $trunk_master clk_trunk_middle $middle_x $spine_y $driver_net [clock_net clk_trunk_middle]

# Split the trunk into equal halves, with a repeater halfway along each, so
# that every column tap sees the same wire
set tap_nets {}
foreach {half west east} {west 0 1 east 2 3} {
    set branch_x [expr {([dict get $column_x $west] + [dict get $column_x $east]) / 2}]
    set repeater_x [expr {($branch_x + $middle_x) / 2}]
    place_buffer $trunk_master clk_trunk_${half}_repeater $repeater_x $spine_y \
        [$block findNet clk_trunk_middle] [clock_net clk_trunk_${half}_repeater]
    place_buffer $trunk_master clk_trunk_$half $branch_x $spine_y \
        [$block findNet clk_trunk_${half}_repeater] [clock_net clk_trunk_$half]
    foreach column [list $west $east] {
        set tap_net [clock_net clk_tap_$column]
        place_buffer $trunk_master clk_tap_$column [dict get $column_x $column] $spine_y \
            [$block findNet clk_trunk_$half] $tap_net
        dict set tap_nets $column $tap_net
    }
}

# Hang each column's slices, clock gates and plain registers on its tap,
# each behind its own chain of delay stages. The plain registers take four
# stages more than the gates, in place of a gate and its tree, because the
# tree builder does not balance the gated nets against the column nets
# that it is given and the scan chains run between both kinds of register.
# Gates of up to 32 registers take two stages more than the other gates,
# because their own trees are shallow. On the common gate branch their
# registers were clocked before the plain ones, and their enables, which
# plain registers launch, lost that lead and the gate's own delay. The
# counts come from the clock tree runs in the run records.
set slice_stages {0 1 1 1 2 1 3 1}
set gate_stages {0 5 1 5 2 5 3 5}
set small_gate_stages {0 7 1 7 2 7 3 7}
set plain_stages {0 9 1 9 2 9 3 9}
set small_gate_limit 32
set gates_nets {}
set small_gates_nets {}
set registers_nets {}
foreach column $columns {
    set x [dict get $column_x $column]
    set driver_net [dict get $tap_nets $column]
    for {set i 0} {$i < [dict get $slice_stages $column]} {incr i} {
        set net [clock_net clk_slices_${column}_delay_$i]
        place_buffer $delay_master clk_slices_${column}_delay_$i [expr {$x - ($i + 1) * $dbu}] $spine_y $driver_net $net
        set driver_net $net
    }
    foreach iterm [dict get $column_slices $column] {
        $iterm connect $driver_net
    }

    foreach {branch stages net_name} [list gates $gate_stages clk_column_$column \
        small_gates $small_gate_stages clk_column_${column}_small_gates \
        registers $plain_stages clk_column_${column}_registers] {
        set driver_net [dict get $tap_nets $column]
        set count [dict get $stages $column]
        for {set i 0} {$i <= $count} {incr i} {
            set name [expr {$i < $count ? "clk_${branch}_${column}_delay_$i" : "clk_${branch}_${column}_root"}]
            set net [clock_net [expr {$i < $count ? $name : $net_name}]]
            place_buffer $delay_master $name [expr {$x + ($i + 1) * $dbu}] $spine_y $driver_net $net
            set driver_net $net
        }
        dict set ${branch}_nets $column $driver_net
    }
}

# Move every register and clock gate of the top onto its nearest column.
# The column stages are not kept with their own column, because the placer
# spreads some of them over 500 um of the spine, and a column tree that
# reaches that far is clocked unevenly.
set sink_count {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [$inst getName] eq "clk_trunk_0"} continue
    lassign [$inst getLocation] x
    set column [lindex $columns 0]
    foreach other $columns {
        if {abs($x - [dict get $column_x $other]) < abs($x - [dict get $column_x $column])} {
            set column $other
        }
    }
    $iterm disconnect
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
        set gated_sinks [llength [[[$inst findITerm GCLK] getNet] getITerms]]
        if {$gated_sinks <= $small_gate_limit + 1} {
            $iterm connect [dict get $small_gates_nets $column]
        } else {
            $iterm connect [dict get $gates_nets $column]
        }
    } else {
        $iterm connect [dict get $registers_nets $column]
    }
    dict incr sink_count $column
}
foreach column $columns {
    puts [format "top_trunk: column %d tap at x %.1f um, %d register and clock gate sinks" $column \
        [expr {[dict get $column_x $column] / double($dbu)}] [dict get $sink_count $column]]
}

# List the gated nets below the columns, since the tree builder builds
# only the nets that it is given
set pending [concat [lmap column $columns {dict get $gates_nets $column}] \
    [lmap column $columns {dict get $small_gates_nets $column}]]
set tree_roots [concat $pending [lmap column $columns {dict get $registers_nets $column}]]
set gated_nets {}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^ICG} [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} continue
        set output [[$inst findITerm GCLK] getNet]
        if {$output ne "NULL" && [lsearch -exact $gated_nets $output] < 0} {
            lappend gated_nets $output
            lappend pending $output
        }
    }
}
puts "top_trunk: [llength $gated_nets] gated nets below the column nets"

# Build the trees below the column nets and the gates
set tree_nets [lmap net [concat $tree_roots $gated_nets] {$net getName}]
estimate_parasitics -placement
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable -repair_clock_nets \
    -clk_nets [join $tree_nets " "]
detailed_placement

# Stitch the top's scan chains again, one clock tree after another. Stitched
# by place, the chains crossed between gated trees thousands of times, and
# each crossing is a scan hop with the two trees' skew against its hold.
# Each flop's tree is the first clock gate or column root above its clock pin.
proc tree_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return [$net getName]
        }
        set name [$driver getName]
        if {[regexp {^ICG} [[$driver getMaster] getName]] || [regexp {^clk_(gates|small_gates|registers)_[0-9]+_root$} $name]} {
            return $name
        }
        set net [[$driver findITerm A] getNet]
    }
    return unknown
}

set strip [expr {round(10.8 * $dbu)}]
set trees {}
foreach inst [$block getInsts] {
    if {[regexp {^SDFHx} [[$inst getMaster] getName]]} {
        dict lappend trees [tree_of $inst] $inst
    }
}

# Order the trees along the spine by their mean x, and each tree's flops
# along a serpentine over 10.8 um strips
set tree_order {}
dict for {tree members} $trees {
    set sum 0
    foreach inst $members {
        incr sum [lindex [$inst getLocation] 0]
    }
    lappend tree_order [list $tree [expr {double($sum) / [llength $members]}]]
}
set flops {}
foreach entry [lsort -real -index 1 $tree_order] {
    set members {}
    foreach inst [dict get $trees [lindex $entry 0]] {
        lassign [$inst getLocation] x y
        set row [expr {$y / $strip}]
        lappend members [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    foreach member [lsort -integer -index 0 [lsort -integer -index 1 $members]] {
        lappend flops [lindex $member 2]
    }
}

# Follow a net forward through single buffers, as the port buffers and
# placement repair left them
proc net_after_buffers {net} {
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
proc pin_before_buffers {bterm} {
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

# Cut the order into four chains that differ by one flop at most
set scan_chains 4
set scan_offset 32
set count [llength $flops]
set first 0
set crossings 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [expr {$chain + $scan_offset}]
    set length [expr {$count / $scan_chains + ($chain < $count % $scan_chains ? 1 : 0)}]
    set head [net_after_buffers [[$block findBTerm "scan_in\[$port\]"] getNet]]
    set tail [pin_before_buffers [$block findBTerm "scan_out\[$port\]"]]
    set previous $head
    set previous_tree {}
    foreach inst [lrange $flops $first [expr {$first + $length - 1}]] {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set qn [$inst findITerm QN]
        if {[$qn getNet] eq "NULL"} {
            $qn connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
        }
        set previous [$qn getNet]
        set tree [tree_of $inst]
        if {$previous_tree ne "" && $tree ne $previous_tree} {
            incr crossings
        }
        set previous_tree $tree
    }
    incr first $length
    $tail disconnect
    $tail connect $previous
    puts "top_trunk: chain $port has $length flops"
}
puts "top_trunk: [dict size $trees] clock trees, $crossings scan hops between two of them"

# Remove the buffers that drove the old scan hops and now drive nothing
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} continue
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
        incr removed
        set found 1
    }
}
puts "top_trunk: removed $removed buffers of the old scan hops"

write_db $build_dir/trunk.odb
