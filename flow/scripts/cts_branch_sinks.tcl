# Registers on branch nets of the clock tree, given a leaf of their own
#
# The tree builder leaves a register now and then directly on a branch net,
# beside the buffers of the next level. On the routed slice of run 25 four
# such registers sat on nets that spanned up to 37 by 67 um: the worst
# clock slew pin at TT (u_copier/u_output/fold_high_q[27], 257.3 ps against
# 60 ps) and the earliest port register of the port skew check
# (blk_stream_q[3], 107 ps before the mean at SS) among them. The same
# registers were there in the tree database, so this runs after the tree.
# Each register gets a leaf buffer of its own beside it, which also gives
# it the one buffer stage that its neighbours at the leaves have.

source flow/scripts/load.tcl
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc flow/sdc/$design.func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
source flow/scripts/legalize_new.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set masters [note_masters]
estimate_parasitics -placement
puts [format "cts_branch_sinks: before, setup WNS %.1f ps, TNS %.1f ps at ss, hold WNS %.1f ps at ff" \
    [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] [worst_slack -min -corner ff]]

# A branch net drives two or more buffers; a register on it is a stray sink
set stray {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set registers {}
    set buffers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(DFF|SDF)} [$master getName]]} {
            lappend registers $iterm
        } elseif {[regexp {^BUF} [$master getName]]} {
            incr buffers
        }
    }
    if {$buffers >= 2} {
        lappend stray {*}$registers
    }
}

set count 0
foreach iterm $stray {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name cts_sink_buffer_${count}_ -net_name cts_sink_net_${count}_
    # insert_buffer appends a number to the names that it is given, so the
    # new net is found from the register's pin
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match "cts_sink_buffer_${count}_*" [[$driver getInst] getName]]} {
        error "cts_branch_sinks: [$inst getName] is not behind cts_sink_buffer_$count after the insertion, but on [$net getName] driven by [expr {$driver eq "NULL" ? "nothing" : [[$driver getInst] getName]}]"
    }
    $net setSigType CLOCK
    puts "cts_branch_sinks: [$inst getName] given [[$driver getInst] getName], on [$net getName]"
    incr count
}
legalize_new $masters cts_branch_sinks
puts "cts_branch_sinks: $count registers on branch nets given a leaf buffer"

# No register may be left on a branch net
set left 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set registers 0
    set buffers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set name [[[$iterm getInst] getMaster] getName]
        if {[regexp {^(DFF|SDF)} $name]} { incr registers } elseif {[regexp {^BUF} $name]} { incr buffers }
    }
    if {$buffers >= 2 && $registers > 0} {
        incr left $registers
    }
}
if {$left > 0} {
    error "cts_branch_sinks: $left registers still on branch nets"
}

estimate_parasitics -placement
puts [format "cts_branch_sinks: setup WNS %.1f ps, TNS %.1f ps at ss, hold WNS %.1f ps at ff" \
    [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] [worst_slack -min -corner ff]]
write_db [expr {[info exists ::env(OUT_DB)] ? $::env(OUT_DB) : "$build_dir/cts.odb"}]
