# Scan flop swap

# Replace each DFFHQNx<n> by SDFHx<n> of the same name and nets, because
# scan_replace crashes on ASAP7. Flops with asynchronous pins have no scan
# twin and stay plain, as do flops that match scan_exclude.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable_net [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}

foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
        if {[regexp {^DFF} $master_name]} {
            lappend kept [$inst getName]
        }
        continue
    }
    set name [$inst getName]
    set excluded 0
    foreach pattern $scan_exclude {
        if {[string match $pattern $name]} {
            set excluded 1
        }
    }
    if {$excluded} {
        lappend kept $name
        continue
    }

    # Move the connections to a new scan flop of the same drive and Vt. SI is
    # tied to scan_en until placement stitches the chains.
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename ${name}_plain
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    odb::dbInst_destroy $inst
    foreach pin {D CLK QN} {
        [$scan_inst findITerm $pin] connect [dict get $nets $pin]
    }
    [$scan_inst findITerm SE] connect $scan_enable_net
    [$scan_inst findITerm SI] connect $scan_enable_net
    incr swapped
}

puts "scan_swap: $swapped flops replaced by SDFH, [llength $kept] kept plain"
foreach name $kept {
    puts "scan_swap: kept $name"
}
