#------------------------------------------------------------------------------
# leakage.tcl -- leakage power of the final netlist at SS
#------------------------------------------------------------------------------

source flow/settings.tcl

# Slow views at 0.63 V and 100 C, every threshold that the netlist uses.
# Leakage needs no activity, parasitics or clock tree.
foreach lib [corner_views SS] { read_liberty $lib }
read_verilog $build/final/$top.v
link_design $top

set ::SIGNOFF_MODE func
read_sdc $func_sdc
unset ::SIGNOFF_MODE

#------------------------------------------------------------------------------
# Leakage, and logic cells by threshold
#------------------------------------------------------------------------------

with_output_to_variable text { report_power -digits 6 }
set leakage {}
foreach line [split $text \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Total)\s+\S+\s+\S+\s+(\S+)} $line -> group value]} {
        dict set leakage $group $value
    }
}
foreach group {Sequential Combinational Clock Macro Total} {
    if {![dict exists $leakage $group] || ![string is double -strict [dict get $leakage $group]]} {
        error "leakage: no $group line in the power report"
    }
}
set total [dict get $leakage Total]
set macro [dict get $leakage Macro]
set cells [expr {[dict get $leakage Sequential] + [dict get $leakage Combinational] + [dict get $leakage Clock]}]

set by_vt {}
foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $cell]} continue
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $cell -> vt]} { set vt macro }
    if {![dict exists $by_vt $vt]} { dict set by_vt $vt 0 }
    dict incr by_vt $vt
}

set report [open $build/final/${top}_leakage.rpt w]
puts $report [format "leakage SS 0.63 V 100 C: %.3f mW" [expr {$total * 1e3}]]
puts $report [format "standard cells          %.4f mW" [expr {$cells * 1e3}]]
puts $report [format "macros                  %.4f mW (typical-only views)" [expr {$macro * 1e3}]]
dict for {vt count} $by_vt { puts $report [format "cells %-5s %6d" $vt $count] }
close $report
puts "leakage: [format %.3f [expr {$total * 1e3}]] mW at SS, 0.63 V, 100 C"
