# Port registers near the mean clock arrival, on the global routes
#
# Runs on the slice's tree database, before the tree stage's scan restitch
# and repair (cts_repair.tcl), in a session of its own: it routes the
# design globally as the global route stage does, times the tree on those
# routes, moves the late port registers and writes the tree database
# again. The global route stage then routes the new netlist from the
# start. (Inside that stage's session, the edits left the estimator's
# parasitics inconsistent, and its repair_design stopped with EST-0104.
# After the restitch, the moved registers' scan hops from registers of
# their old leaves took the global routes' hold from -67.0 ps to
# -114.6 ps.)
#
# The port budgets count from the mean arrival, and sign-off's clocks check
# holds every port register within 5% of the period (58.8 ps) of it. The
# tree builder balances its estimate, in which every port register lay
# within 28 ps of the mean. On the global routes the branch of the tree
# that reaches the port strip from the lower bank row ran two to three
# times its pins' span round the banks and the M6 bands (run 36: 178 um of
# guides for 81 um), and 106 port registers lay more than 58.8 ps after
# the mean, fill_data_q[158] 81.7 ps. Each late input register then took a
# chain of hold buffers to meet the 20 ps minimum input delay (run 35: 381
# hold buffers and 86 input buffers in 12 um of strip beside the fill_data
# pins, where the router left all of its 134 markers), and sign-off found
# 217 port registers more than 58.8 ps off.
#
# Each leaf's late port registers (more than PORT_CLOCK_LATE ps after the
# mean at ss or ff) are driven from an earlier net of the ungated tree near
# them: the leaf buffer itself where they are all its loads, else a new
# leaf buffer beside them. The net is the nearest within reach whose
# arrival, plus the leaf's stage delay, lands from 10 ps before the mean to
# 15 ps after it; the port registers' own branch (clk_outputs) lies in the
# strip and is among the candidates. A net behind a clock gate never is.
# Aimed from 25 ps before the mean to 5 ps after it, the moves took the
# global routes' hold from -67.0 ps to -108.6 ps, on paths that the moved
# registers now launch earlier: an input register within 15 ps after the
# mean meets its 20 ps minimum input delay without hold buffers.

source flow/scripts/load.tcl
read_db $build_dir/cts.odb
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
read_sdc flow/sdc/$design.func.sdc
set_dont_use $dont_use_cells
source flow/scripts/legalize_new.tcl
set block [ord::get_db_block]

# Route as the global route stage does (flow/scripts/groute.tcl)
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M6 0.10
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}
set report_dir $build_dir/reports
file mkdir $report_dir
global_route -congestion_iterations $::env(GROUTE_ITERATIONS) -allow_congestion \
    -congestion_report_file $report_dir/port_clocks_congestion.rpt
estimate_parasitics -global_routing
puts [format "port_clocks: on the global routes, setup WNS %.1f ps, TNS %.1f ps at ss, hold WNS %.1f ps at ff" \
    [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] [worst_slack -min -corner ff]]
set masters [note_masters]

set port_clock_late [expr {[info exists ::env(PORT_CLOCK_LATE)] ? $::env(PORT_CLOCK_LATE) : 20}]
set port_clock_reach 40.0

# The leaves' fanout limit is the SDC's set_max_fanout
set sdc_channel [open flow/sdc/$design.sdc]
regexp {set_max_fanout\s+([0-9]+)} [read $sdc_channel] -> port_clock_fanout
close $sdc_channel

# The port registers: those that a data port reaches through repeaters
# alone, and those that drive an output port so
proc port_clock_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}
proc port_clock_behind {net registers} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^SDFH} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
            dict set registers [$inst getName] $inst
        } elseif {[port_clock_repeater $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    set registers [port_clock_behind [$out getNet] $registers]
                }
            }
        }
    }
    return $registers
}
proc port_clock_in_front {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
            return $inst
        }
        if {[port_clock_repeater $inst]} {
            foreach in [$inst getITerms] {
                if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
                    return [port_clock_in_front [$in getNet]]
                }
            }
        }
    }
    return {}
}
set port_registers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || $name eq "clk" || [regexp {^(scan_|test_mode)} $name]} continue
    if {[$bterm getIoType] eq "INPUT"} {
        set port_registers [port_clock_behind $net $port_registers]
    } else {
        set inst [port_clock_in_front $net]
        if {$inst ne ""} {
            dict set port_registers [$inst getName] $inst
        }
    }
}

# Each register's latency at each corner, by instance name, and the means
proc port_clock_arrivals {} {
    set result {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        dict set result [[[sta::sta_to_db_pin $pin] getInst] getName] $corners
    }
    return $result
}
proc port_clock_means {arrivals} {
    set sums {}
    dict for {name corners} $arrivals {
        dict for {corner time} $corners {
            if {![dict exists $sums $corner]} {
                dict set sums $corner 0.0
            }
            dict set sums $corner [expr {[dict get $sums $corner] + $time}]
        }
    }
    return [dict map {corner sum} $sums {expr {$sum / [dict size $arrivals]}}]
}
# The port registers' offsets from the mean, {name {corner seconds}}
proc port_clock_offsets {registers arrivals means} {
    set offsets {}
    foreach name $registers {
        if {![dict exists $arrivals $name]} continue
        dict for {corner time} [dict get $arrivals $name] {
            dict set offsets $name $corner [expr {$time - [dict get $means $corner]}]
        }
    }
    return $offsets
}
proc port_clock_summary {label offsets} {
    set late 0
    set early 0
    set over 0
    dict for {name corners} $offsets {
        set most [tcl::mathfunc::max {*}[dict values $corners]]
        set least [tcl::mathfunc::min {*}[dict values $corners]]
        set late [expr {max($late, $most)}]
        set early [expr {min($early, $least)}]
        if {$most > 58.8e-12 || $least < -58.8e-12} {
            incr over
        }
    }
    puts [format "port_clocks: %s, %d port registers from %.1f to %.1f ps of the mean at ss or ff, %d more than 58.8 ps off" \
        $label [dict size $offsets] [expr {$early * 1e12}] [expr {$late * 1e12}] $over]
}
proc port_clock_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

set port_names [dict keys $port_registers]
set arrivals [port_clock_arrivals]
set means [port_clock_means $arrivals]
set offsets [port_clock_offsets $port_names $arrivals $means]
port_clock_summary "before" $offsets

# The candidate nets: every net of the ungated tree and of the port
# registers' branch that drives a buffer, with its driver's place and its
# arrival at ss
set candidates {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    if {![regexp {^(clknet_(leaf_)?[0-9_]*(_f)?_clk(_regs)?|clk_outputs|clknet_[0-9_]*_(leaf_)?clk_outputs)$} [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set load [lindex [get_pins -of_objects [get_nets [$net getName]] -filter "direction==input"] 0]
    if {$load eq ""} continue
    set arrival [::clock_arrival::at_vertex [lindex [$load vertices] 0] rise]
    if {![dict exists $arrival clk ss]} continue
    lassign [[$driver getInst] getLocation] x y
    lappend candidates [list $net $x $y [dict get $arrival clk ss]]
}

# Each late port register's hold slack on the paths that it launches, at
# ss or ff. Moved earlier by d, those paths lose d of it. A register whose
# paths can give up its lateness less 15 ps with 10 ps left is brought to
# the mean (from 10 ps before to 15 ps after it); one whose paths cannot
# keeps as much of its lateness as the clocks check allows, and is moved only
# if it lies more than PORT_CLOCK_KEEP ps after the mean, to 30 to 48 ps
# after it. Run 36 brought every late port register to the mean: the
# blk_data_q registers, which launch into the staging ring's banks, lost up
# to 80 ps there, and the hold repair put about ten buffers on each of their
# paths in the channel between the bank rows, where the router left 3,272 of
# its 3,437 markers.
set port_clock_keep [expr {[info exists ::env(PORT_CLOCK_KEEP)] ? $::env(PORT_CLOCK_KEEP) : 48}]
proc port_clock_launch_slack {inst} {
    set worst inf
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        set slack [get_property $pin slack_min]
        if {$slack ne "" && [string is double -strict $slack]} {
            set worst [expr {min($worst, $slack)}]
        }
    }
    return $worst
}

# Group the late port registers by their clock net and their aim
set groups {}
set kept_late 0
set aims {full 0 part 0}
dict for {name corners} $offsets {
    set lateness [tcl::mathfunc::max {*}[dict values $corners]]
    if {$lateness <= $port_clock_late * 1e-12} continue
    set inst [dict get $port_registers $name]
    set slack [port_clock_launch_slack $inst]
    # Slack is in the SDC's unit, ps
    if {$slack eq "inf" || $slack - 10.0 >= $lateness * 1e12 - 15.0} {
        set aim full
    } elseif {$lateness * 1e12 <= $port_clock_keep} {
        incr kept_late
        continue
    } else {
        set aim part
    }
    dict incr aims $aim
    set iterm [$inst findITerm CLK]
    dict lappend groups [list [[$iterm getNet] getName] $aim] $iterm
}
puts [format "port_clocks: %d late port registers to the mean, %d to 30 to 48 ps after it, %d kept where they are (%s ps at most, their launched paths short of hold margin)" \
    [dict get $aims full] [dict get $aims part] $kept_late $port_clock_keep]

set dbu [$block getDefUnits]
set leaf_small [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set leaf_large [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set moved 0
set redriven 0
set new_leaves 0
set index 0
dict for {key iterms} $groups {
    lassign $key net_name aim
    set window [expr {$aim eq "full" ? {-10 15} : {30 48}}]
    lassign $window window_low window_high
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        puts "port_clocks: $net_name is not driven by a buffer, its [llength $iterms] late port registers stay"
        continue
    }
    set leaf [$driver getInst]
    set input_pin [get_pins "[$leaf getName]/A"]
    set input_arrival [::clock_arrival::at_vertex [lindex [$input_pin vertices] 0] rise]
    set count [llength $iterms]
    set sum 0.0
    set x 0
    set y 0
    foreach iterm $iterms {
        set sum [expr {$sum + [dict get $arrivals [[$iterm getInst] getName] ss]}]
        lassign [[$iterm getInst] getLocation] ix iy
        incr x $ix
        incr y $iy
    }
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
    # The leaf's stage delay, from its input to the group
    set stage [expr {$sum / $count - [dict get $input_arrival clk ss]}]
    set target [expr {[dict get $means ss] - $stage}]
    set whole [expr {$count == [port_clock_loads $net]}]
    # From the leaf buffer's place where it is kept, else from the group's
    if {$whole} {
        lassign [$leaf getLocation] from_x from_y
    } else {
        set from_x $x
        set from_y $y
    }
    set best {}
    set best_cost inf
    foreach entry $candidates {
        lassign $entry candidate cx cy arrival
        if {$candidate eq $net || [$candidate getName] eq [[[$leaf findITerm A] getNet] getName]} continue
        set distance [expr {(abs($cx - $from_x) + abs($cy - $from_y)) / double($dbu)}]
        if {$distance > $port_clock_reach} continue
        if {[port_clock_loads $candidate] >= $port_clock_fanout} continue
        set gap [expr {($arrival - $target) * 1e12}]
        if {$gap >= $window_low && $gap <= $window_high} {
            set cost $distance
        } else {
            set cost [expr {1000 + min(abs($gap - $window_low), abs($gap - $window_high)) + $distance}]
        }
        # A register kept late is never moved later than it lies
        if {$aim eq "part" && $gap > $window_high} continue
        if {$cost < $best_cost} {
            set best $candidate
            set best_cost $cost
        }
    }
    if {$best eq "" || $best_cost >= 1000} {
        puts [format "port_clocks: no tree net within %.0f um for the %d late port registers on %s (best %s)" \
            $port_clock_reach $count $net_name [expr {$best eq "" ? "none" : [$best getName]}]]
        if {$best eq ""} continue
    }
    if {$whole} {
        set a [$leaf findITerm A]
        $a disconnect
        $a connect $best
        incr redriven
        puts [format "port_clocks: %s (%d port registers, %s) now driven from %s" [$leaf getName] $count $aim [$best getName]]
    } else {
        set master [expr {$count > 12 ? $leaf_large : $leaf_small}]
        set buffer [odb::dbInst_create $block $master port_clock_buffer_$index]
        set leaf_net [odb::dbNet_create $block port_clock_net_$index]
        $leaf_net setSigType CLOCK
        [$buffer findITerm A] connect $best
        [$buffer findITerm Y] connect $leaf_net
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $leaf_net
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr new_leaves
        incr index
        puts [format "port_clocks: %d port registers of %s (%s) on %s, driven from %s" $count $net_name $aim [$buffer getName] [$best getName]]
    }
    incr moved $count
}
puts "port_clocks: $moved late port registers moved, $redriven leaf buffers driven from an earlier net, $new_leaves new leaf buffers"

legalize_new $masters port_clocks
estimate_parasitics -global_routing
set arrivals [port_clock_arrivals]
set means [port_clock_means $arrivals]
port_clock_summary "after" [port_clock_offsets $port_names $arrivals $means]
puts [format "port_clocks: after, setup WNS %.1f ps, TNS %.1f ps at ss, hold WNS %.1f ps at ff" \
    [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] [worst_slack -min -corner ff]]
write_db $build_dir/cts.odb
