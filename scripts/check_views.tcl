# Netlist and parasitics for the checks

source flow/platform.tcl
set_thread_count $::env(THREADS)
set database $::env(VIEW_DB)
set out_dir $::env(VIEW_DIR)
set routed_required $::env(VIEW_ROUTED)

proc fail {message} {
    puts "check_views: FAIL $message"
    exit 1
}

if {![file readable $database]} {
    fail "cannot read $database"
}
file mkdir $out_dir

# Read the timing views and the database
source $platform_dir/liberty_suppressions.tcl
foreach lib $lib_files(TT) {
    read_liberty $lib
}
read_liberty $sram_lib
read_db $database
set block [ord::get_db_block]
set design [$block getName]
puts "check_views: $design from $database"

# Count the routed signal nets
set signal_nets 0
set routed_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    incr signal_nets
    if {[$net getWire] ne "NULL"} {
        incr routed_nets
    }
}
puts "check_views: $routed_nets of $signal_nets signal nets carry wires"
if {$routed_required && $routed_nets == 0} {
    fail "$database is a routed stage but holds no signal wire"
}

# Rename nets that share a name with an instance
# OpenSTA reads a SPEF node name:suffix as an instance pin when an instance of that name exists, so the
# whole net would lose its parasitics (the top's clock tree names its buffers and their nets alike). The
# database is never written back.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} {
        continue
    }
    set index 0
    while {[$block findNet ${name}_net$index] ne "NULL" || [$block findInst ${name}_net$index] ne "NULL"} {
        incr index
    }
    $net rename ${name}_net$index
    incr renamed
}
puts "check_views: renamed $renamed nets that share a name with an instance"

# Write the netlist without physical-only cells
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK}} {
            incr signals
        }
    }
    if {$signals == 0} {
        lappend physical [$master getName]
    }
}
write_verilog -remove_cells $physical $out_dir/$design.v.part
file rename -force $out_dir/$design.v.part $out_dir/$design.v
puts "check_views: wrote $out_dir/$design.v without [join [lsort $physical] {, }]"

# Extract the routed database, or estimate from placement before routing
# ASAP7 has one set of extraction rules, so one file serves every corner. Clock wires are estimated on
# M5, where the tree runs, as the flow does.
if {$routed_nets > 0} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out_dir/$design.spef.part
    set source "extracted with $platform_dir/rcx_patterns.rules"
} else {
    source $set_rc_tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement -spef_file $out_dir/$design.spef.part
    set source "estimated from placement"
}
if {![file exists $out_dir/$design.spef.part] || [file size $out_dir/$design.spef.part] == 0} {
    fail "no parasitics written for $design"
}
file rename -force $out_dir/$design.spef.part $out_dir/$design.spef
set channel [open $out_dir/$design.source w]
puts $channel $source
close $channel
puts "check_views: wrote $out_dir/$design.spef, $source"
