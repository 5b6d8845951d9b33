#------------------------------------------------------------------------------
# eco.tcl -- timing repair on the extracted routed database
#------------------------------------------------------------------------------

source flow/settings.tcl
source flow/checks.tcl
source flow/timing.tcl
set stage $build/eco
file mkdir $stage

read_views
read_db $build/route/route.odb
set ::clock_tree_built 1
read_modes
source $platform/setRC.tcl
hook_extraction_rules $rc_rules
set_dont_use $dont_use

set_routing_layers -signal $signal_layers -clock $trunk_layers
dict for {layers share} $route_adjustment { set_global_routing_layer_adjustment $layers $share }
lassign [clock_levels] trunk leaf
hook_net_layers [get_nets $trunk] $trunk_layers

set block [ord::get_db_block]

#------------------------------------------------------------------------------
# Timing before
#------------------------------------------------------------------------------

# Misses against the margins of the earlier stages, setup in the slow scenes
# and hold in every scene, and limits with case analysis lifted
proc misses {slacks limits} {
    global timing_scenes setup_margin hold_margin
    set found {}
    foreach {scene mode corner} $timing_scenes {
        lassign [dict get $slacks $scene] setup setup_tns hold hold_tns
        if {$corner eq "slow" && $setup < $setup_margin} { lappend found "$scene setup [format %.1f $setup] ps" }
        if {$hold < $hold_margin} { lappend found "$scene hold [format %.1f $hold] ps" }
    }
    if {$limits} { lappend found "$limits pins over their limits" }
    return $found
}

# The timer gives a constant net no slew, so an inverter of the smallest
# drive behind a tie cell escapes every repair, while sign-off holds its output
# to the slew limit. Into a macro input of 5 fF, about ten cell inputs, INVx1
# reached 118 ps at SS. Each such inverter is replaced by a tie cell of the
# other value in its place.
proc weak_tie_inverters {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} continue
        if {![regexp {^INV(x1|xp\d+)_} [[$inst getMaster] getName]]} continue
        set input  [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        if {$input eq "NULL" || $output eq "NULL"} continue
        set macro_load 0
        foreach iterm [$output getITerms] { if {[[$iterm getInst] isBlock]} { set macro_load 1 } }
        if {!$macro_load} continue
        foreach iterm [$input getITerms] {
            if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                lappend found $inst
            }
        }
    }
    return $found
}
proc replace_tie_inverter {inst} {
    set block  [ord::get_db_block]
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$input getITerms] { if {[$iterm isOutputSignal]} { set tie [$iterm getInst] } }
    set old_master [[$tie getMaster] getName]
    if {[string match TIELO* $old_master]} {
        set master [string map {TIELO TIEHI} $old_master]
        set pin H
    } else {
        set master [string map {TIEHI TIELO} $old_master]
        set pin L
    }
    set location [$inst getLocation]
    set orient   [$inst getOrient]
    set name     [$inst getName]
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_tie]
    $new setOrient $orient
    $new setLocation {*}$location
    $new setPlacementStatus PLACED
    [$new findITerm $pin] connect $output
    if {[llength [$input getITerms]] == 1} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $input
    } elseif {[$input getWire] ne "NULL"} {
        odb::dbWire_destroy [$input getWire]
    }
    return $new
}

time_extracted $stage/before.spef
set before        [scene_slacks]
set limits_before [limit_violations $stage/limits_before.rpt]
read_modes
foreach {scene mode corner} $timing_scenes { read_spef -corner $scene $stage/before.spef }
set found [misses $before $limits_before]
set tie_inverters [weak_tie_inverters]
if {[llength $tie_inverters]} { lappend found "[llength $tie_inverters] inverters of the smallest drive from tie cells to macros" }

#------------------------------------------------------------------------------
# Repair
#------------------------------------------------------------------------------

# Masters and places before the repair
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

set changed {}
set rerouted {}
if {![llength $found]} {
    puts "eco: nothing violates the margins (setup $setup_margin ps, hold $hold_margin ps, limits), the routed database is kept as it is"
} else {
    foreach miss $found { puts "eco: repairs $miss" }

    global_route -start_incremental
    set tie_cells {}
    foreach inst $tie_inverters { lappend tie_cells [replace_tie_inverter $inst] }
    global_connect
    if {$limits_before} {
        repair_limits
        foreach {scene mode corner} $timing_scenes { read_spef -corner $scene $stage/before.spef }
    }
    hook_eco_repair $setup_margin $hold_margin

    # Only new and resized cells are legalized. Every other cell is LOCKED
    # around the legalizer and gets its own status back after it.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $placed $name] || [lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose

    # Nets of changed cells routed again, all other wires kept
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$net getName] in $rerouted} continue
            lappend rerouted [$net getName]
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $stage/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

    set violations [detailed_route_num_drvs]
    puts "eco: $violations routing violations"
    if {$violations} { error "eco: routing left $violations violations ($stage/drc.rpt)" }
    if {[hook_wiring_faults]} { error "eco: the wiring has faults" }
}

#------------------------------------------------------------------------------
# Checkpoint
#------------------------------------------------------------------------------

write_db  $stage/eco.odb
write_def $stage/eco.def

#------------------------------------------------------------------------------
# Timing after and summary
#------------------------------------------------------------------------------

set added   0
set resized 0
foreach inst $changed {
    if {[dict exists $placed [$inst getName]]} { incr resized } else { incr added }
}
set removed 0
dict for {name record} $placed { if {[$block findInst $name] eq "NULL"} { incr removed } }

if {[llength $found]} {
    time_extracted $stage/eco.spef
    set after [scene_slacks]
    set limits_after [limit_violations $stage/limits_after.rpt]
} else {
    set after        $before
    set limits_after $limits_before
}

set summary [open $stage/summary.rpt w]
puts $summary [format "%-16s %10s %10s %10s %10s" scene setup_before setup_after hold_before hold_after]
foreach {scene mode corner} $timing_scenes {
    set line [format "%-16s %10.1f %10.1f %10.1f %10.1f" $scene \
                  [lindex [dict get $before $scene] 0] [lindex [dict get $after $scene] 0] \
                  [lindex [dict get $before $scene] 2] [lindex [dict get $after $scene] 2]]
    puts $summary $line
    puts "eco: $line"
}
set line "limits $limits_before before, $limits_after after; cells $added added, $resized resized, $removed removed; nets rerouted [llength $rerouted]"
puts $summary $line
puts "eco: $line"
close $summary

report_scenes $stage/timing.rpt
report_design_area

# A margin left unmet is reported, and a negative slack stops the flow.
foreach miss [misses $after $limits_after] { puts "eco: after the repair, $miss" }
dict for {scene figures} $after {
    if {[lindex $figures 0] < 0 || [lindex $figures 2] < 0} { error "eco: $scene fails after the repair" }
}
check_limits $stage/limits.rpt
