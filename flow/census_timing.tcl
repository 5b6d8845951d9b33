#------------------------------------------------------------------------------
# census_timing.tcl -- endpoint slacks and clock pin slews by parasitics model
#------------------------------------------------------------------------------

source flow/settings.tcl
source flow/timing.tcl
set plain_constraints 1

set database $::env(CENSUS_DB)
set out      $::env(CENSUS_OUT)
file mkdir $out

read_views
read_db $database
set ::clock_tree_built 1
read_modes
source $platform/setRC.tcl
hook_extraction_rules $rc_rules
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $trunk_layers

#------------------------------------------------------------------------------
# Records
#------------------------------------------------------------------------------

set endpoint_file [open $out/endpoints.tsv.part w]
puts $endpoint_file [join {model scene check endpoint slack_ps startpoint} \t]
set slew_file [open $out/clock_slews.tsv.part w]
puts $slew_file [join {model pin slew_ps} \t]
set summary [open $out/summary.rpt w]
puts $summary [format "%-10s %-16s %-6s %9s %10s" model scene check endpoints worst_ps]

set ps_per_unit [expr {[sta::time_ui_sta 1.0] * 1e12}]
set slow_scenes [lmap {scene mode corner} $timing_scenes { if {$corner ne "slow"} continue; set scene }]

# The worst path end of every endpoint, per scene, from the same search as
# report_checks. The worst of them must equal the scene's worst slack, so a
# lost endpoint stops the script.
proc write_model {model} {
    global timing_scenes endpoint_file slew_file summary ps_per_unit slow_scenes
    foreach {scene mode corner} $timing_scenes {
        set side  [expr {$corner eq "slow" ? "max" : "min"}]
        set check [expr {$corner eq "slow" ? "setup" : "hold"}]
        set worst {}
        foreach end [sta::find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000000] {
            set pin   [get_full_name [$end pin]]
            set slack [expr {[$end slack] * 1e12}]
            if {![dict exists $worst $pin] || $slack < [lindex [dict get $worst $pin] 0]} {
                dict set worst $pin [list $slack [get_full_name [get_property $end startpoint]]]
            }
        }
        if {![dict size $worst]} { error "census_timing: $model $scene has no endpoint" }
        set lowest 1e30
        dict for {pin record} $worst {
            lassign $record slack start
            set lowest [expr {min($lowest, $slack)}]
            puts $endpoint_file [join [list $model $scene $check $pin [format %.3f $slack] $start] \t]
        }
        set scene_worst [expr {[sta::worst_slack_scene [sta::find_scene $scene] $side] * 1e12}]
        if {abs($scene_worst - $lowest) > 0.01} {
            error "census_timing: $model $scene worst endpoint [format %.3f $lowest] ps, scene [format %.3f $scene_worst] ps"
        }
        set line [format "%-10s %-16s %-6s %9d %10.1f" $model $scene $check [dict size $worst] $lowest]
        puts $summary $line
        puts "census_timing: $line"
    }

    set scenes [lmap scene $slow_scenes { sta::find_scene $scene }]
    set count 0
    foreach pin [all_registers -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        set slew 0.0
        foreach edge {rise fall} {
            set value [sta::Vertex_slew_scenes_string $vertex $edge $scenes max 0 6]
            if {![string is double -strict $value]} { error "census_timing: no slew at [get_full_name $pin] ('$value')" }
            set slew [expr {max($slew, $value * $ps_per_unit)}]
        }
        puts $slew_file [join [list $model [get_full_name $pin] [format %.3f $slew]] \t]
        incr count
    }
    puts "census_timing: $model slews of $count clock pins"
}

#------------------------------------------------------------------------------
# Placement estimate, as the clock tree stage repairs
#------------------------------------------------------------------------------

estimate_parasitics -placement
write_model placement

#------------------------------------------------------------------------------
# Global route estimate, as the route stage repairs
#------------------------------------------------------------------------------

dict for {layers share} $route_adjustment { set_global_routing_layer_adjustment $layers $share }
lassign [clock_levels] trunk leaf
hook_net_layers [get_nets $trunk] $trunk_layers
global_route -congestion_report_file $out/congestion.rpt
estimate_parasitics -global_routing
write_model global

#------------------------------------------------------------------------------
# Extraction, as the ECO stage repairs
#------------------------------------------------------------------------------

time_extracted $out/extracted.spef
write_model extracted

# Complete files only take their names, so that a stopped run leaves none.
close $endpoint_file
close $slew_file
close $summary
file rename -force $out/endpoints.tsv.part $out/endpoints.tsv
file rename -force $out/clock_slews.tsv.part $out/clock_slews.tsv
