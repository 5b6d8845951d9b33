#------------------------------------------------------------------------------
# sessions.tcl -- timer sessions on the final netlist and SPEF
#------------------------------------------------------------------------------

set mode_sdc {
    func         constraints/func.sdc
    func_fresh   constraints/func.sdc
    shift        constraints/shift.sdc
    shift_fresh  constraints/shift.sdc
}
set report_scenes {ss tt ff}

# The kit's Liberty of every corner, each file read once, the final netlist
# and one SPEF for every corner, in one mode.
proc open_final_netlist {mode} {
    global build top
    set read {}
    foreach corner {SS TT FF} {
        foreach lib [corner_views $corner] {
            if {$lib ni $read} { read_liberty $lib }
            lappend read $lib
        }
    }
    read_verilog $build/final/$top.v
    link_design $top
    set_mode $mode
    foreach {scene corner} {ss SS tt TT ff FF} {
        define_scene $scene -mode $mode -liberty [corner_views $corner]
        read_spef -corner $scene $build/final/$top.spef
    }
}

# Worst setup and hold slack of each corner, and the worst setup and hold
# slack through every port and at every register and macro input, in ps.
proc timing_figures {} {
    global report_scenes
    set figures {}
    foreach scene $report_scenes {
        set handle [sta::find_scene $scene]
        dict set figures "setup $scene" [sta::time_sta_ui [sta::worst_slack_scene $handle max]]
        dict set figures "hold $scene"  [sta::time_sta_ui [sta::worst_slack_scene $handle min]]
    }
    foreach port [get_ports *] {
        foreach check {max min} {
            dict set figures "$check [get_full_name $port]" [get_property $port slack_$check]
        }
    }
    foreach pin [concat [all_registers -data_pins] [get_pins -of_objects [get_cells *u_macro] -filter "direction == input"]] {
        foreach check {max min} {
            dict set figures "$check [get_full_name $pin]" [get_property $pin slack_$check]
        }
    }
    return $figures
}

proc write_figures {file} {
    set out [open $file w]
    dict for {key value} [timing_figures] { puts $out [list $key $value] }
    close $out
}
