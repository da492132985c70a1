# Yosys synthesis

yosys -import
source flow/platform.tcl

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
set report_dir $out_dir/reports
file mkdir $report_dir
puts "synth: $top from $::env(SYNTH_FILES) into $out_dir"

# Read cells and the SRAM as black boxes
read_liberty -lib {*}$lib_files(SS) $sram_lib

# Elaborate the RTL
set slang_args [list --top $top -f $::env(SYNTH_FILES) --keep-hierarchy --ignore-assertions]
foreach module $::env(SYNTH_BLACKBOX) {
    lappend slang_args --blackboxed-module $module
}
# Parameter overrides are for trial sizes only, because sign-off builds the RTL defaults.
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach setting $::env(SYNTH_PARAMETERS) {
        lappend slang_args -G $setting
        puts "synth: trial parameter $setting"
    }
}
read_slang {*}$slang_args
hierarchy -check -top $top

# Give elaborated modules plain names
# The SystemVerilog reader makes one module per instance and names it after the instance path.
set bases {}
foreach module [tee -q -s result.string select -list-mod *] {
    if {[regexp {^([^$]+)\$} $module -> base]} { dict lappend bases $base $module }
}
dict for {base modules} $bases {
    foreach module $modules {
        set name $base
        if {[llength $modules] > 1} {
            regsub {^[^$]+\$[^.]+\.} $module {} path
            set name [string trimright ${base}_[regsub -all {[^A-Za-z0-9]+} $path _] _]
        }
        yosys rename $module $name
        chtype -map $module $name
    }
}

# Keep the units and flatten the rest
foreach module [tee -q -s result.string select -list-mod *] {
    foreach pattern $::env(SYNTH_KEEP) {
        if {[string match $pattern $module]} {
            setattr -mod -set keep_hierarchy 1 $module
            puts "synth: keep $module"
        }
    }
}
synth -top $top -flatten -run :fine

# Lower to gates, leaving the mapping to the ABC run below
synth -top $top -run fine: -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Name each flop after its register
# Equivalence checking at sign-off matches registers by name, so names are fixed before mapping.
splitnets
yosys rename -wire t:*DFF*
opt_clean -purge

# Map flops to DFFHQN, LVT
set dont_use_args {}
foreach cell $synth_dont_use {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $seq_lib_lvt_ss {*}$dont_use_args
opt

# Map the logic at SS
# ABC maps for delay in five rounds of 6-input cuts, then buffers and sizes against the clock period.
# The platform's full-adder map is not used, so adders reach ABC as Kogge-Stone carry logic.
setundef -zero
set abc_libs {}
foreach lib $lib_files(SS) {
    if {[string match *_SEQ_* $lib]} continue
    foreach vt $::env(SYNTH_VTS) {
        if {[string match *_${vt}_* [file tail $lib]]} { lappend abc_libs -liberty $lib }
    }
}
set abc_steps [list {&get -n} {&st} {&dch} {&nf}]
for {set round 0} {$round < 5} {incr round} {
    lappend abc_steps {&st} {&syn2} {&if -g -K 6} {&synch2} {&nf}
}
lappend abc_steps {&put} {buffer -c} {topo} {stime -c} {upsize -c} {dnsize -c}
set abc_script +[string map {" " ,} [join $abc_steps ";"]]

set constraint_file $out_dir/1_synth_abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel
abc -script $abc_script {*}$abc_libs {*}$dont_use_args -D $::env(CLOCK_PERIOD) -constr $constraint_file

# Clean up for the layout tools
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_hi_cell -locell {*}$tie_lo_cell
insbuf -buf {*}$pass_buffer_cell
opt_clean

# Drop parameters from black-box instances
# The timer's netlist reader takes no parameters on instances. A hardened block is built with its RTL defaults anyway.
foreach module $::env(SYNTH_BLACKBOX) {
    set dump [tee -q -s result.string dump t:$module]
    foreach {match parameter} [regexp -all -inline {parameter \\(\S+)} $dump] {
        setparam -unset $parameter t:$module
        puts "synth: $module instances lose parameter $parameter"
    }
}

# Check and write the netlist
tee -o $report_dir/synth_check.txt check -mapped
check -assert -mapped
set stat_libs {}
foreach lib $lib_files(SS) {
    lappend stat_libs -liberty $lib
}
tee -q -o $report_dir/synth_yosys_stat.txt stat -top $top {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
puts "synth: wrote $out_dir/1_synth.v"
