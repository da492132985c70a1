# Constraint check on a synthesized netlist

source flow/platform.tcl
suppress_msg 1212

set top $::env(CHECK_TOP)
set mode $::env(SIGNOFF_MODE)
puts "check_sdc: $top in $mode mode"

# Load the netlist at SS
foreach lib $lib_files(SS) {
    read_liberty $lib
}
read_liberty $sram_lib
foreach lib $::env(CHECK_EXTRA_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $top
source constraints/$top.sdc

# Report setup problems and unconstrained endpoints
# Scan outputs stay tied low until the chains are stitched after placement, so they are listed but not counted.
set problems 0
check_setup -verbose > $::env(CHECK_REPORT)
set channel [open $::env(CHECK_REPORT) r]
set setup_lines [split [string trim [read $channel]] \n]
close $channel
set unstitched 0
foreach line $setup_lines {
    if {[regexp {^\s+scan_out\[[0-9]+\]$} $line]} {
        incr unstitched
        continue
    }
    if {[regexp {^Warning: There are ([0-9]+) unconstrained endpoints} $line]} continue
    if {$line eq ""} continue
    puts $line
    incr problems
}
if {$unstitched} {
    puts "check_sdc: note: $unstitched scan outputs have no path yet"
}

if {$problems} {
    puts "check_sdc: FAIL $top $mode"
    exit 1
}
puts "check_sdc: PASS $top $mode"
