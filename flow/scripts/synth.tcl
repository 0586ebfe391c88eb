# Synthesis

yosys -import
source flow/scripts/platform.tcl

set design $::env(DESIGN)
set out_dir $::env(BUILD_DIR)
set period_ps $::env(PERIOD_PS)
set report_dir $out_dir/reports
file mkdir $report_dir

# Read the worst-case cells and the black-box views
set liberty_args {}
foreach lib [concat [stdcell_libs SS] $sram_libs $::env(EXTRA_LIBS)] {
    read_liberty -lib $lib
    lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}

# Read the RTL, with the macros and hardened blocks as black boxes. Arrays
# stay registers: every SRAM is a macro, and memory_map refuses an array
# whose entries have their own gated clocks.
set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --no-implicit-memories --threads 1 --top $design]
foreach name [concat $sram_names $::env(BLACKBOXES)] {
    lappend slang_args --blackboxed-module $name
}
if {[info exists ::env(SLANG_EXTRA)]} {
    lappend slang_args {*}$::env(SLANG_EXTRA)
}
set files [split [string trim [read [open $::env(FILE_LIST)]]] "\n"]
read_slang {*}$slang_args {*}$files
hierarchy -check -top $design

# Keep every macro instance, even one whose outputs are not yet read
foreach name [concat $sram_names $::env(BLACKBOXES)] {
    setattr -set keep 1 t:$name
}

# Keep the units apart so that cells are counted by module and placed by name.
# Wrappers of SRAMs, clock gates and synchronizers are flattened into their users.
synth -top $design -run :fine
foreach module [tee -q -s result.string select -list-mod =* A:blackbox %d] {
    if {$module eq $design || [regexp {^sce_(sram|clock_gate|reset_sync|sync)} $module]} {
        continue
    }
    setattr -mod -set keep_hierarchy 1 $module
}
synth -top $design -flatten -run coarse:fine
synth -top $design -noabc -run fine:check

# Name flip-flops after their outputs, so that equivalence finds them
splitnets
yosys rename -wire t:*DFF*

# Map flip-flops, then logic for the clock period. The kit's scan flops have
# only QN, so with INVERT_FLOPS each plain flop stores its value inverted: the
# inverter then lands on D, where ABC folds it into the logic in front,
# instead of on QN. The top leaves it off, because its bus stages already
# alternate the polarity in RTL and would need an inverter on both sides.
if {$::env(INVERT_FLOPS)} {
    dfflibmap -prepare -liberty [lindex [stdcell_libs SS] 4] {*}$dont_use_args
    techmap -map flow/scripts/dff_inverted.v t:\$_DFF_P_
}
dfflibmap -liberty [lindex [stdcell_libs SS] 4] {*}$dont_use_args
opt
abc -D $period_ps -script flow/scripts/abc.script {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# Buffer feed-throughs, then tie every constant, those on the new buffers
# too. Tied the other way round, a constant output of a kept module reaches
# OpenROAD as a buffer input on 1'b0, which it reads as an undriven net.
setundef -zero
insbuf -buf BUFx2_ASAP7_75t_L A Y
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
opt_clean -purge
check -assert

# Drop the parameters that the reader gives a hardened block's instances.
# It turns the block's local parameters and genvars into overrides, which
# OpenSTA's netlist reader cannot parse.
foreach name $::env(BLACKBOXES) {
    set overrides {}
    foreach line [split [tee -q -s result.string dump t:$name] "\n"] {
        if {[regexp {^\s*parameter\s+\\(\S+)} $line -> override]} {
            lappend overrides $override
        }
    }
    foreach override [lsort -unique $overrides] {
        setparam -unset $override t:$name
    }
}

# Report cells by module and write the netlist
tee -o $report_dir/synth_cells.txt stat -top $design {*}$liberty_args
write_verilog -noexpr -noattr -nohex -nodec $out_dir/synth.v
