# Session setup

source flow/scripts/platform.tcl
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# Silence the kit's known Liberty warnings: output pins with timing groups,
# and the fast RVT XOR and half-adder arcs that differ from the slow ones
suppress_message STA 1212
suppress_message STA 1111

# Define the sign-off corners, slow first. A timing view is written with its
# one corner alone, because with several loaded every view gets the slow
# clock-to-output.
if {[info exists ::env(VIEW_CORNER)]} {
    set corners $::env(VIEW_CORNER)
} else {
    set corners {ss ff}
}
define_corners {*}$corners
foreach corner $corners {
    set kit_corner [string toupper $corner]
    foreach lib [stdcell_libs $kit_corner] {
        read_liberty -corner $corner $lib
    }
    foreach lib $sram_libs {
        if {$corner eq "ff" && [llength $corners] > 1} {
            set lib [file rootname $lib]_ff.lib
        }
        read_liberty -corner $corner $lib
    }
}

# Read the hardened slice's views, one per corner
if {$design eq "sce_top"} {
    foreach corner $corners {
        read_liberty -corner $corner [file dirname $build_dir]/sce_slice/views/sce_slice_$corner.lib
    }
}
