#------------------------------------------------------------------------------
# eco4.tcl -- ECO 4, event staging acceptance, in metal and vias only
#------------------------------------------------------------------------------

source flow/settings.tcl
source flow/checks.tcl
source flow/timing.tcl
set start $::env(START_BUILD)
set delta $::env(ECO4_DELTA)
set stage $build/eco
file mkdir $stage

# ECO 2's final database with fill, the metal revision that ECO 4 follows.
read_views
read_db $start/final/recovery_engine.odb
set ::clock_tree_built 1
read_modes
source $platform/setRC.tcl
dict for {layer ohms} $top_layer_rc { set_layer_rc -layer $layer -resistance $ohms }
hook_extraction_rules $rc_rules

set_routing_layers -signal $signal_layers -clock $trunk_layers
dict for {layers share} $route_adjustment { set_global_routing_layer_adjustment $layers $share }

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

#------------------------------------------------------------------------------
# The layout before
#------------------------------------------------------------------------------

time_extracted $stage/before.spef
set before [scene_slacks]

set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc net_slew {name} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} { error "eco4: no slew on [get_full_name $pin] ('$slew')" }
        set worst [expr {max($worst, $slew)}]
    }
    return $worst
}

global_route -start_incremental

#------------------------------------------------------------------------------
# Registers, nets and free spares
#------------------------------------------------------------------------------

# Registers by their RTL name, without the mapped cell's ending
set registers {}
foreach inst [$block getInsts] {
    if {[regexp {^([^$]+)\$} [$inst getName] -> rtl_name]} { dict set registers $rtl_name $inst }
}
proc register {name} {
    set key [string map {\[ \\\[ \] \\\]} $name]
    if {![dict exists $::registers $key]} { error "eco4: no register $name" }
    dict get $::registers $key
}
proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco4: [$inst getName]/$pin is open" }
    return $net
}
proc driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
    error "eco4: [$net getName] has no driver"
}
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# A base net and the nets behind its buffers carry one signal.
proc copies {net} {
    set nets {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
            lappend queue [pin_net [$iterm getInst] Y]
        }
    }
    return $nets
}

# The header push is ECO 2's gate output behind its inverter. It feeds the
# lost count's gate and the acceptance gate, whose other inputs together hold
# "fewer than four entries claimed".
proc one {list what} {
    if {[llength $list] != 1} { error "eco4: [llength $list] $what found, expected one" }
    lindex $list 0
}
set kept_net [$block findNet eco2_push_event_header_kept_n]
if {$kept_net eq "NULL"} { error "eco4: ECO 2's push net is missing" }
set push_nets {}
foreach net [copies $kept_net] {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![string match INV* [[[$iterm getInst] getMaster] getName]]} continue
        lappend push_nets [pin_net [$iterm getInst] Y]
    }
}
set push_net  [one $push_nets "inverters of ECO 2's push net"]
set lost_gate [driver [pin_net [register u_action_builder.event_lost] D]]
set push_loads [lmap iterm [$push_net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
if {[llength $push_loads] != 2} { error "eco4: the header push drives [llength $push_loads] pins, expected two" }
set accept_gate [one [lmap iterm $push_loads { set inst [$iterm getInst]; if {$inst eq $lost_gate} continue; set inst }] \
                     "acceptance gates"]
if {![string match AND* [[$accept_gate getMaster] getName]]} {
    error "eco4: the acceptance gate [$accept_gate getName] is a [[$accept_gate getMaster] getName]"
}

# The lost count takes the acceptance back through buffers and inverters.
proc reads_through {gate target} {
    foreach iterm [$gate getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        for {set hop 0} {$hop < 6 && $net ne $target} {incr hop} {
            set inst [driver $net]
            if {![regexp {^(INV|BUF)} [[$inst getMaster] getName]]} break
            set net [pin_net $inst A]
        }
        if {$net eq $target} { return 1 }
    }
    return 0
}
set accept_net [pin_net $accept_gate Y]
if {![reads_through $lost_gate $accept_net]} {
    error "eco4: the lost count's gate does not read the acceptance of [$accept_gate getName]"
}

set inputs {}
set free_pins {}
foreach iterm [$accept_gate getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq $push_net} continue
    dict set inputs entry_free_terms\[[llength $free_pins]\] [copies [$iterm getNet]]
    lappend free_pins $iterm
}
if {[llength $free_pins] != 3} { error "eco4: the acceptance gate has [llength $free_pins] entry-free terms, expected three" }

# The staging drain's complement comes from the one gate that reads all
# three staging-count outputs, and steps the read pointer's next state.
set count_nets {}
for {set bit 0} {$bit < 3} {incr bit} {
    lappend count_nets [lmap net [copies [pin_net [register u_action_builder.staging_count\[$bit\]] QN]] { $net getName }]
}
set drain_gates {}
foreach inst [$block getInsts] {
    set names [lmap iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        [$iterm getNet] getName
    }]
    set reads_all 1
    foreach nets $count_nets {
        if {![llength [lmap name $names { if {$name ni $nets} continue; set name }]]} { set reads_all 0 }
    }
    if {$reads_all} { lappend drain_gates $inst }
}
set drain_gate [one $drain_gates "gates that read the three staging-count outputs"]
set no_drain   [pin_net $drain_gate Y]
set pointer_gate [driver [pin_net [register u_action_builder.staging_read_pointer\[0\]] D]]
if {![reads_through $pointer_gate $no_drain]} {
    error "eco4: [$drain_gate getName] does not step the staging's read pointer"
}
dict set inputs staging_drain_n [copies $no_drain]
set outputs [dict create accept_enable $free_pins]

set base_slew {}
dict for {key nets} $inputs {
    foreach net $nets { dict set base_slew [$net getName] [net_slew [$net getName]] }
}

# A spare is free while every input is on its island's tie net and its
# output drives nothing. ECO 2's spares are in use.
proc spare_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && [llength [$net getITerms]] > 1} { return 0 }
        } elseif {$net eq "NULL" || ![string match spare_*_tie_* [$net getName]]} {
            return 0
        }
    }
    return 1
}
set free {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master] || [string match SDFH* $master]} continue
    if {[spare_free $inst]} { dict lappend free $master $inst }
}
proc take_spare {master point} {
    global free
    if {![dict exists $free $master] || ![llength [dict get $free $master]]} { error "eco4: no free spare $master" }
    set best ""
    foreach inst [dict get $free $master] {
        if {$best eq "" || [distance [centre $inst] $point] < [distance [centre $best] $point]} { set best $inst }
    }
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
    return $best
}

#------------------------------------------------------------------------------
# The new logic, mapped onto spare masters
#------------------------------------------------------------------------------

set gates {}
set file [open $delta]
set text [read $file]
close $file
regsub -all {/\*.*?\*/} $text {} text
foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {$statement eq "" || [regexp {^(module|input|output|wire|endmodule)\M} $statement]} continue
    if {![regexp {^(\S+)\s+(\S+)\s*\((.*)\)$} $statement -> master name body]} {
        error "eco4: line of the new logic not read: $statement"
    }
    set pins {}
    foreach {all pin net} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $body] { dict set pins $pin [string trim $net] }
    dict set gates $name [list $master $pins]
}
if {![dict size $gates]} { error "eco4: the new logic has no gate" }

# Every gate feeds the acceptance gate alone, so each takes the free spare of
# its master nearest to it.
set mapped {}
dict for {name gate} $gates {
    dict set mapped $name [take_spare [lindex $gate 0] [centre $accept_gate]]
}

#------------------------------------------------------------------------------
# Connections
#------------------------------------------------------------------------------

set touched {}
proc touch {net} {
    global touched
    if {[$net getName] ni $touched} { lappend touched [$net getName] }
}
set used {}
proc use_spare {inst role} {
    global used
    $inst setDoNotTouch 0
    dict set used [$inst getName] $role
}

# A spare input leaves its tie, which stays in place.
proc connect_pin {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $old setDoNotTouch 0
        $iterm disconnect
        if {[string match spare_*_tie_* [$old getName]]} { $old setDoNotTouch 1 }
    }
    $iterm connect $net
    touch $net
}

# A tap that lies farther from its gate than the buffer radius goes through
# the free spare buffer nearest to the net's driver.
set taps {}
set buffer_reach [expr {round($spare_buffer_radius * $units)}]
proc tap {name nets inst} {
    global taps buffer_reach
    set here [centre $inst]
    set best_net ""
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set d [distance [centre [$iterm getInst]] $here]
            if {$best_net eq "" || $d < $best_d} { set best_net $net; set best_d $d }
        }
    }
    if {$best_d <= $buffer_reach} { return $best_net }
    set key [$best_net getName]
    if {![dict exists $taps $key]} {
        set buffer [take_spare $::spare_buffer [centre [driver $best_net]]]
        use_spare $buffer "tap of $key ($name)"
        set out [odb::dbNet_create [ord::get_db_block] eco4_tap_[dict size $taps]]
        connect_pin [$buffer findITerm A] $best_net
        connect_pin [$buffer findITerm Y] $out
        dict set taps $key [list $buffer $out]
    }
    return [lindex [dict get $taps $key] 1]
}

set new_nets {}
proc new_logic_net {name} {
    global new_nets
    regsub -all {[\\\[\] ]} $name {} clean
    if {![dict exists $new_nets $name]} {
        dict set new_nets $name [odb::dbNet_create [ord::get_db_block] eco4_$clean]
    }
    dict get $new_nets $name
}

dict for {name inst} $mapped {
    lassign [dict get $gates $name] master pins
    use_spare $inst "new logic $name"
    dict for {pin net_name} $pins {
        regsub {^\\} $net_name {} key
        set key [string trim $key]
        set iterm [$inst findITerm $pin]
        if {[$iterm isOutputSignal]} {
            set net [new_logic_net $net_name]
            connect_pin $iterm $net
            if {[dict exists $outputs $key]} {
                foreach load [dict get $outputs $key] { connect_pin $load $net }
            }
        } elseif {[dict exists $inputs $key]} {
            connect_pin $iterm [tap $key [dict get $inputs $key] $inst]
        } else {
            connect_pin $iterm [new_logic_net $net_name]
        }
    }
}

#------------------------------------------------------------------------------
# ID from 0x52450101 to 0x52450103
#------------------------------------------------------------------------------

# ECO 2 set ID bit 0 with one AO21 on reg_rdata[0]'s next state: the next
# state of bit 0 ORed with bit 8's at a register-domain read, which is a
# read of the ID. A second AO21 does the same for bit 1, with the same terms.
set bit0_flop [register u_register_port.reg_rdata\[0\]]
set bit1_flop [register u_register_port.reg_rdata\[1\]]
set id_gate   [driver [pin_net $bit0_flop D]]
while {[string match spare_*BUF* [$id_gate getName]]} { set id_gate [driver [pin_net $id_gate A]] }
if {![string match spare_*_AO21x1_* [$id_gate getName]]} {
    error "eco4: reg_rdata\[0\] is not set by ECO 2's spare AO21 ([$id_gate getName])"
}
set bit1_next [pin_net $bit1_flop D]
if {[string match spare_* [[driver $bit1_next] getName]]} { error "eco4: reg_rdata\[1\] is already changed" }
set bit1_gate [take_spare AO21x1_ASAP7_75t_R [centre $bit1_flop]]
use_spare $bit1_gate "ID bit 1"
foreach pin {A1 A2} {
    connect_pin [$bit1_gate findITerm $pin] [tap id_term_$pin [copies [pin_net $id_gate $pin]] $bit1_gate]
}
connect_pin [$bit1_gate findITerm B] [tap reg_rdata_1_next [copies $bit1_next] $bit1_gate]
set bit1_out [odb::dbNet_create $block eco4_reg_rdata_1_next]
connect_pin [$bit1_gate findITerm Y] $bit1_out
connect_pin [$bit1_flop findITerm D] $bit1_out
global_connect

#------------------------------------------------------------------------------
# Long nets
#------------------------------------------------------------------------------

# No cell may be added, moved or sized, so a long net is driven through free
# spare buffers. From its driver, the net hops to the free spare buffer
# within reach that lies nearest to its loads, until the loads are within
# reach; a spare gate of the smallest drive gets half the reach.
set hop_reach [expr {round(28.0 * $units)}]
set repeaters 0
proc free_buffers {} {
    global free
    set buffers {}
    foreach master {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R} {
        if {[dict exists $free $master]} { lappend buffers {*}[dict get $free $master] }
    }
    return $buffers
}
proc buffer_net {net} {
    global hop_reach repeaters free block
    for {set hop 0} {$hop < 12} {incr hop} {
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { lappend loads $iterm }
        }
        if {$driver eq "" || ![llength $loads]} return
        set reach $hop_reach
        if {![string match BUF* [[$driver getMaster] getName]] && [string match spare_* [$driver getName]]} {
            set reach [expr {$hop_reach / 2}]
        }
        set here [centre $driver]
        set loads [lmap load $loads { if {[distance [centre [$load getInst]] $here] <= $reach} continue; set load }]
        if {![llength $loads]} return
        set xs [lmap load $loads { lindex [centre [$load getInst]] 0 }]
        set ys [lmap load $loads { lindex [centre [$load getInst]] 1 }]
        set target [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        set best ""
        set weak [expr {$reach < $hop_reach}]
        set goal [expr {$weak ? $here : $target}]
        set progress [expr {round(2.0 * $::units)}]
        foreach limit [list $reach [expr {$reach * 3 / 2}]] {
            foreach buffer [free_buffers] {
                set point [centre $buffer]
                if {[distance $point $here] > $limit} continue
                if {!$weak && [distance $point $target] >= [distance $here $target] - $progress} continue
                if {$best eq "" || [distance $point $goal] < [distance [centre $best] $goal]} { set best $buffer }
            }
            if {$best ne ""} break
        }
        if {$best eq ""} {
            puts "eco4: no free spare buffer leads [$net getName] toward its loads"
            return
        }
        set master [[$best getMaster] getName]
        dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
        use_spare $best "repeater on [$net getName]"
        set out [odb::dbNet_create $block eco4_repeat_[incr repeaters]]
        foreach load $loads { connect_pin $load $out }
        connect_pin [$best findITerm A] $net
        connect_pin [$best findITerm Y] $out
        set net $out
    }
    error "eco4: [$net getName] needs more than 12 repeaters"
}

foreach name $touched {
    if {[string match eco4_* $name]} { buffer_net [$block findNet $name] }
}
global_connect

#------------------------------------------------------------------------------
# Routing of the changed nets
#------------------------------------------------------------------------------

foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $stage/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
set violations [detailed_route_num_drvs]
puts "eco4: $violations routing violations"
if {$violations} { error "eco4: routing left $violations violations ($stage/drc.rpt)" }
if {[hook_wiring_faults]} { error "eco4: the wiring has faults" }

# Metal and vias only: every cell, fill included, is there with its master,
# place and orientation, and none is new.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} { lappend changed "$name added"; continue }
    if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        lappend changed "$name changed"
    }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} { lappend changed "cell count changed" }
if {[llength $changed]} { error "eco4: base layers changed: [lrange $changed 0 9]" }

#------------------------------------------------------------------------------
# Checkpoint
#------------------------------------------------------------------------------

write_db  $stage/eco.odb
write_def $stage/eco.def
file copy -force $start/eco/scan_chains.txt $stage/scan_chains.txt

#------------------------------------------------------------------------------
# Timing after and record
#------------------------------------------------------------------------------

time_extracted $stage/eco.spef
set after [scene_slacks]

set slew_faults {}
foreach name $touched {
    foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} { error "eco4: no slew on [get_full_name $pin] ('$slew')" }
        if {$slew > 70.0} { lappend slew_faults [format "%s %.1f ps" [get_full_name $pin] $slew] }
    }
}

# Spares used, with their island and role
set record [open $stage/spares_used.rpt w]
puts $record [format "%-26s %-22s %-7s %9s %9s  %s" spare master island x_um y_um role]
dict for {name role} $used {
    set inst [$block findInst $name]
    lassign [centre $inst] x y
    set island [expr {[regexp {^spare_i(\d+)_} $name -> number] ? "i$number" : "grid"}]
    puts $record [format "%-26s %-22s %-7s %9.2f %9.2f  %s" $name [[$inst getMaster] getName] $island \
                      [expr {double($x) / $units}] [expr {double($y) / $units}] $role]
}
close $record

# Each changed net with its routed length and worst slew at SS aged
set record [open $stage/nets.rpt w]
puts $record [format "%-44s %10s %14s %10s" net length_um slew_before_ps slew_ps]
foreach name [lsort $touched] {
    if {[string match spare_*_tie_* $name]} continue
    set length [tcl::mathop::+ 0.0 {*}[dict values [wire_by_layer $name]]]
    set before_slew [expr {[dict exists $base_slew $name] ? [format %.1f [dict get $base_slew $name]] : "-"}]
    puts $record [format "%-44s %10.1f %14s %10.1f" $name $length $before_slew [net_slew $name]]
}
close $record

# Spares left in each island
set record [open $stage/spares_left.rpt w]
set left {}
dict for {master insts} $free {
    foreach inst $insts {
        set island [expr {[regexp {^spare_i(\d+)_} [$inst getName] -> number] ? "i$number" : "grid"}]
        dict incr left "$island $master"
    }
}
foreach key [lsort [dict keys $left]] { puts $record [format "%-36s %4d" $key [dict get $left $key]] }
close $record

set summary [open $stage/summary.rpt w]
puts $summary [format "%-16s %10s %10s %10s %10s" scene setup_before setup_after hold_before hold_after]
foreach {scene mode corner} $timing_scenes {
    set line [format "%-16s %10.1f %10.1f %10.1f %10.1f" $scene \
                  [lindex [dict get $before $scene] 0] [lindex [dict get $after $scene] 0] \
                  [lindex [dict get $before $scene] 2] [lindex [dict get $after $scene] 2]]
    puts $summary $line
    puts "eco4: $line"
}
set line "spares used [dict size $used] (gates [dict size $mapped], taps [dict size $taps], repeaters $repeaters, ID gate 1); nets rerouted [llength $touched]"
puts $summary $line
puts "eco4: $line"
close $summary

report_checks -path_delay max -scenes func_ss -through [get_pins -of_objects [get_nets eco4_*]] -digits 1 > $stage/new_logic_setup.rpt
report_scenes $stage/timing.rpt

dict for {scene figures} $after {
    if {[lindex $figures 0] < 0 || [lindex $figures 2] < 0} { error "eco4: $scene fails after the ECO" }
}
if {[llength $slew_faults]} { error "eco4: changed nets over the slew limit: [lrange $slew_faults 0 9]" }
check_limits $stage/limits.rpt
