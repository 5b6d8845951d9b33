#------------------------------------------------------------------------------
# spares.tcl -- spare islands and the spare buffer grid
#------------------------------------------------------------------------------

# Sourced by place.tcl after global placement and before the scan stitch, so
# that the spare flops join the chains. Every spare is placed on a legal site
# and fixed before any later placement or repair round.

set dbu      [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]
set core_x0  [$core_box xMin]
set core_y0  [$core_box yMin]
set core_x1  [$core_box xMax]
set core_y1  [$core_box yMax]

#------------------------------------------------------------------------------
# Free sites
#------------------------------------------------------------------------------

# Each row segment with the intervals that taps, keep-outs and spares hold.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$box yMax]]
}
set rows [lsort -integer -index 0 $rows]

set taken {}
proc take {y x0 x1} {
    global taken
    dict lappend taken $y [list $x0 $x1]
}
foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach entry $::rows {
        lassign $entry y rx0 rx1 orient ry1
        if {$y >= [$box yMin] && $y < [$box yMax]} { take $y [$box xMin] [$box xMax] }
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach entry $rows {
        lassign $entry y rx0 rx1 orient ry1
        if {$ry1 > [$box yMin] && $y < [$box yMax]} { take $y [$box xMin] [$box xMax] }
    }
}

# The free site of width w nearest to (x, y), searched over the rows nearest
# to y first.
proc free_site {x y w} {
    global rows taken site_dbu
    set best {}
    set best_cost 1e30
    foreach entry $rows {
        lassign $entry ry rx0 rx1 orient ry1
        set dy [expr {abs($ry - $y)}]
        if {$dy >= $best_cost} continue
        set held [expr {[dict exists $taken $ry] ? [lsort -integer -index 0 [dict get $taken $ry]] : {}}]
        # Gaps between the held intervals, inside the row segment
        set start $rx0
        foreach interval [concat $held [list [list $rx1 $rx1]]] {
            lassign $interval h0 h1
            set end [expr {min($h0, $rx1)}]
            if {$end - $start >= $w} {
                set px [expr {min(max($x - $w / 2, $start), $end - $w)}]
                set px [expr {$rx0 + (($px - $rx0 + $site_dbu - 1) / $site_dbu) * $site_dbu}]
                if {$px + $w <= $end} {
                    set cost [expr {$dy + abs($px + $w / 2 - $x)}]
                    if {$cost < $best_cost} {
                        set best_cost $cost
                        set best [list $px $ry $orient]
                    }
                }
            }
            set start [expr {max($start, $h1)}]
        }
    }
    return $best
}

set site_dbu [expr {round($site_width * $dbu)}]

proc place_spare {inst x y} {
    set w [[$inst getMaster] getWidth]
    set site [free_site $x $y $w]
    if {$site eq ""} { error "spares: no free site for [$inst getName] near ($x, $y)" }
    lassign $site px py orient
    $inst setOrient $orient
    $inst setLocation $px $py
    $inst setPlacementStatus PLACED
    take $py $px [expr {$px + $w}]
    return [list [expr {$px + $w / 2}] [expr {$py + [[$inst getMaster] getHeight] / 2}]]
}

#------------------------------------------------------------------------------
# Coverage
#------------------------------------------------------------------------------

# Points along every row, one um apart, stand for the places where a
# standard cell can lie.
set samples {}
set sample_step [expr {round(1.0 * $dbu)}]
foreach entry $rows {
    lassign $entry ry rx0 rx1 orient ry1
    for {set x $rx0} {$x <= $rx1} {incr x $sample_step} { lappend samples [list $x [expr {($ry + $ry1) / 2}]] }
}

# Each sample's distance to the nearest centre of a set, kept as centres are
# added.
proc reset_distances {} {
    global samples distances
    set distances [lmap point $samples { expr {1e30} }]
}
proc add_centre {centre} {
    global samples distances
    lassign $centre cx cy
    set updated {}
    foreach point $samples nearest $distances {
        set d [expr {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy)}]
        lappend updated [expr {min($d, $nearest)}]
    }
    set distances $updated
}
proc farthest {} {
    global samples distances
    set worst_distance -1
    set worst {}
    foreach point $samples nearest $distances {
        if {$nearest > $worst_distance} {
            set worst_distance $nearest
            set worst $point
        }
    }
    list $worst_distance {*}$worst
}

# Macros, their halos and the bank channels have no rows and hold no
# standard cell, so no grid point is put there.
proc on_row {x y} {
    foreach entry $::rows {
        lassign $entry ry rx0 rx1 orient ry1
        if {$y >= $ry && $y < $ry1 && $x >= $rx0 && $x <= $rx1} { return 1 }
    }
    return 0
}

# Centres over the core at the given pitch, on a square grid or, where
# checkered, on every other point, whose Manhattan reach is the pitch itself.
proc grid_centres {pitch checkered} {
    global core_x0 core_y0 core_x1 core_y1 dbu
    set pitch_dbu [expr {round($pitch * $dbu)}]
    set columns [expr {int(ceil(($core_x1 - $core_x0) / double($pitch_dbu)))}]
    set lines   [expr {int(ceil(($core_y1 - $core_y0) / double($pitch_dbu)))}]
    set step_x  [expr {($core_x1 - $core_x0) / double($columns)}]
    set step_y  [expr {($core_y1 - $core_y0) / double($lines)}]
    set centres {}
    for {set line 0} {$line < $lines + $checkered} {incr line} {
        for {set column 0} {$column < $columns + $checkered} {incr column} {
            if {$checkered && ($line + $column) % 2} continue
            set offset [expr {$checkered ? 0.0 : 0.5}]
            set x [expr {round($core_x0 + ($column + $offset) * $step_x)}]
            set y [expr {round($core_y0 + ($line + $offset) * $step_y)}]
            if {![on_row $x $y]} continue
            lappend centres [list $x $y]
        }
    }
    return $centres
}

#------------------------------------------------------------------------------
# Nets
#------------------------------------------------------------------------------

proc net_of_port {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    if {$net eq "NULL"} { error "spares: port $name has no net" }
    return $net
}

# Free-running core clock, and the scan enable that the flops' SE pins share
set clock_net [net_of_port clk]
set enable_net ""
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set enable_net [[$inst findITerm SE] getNet]
    break
}
if {$enable_net eq "" || $enable_net eq "NULL"} { error "spares: no scan enable net found" }

proc make_inst {master_name name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "spares: master $master_name not found" }
    odb::dbInst_create [ord::get_db_block] $master $name
}

# Spare inputs: every input but a flop's clock, scan input and scan enable
proc spare_inputs {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
        if {[$mterm getName] in {CLK SI SE}} continue
        lappend pins $iterm
    }
    return $pins
}

# Ties the inputs to the island's own tie cells, at most spare_tie_loads each.
proc tie_inputs {prefix inputs x y} {
    global spare_tie spare_tie_loads
    set ties {}
    set nets {}
    set count 0
    foreach iterm $inputs {
        if {$count % $spare_tie_loads == 0} {
            set number [llength $ties]
            set tie [make_inst $spare_tie ${prefix}_TIELO_$number]
            place_spare $tie $x $y
            set net [odb::dbNet_create [ord::get_db_block] ${prefix}_tie_$number]
            [$tie findITerm L] connect $net
            lappend ties $tie
            lappend nets $net
        }
        $iterm connect $net
        incr count
    }
    foreach net $nets { $net setDoNotTouch 1 }
    return $ties
}

#------------------------------------------------------------------------------
# Islands
#------------------------------------------------------------------------------

set island_radius [expr {round($spare_island_radius * $dbu)}]
set island_centres [grid_centres $spare_island_pitch 0]

set islands {}
set spare_count 0
proc build_island {number x y} {
    global spare_island_mix spare_island_width clock_net enable_net dbu spare_count
    set prefix [format "spare_i%02d" $number]
    set row_width [expr {round($spare_island_width * $dbu)}]
    set cells {}
    set inputs {}
    set offset 0
    set line 0
    set placed {}
    dict for {master count} $spare_island_mix {
        set short [lindex [split $master _] 0]
        for {set n 0} {$n < $count} {incr n} {
            set inst [make_inst $master ${prefix}_${short}_$n]
            set w [[$inst getMaster] getWidth]
            if {$offset + $w > $row_width} {
                set offset 0
                incr line
            }
            set ty [expr {$y + (($line % 2) ? -1 : 1) * (($line + 1) / 2) * round(0.27 * $dbu)}]
            lappend placed [place_spare $inst [expr {$x - $row_width / 2 + $offset + $w / 2}] $ty]
            incr offset $w
            if {[string match SDFH* $master]} {
                [$inst findITerm CLK] connect $clock_net
                [$inst findITerm SE] connect $enable_net
            }
            lappend inputs {*}[spare_inputs $inst]
            lappend cells $inst
            incr spare_count
        }
    }
    set ties [tie_inputs $prefix $inputs $x $y]
    incr spare_count [llength $ties]
    # Centre of the island's cells
    set sx 0
    set sy 0
    foreach point $placed { incr sx [lindex $point 0]; incr sy [lindex $point 1] }
    list [expr {$sx / [llength $placed]}] [expr {$sy / [llength $placed]}]
}

# Then an island at the worst sample until every sample lies within the
# radius of an island's nearest cell, taken as its centre less half its width
# and a margin for the sampling.
reset_distances
set number 0
foreach centre $island_centres {
    set island [build_island [incr number] {*}$centre]
    lappend islands $island
    add_centre $island
}
set island_reach [expr {$island_radius + round($spare_island_width * $dbu / 2) - round(1.0 * $dbu)}]
for {set round 0} {$round < 20} {incr round} {
    lassign [farthest] distance wx wy
    if {$distance <= $island_reach} break
    set island [build_island [incr number] $wx $wy]
    lappend islands $island
    add_centre $island
}
lassign [farthest] distance wx wy
if {$distance > $island_reach} { error "spares: a site lies [expr {$distance / double($dbu)}] um from every island" }
puts [format "spares: %d islands, farthest site %.1f um from an island centre" [llength $islands] [expr {$distance / double($dbu)}]]

#------------------------------------------------------------------------------
# Buffer grid
#------------------------------------------------------------------------------

# Each island's own small buffer counts as a grid point.
set buffer_points {}
foreach inst [$block getInsts] {
    if {![string match spare_i*_[lindex [split $spare_buffer _] 0]_* [$inst getName]]} continue
    set box [$inst getBBox]
    lappend buffer_points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set buffer_count 0
proc build_buffer {x y} {
    global spare_buffer buffer_count
    set prefix [format "spare_b%03d" [incr buffer_count]]
    set inst [make_inst $spare_buffer ${prefix}_[lindex [split $spare_buffer _] 0]]
    set point [place_spare $inst $x $y]
    tie_inputs $prefix [spare_inputs $inst] $x $y
    return $point
}

# A grid point near an island's buffer is left out. Then a buffer at the
# worst sample until every sample lies within the radius, less a margin for
# the sampling.
set buffer_reach [expr {round($spare_buffer_radius * $dbu) - round(0.6 * $dbu)}]
reset_distances
foreach point $buffer_points { add_centre $point }
foreach centre [grid_centres $spare_buffer_pitch 1] {
    lassign $centre cx cy
    set near 0
    foreach point $buffer_points {
        if {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy) < $buffer_reach / 2} { set near 1 }
    }
    if {$near} continue
    set point [build_buffer $cx $cy]
    lappend buffer_points $point
    add_centre $point
}
set lattice $buffer_count
for {set round 0} {$round < 200} {incr round} {
    lassign [farthest] distance wx wy
    if {$distance <= $buffer_reach} break
    set point [build_buffer $wx $wy]
    lappend buffer_points $point
    add_centre $point
}
lassign [farthest] distance wx wy
if {$distance > $buffer_reach} { error "spares: a site lies [expr {$distance / double($dbu)}] um from every spare buffer" }
puts [format "spares: %d grid buffers (%d on the lattice), farthest site %.1f um from a spare buffer" \
          $buffer_count $lattice [expr {$distance / double($dbu)}]]

# Fixed from here on: no later placement or repair moves a spare, and no
# repair touches a spare gate, buffer or tie. The flops are left to the clock
# tree and the chains.
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    $inst setPlacementStatus FIRM
    if {![string match SDFH* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
}
