# SRAM timing views

# Copy each SRAM Liberty view without its internal power groups, because power
# counts every macro at a fixed figure instead. The kit has a typical view
# only. A second copy under another library name lets one timing session load
# the same view at the fast corner too.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set out_dir [lindex $argv 0]
file mkdir $out_dir

foreach name {fakeregfile_128x64 fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    set in [open $platform_dir/lib/NLDM/$name.lib]
    set out [open $out_dir/$name.lib w]
    set fast [open $out_dir/${name}_ff.lib w]
    set depth 0
    set skipping 0
    set dropped 0
    while {[gets $in line] >= 0} {
        if {!$skipping && [regexp {^\s*internal_power\s*\(} $line]} {
            set skipping 1
            set depth 0
            incr dropped
        }
        if {$skipping} {
            incr depth [regexp -all {\{} $line]
            incr depth -[regexp -all {\}} $line]
            if {$depth <= 0 && [string first "\}" $line] >= 0} {
                set skipping 0
            }
            continue
        }
        puts $out $line
        if {[regexp "^library\\s*\\(\\s*$name\\s*\\)" $line]} {
            set line "library(${name}_ff) \{"
        }
        puts $fast $line
    }
    close $in
    close $out
    close $fast
    puts "sram_views: $name, $dropped internal_power groups removed"
}
