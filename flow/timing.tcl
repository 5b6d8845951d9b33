#------------------------------------------------------------------------------
# timing.tcl -- modes, corners and timing reports
#------------------------------------------------------------------------------

# Setup is judged in the slow scenes and hold in every scene. Every mode is
# timed at both corners, aged and fresh.
set timing_scenes {
    func_ss         func         slow
    func_ff         func         fast
    func_fresh_ss   func_fresh   slow
    func_fresh_ff   func_fresh   fast
    shift_ss        shift        slow
    shift_ff        shift        fast
    shift_fresh_ss  shift_fresh  slow
    shift_fresh_ff  shift_fresh  fast
}
set mode_sdc {
    func         constraints/func.sdc
    func_fresh   constraints/func.sdc
    shift        constraints/shift.sdc
    shift_fresh  constraints/shift.sdc
}

# Slow views first, so that pins and functions come from them. The SRAMs
# have one view, read once, for both corners.
proc read_views {} {
    global liberty_files fast_liberty_files
    foreach lib $liberty_files { read_liberty $lib }
    foreach lib $fast_liberty_files {
        if {$lib ni $liberty_files} { read_liberty $lib }
    }
}

# The SDC picks the mode from SIGNOFF_MODE, as sign-off sets it.
proc read_modes {} {
    global mode_sdc timing_scenes liberty_files fast_liberty_files
    dict for {mode sdc} $mode_sdc {
        set ::SIGNOFF_MODE $mode
        read_sdc -mode $mode $sdc
    }
    unset ::SIGNOFF_MODE
    if {[llength [sta::scenes]] < [llength $timing_scenes] / 3} {
        foreach {scene mode corner} $timing_scenes {
            set views [expr {$corner eq "slow" ? $liberty_files : $fast_liberty_files}]
            define_scene $scene -mode $mode -liberty $views
        }
    }
    if {$::low_power && ![info exists ::plain_constraints]} { macro_margins }
}

# Paths that start or end at a macro pin rest on the macros' typical-only
# views, so in the low-power build they keep release 1.1's margins while the
# rest get the derived ones. The difference is added to the clock
# uncertainty of the macros' clock pins and of the registers that capture
# macro outputs, in the repairing stages only; a script that reports timing
# sets plain_constraints first.
proc macro_margins {} {
    global mode_sdc setup_margin hold_margin macro_setup_margin macro_hold_margin
    global setup_uncertainty hold_uncertainty
    set macros  [get_cells -hierarchical -filter "ref_name =~ fake*"]
    set outputs [get_pins -of_objects $macros -filter "direction == output"]
    set clocks  [get_pins -of_objects $macros -filter "name =~ *clk"]
    set captures {}
    foreach end [get_fanout -from $outputs -endpoints_only] {
        set clock [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "name == CLK"]
        if {$clock ne ""} { lappend captures $clock }
    }
    set setup [expr {$setup_uncertainty + $macro_setup_margin - $setup_margin}]
    set hold  [expr {$hold_uncertainty + $macro_hold_margin - $hold_margin}]
    foreach mode [dict keys $mode_sdc] {
        set_mode $mode
        set_clock_uncertainty -setup $setup [concat $clocks $captures]
        set_clock_uncertainty -hold $hold [concat $clocks $captures]
    }
    set_mode [lindex [dict keys $mode_sdc] 0]
    puts "timing: macro paths keep $macro_setup_margin ps setup and $macro_hold_margin ps hold margin at [llength $clocks] macro and [llength [lsort -unique $captures]] register clock pins"
}

# Buffers behind tie cells carry a constant, which the timer gives no slew,
# so their nets escape repair while sign-off holds them to the limits. They
# are taken out, chains too, and the repair that follows shares the tie cells
# out within the limits. Buffers that drive a port stay.
proc remove_tie_buffers {} {
    set removed 0
    for {set round 0} {$round < 4} {incr round} {
        set buffers {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {![string match TIE* [[$inst getMaster] getName]]} continue
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach load [[$iterm getNet] getITerms] {
                    set buffer [$load getInst]
                    if {[$load isOutputSignal] || ![string match BUF* [[$buffer getMaster] getName]]} continue
                    set out [[$buffer findITerm Y] getNet]
                    if {$out ne "NULL" && ![llength [$out getBTerms]]} { lappend buffers [$buffer getName] }
                }
            }
        }
        if {![llength $buffers]} break
        remove_buffers [get_cells $buffers]
        incr removed [llength $buffers]
    }
    puts "timing: $removed buffers behind tie cells removed"
}

# Slew, capacitance and fanout repair. The timer gives the nets that case
# analysis holds still (scan_en and test_mode) no slew, while sign-off holds
# them to the limits, so the repair runs with the main mode's case analysis
# lifted, and the constraints are read again after.
proc repair_limits {} {
    global slew_margin cap_margin
    remove_tie_buffers
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    read_modes
}

# Extracted parasitics for every scene. One set of rules serves every corner,
# and each scene reads the file on its own, so that the fast corner's hold is
# timed on it too.
proc time_extracted {spef} {
    global rc_rules timing_scenes
    extract_parasitics -ext_model_file $rc_rules
    write_spef $spef
    foreach {scene mode corner} $timing_scenes { read_spef -corner $scene $spef }
}

# Worst setup, total negative setup, worst hold and total negative hold of
# each scene, in ps.
proc scene_slacks {} {
    global timing_scenes
    set slacks {}
    foreach {scene mode corner} $timing_scenes {
        set handle [sta::find_scene $scene]
        dict set slacks $scene [list \
            [sta::time_sta_ui [sta::worst_slack_scene $handle max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $handle max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $handle min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $handle min]]]
    }
    return $slacks
}

proc report_scenes {file} {
    set out [open $file w]
    puts $out [format "%-16s %10s %10s %10s %10s" scene setup_wns setup_tns hold_wns hold_tns]
    dict for {scene figures} [scene_slacks] {
        set line [format "%-16s %10.1f %10.1f %10.1f %10.1f" $scene {*}$figures]
        puts $out $line
        puts "timing: $line"
    }
    close $out
}

#------------------------------------------------------------------------------
# Clock tree reports
#------------------------------------------------------------------------------

# Trunk nets are reached from a clock port through buffers and drive buffers
# alone. Nets that reach a register, a macro or a clock gate, and every net
# behind a gate, form the leaf level, as the router counts them.
proc clock_levels {} {
    set block  [ord::get_db_block]
    set trunk  {}
    set queue  [lmap port {clk reg_clk} { [$block findBTerm $port] getNet }]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set sinks 0
        set next  {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || ![regexp {^(BUF|INV)} [$master getName]]} {
                set sinks 1
            } else {
                foreach out [[$iterm getInst] getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                }
            }
        }
        if {!$sinks} { lappend trunk [$net getName] }
        lappend queue {*}$next
    }
    set leaf {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK" && [$net getName] ni $trunk} { lappend leaf [$net getName] }
    }
    list $trunk $leaf
}

# Routed length by layer, in um, summed over the nets.
proc wire_by_layer {nets} {
    with_output_to_variable text { report_wire_length -net $nets -verbose -detailed_route }
    set total {}
    foreach line [split $text \n] {
        if {[regexp {Layer (\S+)\s*:\s*([0-9.]+)um} $line -> layer length]} {
            if {![dict exists $total $layer]} { dict set total $layer 0.0 }
            dict set total $layer [expr {[dict get $total $layer] + $length}]
        }
    }
    return $total
}

# Insertion delay (latest late arrival), skew (spread of the arrivals midway
# between early and late, as sign-off takes them) and clock-pin slew at the
# registers and macros, in the main mode at the slow corner.
proc report_clock_tree {file {routed 0}} {
    set out [open $file w]
    foreach clock {core_clk reg_clk} {
        set head   "($clock ^) r "
        set latest 0.0
        set means  {}
        set slew   0.0
        foreach pin [all_registers -clock $clock -clock_pins] {
            with_output_to_variable text { report_arrival -scene func_ss -digits 3 $pin }
            set at [string first $head $text]
            if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} continue
            set latest [expr {max($latest, $late)}]
            lappend means [expr {($early + $late) / 2}]
            set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
        set skew [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
        set line [format "%-9s insertion %6.1f ps  skew %5.1f ps  slew %5.1f ps  sinks %d" \
                      $clock $latest $skew $slew [llength $means]]
        puts $out $line
        puts "clock: $line"
    }
    if {$routed} {
        lassign [clock_levels] trunk leaf
        foreach level {trunk leaf} {
            set line [format "%-6s %4d nets " $level [llength [set $level]]]
            dict for {layer length} [lsort -stride 2 -index 0 [wire_by_layer [set $level]]] {
                append line [format " %s %7.1f" $layer $length]
            }
            append line " um"
            puts $out $line
            puts "clock: $line"
        }
    }
    close $out
}
