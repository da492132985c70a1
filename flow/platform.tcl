# ASAP7 platform files

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set platform_build build/platform

# List the Liberty files by corner
# The standard cells are read from decompressed copies under build/platform/lib.
# The SRAM has only a typical view, so the same file serves every corner and is derated in the SDC.
set vt_flavors {L SL R}
set corners {SS TT FF}
set group_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
set vt_names {L LVT SL SLVT R RVT}

foreach corner $corners {
    set lib_files($corner) {}
    foreach flavor $vt_flavors {
        set vt [dict get $vt_names $flavor]
        dict for {group date} $group_dates {
            lappend lib_files($corner) $platform_build/lib/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib
        }
    }
}
set seq_lib_lvt_ss $platform_build/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

set sram_name fakeram_256x64
set sram_lib $platform_dir/lib/NLDM/fakeram_256x64.lib
set sram_lef $platform_dir/lef/fakeram_256x64.lef

# List the physical views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavor $vt_flavors {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set cell_gds {}
foreach flavor $vt_flavors {
    lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${flavor}_220121a.gds
}

# Name the platform's flow files
set tapcell_master TAPCELL_ASAP7_75t_L
set tracks_tcl $platform_dir/openRoad/make_tracks.tcl
set set_rc_tcl $platform_dir/setRC.tcl
set klayout_tech $platform_dir/KLayout/asap7.lyt
set klayout_layers $platform_dir/KLayout/asap7.lyp
set site_name asap7sc7p5t

# Keep cells out of synthesis
# DFFHQx4 is the only flop with a Q output and has no scan twin, so plain flops must map to DFFHQN.
set platform_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set synth_dont_use [concat $platform_dont_use {SDF* ICG* DFFHQx4_* DFFLQx4_*}]

# Name the tie and buffer cells
set tie_hi_cell {TIEHIx1_ASAP7_75t_L H}
set tie_lo_cell {TIELOx1_ASAP7_75t_L L}
set pass_buffer_cell {BUFx2_ASAP7_75t_L A Y}
