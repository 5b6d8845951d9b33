#------------------------------------------------------------------------------
# view_context.tcl -- Liberty view against the flat block
#------------------------------------------------------------------------------

foreach name {CHECK_SIDE CHECK_CORNER CHECK_SDC CHECK_OUT BUILD PLATFORM_DIR} {
    if {![info exists ::env($name)]} { error "view_context: environment variable $name is not set" }
}
set side   $::env(CHECK_SIDE)
set corner $::env(CHECK_CORNER)
set out    $::env(CHECK_OUT)
if {$side ni {flat view}} { error "view_context: CHECK_SIDE must be flat or view" }

source flow/settings.tcl
set netlist $build/final/$top.v
foreach file [list $::env(CHECK_SDC) $netlist] {
    if {![file readable $file]} { error "view_context: cannot read $file" }
}

# A view may be optimistic by rounding alone. It may be pessimistic by up to
# 2% of the core period, since its delay arcs take the cell derate on the
# block's nets as well and its checks take the worst of the block's paths.
set optimism_ps  1.0
set pessimism_ps 23.5

#------------------------------------------------------------------------------
# Context constraints
#------------------------------------------------------------------------------

# The resolved SDC with each port delay counted from the clock edge at the
# block's clock pin instead of a register's, and with only the commands and
# exceptions that name no object inside the block, so that the flat block and
# the view are timed against the same constraints.
set keep {create_clock set_propagated_clock set_clock_uncertainty set_input_delay set_output_delay
          set_load set_driving_cell set_timing_derate set_case_analysis set_max_transition
          set_max_fanout set_false_path set_max_delay}
set file [open $::env(CHECK_SDC)]
set text [string map [list "\\\n" " "] [read $file]]
close $file
set context {}
foreach line [split $text \n] {
    if {![regexp {^(\S+)} $line -> command] || $command ni $keep} continue
    if {[regexp {get_pins|get_cells|get_nets} [regsub {\-reference_pin \[get_pins \{[^\}]*\}\]} $line ""]]} continue
    lappend context [regsub {\-reference_pin \[get_pins \{[^\}]*\}\]} $line ""]
}
file mkdir [file dirname $out]
set file [open $out.sdc w]
puts $file [join $context \n]
close $file

#------------------------------------------------------------------------------
# Design
#------------------------------------------------------------------------------

foreach lib [corner_views $corner] { read_liberty $lib }

if {$side eq "flat"} {
    read_verilog $netlist
    link_design $top
    read_spef $build/final/$top.spef
} else {
    if {![info exists ::env(CHECK_VIEW)] || ![file readable $::env(CHECK_VIEW)]} {
        error "view_context: CHECK_VIEW names no readable view"
    }
    read_liberty $::env(CHECK_VIEW)

    # One instance of the view, with the block's own ports
    set file [open $netlist]
    set names {}
    set declarations {}
    set connections {}
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?(\w+);} $line -> direction range name]} {
            lappend names $name
            lappend declarations "    $direction $range$name;"
            lappend connections ".$name\($name\)"
        }
    }
    close $file
    set file [open $out.v w]
    puts $file "module view_context ([join $names {, }]);"
    puts $file [join $declarations \n]
    puts $file "    $top u_block ([join $connections {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $out.v
    link_design view_context
}
read_sdc $out.sdc

#------------------------------------------------------------------------------
# Port slack
#------------------------------------------------------------------------------

set slacks {}
set unread {}
foreach port [get_ports *] {
    if {[get_property $port direction] eq "input"
        && ![llength [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]]]]} {
        lappend unread [get_full_name $port]
        continue
    }
    foreach check {max min} {
        set slack [get_property $port slack_$check]
        if {$slack eq "" || abs($slack) > 1e20} continue
        dict set slacks "$check [get_full_name $port]" $slack
    }
}
if {![dict size $slacks]} { error "view_context: no port has a slack" }

if {$side eq "flat" || [info exists ::env(CHECK_DUMP)]} {
    set file [open $out.figures w]
    dict for {key slack} $slacks { puts $file [list $key $slack] }
    foreach name $unread { puts $file [list "unread $name" 0] }
    close $file
    puts "view_context: flat $corner, [dict size $slacks] port slacks and [llength $unread] unread inputs written"
    exit 0
}

#------------------------------------------------------------------------------
# Comparison
#------------------------------------------------------------------------------

if {![info exists ::env(CHECK_FLAT)] || ![file readable $::env(CHECK_FLAT)]} {
    error "view_context: CHECK_FLAT names no readable figures of the flat block"
}
set file [open $::env(CHECK_FLAT)]
set flat {}
foreach line [split [string trim [read $file]] \n] { dict set flat [lindex $line 0] [lindex $line 1] }
close $file

set view [file rootname [file tail $::env(CHECK_VIEW)]]

# Clock ports carry the clocks, and the ports under set_max_delay
# -ignore_clock_latency cannot be compared: a view's check counts the
# block's clock latency, which that exception leaves out.
set apart {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { dict set apart [get_full_name $source] "a clock source" }
}
foreach line $context {
    if {[string match "set_max_delay *-ignore_clock_latency*" $line]} {
        foreach name [regexp -all -inline {get_ports \{([^\}]+)\}} $line] {
            if {![string match get_ports* $name]} { dict set apart $name "under set_max_delay -ignore_clock_latency" }
        }
    }
}

puts "view_context: $view against the flat block, port delays counted from the clock pin, so the slacks are not the block's budgets"

set failures 0
set worst    [dict create max {0.0 none} min {0.0 none}]
set compared [dict create max 0 min 0]
set left_out 0
dict for {key flat_slack} $flat {
    lassign $key check port
    if {$check eq "unread"} {
        incr left_out
        continue
    }
    if {[dict exists $apart $port]} {
        set view_slack [expr {[dict exists $slacks $key] ? [format %.1f [dict get $slacks $key]] : "none"}]
        puts [format "view_context: %s %s %s not compared, %s: flat %.1f view %s ps" \
            $view $check $port [dict get $apart $port] $flat_slack $view_slack]
        continue
    }
    if {![dict exists $slacks $key]} {
        incr failures
        puts [format "view_context: %s %s %s has %.1f ps flat and no slack in the view, FAIL" $view $check $port $flat_slack]
        continue
    }
    dict incr compared $check
    set difference [expr {[dict get $slacks $key] - $flat_slack}]
    if {abs($difference) > abs([lindex [dict get $worst $check] 0])} { dict set worst $check [list $difference $port] }
    if {$difference > $optimism_ps || -$difference > $pessimism_ps} {
        incr failures
        puts [format "view_context: %s %s %-24s flat %8.1f view %8.1f ps, FAIL" $view $check $port $flat_slack [dict get $slacks $key]]
    }
}
foreach key [dict keys $slacks] {
    if {![dict exists $flat $key]} {
        incr failures
        puts "view_context: $view $key has a slack in the view and none flat, FAIL"
    }
}
puts "view_context: $view $left_out unread inputs left out"
foreach check {max min} {
    lassign [dict get $worst $check] difference port
    puts [format "view_context: %s %s %d ports, largest difference %+.1f ps (%s), limits %+.1f and %+.1f ps" \
        $view [dict get {max setup min hold} $check] [dict get $compared $check] $difference $port $optimism_ps -$pessimism_ps]
}
if {$failures} {
    puts "view_context: FAIL ($view, $failures ports)"
    exit 1
}
puts "view_context: PASS ($view)"
