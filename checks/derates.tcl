#------------------------------------------------------------------------------
# derates.tcl -- late cell derates of each mode, read back from the timer
#------------------------------------------------------------------------------

foreach name {CHECK_NETLIST CHECK_SDC_DIR BUILD PLATFORM_DIR} {
    if {![info exists ::env($name)]} { error "derates: environment variable $name is not set" }
}
if {![file readable $::env(CHECK_NETLIST)]} { error "derates: cannot read $::env(CHECK_NETLIST)" }

source flow/settings.tcl

# OCV 1.05 on standard cells and 1.10 on the typical-only macros, times the
# aging factor 1.07 in the aged modes.
set modes {
    func        {sdc func.sdc cell 1.1235 macro 1.177}
    func_fresh  {sdc func.sdc cell 1.05   macro 1.10}
}
set macro_cells {fakeregfile_128x64 fakeram7_64x256}

#------------------------------------------------------------------------------
# Design
#------------------------------------------------------------------------------

foreach lib $liberty_files { read_liberty $lib }
read_verilog $::env(CHECK_NETLIST)
link_design $top

# One clock-to-output arc of a register or macro of each kind. The timer has
# no report of derates, so each is measured as the arc's derated delay in a
# path over its plain delay.
proc clock_arc {cells} {
    foreach cell $cells {
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            foreach edge [get_timing_edges -to $pin] {
                if {[string match "*Reg Clk to Q" [get_full_name $edge]]} { return $edge }
            }
        }
    }
    error "derates: no clock-to-output arc on [get_full_name [lindex $cells 0]]"
}

set arcs {}
set registers [lmap cell [all_registers -edge_triggered -cells] {
    if {[get_property $cell ref_name] in $macro_cells} continue
    set cell
}]
dict set arcs "standard cells" [list cell [clock_arc [lrange $registers 0 19]]]
foreach macro $macro_cells {
    set cells [get_cells -hierarchical -filter "ref_name == $macro"]
    if {![llength $cells]} { error "derates: no instance of $macro" }
    dict set arcs $macro [list macro [clock_arc [lindex $cells 0]]]
}

# Clocks are ideal before the tree is built, so the output's arrival is the
# derated arc alone.
proc derate {edge} {
    set to [get_property $edge to_pin]
    set ratios {}
    foreach side {rise fall} {
        set plain [get_property $edge delay_max_$side]
        set delay [get_property $to arrival_max_$side]
        if {![string is double -strict $delay] || $plain <= 0} { error "derates: no arrival at [get_full_name $to]" }
        lappend ratios [format %.4f [expr {$delay / $plain}]]
    }
    return [lsort -unique $ratios]
}

#------------------------------------------------------------------------------
# Modes
#------------------------------------------------------------------------------

set failures 0
dict for {mode wanted} $modes {
    set sdc [file join $::env(CHECK_SDC_DIR) [dict get $wanted sdc]]
    if {![file readable $sdc]} { error "derates: cannot read $sdc" }
    set ::env(SIGNOFF_MODE) $mode
    read_sdc $sdc

    dict for {label arc} $arcs {
        lassign $arc kind edge
        set measured [derate $edge]
        set limit    [dict get $wanted $kind]
        set pass     [expr {[llength $measured] == 1 && abs($measured - $limit) < 5e-4}]
        if {!$pass} { incr failures }
        puts [format "derates: %-12s %-20s late %-15s wanted %-7s %s" $mode $label [join $measured /] \
            $limit [expr {$pass ? "PASS" : "FAIL"}]]
    }
}

if {$failures} {
    puts "derates: FAIL ($failures items)"
    exit 1
}
puts "derates: PASS"
