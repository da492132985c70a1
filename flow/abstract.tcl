# Lane abstract and timing view

source flow/platform.tcl
set_thread_count $::env(THREADS)
set out_dir $::env(LEVEL_DIR)
set corner $::env(ABSTRACT_CORNER)
set abstract_dir $out_dir/abstract
file mkdir $abstract_dir
puts "\[abstract\] sll_lane at $corner from $out_dir/3_place.odb"

# Read one corner only
# With several corners in one session the fast view takes the slow clock-to-output, which hides hold
# at the top.
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $sram_lef
source $platform_dir/liberty_suppressions.tcl
foreach lib $lib_files($corner) {
    read_liberty $lib
}
read_liberty $sram_lib
read_db $out_dir/3_place.odb
set block [ord::get_db_block]

# Read the constraints for the views
# The SDC leaves out set_driving_cell under timing_views, because write_timing_model would count the
# clock port's driver into every arc.
set ::timing_views 1
read_sdc $::env(SDC_FILE)
source $set_rc_tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Write the LEF abstract once
# The lane is placed but not routed, so M1 to M6 are blocked over the whole outline. The top then routes
# only on M7 above the lane, which is where the lane's own wiring will leave room.
if {$corner eq "SS"} {
    set die [$block getDieArea]
    set tech [[ord::get_db] getTech]
    foreach layer_name {M1 M2 M3 M4 M5 M6} {
        odb::dbObstruction_create $block [$tech findLayer $layer_name] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
    write_abstract_lef -bloat_occupied_layers $abstract_dir/sll_lane.lef.part
    puts "\[abstract\] wrote the LEF abstract with M1 to M6 blocked"
}

# Write the timing view
write_timing_model -library_name sll_lane_$corner -cell_name sll_lane $abstract_dir/sll_lane_$corner.lib
puts "\[abstract\] wrote $abstract_dir/sll_lane_$corner.lib"
if {$corner eq "SS"} {
    file rename -force $abstract_dir/sll_lane.lef.part $abstract_dir/sll_lane.lef
    puts "\[abstract\] wrote $abstract_dir/sll_lane.lef"
}
