#------------------------------------------------------------------------------
# clock_latency.tcl -- clock insertion delay and skew at SS
#------------------------------------------------------------------------------

foreach name {CHECK_DEF CHECK_SPEF CHECK_SDC BUILD PLATFORM_DIR} {
    if {![info exists ::env($name)]} { error "clock_latency: environment variable $name is not set" }
}
foreach name {CHECK_DEF CHECK_SPEF CHECK_SDC} {
    if {![file readable $::env($name)]} { error "clock_latency: cannot read $::env($name)" }
}

source flow/settings.tcl

set insertion_limit_ps 350.0

#------------------------------------------------------------------------------
# Design at SS, aged, with the built tree
#------------------------------------------------------------------------------

foreach lef $lef_files { read_lef $lef }
foreach lib $liberty_files { read_liberty $lib }
read_def $::env(CHECK_DEF)

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

#------------------------------------------------------------------------------
# Latency from the clock port to every register and macro clock pin
#------------------------------------------------------------------------------

with_output_to_variable report { report_clock_latency -digits 2 }

set clock ""
set edge  ""
set figures {}
foreach line [split $report \n] {
    if {[regexp {^\s*$} $line] || [regexp {^\s*min\s+max\s*$} $line] || [regexp {^\s*-+\s*$} $line]} continue
    if {[regexp {^Clock (\S+)$} $line -> clock]} continue
    if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> edge]} continue
    if {[regexp {^\s*-?[\d.]+\s+-?[\d.]+\s+source latency} $line]} continue
    if {[regexp {^\s*-?[\d.]+\s+network latency \S+} $line]} continue
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency$} $line -> low high]} {
        dict set figures $clock $edge latency [list $low $high]
        continue
    }
    if {[regexp {^\s*(-?[\d.]+)\s+skew$} $line -> skew]} {
        dict set figures $clock $edge skew $skew
        continue
    }
    error "clock_latency: cannot read '$line' of report_clock_latency"
}

set failures 0
foreach clock [lmap one [all_clocks] { get_name $one }] {
    if {![dict exists $figures $clock rise latency]} {
        puts "clock_latency: $clock reaches no register"
        incr failures
        continue
    }
    lassign [dict get $figures $clock rise latency] low high
    set skew [dict get $figures $clock rise skew]
    set pass [expr {$high <= $insertion_limit_ps}]
    if {!$pass} { incr failures }
    puts [format "clock_latency: %-10s insertion %7.1f to %7.1f ps, skew %6.1f ps, limit %.0f ps  %s" \
        $clock $low $high $skew $insertion_limit_ps [expr {$pass ? "PASS" : "FAIL"}]]
}

if {$failures} {
    puts "clock_latency: FAIL"
    exit 1
}
puts "clock_latency: PASS"
