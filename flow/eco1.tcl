#------------------------------------------------------------------------------
# eco1.tcl -- ECO 1, BA_RJT delivery, on the release's routed database
#------------------------------------------------------------------------------

source flow/settings.tcl
source flow/checks.tcl
source flow/timing.tcl
set release $::env(RELEASE_BUILD)
set stage   $build/eco
file mkdir $stage

# The release's routed database before fill, since the filled one has no
# free site.
read_views
read_db $release/eco/eco.odb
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
set db    [ord::get_db]
set units [$block getDbUnitsPerMicron]

#------------------------------------------------------------------------------
# Timing and places before
#------------------------------------------------------------------------------

time_extracted $stage/before.spef
set before [scene_slacks]

set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set old_nets [lmap net [$block getNets] {$net getName}]

global_route -start_incremental

#------------------------------------------------------------------------------
# Netlist edits
#------------------------------------------------------------------------------

set added   {}
set purpose {}
set touched {}

proc register {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco1: no register $name" }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco1: [$inst getName]/$pin is open" }
    return $net
}

proc touch {net} {
    global touched
    if {[$net getName] ni $touched} { lappend touched [$net getName] }
}

# Net names end in _net, since a netlist may not give a net and a cell one name.
proc new_net {name} {
    odb::dbNet_create [ord::get_db_block] ${name}_net
}

# A new cell with its pins on the given nets; nets that gain a pin are
# routed again. A cell that taps an old net, or drives an old register,
# starts beside that cell, so that the old net keeps its length.
proc new_cell {name master role pins {beside ""}} {
    global db block added purpose
    set inst [odb::dbInst_create $block [$db findMaster ${master}_ASAP7_75t_R] $name]
    dict for {pin net} $pins {
        [$inst findITerm $pin] connect $net
        touch $net
    }
    if {$beside ne ""} {
        $inst setLocation {*}[$beside getLocation]
        $inst setPlacementStatus PLACED
    }
    lappend added $inst
    dict set purpose $name $role
    return $inst
}

proc move_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
}

# R_CTL is header bits 191 to 184, each behind its port's input buffer.
proc rctl_bit {bit} {
    set port [[ord::get_db_block] findBTerm "hdr_data\[[expr {184 + $bit}]\]"]
    foreach iterm [[$port getNet] getITerms] {
        set buffer [$iterm getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} { return [pin_net $buffer Y] }
    }
    error "eco1: hdr_data bit [expr {184 + $bit}] has no input buffer"
}

# S1 decode of R_CTL 0x85
set rjt_high [new_net eco1_rctl_high_zero]
set rjt_low  [new_net eco1_rctl_low_zero]
set rjt_d    [new_net eco1_header_ba_rjt_d]
new_cell eco1_rctl_high NOR3x1 "R_CTL bits 6 to 4 zero" \
    [dict create A [rctl_bit 6] B [rctl_bit 5] C [rctl_bit 4] Y $rjt_high]
new_cell eco1_rctl_low NOR2x1 "R_CTL bits 3 and 1 zero" \
    [dict create A [rctl_bit 3] B [rctl_bit 1] Y $rjt_low]
new_cell eco1_rctl_match AND5x1 "R_CTL equals 0x85" \
    [dict create A [rctl_bit 7] B [rctl_bit 2] C [rctl_bit 0] D $rjt_high E $rjt_low Y $rjt_d]

# Pipeline S1 to S4, beside the BA_ACC flag of each stage. SDFH has QN
# alone, so each stage's D is the inverse of the stage before.
set stages {
    u_intake.header_ba_rjt$_DFF_P_         u_intake.header_ba_acc$_DFF_P_
    u_exchange_tracker.h2_ba_rjt$_DFF_P_   u_exchange_tracker.h2_ba_acc$_DFF_P_
    u_exchange_tracker.h3_ba_rjt$_DFF_P_   u_exchange_tracker.h3_ba_acc$_DFF_P_
    u_exchange_tracker.h4_ba_rjt$_DFF_P_   u_exchange_tracker.h4_ba_acc$_DFF_P_
}
set flops {}
set d_net $rjt_d
foreach {name beside} $stages {
    set flag  [lindex [split [lindex [split $name .] 1] {$}] 0]
    set q_net [new_net eco1_${flag}_qn]
    set flop  [new_cell $name SDFHx1 "S[expr {[llength $flops] + 1}] BA_RJT flag" \
                   [dict create D $d_net QN $q_net SE [pin_net [register $beside] SE]] [register $beside]]
    lappend flops $flop
    if {[llength $flops] < 4} {
        set d_net [new_net eco1_${flag}_next]
        new_cell eco1_${flag}_inv INVx1 "S[llength $flops] BA_RJT flag to the next stage" \
            [dict create A $q_net Y $d_net]
    }
}
set h4_rjt_qn $q_net

# S4 match: BA_RJT, CRC good, a qualifier hit and no ELS hit, entry in
# ABTS_SENT (state 0), as the S3 match saw it. The new row comes after the
# BA_ACC row, so a header flagged as both takes the BA_ACC row: the flags
# exclude each other in use, but the register-by-register proof starts from
# any state.
set tracker  u_exchange_tracker
set acc      [register $tracker.h4_ba_acc\$_DFF_P_]
set crc      [register $tracker.h4_crc_ok\$_DFF_P_]
set hit      [register $tracker.h4_qualifier_hit\$_DFF_P_]
set els      [register $tracker.h4_els_hit\$_DFF_P_]
set state0   [register "$tracker.h4_entry_state\\\[0\\\]\$_DFF_P_"]
set state1   [register "$tracker.h4_entry_state\\\[1\\\]\$_DFF_P_"]

set acc_flag  [new_net eco1_ba_acc]
set rjt_crc_n [new_net eco1_rjt_crc_n]
set rjt_hit   [new_net eco1_rjt_hit]
set abts_sent [new_net eco1_abts_sent]
set rjt_row   [new_net eco1_rjt_row]
set rjt_row_n [new_net eco1_rjt_row_n]
new_cell eco1_ba_acc INVx1 "S4 BA_ACC flag" \
    [dict create A [pin_net $acc QN] Y $acc_flag] $acc
new_cell eco1_rjt_crc OR3x1 "BA_RJT and no BA_ACC with good CRC, inverted" \
    [dict create A $h4_rjt_qn B [pin_net $crc QN] C $acc_flag Y $rjt_crc_n] $crc
new_cell eco1_rjt_hit NOR2x1 "BA_RJT with good CRC and a qualifier hit" \
    [dict create A $rjt_crc_n B [pin_net $hit QN] Y $rjt_hit] $hit
new_cell eco1_abts_sent AND2x2 "entry in ABTS_SENT" \
    [dict create A [pin_net $state0 QN] B [pin_net $state1 QN] Y $abts_sent] $state0
new_cell eco1_rjt_row AND3x2 "new rule 3 row: no ELS hit, entry in ABTS_SENT" \
    [dict create A $rjt_hit B [pin_net $els QN] C $abts_sent Y $rjt_row] $els
new_cell eco1_rjt_row_inv INVx3 "new rule 3 row, inverted" \
    [dict create A $rjt_row Y $rjt_row_n]

# S4 results. The row changes DROP ABORTED (code 1, reason 6, no event,
# type field 6) into DELIVER CONTROL (code 0, reason 2) with event type 9.
# Each register's D gets a gate in front: an AND with the inverted row
# clears a bit, an OR with the row sets one.
proc patch_d {name register gate row_net role} {
    set flop  [register $register]
    set old_d [pin_net $flop D]
    set new_d [new_net $name]
    move_pin $flop D $new_d
    new_cell $name $gate $role [dict create A $old_d B $row_net Y $new_d] $flop
}
patch_d eco1_code0  "$tracker.verdict_code\\\[0\\\]\$_DFF_P_"           AND2x2 $rjt_row_n "verdict code bit 0 cleared"
patch_d eco1_reason2 "$tracker.verdict_reason\\\[2\\\]\$_DFF_P_"        AND2x2 $rjt_row_n "reason bit 2 cleared"
patch_d eco1_type3  "$tracker.event_word_header\\\[63\\\]\$_SDFF_PP0_"  OR2x2  $rjt_row   "event type bit 3 set"
patch_d eco1_type2  "$tracker.event_word_header\\\[62\\\]\$_SDFF_PP1_"  AND2x2 $rjt_row_n "event type bit 2 cleared"
patch_d eco1_type1  "$tracker.event_word_header\\\[61\\\]\$_DFF_P_"     AND2x2 $rjt_row_n "event type bit 1 cleared"
patch_d eco1_type0  "$tracker.event_word_header\\\[60\\\]\$_DFF_P_"     OR2x2  $rjt_row   "event type bit 0 set"

# The event push is also qualified by a valid header out of reset. The next
# state of h5_valid is exactly that term, so its D net serves.
set push     [register $tracker.push_event_header\$_SDFF_PP0_]
set push_old [pin_net $push D]
set push_new [new_net eco1_push_event_d]
move_pin $push D $push_new
new_cell eco1_push_event AO21x1 "event push for the new row" \
    [dict create A1 $rjt_row A2 [pin_net [register $tracker.h5_valid\$_SDFF_PP0_] D] B $push_old Y $push_new] $push

#------------------------------------------------------------------------------
# Scan
#------------------------------------------------------------------------------

# The four flops join chain 0 after the S1 BA_ACC flag, in pipeline order.
# An even number keeps the chain's output polarity.
set chain_file [open $release/place/scan_chains.txt]
set chain_text [read $chain_file]
close $chain_file
set lines  [split [string trimright $chain_text \n] \n]
set anchor u_intake.header_ba_acc\$_DFF_P_
set follower ""
foreach line $lines next [lrange $lines 1 end] {
    if {$line eq "" || ![regexp {^\d+ (.+)$} $line -> name] || $name ne $anchor} continue
    if {![regexp {^\d+ (.+)$} $next -> name]} { error "eco1: $anchor ends its scan chain" }
    set follower [register $name]
}
if {$follower eq ""} { error "eco1: $anchor is on no scan chain" }
set scan_net [pin_net $follower SI]
foreach flop $flops {
    [$flop findITerm SI] connect $scan_net
    touch $scan_net
    set scan_net [pin_net $flop QN]
}
move_pin $follower SI $scan_net

# Chain list with the new flops; lengths and positions renumbered
set chains {}
set chain  -1
foreach line $lines {
    if {[regexp {^chain (\d+) (\S+) \d+$} $line -> chain clock]} {
        dict set chains $chain [list $clock {}]
    } elseif {[regexp {^\d+ (.+)$} $line -> name]} {
        set entry [dict get $chains $chain]
        set names [lindex $entry 1]
        lappend names $name
        if {$name eq $anchor} { foreach flop $flops { lappend names [$flop getName] } }
        dict set chains $chain [list [lindex $entry 0] $names]
    }
}
set chain_file [open $stage/scan_chains.txt w]
puts $chain_file [lindex $lines 0]
dict for {chain entry} $chains {
    lassign $entry clock names
    puts $chain_file "chain $chain $clock [llength $names]"
    set position 0
    foreach name $names { puts $chain_file "[incr position] $name" }
}
close $chain_file

#------------------------------------------------------------------------------
# Places
#------------------------------------------------------------------------------

# Each new cell goes to the mean of the cells that it joins on its signal
# pins, old cells first, then new cells once these have a place.
proc place_beside {inst} {
    global placed
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[[$iterm getMTerm] getName] in {SE SI CLK}} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} continue
            lassign [$peer getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} { return 0 }
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setPlacementStatus PLACED
    return 1
}

# New and hold cells are legalized with every old cell LOCKED.
proc legalize {} {
    global placed block
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $placed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    dict for {name record} $placed {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst getLocation] ne [lindex $record 1]} { error "eco1: $name moved or vanished" }
    }
}

set waiting {}
foreach inst $added {
    if {[$inst getPlacementStatus] eq "NONE"} { lappend waiting $inst }
}
while {[llength $waiting]} {
    set left [lmap inst $waiting { if {[place_beside $inst]} continue; set inst }]
    if {[llength $left] == [llength $waiting]} { error "eco1: no place for [[lindex $left 0] getName]" }
    set waiting $left
}

# The clock: each new flop joins the nearest leaf of the free-running core
# tree that has room under the fanout limit.
set free_leaves {}
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue]} {
    set queue [lassign $queue net]
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(BUF|INV)} [$master getName]]} {
            lappend queue [pin_net [$iterm getInst] Y]
        } elseif {[string match SDF* [$master getName]]} {
            incr sinks
        }
    }
    if {$sinks} { lappend free_leaves $net }
}
set fanout_limit 20
foreach flop $flops {
    lassign [$flop getLocation] fx fy
    set best ""
    foreach net $free_leaves {
        if {[llength [$net getITerms]] - 1 >= $fanout_limit - 1} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            lassign [[$iterm getInst] getLocation] x y
            set distance [expr {abs($x - $fx) + abs($y - $fy)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} { error "eco1: no clock leaf has room for [$flop getName]" }
    [$flop findITerm CLK] connect $best
    touch $best
}

global_connect
legalize

#------------------------------------------------------------------------------
# Slew and load on the new nets
#------------------------------------------------------------------------------

# Every old cell and net is held as it is, so that the repair buffers and
# sizes the new nets and cells alone.
foreach name $old_nets { [$block findNet $name] setDoNotTouch 1 }
dict for {name record} $placed { [$block findInst $name] setDoNotTouch 1 }

set before_repair {}
foreach inst $added { dict set before_repair [$inst getName] 1 }
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set repeaters 0
foreach inst [$block getInsts] {
    if {[dict exists $placed [$inst getName]] || [dict exists $before_repair [$inst getName]]} continue
    lappend added $inst
    dict set purpose [$inst getName] "slew repair on a new net"
    incr repeaters
}

foreach name $old_nets { [$block findNet $name] setDoNotTouch 0 }
dict for {name record} $placed { [$block findInst $name] setDoNotTouch 0 }
global_connect
legalize

#------------------------------------------------------------------------------
# Hold on the new paths
#------------------------------------------------------------------------------

# Hold is padded by buffers in front of the new flops' data and scan pins and
# the scan pin that they now drive, until every scene keeps the margin.
# A pin without a hold slack stops the script, since an untimed end would
# otherwise pass as met.
proc hold_slack {inst pin} {
    set slack [get_property [get_pins [$inst getName]/$pin] slack_min]
    if {![string is double -strict $slack] || abs($slack) >= 1e29} {
        error "eco1: no hold slack on [$inst getName]/$pin ('$slack')"
    }
    return $slack
}

set hold_ends [list [list $follower SI]]
foreach flop $flops { lappend hold_ends [list $flop D] [list $flop SI] }
set hold_cells 0
for {set round 0} {$round < 12} {incr round} {
    estimate_parasitics -placement
    set padded 0
    foreach end $hold_ends {
        lassign $end inst pin
        if {[hold_slack $inst $pin] >= $hold_margin} continue
        set iterm [$inst findITerm $pin]
        set net   [$iterm getNet]
        set out   [new_net eco1_hold_$hold_cells]
        $iterm disconnect
        $iterm connect $out
        touch $out
        set buffer [new_cell eco1_hold_$hold_cells BUFx2 "hold on [$inst getName]/$pin" [dict create A $net Y $out]]
        $buffer setLocation {*}[$inst getLocation]
        $buffer setPlacementStatus PLACED
        incr hold_cells
        incr padded
    }
    if {!$padded} break
    global_connect
    legalize
}

set new_ends {}
foreach end $hold_ends {
    lassign $end inst pin
    lappend new_ends [format "%s/%s hold %.1f ps" [$inst getName] $pin [hold_slack $inst $pin]]
}

#------------------------------------------------------------------------------
# Routing of the touched nets
#------------------------------------------------------------------------------

# Old nets that gained or lost a pin lose their wires; new nets have none.
set old {}
foreach name $old_nets { dict set old $name 1 }
foreach net [$block getNets] {
    if {![dict exists $old [$net getName]] && [$net getName] ni $touched} { lappend touched [$net getName] }
}
foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $stage/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

set violations [detailed_route_num_drvs]
puts "eco1: $violations routing violations"
if {$violations} { error "eco1: routing left $violations violations ($stage/drc.rpt)" }
if {[hook_wiring_faults]} { error "eco1: the wiring has faults" }

#------------------------------------------------------------------------------
# Checkpoint
#------------------------------------------------------------------------------

write_db  $stage/eco.odb
write_def $stage/eco.def

#------------------------------------------------------------------------------
# Timing after and record
#------------------------------------------------------------------------------

time_extracted $stage/eco.spef
set after [scene_slacks]

set record [open $stage/cells.rpt w]
puts $record [format "%-40s %-22s %9s %9s  %s" cell master x_um y_um role]
set kinds {}
foreach inst $added {
    lassign [$inst getLocation] x y
    set master [[$inst getMaster] getName]
    dict incr kinds $master
    puts $record [format "%-40s %-22s %9.3f %9.3f  %s" [$inst getName] $master \
                      [expr {double($x) / $units}] [expr {double($y) / $units}] [dict get $purpose [$inst getName]]]
}
close $record

set summary [open $stage/summary.rpt w]
puts $summary [format "%-16s %10s %10s %10s %10s" scene setup_before setup_after hold_before hold_after]
foreach {scene mode corner} $timing_scenes {
    set line [format "%-16s %10.1f %10.1f %10.1f %10.1f" $scene \
                  [lindex [dict get $before $scene] 0] [lindex [dict get $after $scene] 0] \
                  [lindex [dict get $before $scene] 2] [lindex [dict get $after $scene] 2]]
    puts $summary $line
    puts "eco1: $line"
}
set line "cells added [llength $added] ([join [lmap {kind count} $kinds {list $kind $count}] {, }]); repeaters $repeaters; hold cells $hold_cells; nets rerouted [llength $touched]"
puts $summary $line
puts "eco1: $line"
foreach line $new_ends {
    puts $summary "placement estimate: $line"
}
close $summary

set net_file [open $stage/nets.rpt w]
puts $net_file [join [lsort $touched] \n]
close $net_file

report_scenes $stage/timing.rpt
report_design_area

dict for {scene figures} $after {
    if {[lindex $figures 0] < 0 || [lindex $figures 2] < 0} { error "eco1: $scene fails after the ECO" }
}
check_limits $stage/limits.rpt
