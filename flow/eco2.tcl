#------------------------------------------------------------------------------
# eco2.tcl -- ECO 2, duplicate events off, in metal and vias only
#------------------------------------------------------------------------------

source flow/settings.tcl
source flow/checks.tcl
source flow/timing.tcl
set base  $::env(BASE_BUILD)
set delta $::env(ECO2_DELTA)
set stage $build/eco
file mkdir $stage

# The base's final database with fill, from which its base layers come.
read_views
read_db $base/final/recovery_engine.odb
set ::clock_tree_built 1
read_modes
source $platform/setRC.tcl
dict for {layer ohms} $top_layer_rc { set_layer_rc -layer $layer -resistance $ohms }
hook_extraction_rules $rc_rules

set_routing_layers -signal $signal_layers -clock $trunk_layers
dict for {layers share} $route_adjustment { set_global_routing_layer_adjustment $layers $share }

set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDbUnitsPerMicron]

#------------------------------------------------------------------------------
# The base before
#------------------------------------------------------------------------------

time_extracted $stage/before.spef
set before [scene_slacks]

set base_cells {}
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set old_nets {}
foreach net [$block getNets] { dict set old_nets [$net getName] 1 }

# Worst slew of each net of the base, kept for the record of changed nets
proc net_slew {name} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} { error "eco2: no slew on [get_full_name $pin] ('$slew')" }
        set worst [expr {max($worst, $slew)}]
    }
    return $worst
}

global_route -start_incremental

#------------------------------------------------------------------------------
# Nets of the base
#------------------------------------------------------------------------------

# Registers by their RTL name, without the mapped cell's ending
set registers {}
foreach inst [$block getInsts] {
    if {[regexp {^([^$]+)\$} [$inst getName] -> rtl_name]} { dict set registers $rtl_name $inst }
}
proc register {name} {
    set key [string map {\[ \\\[ \] \\\]} $name]
    if {![dict exists $::registers $key]} { error "eco2: no register $name" }
    dict get $::registers $key
}
proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco2: [$inst getName]/$pin is open" }
    return $net
}
# The push's QN reaches its loads and the next flop's scan input through
# buffers, so its functional loads are taken behind the buffers, which stay
# with the scan input.
proc functional_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend loads {*}[functional_loads [pin_net $inst Y]]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The spare flop that holds CONTROL[1] is the free one nearest to the loads
# of the event push, whose S5 path to the event staging is the one of the
# change with the least slack; its write and read-back paths to the register
# port have most of a cycle to spare.
set push_net [pin_net [register u_exchange_tracker.push_event_header] QN]
set points {}
foreach iterm [functional_loads $push_net] { lappend points [centre [$iterm getInst]] }
set anchor [list [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}] \
                 [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]]
set spare_flop ""
foreach inst [$block getInsts] {
    if {![string match spare_i*_SDFHx1_* [$inst getName]]} continue
    if {$spare_flop eq "" || [distance [centre $inst] $anchor] < [distance [centre $spare_flop] $anchor]} {
        set spare_flop $inst
    }
}
if {$spare_flop eq ""} { error "eco2: no spare flop" }

# Nets that already select a next state: the cell in front of a
# register's D, checked to be of the expected function, and one of its pins.
proc select_net {register master_pattern pin} {
    set driver ""
    foreach iterm [[pin_net [register $register] D] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match $master_pattern [[$driver getMaster] getName]]} {
        error "eco2: the next state of $register is not made by $master_pattern"
    }
    pin_net $driver $pin
}
proc driver_pin {net master_pattern pin} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {![string match $master_pattern [[$driver getMaster] getName]]} {
            error "eco2: [$net getName] is not driven by $master_pattern"
        }
        return [pin_net $driver $pin]
    }
    error "eco2: [$net getName] has no driver"
}

# scanner_enable's next state is AO221 (A1 q, A2 not written, B1 data, B2
# written, C reset), and its write enable is AND3 (A core access and write,
# B and C the two halves of the address decode of CONTROL). A core read
# data bit's next state is OAI22 (A1 value, A2 not enabled, B1 enabled, B2
# q), all inverted.
set control_write [select_net u_register_port.scanner_enable AO221* B2]
set inputs [dict create \
    control_write          $control_write \
    control_write_n        [select_net u_register_port.scanner_enable AO221* A2] \
    core_reset             [select_net u_register_port.scanner_enable AO221* C] \
    control_address_high   [driver_pin $control_write AND3* B] \
    control_address_low    [driver_pin $control_write AND3* C] \
    core_read_enable       [select_net u_register_port.core_read_data\[1\] OAI22* B1] \
    held_wdata_1_n         [pin_net [register u_register_port.held_wdata\[1\]] QN] \
    duplicate_events_off_n [pin_net $spare_flop QN] \
    push_event_header_n    [pin_net [register u_exchange_tracker.push_event_header] QN] \
    core_read_data_1_next  [pin_net [register u_register_port.core_read_data\[1\]] D] \
    reg_rdata_0_next       [pin_net [register u_register_port.reg_rdata\[0\]] D] \
    reg_rdata_8_next       [pin_net [register u_register_port.reg_rdata\[8\]] D] \
    core_request_n         [pin_net [register u_register_port.core_request] QN] \
    acknowledge_synced_n   [pin_net [register u_register_port.u_acknowledge_sync.data_out] QN]]
for {set bit 0} {$bit < 4} {incr bit} {
    dict set inputs event_type_n\[$bit\] [pin_net [register u_exchange_tracker.event_word_header\[[expr {60 + $bit}]\]] QN]
}

# A base net and the nets behind its buffers carry one signal. A flop's QN
# of the smallest drive is left for its buffered copies where it has some,
# so that the flop sees no new load.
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
    if {[llength $nets] > 1} {
        foreach iterm [[lindex $nets 0] getITerms] {
            if {[$iterm isOutputSignal] && [string match SDFHx1_* [[[$iterm getInst] getMaster] getName]]} {
                return [lrange $nets 1 end]
            }
        }
    }
    return $nets
}
# The push's own QN is the one whose loads move to the new output, so it is
# read where it leaves the flop, before its buffers.
dict for {key nets} $inputs {
    if {$key ne "push_event_header_n"} { dict set inputs $key [copies $nets] }
}

# The core reset is taken from the whole reset tree behind the reset
# synchronizer's bypass, wherever a net of the same polarity lies nearest.
set reset_net [lindex [dict get $inputs core_reset] 0]
set parity {}
set queue [list [list [pin_net [$block findInst u_core_reset.u_bypass] Y] 0]]
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    if {[dict exists $parity [$net getName]]} continue
    dict set parity [$net getName] [list $net $inverted]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match BUF* $master]} { lappend queue [list [pin_net [$iterm getInst] Y] $inverted] }
        if {[string match INV* $master]} { lappend queue [list [pin_net [$iterm getInst] Y] [expr {!$inverted}]] }
    }
}
if {![dict exists $parity [$reset_net getName]]} { error "eco2: the core reset net is not behind the bypass" }
set wanted [lindex [dict get $parity [$reset_net getName]] 1]
set reset_nets {}
dict for {name entry} $parity {
    if {[lindex $entry 1] == $wanted} { lappend reset_nets [lindex $entry 0] }
}
dict set inputs core_reset $reset_nets
puts "eco2: the core reset is taken from [llength $reset_nets] nets of its tree"

# Each output with the pins that it takes over. The push's QN keeps the scan
# input of the next flop in its chain and gives every other load to the new
# output.
set push_net [pin_net [register u_exchange_tracker.push_event_header] QN]
set push_loads [functional_loads $push_net]
set outputs [dict create \
    duplicate_events_off_next [list [$spare_flop findITerm D]] \
    push_event_header_kept_n  $push_loads \
    core_read_data_1_next_new [list [[register u_register_port.core_read_data\[1\]] findITerm D]] \
    reg_rdata_0_next_new      [list [[register u_register_port.reg_rdata\[0\]] findITerm D]]]

set base_slew {}
dict for {key nets} $inputs {
    foreach net $nets { dict set base_slew [$net getName] [net_slew [$net getName]] }
}
dict set base_slew [$push_net getName] [net_slew [$push_net getName]]

#------------------------------------------------------------------------------
# The new logic, mapped onto spare masters
#------------------------------------------------------------------------------

# Gates of the mapped netlist: instance, master and pins. A line that the
# reader does not take stops the script.
set gates {}
set file [open $delta]
set text [read $file]
close $file
regsub -all {/\*.*?\*/} $text {} text
foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {$statement eq "" || [regexp {^(module|input|output|wire|endmodule)\M} $statement]} continue
    if {[regexp {^endmodule} $statement]} continue
    if {![regexp {^(\S+)\s+(\S+)\s*\((.*)\)$} $statement -> master name body]} {
        error "eco2: line of the new logic not read: $statement"
    }
    set pins {}
    foreach {all pin net} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $body] { dict set pins $pin [string trim $net] }
    dict set gates $name [list $master $pins]
}
if {![dict size $gates]} { error "eco2: the new logic has no gate" }

# Free spares by master, and their places
set free {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master] || [string match SDFH* $master]} continue
    dict lappend free $master $inst
}
proc take_spare {master point} {
    global free
    if {![dict exists $free $master] || ![llength [dict get $free $master]]} { error "eco2: no free spare $master" }
    set best ""
    foreach inst [dict get $free $master] {
        if {$best eq "" || [distance [centre $inst] $point] < [distance [centre $best] $point]} { set best $inst }
    }
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
    return $best
}

# Each gate is drawn to the base loads of the outputs that it feeds, through
# the new logic, and takes the free spare of its master nearest to their
# mean place. The gates of one output so fill the island nearest to its loads
# first, and a gate shared by several outputs goes between them.
proc base_key {net_name} {
    regsub {^\\} $net_name {} key
    string trim $key
}
proc output_net {gate} {
    global gates
    lassign [dict get $gates $gate] master pins
    dict for {pin net} $pins { if {$pin in {Y QN}} { return $net } }
    error "eco2: gate $gate has no output"
}
proc fed_outputs {gate {seen {}}} {
    global gates outputs
    set net [output_net $gate]
    set key [base_key $net]
    if {[dict exists $outputs $key]} { return [list $key] }
    set found {}
    dict for {other other_gate} $gates {
        if {$other in $seen} continue
        lassign $other_gate master pins
        dict for {pin other_net} $pins {
            if {$pin in {Y QN} || $other_net ne $net} continue
            foreach key [fed_outputs $other [concat $seen $gate]] { if {$key ni $found} { lappend found $key } }
        }
    }
    return $found
}
# The event push's S5 path is the change's tightest, so a gate that feeds
# it is drawn to the push's loads alone; the register port's paths have most
# of a cycle to spare.
set mapped {}
dict for {name gate} $gates {
    set points {}
    set keys [fed_outputs $name]
    if {"push_event_header_kept_n" in $keys} { set keys push_event_header_kept_n }
    foreach key $keys {
        foreach iterm [dict get $outputs $key] { lappend points [centre [$iterm getInst]] }
    }
    if {![llength $points]} { error "eco2: gate $name feeds no register" }
    set point [list [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}] \
                    [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]]
    dict set mapped $name [take_spare [lindex $gate 0] $point]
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

# A tap on a base net that lies farther from its gate than the buffer
# radius goes through the free spare buffer nearest to the net's driver, so
# that a weak driver sees a short stub. One buffer serves every far tap of
# one net.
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
        set driver ""
        foreach iterm [$best_net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} { error "eco2: base net $key has no driver" }
        set buffer [take_spare $::spare_buffer [centre $driver]]
        use_spare $buffer "tap of $key ($name)"
        set out [odb::dbNet_create [ord::get_db_block] eco2_tap_[dict size $taps]]
        connect_pin [$buffer findITerm A] $best_net
        connect_pin [$buffer findITerm Y] $out
        dict set taps $key [list $buffer $out]
    }
    return [lindex [dict get $taps $key] 1]
}

# Nets inside the new logic
set new_nets {}
proc new_logic_net {name} {
    global new_nets
    regsub -all {[\\\[\] ]} $name {} clean
    if {![dict exists $new_nets $name]} {
        dict set new_nets $name [odb::dbNet_create [ord::get_db_block] eco2_$clean]
    }
    dict get $new_nets $name
}

use_spare $spare_flop "CONTROL\[1\], duplicate events off"
dict for {name inst} $mapped {
    lassign [dict get $gates $name] master pins
    use_spare $inst "new logic $name"
    dict for {pin net_name} $pins {
        regsub {^\\} $net_name {} key
        set key [string trim $key]
        set iterm [$inst findITerm $pin]
        if {[$iterm isOutputSignal]} {
            if {[dict exists $outputs $key]} {
                set net [new_logic_net $net_name]
                connect_pin $iterm $net
                foreach load [dict get $outputs $key] { connect_pin $load $net }
            } else {
                connect_pin $iterm [new_logic_net $net_name]
            }
        } elseif {[dict exists $inputs $key]} {
            connect_pin $iterm [tap $key [dict get $inputs $key] $inst]
        } else {
            connect_pin $iterm [new_logic_net $net_name]
        }
    }
}
global_connect

#------------------------------------------------------------------------------
# Long nets
#------------------------------------------------------------------------------

# No cell may be added, moved or sized, so a long net is driven through free
# spare buffers. From its driver, the net hops to the free spare buffer
# within reach that lies nearest to its loads, until the loads are within
# reach; a spare gate of the smallest drive gets half the reach. Loads
# within reach stay on the net, and only the far ones move on.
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
        # A weak gate takes the buffer nearest to itself, a buffer the one
        # within reach nearest to the loads.
        # Where the buffers within reach are taken, the reach grows by half.
        set best ""
        set weak [expr {$reach < $hop_reach}]
        set goal [expr {$weak ? $here : $target}]
        set progress [expr {round(2.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
        foreach limit [list $reach [expr {$reach * 3 / 2}]] {
            foreach buffer [free_buffers] {
                set point [centre $buffer]
                if {[distance $point $here] > $limit} continue
                if {!$weak && [distance $point $target] >= [distance $here $target] - $progress} continue
                if {$best eq "" || [distance $point $goal] < [distance [centre $best] $goal]} { set best $buffer }
            }
            if {$best ne ""} break
        }
        # None free: the net stays as it is, and the slew check after
        # routing judges it.
        if {$best eq ""} {
            puts "eco2: no free spare buffer leads [$net getName] toward its loads"
            return
        }
        set master [[$best getMaster] getName]
        dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
        use_spare $best "repeater on [$net getName]"
        set out [odb::dbNet_create $block eco2_repeat_[incr repeaters]]
        foreach load $loads { connect_pin $load $out }
        connect_pin [$best findITerm A] $net
        connect_pin [$best findITerm Y] $out
        set net $out
    }
    error "eco2: [$net getName] needs more than 12 repeaters"
}

foreach name $touched {
    set net [$block findNet $name]
    if {[string match eco2_* $name]} { buffer_net $net }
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
puts "eco2: $violations routing violations"
if {$violations} { error "eco2: routing left $violations violations ($stage/drc.rpt)" }
if {[hook_wiring_faults]} { error "eco2: the wiring has faults" }

# Metal and vias only: every cell of the base, fill included, is there
# with its master, place and orientation, and none is new.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name]} { lappend changed "$name added"; continue }
    if {[dict get $base_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        lappend changed "$name changed"
    }
}
if {[llength [$block getInsts]] != [dict size $base_cells]} { lappend changed "cell count changed" }
if {[llength $changed]} { error "eco2: base layers changed: [lrange $changed 0 9]" }

#------------------------------------------------------------------------------
# Checkpoint
#------------------------------------------------------------------------------

write_db  $stage/eco.odb
write_def $stage/eco.def
file copy -force $base/place/scan_chains.txt $stage/scan_chains.txt

#------------------------------------------------------------------------------
# Timing after and record
#------------------------------------------------------------------------------

time_extracted $stage/eco.spef
set after [scene_slacks]

# Slew of every changed net on the extracted wires, at the slow corner
set slew_faults {}
foreach name $touched {
    foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} { error "eco2: no slew on [get_full_name $pin] ('$slew')" }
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
    set before_slew [expr {[dict exists $base_slew $name] ? [format %.1f [dict get $base_slew $name]] : "new"}]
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
    puts "eco2: $line"
}
set line "spares used [dict size $used] (gates [dict size $mapped], taps [dict size $taps], repeaters $repeaters, flop 1); nets rerouted [llength $touched]"
puts $summary $line
puts "eco2: $line"
close $summary

report_checks -path_delay max -scenes func_ss -through [get_pins -of_objects [get_nets eco2_*]] -digits 1 > $stage/new_logic_setup.rpt
report_scenes $stage/timing.rpt

dict for {scene figures} $after {
    if {[lindex $figures 0] < 0 || [lindex $figures 2] < 0} { error "eco2: $scene fails after the ECO" }
}
if {[llength $slew_faults]} { error "eco2: changed nets over the slew limit: [lrange $slew_faults 0 9]" }
check_limits $stage/limits.rpt
