# Platform run-time copies

source flow/platform.tcl

file mkdir $platform_build/lib

# Decompress the standard-cell Liberty
set count 0
foreach corner $corners {
    foreach target $lib_files($corner) {
        set name [file tail $target]
        set source $platform_dir/lib/NLDM/$name
        if {[file exists $source.gz]} {
            exec gzip -dc $source.gz > $target.part
        } elseif {[file exists $source]} {
            file copy -force $source $target.part
        } else {
            puts stderr "prepare_platform: $name is not in $platform_dir/lib/NLDM"
            exit 1
        }
        file rename -force $target.part $target
        incr count
    }
}
puts "prepare_platform: $count Liberty files in $platform_build/lib"

# Confirm the other views exist
foreach view [concat $sram_lib $sram_lef $tech_lef $cell_lefs $cell_gds $tracks_tcl $set_rc_tcl $klayout_tech $klayout_layers] {
    if {![file exists $view]} {
        puts stderr "prepare_platform: missing $view"
        exit 1
    }
}
puts "prepare_platform: views found under $platform_dir"
