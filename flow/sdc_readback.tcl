#------------------------------------------------------------------------------
# sdc_readback.tcl -- resolved constraints of one mode read back alone
#------------------------------------------------------------------------------

source flow/settings.tcl
source flow/sessions.tcl
set mode    $::env(REPORT_MODE)
set reports $build/reports
set sdc     $reports/sdc/$mode.sdc
if {[info exists ::env(READBACK_SDC)]} { set sdc $::env(READBACK_SDC) }

# No sourced file, variable or path of the flow
set file [open $sdc]
set text [read $file]
close $file
set faults 0
foreach {pattern what} {
    {(^|\n)\s*source\s}      "sources a file"
    {::env|env\(}            "reads the environment"
    {SIGNOFF_|clock_tree}    "reads a mode variable"
    {/opt/|/usr/|/var/}      "names a path outside the hand-off folder"
} {
    if {[regexp $pattern $text]} { puts "readback: $sdc $what"; incr faults }
}

open_final_netlist $mode
read_sdc $sdc

# Figures of the source constraints, within 1 ps
set expected {}
set file [open $reports/$mode.figures]
while {[gets $file line] >= 0} { dict set expected [lindex $line 0] [lindex $line 1] }
close $file

set found [timing_figures]
set differ 0
dict for {key value} $expected {
    set other [expr {[dict exists $found $key] ? [dict get $found $key] : "missing"}]
    if {[string toupper $value] eq [string toupper $other]} {
        set same 1
    } elseif {[string is double -strict $value] && [string is double -strict $other]
              && [string toupper $value] ni {INF -INF} && [string toupper $other] ni {INF -INF}} {
        set same [expr {abs($value - $other) <= 1.0}]
    } else {
        set same 0
    }
    if {!$same} {
        if {$differ < 10} { puts "readback: $key is $other, source constraints gave $value" }
        incr differ
    }
}
foreach key [dict keys $found] { if {![dict exists $expected $key]} { incr differ } }

puts "readback: $mode [dict size $expected] figures, $differ differ, $faults faults in the file"
foreach scene $report_scenes {
    puts [format "readback: %-12s %-3s setup %8.1f ps hold %8.1f ps" $mode $scene \
              [dict get $found "setup $scene"] [dict get $found "hold $scene"]]
}
if {$differ || $faults || [dict size $expected] == 0} {
    puts "readback: FAIL"
    exit 1
}
puts "readback: PASS"
