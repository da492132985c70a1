# SRAM test mux case analysis check

proc fail {message} {
    puts "check_case_analysis: FAIL $message"
    exit 1
}

proc registers_of {pins} {
    set found {}
    foreach pin $pins {
        if {[string first / [get_full_name $pin]] < 0} continue
        set cell [get_cells -of_objects $pin]
        if {[regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
            dict set found [get_full_name $cell] $cell
        }
    }
    return $found
}

if {[catch {
    source flow/platform.tcl
    suppress_msg 1212

    set mode func
    if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
        set mode $::env(SIGNOFF_MODE)
    }
    if {$mode ni {func bist}} {
        fail "mode $mode has no test mux case to check"
    }
    set netlist build/sll_lane/1_synth.v
    if {[info exists ::env(CHECK_NETLIST)]} {
        set netlist $::env(CHECK_NETLIST)
    }
    if {![file exists $netlist]} {
        fail "no netlist at $netlist"
    }
    puts "check_case_analysis: $netlist in $mode mode"

    # Load the lane at SS with the mode's constraints
    foreach lib $lib_files(SS) {
        read_liberty $lib
    }
    read_liberty $sram_lib
    read_verilog $netlist
    link_design sll_lane
    source constraints/sll_lane.sdc

    # Invert the select on request, to show that the check catches a wrong case value
    if {[info exists ::env(CHECK_CASE_INVERT)] && $::env(CHECK_CASE_INVERT)} {
        set inverted [expr {$mode eq "func" ? 1 : 0}]
        set_case_analysis $inverted [get_ports bist_sel]
        puts "check_case_analysis: bist_sel case inverted to $inverted"
    }

    # Collect the BIST command registers
    # They are the registers within three stages of the bist_cmd ports, which covers the lane input stage and the collar stage.
    set frontier [get_ports bist_cmd_*]
    set bist_registers {}
    for {set stage 0} {$stage < 3} {incr stage} {
        set reached [registers_of [get_fanout -from $frontier -endpoints_only -flat -trace_arcs all]]
        set frontier {}
        dict for {name cell} $reached {
            if {[dict exists $bist_registers $name]} continue
            dict set bist_registers $name $cell
            lappend frontier {*}[get_pins -of_objects $cell -filter "direction == output"]
        }
        if {![llength $frontier]} break
    }
    puts "check_case_analysis: [dict size $bist_registers] BIST command registers"
    if {![dict size $bist_registers]} {
        fail "no register behind the bist_cmd ports"
    }

    set macros [get_cells -hierarchical -filter "ref_name == $sram_name" *]
    if {![llength $macros]} {
        fail "no $sram_name instance in sll_lane"
    }

    # Compare live and structural fan-in of each SRAM
    set failures 0
    foreach macro $macros {
        set name [get_full_name $macro]
        set input_pins [lmap pin [get_pins -of_objects $macro -filter "direction == input"] {get_full_name $pin}]
        set address_pins [lsearch -all -inline -glob $input_pins */addr_in*]
        set input_pins [lsearch -all -inline -not -glob $input_pins */clk]

        set structural [registers_of [get_fanin -to [get_pins $address_pins] -startpoints_only -flat -trace_arcs all]]
        set live_address [registers_of [get_fanin -to [get_pins $address_pins] -startpoints_only -flat -trace_arcs timing]]
        set live_inputs [registers_of [get_fanin -to [get_pins $input_pins] -startpoints_only -flat -trace_arcs timing]]

        # Split into BIST and functional registers
        set functional 0
        dict for {register cell} $structural {
            if {![dict exists $bist_registers $register]} { incr functional }
        }
        set counts {functional_address 0 bist_address 0 functional_inputs 0 bist_inputs 0}
        set first {}
        foreach {set kind} {live_address address live_inputs inputs} {
            dict for {register cell} [set $set] {
                set class [expr {[dict exists $bist_registers $register] ? "bist" : "functional"}]
                dict incr counts ${class}_$kind
                if {![dict exists $first ${class}_$kind]} { dict set first ${class}_$kind $register }
            }
        }
        puts [format "check_case_analysis: %-28s address fan-in %3d (%3d functional), live functional %3d, live BIST %3d" \
            $name [dict size $structural] $functional [dict get $counts functional_inputs] [dict get $counts bist_inputs]]

        # Expect one leg of the test mux live and the other dead
        if {!$functional} {
            puts "  no functional register drives the address of $name"
            incr failures
            continue
        }
        set live [expr {$mode eq "func" ? "functional" : "bist"}]
        set dead [expr {$mode eq "func" ? "bist" : "functional"}]
        if {![dict get $counts ${live}_address]} {
            puts "  no $live path reaches $name/addr_in"
            incr failures
        }
        if {[dict get $counts ${dead}_inputs]} {
            puts "  $dead path from [dict get $first ${dead}_inputs] reaches $name"
            incr failures
        }
    }

    # Show one live path to the first macro as evidence
    set sample [lindex $macros 0]
    set path [find_timing_paths -to [get_pins [get_full_name $sample]/addr_in[0]] -path_delay max]
    if {[llength $path]} {
        puts "check_case_analysis: worst path to [get_full_name $sample]/addr_in\[0\] starts at [get_full_name [get_property $path startpoint]]"
    }

    if {$failures} {
        fail "$failures problems over [llength $macros] macros in $mode mode"
    }
    puts "check_case_analysis: PASS, [llength $macros] macros in $mode mode"
} message]} {
    puts "check_case_analysis: FAIL $message"
    exit 1
}
exit 0
