# Keep the slice's port registers in its port strip
#
# Sourced by place.tcl after global placement. The placer pulls a port
# register towards the logic it feeds or is fed by: in run 29's routed
# slice 315 of the 1,144 flops at the slice's top level stood above the
# 13 um port strip, up to 117 um from the edge, and the worst setup path of
# its sign-off ended at blk_data_q[151], 74 um above its pin, with a wire
# buffer driving 39.1 fF to it (137 ps of wire at SS against a port budget
# of 149 ps from the pin). Each port register above the strip is moved into
# it at its own x, and the legalization that follows finds it a site.
#
# A port register is a flop whose D is on an input port's net, or whose
# output is on an output port's net, directly or through one inverter or
# buffer (the slice stores its flops inverted). The test ports, the clock
# and the reset are left out.

namespace eval port_registers {}

proc port_registers::is_flop {inst} {
    return [string match *DF* [[$inst getMaster] getName]]
}

proc port_registers::is_pass {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match INV* $master] || [string match BUF* $master]}]
}

# The flops on a port's net, or one inverter or buffer away from it
proc port_registers::on_net {net direction} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$direction eq "in" && [$iterm isInputSignal] && [is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
            lappend found $inst
        }
        if {$direction eq "out" && [$iterm isOutputSignal] && [is_flop $inst]} {
            lappend found $inst
        }
        if {![is_pass $inst]} continue
        foreach other [$inst getITerms] {
            set other_net [$other getNet]
            if {$other_net eq "NULL" || $other eq $iterm} continue
            if {$direction eq "in" && [$iterm isInputSignal] && [$other isOutputSignal]} {
                foreach far [$other_net getITerms] {
                    set far_inst [$far getInst]
                    if {[$far isInputSignal] && [is_flop $far_inst] && [[$far getMTerm] getName] eq "D"} {
                        lappend found $far_inst
                    }
                }
            }
            if {$direction eq "out" && [$iterm isOutputSignal] && [$other isInputSignal]} {
                foreach far [$other_net getITerms] {
                    set far_inst [$far getInst]
                    if {[$far isOutputSignal] && [is_flop $far_inst]} {
                        lappend found $far_inst
                    }
                }
            }
        }
    }
    return $found
}

set port_block [ord::get_db_block]
set port_regs [dict create]
foreach bterm [$port_block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set name [$bterm getName]
    if {[string match scan_* $name] || $name in {clk rst_n test_mode}} continue
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
    foreach flop [port_registers::on_net $net $direction] {
        dict set port_regs [$flop getName] $flop
    }
}
if {[dict size $port_regs] == 0} {
    error "port_registers: no port register found"
}

# The strip ends a macro halo (1.08 um) below the lowest macro
set strip_top {}
foreach inst [$port_block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set y [[$inst getBBox] yMin]
    if {$strip_top eq "" || $y < $strip_top} {
        set strip_top $y
    }
}
set strip_top [expr {$strip_top - 1080}]

set moved 0
dict for {name flop} $port_regs {
    set box [$flop getBBox]
    if {[$box yMax] <= $strip_top} continue
    $flop setLocation [$box xMin] [expr {$strip_top - 2160}]
    incr moved
}
puts [format "port_registers: %d of %d port registers moved into the port strip (below y = %.2f um)" \
    $moved [dict size $port_regs] [expr {$strip_top / 1000.0}]]
