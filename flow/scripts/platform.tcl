# ASAP7 views

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set vt_tags {L R SL}

# Pick the standard-cell Liberty of one corner, LVT first
proc stdcell_libs {corner} {
    global lib_dir vt_tags
    set files {}
    foreach tag $vt_tags {
        set vt ${tag}VT
        lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set stdcell_lefs {}
foreach tag $vt_tags {
    lappend stdcell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# SRAM macros of the slice
set sram_names {fakeregfile_128x64 fakeram_256x128 fakeram_256x64 fakeram7_256x32}
set sram_lefs {}
foreach name $sram_names {
    lappend sram_lefs $platform_dir/lef/$name.lef
}

# Read the run-time SRAM views, which have no internal power groups
set sram_view_dir $::env(BUILD_DIR)/views
set sram_libs {}
foreach name $sram_names {
    lappend sram_libs $sram_view_dir/$name.lib
}

# Keep cells that the flow must not pick
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

set tap_cell TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set site asap7sc7p5t
