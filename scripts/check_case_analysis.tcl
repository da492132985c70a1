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
    set level sll_lane
    if {[info exists ::env(CHECK_LEVEL)] && $::env(CHECK_LEVEL) ne ""} {
        set level $::env(CHECK_LEVEL)
    }
    if {$level ni {sll_lane sll_top}} {
        fail "unknown level $level"
    }
    set modes [expr {$level eq "sll_top" ? {func bist shift} : {func bist}}]
    if {$mode ni $modes} {
        fail "mode $mode has no test mux case to check"
    }
    set netlist build/$level/1_synth.v
    if {[info exists ::env(CHECK_NETLIST)]} {
        set netlist $::env(CHECK_NETLIST)
    }
    if {![file exists $netlist]} {
        fail "no netlist at $netlist"
    }
    puts "check_case_analysis: $netlist in $mode mode"

    if {$level eq "sll_top"} {
        set lane_model build/synth_scratch/sll_lane_synth.lib
        if {[info exists ::env(CHECK_LANE_MODEL)]} {
            set lane_model $::env(CHECK_LANE_MODEL)
        }
        if {![file exists $lane_model]} {
            fail "no lane model at $lane_model"
        }

        # Load the top at SS on the lane model with the mode's constraints
        foreach lib $lib_files(SS) {
            read_liberty $lib
        }
        read_liberty $sram_lib
        read_liberty $lane_model
        read_verilog $netlist
        link_design sll_top
        source constraints/sll_top.sdc

        # Invert the select on request, to show that the check catches a wrong case value
        if {[info exists ::env(CHECK_CASE_INVERT)] && $::env(CHECK_CASE_INVERT)} {
            if {$mode eq "shift"} {
                fail "shift mode sets no BIST select case to invert"
            }
            set inverted [expr {$mode eq "func" ? 1 : 0}]
            set_case_analysis $inverted [get_pins -hierarchical *u_bist_sel_buf/Y]
            puts "check_case_analysis: u_bist_sel_buf/Y case inverted to $inverted"
        }

        # Set the values each mode needs at the lane pins
        # Shift mode sets no select case, so the select must stay unknown there and follow its register.
        set expected [dict get {
            func  {bist_sel 0 scan_en 0 scan_mode 0}
            bist  {bist_sel 1 scan_en 0 scan_mode 0}
            shift {bist_sel X scan_en 1 scan_mode 1}
        } $mode]

        set lanes [get_cells -hierarchical -filter "ref_name == sll_lane" *]
        if {[llength $lanes] != 4} {
            fail "expected 4 sll_lane instances, found [llength $lanes]"
        }
        set failures 0
        set select_drivers {}

        # Judge the propagated value and the source of every lane mode pin
        foreach lane $lanes {
            set lane_name [get_full_name $lane]
            set values {}
            foreach port {bist_sel scan_en scan_mode} {
                set pin [get_pins -quiet $lane_name/$port]
                if {![llength $pin]} {
                    puts "  $lane_name/$port missing"
                    incr failures
                    lappend values $port missing
                    continue
                }
                set value [sta::pin_sim_logic_value $pin]
                lappend values $port $value
                if {$value ne [dict get $expected $port]} {
                    puts "  $lane_name/$port at $value, $mode mode needs [dict get $expected $port]"
                    incr failures
                }
                if {$port eq "bist_sel"} {
                    set drivers [get_fanin -to $pin -flat -pin_levels 1 -trace_arcs all]
                    dict lappend select_drivers [lsearch -all -inline -not -exact [lmap driver $drivers {get_full_name $driver}] $lane_name/$port] $lane_name
                    continue
                }
                set sources [lmap source [get_fanin -to $pin -startpoints_only -flat -trace_arcs all] {get_full_name $source}]
                if {$sources ne [list $port]} {
                    puts "  $lane_name/$port comes from [join $sources {, }], not from the $port port alone"
                    incr failures
                }
            }
            puts "check_case_analysis: $lane_name $values"
        }

        # Check that the case point alone drives every lane select
        if {[dict size $select_drivers] != 1 || [llength [lindex [dict keys $select_drivers] 0]] != 1} {
            dict for {drivers names} $select_drivers {
                puts "  [join $names {, }] driven by [expr {[llength $drivers] ? [join $drivers {, }] : "nothing"}]"
            }
            fail "the lanes' bist_sel pins do not share one driver"
        }
        set case_pin [get_pins [lindex [dict keys $select_drivers] 0]]
        set case_name [get_full_name $case_pin]
        set loads [lsearch -all -inline -not -exact [lmap load [get_fanout -from $case_pin -flat -pin_levels 1 -trace_arcs all] {get_full_name $load}] $case_name]
        set case_value [sta::pin_case_logic_value $case_pin]
        puts "check_case_analysis: $case_name drives [llength $loads] pins, case value $case_value"
        if {[lsort $loads] ne [lsort [lmap lane $lanes {string cat [get_full_name $lane]/bist_sel}]]} {
            puts "  $case_name also drives [join [lsearch -all -inline -not -glob $loads u_lane*/bist_sel] {, }]"
            incr failures
        }
        if {$case_value ne [dict get $expected bist_sel]} {
            puts "  $case_name carries case $case_value, $mode mode needs [dict get $expected bist_sel]"
            incr failures
        }

        # Require a non-inverting kit buffer behind the select register
        # Only then is the case value the logical select, whatever polarity the flop maps to.
        set buffer [get_cells -of_objects $case_pin]
        set buffer_master [get_property $buffer ref_name]
        set buffer_inputs [get_pins -of_objects $buffer -filter "direction == input"]
        set function {}
        set library_pin [lindex [get_lib_pins -quiet */$buffer_master/[get_property $case_pin lib_pin_name]] 0]
        if {$library_pin ne ""} {
            set function [$library_pin function]
        }
        if {![regexp {^BUF.*_ASAP7_75t_(L|SL|R)$} $buffer_master] || [llength $buffer_inputs] != 1
                || $function ne [get_property [lindex $buffer_inputs 0] lib_pin_name]} {
            puts "  $case_name is on $buffer_master with function '$function', not a non-inverting kit buffer"
            incr failures
        } else {
            set select_registers [registers_of [get_fanin -to $buffer_inputs -startpoints_only -flat -trace_arcs all]]
            puts "check_case_analysis: $buffer_master, [get_property $case_pin lib_pin_name] = $function, fed by [join [dict keys $select_registers] {, }]"
            if {![dict size $select_registers]
                    || [llength [lsearch -all -not -glob [dict keys $select_registers] u_spine/u_regfile/*]]} {
                puts "  $case_name is not fed by the select register of u_spine/u_regfile"
                incr failures
            }
        }

        # Check that only the BIST controller drives the lanes' BIST command ports
        # Every command pin must also be live in bist mode, where the case leaves the controller's paths timed.
        # A lane has 16 of them: valid, write, clear, 8 address bits, 2 data bits and 3 result select bits.
        foreach lane $lanes {
            set lane_name [get_full_name $lane]
            set command_pins [get_pins -quiet "$lane_name/bist_cmd_* $lane_name/bist_res_sel*"]
            if {[llength $command_pins] != 16} {
                puts "  $lane_name has [llength $command_pins] BIST command pins, expected 16"
                incr failures
            }
            set controller {}
            set live_pins 0
            foreach pin $command_pins {
                set name [get_full_name $pin]
                set startpoints [get_fanin -to $pin -startpoints_only -flat -trace_arcs all]
                set registers [registers_of $startpoints]
                set outside [lsearch -all -inline -not -glob [dict keys $registers] u_spine/u_bist_ctrl/*]
                if {![llength $startpoints] || [dict size $registers] != [llength $startpoints] || [llength $outside]} {
                    puts "  $name comes from [join [lmap start $startpoints {get_full_name $start}] {, }]"
                    incr failures
                    continue
                }
                set controller [dict merge $controller $registers]
                set live [registers_of [get_fanin -to $pin -startpoints_only -flat -trace_arcs timing]]
                set value [sta::pin_sim_logic_value $pin]
                if {[dict size $live] == [dict size $registers] && $value eq "X"} {
                    incr live_pins
                } elseif {$mode eq "bist"} {
                    puts "  $name has [dict size $live] of [dict size $registers] source paths live, value $value"
                    incr failures
                }
            }
            puts "check_case_analysis: $lane_name [llength $command_pins] BIST command pins from [dict size $controller] u_bist_ctrl registers, $live_pins live"
        }

        if {$failures} {
            fail "$failures problems at the case point and 4 lanes in $mode mode"
        }
        puts "check_case_analysis: PASS, case point and 4 lanes in $mode mode"
        exit 0
    }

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
