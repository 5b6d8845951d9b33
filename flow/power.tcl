#------------------------------------------------------------------------------
# power.tcl -- power of a stage at TT from the workload's activity
#------------------------------------------------------------------------------

source flow/settings.tcl
set stage    $::env(POWER_STAGE)
set database $build/$stage/$stage.odb
set activity $::env(POWER_ACTIVITY)
foreach file [list $database $activity] {
    if {![file readable $file]} { error "power: cannot read $file" }
}

foreach lib [corner_views TT] { read_liberty $lib }
read_db $database
set ::SIGNOFF_MODE func
read_sdc $func_sdc
unset ::SIGNOFF_MODE
source $platform/setRC.tcl
hook_extraction_rules $rc_rules
if {$stage ni {floorplan scan_swap pdn place}} {
    foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
}
estimate_parasitics -placement

#------------------------------------------------------------------------------
# Activity
#------------------------------------------------------------------------------

# The workload's toggle density and duty of each net, by the RTL's names as
# the sign-off simulation records them. Nets that it does not name (new
# buffers, tree nets) take the timer's propagated activity.
set figures {}
set file [open $activity]
while {[gets $file line] >= 0} {
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
        dict set figures [string map {\\ {}} $name] [list $density $duty]
    }
}
close $file
if {![dict size $figures]} { error "power: no activity in $activity" }

# Densities are per second in the file and per ns here.
set_cmd_units -time ns
set annotated 0
foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[dict exists $figures $name]} {
        lassign [dict get $figures $name] density duty
        set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
        incr annotated
    }
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[dict exists $figures $name]} {
        lassign [dict get $figures $name] density duty
        set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
        incr annotated
    }
}
puts "power: $annotated pins and ports annotated from [dict size $figures] named nets"

#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------

report_power > $build/$stage/power.rpt
report_power
