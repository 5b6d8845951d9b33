#------------------------------------------------------------------------------
# floorplan.tcl -- outline, macros, pins and taps
#------------------------------------------------------------------------------

source flow/settings.tcl
set stage $build/floorplan
file mkdir $stage

foreach lef $lef_files { read_lef $lef }
foreach lib $liberty_files { read_liberty $lib }
read_verilog $build/synth/$top.v
link_design $top
read_sdc $func_sdc
source $platform/setRC.tcl
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

proc um2 {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

proc snap_down {value grid} { expr {floor($value / $grid + 1e-6) * $grid} }

#------------------------------------------------------------------------------
# Outline
#------------------------------------------------------------------------------

# Every flop becomes its scan twin after this stage, so the area counts the
# scan flops in place of the plain ones.
set cell_area  0.0
set macro_area 0.0
set scan_area  0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [um2 $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [um2 $master]}]
    foreach {plain scan} $scan_flop {
        if {[string match ${plain}* [$master getName]]} {
            set twin [$db findMaster [string map [list $plain $scan] [$master getName]]]
            set scan_area [expr {$scan_area + [um2 $twin] - [um2 $master]}]
            incr flop_count
        }
    }
}

# The outline is sized for the routed cell area, which the growth factor
# foretells from the synthesized one, so that utilization ends at its target.
set tap_area [um2 [$db findMaster $tap_cell]]
set grown    [expr {($cell_area + $scan_area) * $area_growth}]
set fixed    [expr {$grown + $macro_area}]
set core     [expr {$fixed / $utilization}]
set width    [expr {sqrt($core * $aspect_ratio)}]
set height   [expr {$width / $aspect_ratio}]
set taps     [expr {($height / $row_height) * (ceil($width / $tap_distance) + 2)}]
set core     [expr {($fixed + $taps * $tap_area) / $utilization}]

# North macros end within 0.15 um of the core's top when the row count is 5
# modulo 8, because macros sit on the 2.16 um grid common to rows and M4 tracks.
# The height therefore moves in steps of 2.16 um, the width follows the aspect
# ratio exactly, and the step whose utilization comes nearest the target is
# taken. For the first outline: 2607 um2 of cells and scan flops grown 1.49
# times, 4084 um2 of macros and 94 um2 of taps give 15,512 um2 at 52%; the
# nearest step is 373 rows, 151.1 x 100.7 um, at a foretold 53.0%.
set rows   [expr {int(round(sqrt($core / $aspect_ratio) / $row_height))}]
set rows   [expr {$rows - ($rows % 8) + 5}]
set best   ""
foreach candidate [list [expr {$rows - 8}] $rows [expr {$rows + 8}]] {
    set height [expr {$candidate * $row_height}]
    set width  [expr {round($height * $aspect_ratio / $site_width) * $site_width}]
    set miss   [expr {abs(($fixed + $taps * $tap_area) / ($width * $height) - $utilization)}]
    if {$best eq "" || $miss < $best} { lassign [list $miss $candidate] best rows }
}
set height [expr {$rows * $row_height}]
set width  [expr {round($height * $aspect_ratio / $site_width) * $site_width}]
if {[llength $fixed_core]} {
    lassign $fixed_core width height
    set rows [expr {int(round($height / $row_height))}]
    puts "floorplan: core fixed by the build"
}
set foretold [expr {100 * ($fixed + $taps * $tap_area) / ($width * $height)}]

puts "floorplan: cells            [format %9.1f $cell_area] um2"
puts "floorplan: scan growth      [format %9.1f $scan_area] um2 ($flop_count flops)"
puts "floorplan: routed (x $area_growth) [format %9.1f $grown] um2"
puts "floorplan: macros           [format %9.1f $macro_area] um2"
puts "floorplan: taps (estimate)  [format %9.1f [expr {$taps * $tap_area}]] um2"
puts "floorplan: core = ([format %.1f $fixed] + [format %.1f [expr {$taps * $tap_area}]]) / $utilization = [format %.1f $core] um2"
puts "floorplan: core [format %.3f $width] x [format %.3f $height] um ($rows rows),\
      aspect [format %.4f [expr {$width / $height}]], utilization [format %.1f $foretold]%"

set x0 $core_margin
set y0 $core_margin
set x1 [expr {$x0 + $width}]
set y1 [expr {$y0 + $height}]
initialize_floorplan -site $site \
    -die_area  [list 0 0 [expr {$x1 + $core_margin}] [expr {$y1 + $core_margin}]] \
    -core_area [list $x0 $y0 $x1 $y1]
source $platform/openRoad/make_tracks.tcl

#------------------------------------------------------------------------------
# Macros
#------------------------------------------------------------------------------

# A bank of the w128 derivative holds two bitmap macros, its low part (bits
# 63 to 0) and its high part, which the wrapper names by part.
set state_banks  {}
set bitmap_banks {}
set bitmap_parts {}
set event_queue  {}
set action_queue {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name   [$inst getName]
    if {$master eq $queue_macro} {
        lappend action_queue $inst
    } elseif {$master ne $state_macro} {
        continue
    } elseif {[string match *state_bank* $name] && [regexp {\[(\d)\\?\]} $name -> bank]} {
        dict set state_banks $bank $inst
    } elseif {[string match *bitmap_bank* $name] && [regexp {\[(\d)\\?\]} $name -> bank]} {
        set part [expr {[regexp {g_part\\?\[(\d)\\?\]} $name -> part] ? $part : 0}]
        dict set bitmap_parts $bank $part $inst
        if {$part == 0} { dict set bitmap_banks $bank $inst }
    } elseif {[string match *event_queue* $name]} {
        lappend event_queue $inst
    } else {
        error "floorplan: macro $name ($master) has no place in the plan"
    }
}
set parts [expr {$w128 ? 2 : 1}]
dict for {bank found} $bitmap_parts {
    if {[dict size $found] != $parts} { error "floorplan: bank $bank has [dict size $found] bitmap macros, expected $parts" }
}
if {[dict size $state_banks] != 4 || [dict size $bitmap_banks] != 4
    || [llength $event_queue] != 1 || [llength $action_queue] != 1} {
    error "floorplan: expected 4 state banks, 4 bitmap banks and 2 queue macros"
}

# Rows (0.27 um) and M4 tracks (0.048 um) meet every 2.16 um.
set macro_grid [expr {8 * $row_height}]
set bank_master  [$db findMaster $state_macro]
set queue_master [$db findMaster $queue_macro]
set bank_width   [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height  [expr {[$bank_master getHeight] / double($dbu)}]
set queue_width  [expr {[$queue_master getWidth] / double($dbu)}]
set queue_height [expr {[$queue_master getHeight] / double($dbu)}]

# The macros' pins lie on their west edge, or east once mirrored. A macro is
# moved by up to seven sites, in the given direction, so that an M5 track runs
# 18 nm inside the outer end of its pins: a track at or near the outer end left
# the router with spacing faults against the macro's M4 rails. It returns the
# macro's east edge.
set m5_tracks   [[$block findTrackGrid [[$db getTech] findLayer M5]] getGridX]
set track_first [lindex $m5_tracks 0]
set track_step  [expr {[lindex $m5_tracks 1] - $track_first}]

proc pin_edge {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        return [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] xMin]
    }
}

proc place_on_grid {inst x y orient {way 1}} {
    global macro_grid site_width dbu track_first track_step pin_inset
    set master [$inst getMaster]
    set inset  [expr {round($pin_inset * $dbu)}]
    set target [expr {[pin_edge $master] + $inset}]
    if {$orient eq "MY"} { set target [expr {[$master getWidth] - $target}] }
    set best ""
    foreach step {0 1 2 3 4 5 6 7} {
        set left  [expr {round(([snap_down $x $site_width] + $way * $step * $site_width) * $dbu)}]
        set phase [expr {($left + $target - $track_first) % $track_step}]
        set miss  [expr {min($phase, $track_step - $phase)}]
        if {$best eq "" || $miss < $best} { lassign [list $miss $left] best chosen }
    }
    set x [expr {$chosen / double($dbu)}]
    set y [snap_down $y $macro_grid]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    puts "floorplan: [format %-44s [$inst getName]] $orient at ([format %.3f $x], [format %.3f $y])"
    expr {$x + [$master getWidth] / double($dbu)}
}

if {$portrait} {
    # The derivative's data flow runs north to south. The queues stand on the
    # south edge, the action queue in the south-east corner below the east
    # column and the event queue west of it across a channel that leaves the
    # action queue's pins their way out; both have their pins west.
    set action_x [expr {[place_on_grid $action_queue [expr {$x1 - $queue_width}] $y0 R0 -1] - $queue_width}]
    set event_x  [expr {$action_x - $queue_channel - $bank_width}]
    place_on_grid $event_queue $event_x $y0 R0 -1
    set event_x  [expr {[[$event_queue getBBox] xMin] / double($dbu)}]

    # The pairs stand in two columns, banks 0 and 1 on the west edge and 2 and
    # 3 on the east edge, below the north strip. The two pairs of a column are
    # parted by the slot, into which each channel opens, and the centre band
    # between the columns and the two slots form the cross.
    set north_y [snap_down [expr {$y1 - $north_strip - $bank_height + $macro_grid / 2}] $macro_grid]
    set south_y [snap_down [expr {$north_y - $bank_slot - $bank_height}] $macro_grid]
    foreach {bank y} [list 0 $north_y 1 $south_y] {
        set x [place_on_grid [dict get $state_banks $bank] $x0 $y MY]
        place_on_grid [dict get $bitmap_banks $bank] [expr {$x + $bank_channel}] $y R0
    }
    foreach {bank y} [list 2 $north_y 3 $south_y] {
        set bitmap [dict get $bitmap_banks $bank]
        place_on_grid $bitmap [expr {$x1 - $bank_width}] $y R0 -1
        set x [expr {[[$bitmap getBBox] xMin] / double($dbu) - $bank_channel - $bank_width}]
        place_on_grid [dict get $state_banks $bank] $x $y MY -1
    }
    set band_x0 [expr {[[[dict get $bitmap_banks 0] getBBox] xMax] / double($dbu)}]
    set band_x1 [expr {[[[dict get $state_banks 2] getBBox] xMin] / double($dbu)}]
    set slot_y0 [expr {$south_y + $bank_height}]
    set slot_y1 $north_y
    set cross   [list [expr {($band_x0 + $band_x1) / 2}] [expr {($slot_y0 + $slot_y1) / 2}]]
    puts "floorplan: centre band [format %.1f [expr {$band_x1 - $band_x0}]] um, slot [format %.1f [expr {$slot_y1 - $slot_y0}]] um,\
          north strip [format %.1f [expr {$y1 - $north_y - $bank_height}]] um, south region [format %.1f [expr {$south_y - $y0}]] um,\
          cross at ([format %.1f [lindex $cross 0]], [format %.1f [lindex $cross 1]])"
} elseif {$w128} {
    # The queues stand on the east edge with their pins facing the logic: the
    # action queue in the south-east corner, the event queue in the north-east
    # at the north row's east end.
    place_on_grid $action_queue [expr {$x1 - $queue_width}] $y0 R0 -1
    place_on_grid $event_queue  [expr {$x1 - $bank_width}]  [expr {$y1 - $bank_height}] R0 -1

    # Two macro rows from the west edge, banks 0 and 1 on the north edge and
    # 2 and 3 on the south edge. A row holds six macros, each facing another
    # across one of three channels, and the two bitmap macros of a bank stand
    # back to back: state (MY) | bitmap low (R0), bitmap high (MY) | bitmap
    # high (R0), bitmap low (MY) | state (R0). Every channel opens into the
    # centre band between the rows.
    set north_y  [expr {$y1 - $bank_height}]
    set south_y  $y0
    set channels {}
    foreach {west east y} [list 0 1 $north_y 2 3 $south_y] {
        set row [list \
            [dict get $state_banks $west]      MY $bank_channel \
            [dict get $bitmap_parts $west 0]   R0 $back_gap \
            [dict get $bitmap_parts $west 1]   MY $bank_channel \
            [dict get $bitmap_parts $east 1]   R0 $back_gap \
            [dict get $bitmap_parts $east 0]   MY $bank_channel \
            [dict get $state_banks $east]      R0 0]
        set x $x0
        foreach {inst orient space} $row {
            set x [expr {[place_on_grid $inst $x $y $orient] + $space}]
        }
        set side [expr {$y == $south_y ? "north" : "south"}]
        foreach {first second} {0 3 6 9 12 15} {
            lappend channels [list [lindex $row $first] [lindex $row $second] $side]
        }
        set row_end([expr {$y == $south_y ? "south" : "north"}]) $x
    }
    set band_y0 [expr {$south_y + $bank_height}]
    set band_y1 [expr {[[[dict get $state_banks 0] getBBox] yMin] / double($dbu)}]

    # The action queue's data pins lie on its west edge below the top of the
    # south row, so each of its nets climbs the gap between them on a vertical
    # track. The gap must hold them all on M3, M5 and M7 less the router's
    # reserve, and never less than release 1.0's.
    set queue_nets 0
    foreach iterm [$action_queue getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} { incr queue_nets }
    }
    set tracks_per_um 0.0
    foreach {layer reserve} {M3 0.25 M5 0.10 M7 0.10} {
        set grid  [[$block findTrackGrid [[$db getTech] findLayer $layer]] getGridX]
        set pitch [expr {([lindex $grid 1] - [lindex $grid 0]) / double($dbu)}]
        set tracks_per_um [expr {$tracks_per_um + (1 - $reserve) / $pitch}]
    }
    set gap_needed [expr {max($queue_gap_min, $queue_nets / $tracks_per_um)}]
    set queue_gap  [expr {[[$action_queue getBBox] xMin] / double($dbu) - $row_end(south)}]
    puts "floorplan: rows [format %.1f [expr {$row_end(south) - $x0}]] um, centre band [format %.1f [expr {$band_y1 - $band_y0}]] um,\
          north-east gap [format %.1f [expr {[[$event_queue getBBox] xMin] / double($dbu) - $row_end(north)}]] um"
    puts "floorplan: action queue gap [format %.1f $queue_gap] um, needed [format %.1f $gap_needed] um\
          ($queue_nets nets, [format %.1f $tracks_per_um] vertical tracks per um)"
    if {$queue_gap < $gap_needed} { error "floorplan: the gap between the south row and the action queue is too narrow" }
} else {
    # The queues stand on the east edge with their pins facing the logic: the
    # action queue in the south-east corner, the event queue in the north-east.
    place_on_grid $action_queue [expr {$x1 - $queue_width}] $y0 R0 -1
    place_on_grid $event_queue  [expr {$x1 - $bank_width}]  [expr {$y1 - $bank_height}] R0 -1

    # Each pair is a state macro (MY, pins east) facing its bitmap macro (R0, pins
    # west) across the channel. Banks 0 and 1 sit on the north edge, 2 and 3 on
    # the south edge, with a placeable slot between the two pairs of a row. The
    # field starts east of the west strip, which is left to intake and decode
    # beside the header and command pins; what is left of the width lies between
    # the field and the queues.
    set field_x    [expr {$x0 + $west_strip}]
    set north_y    [expr {$y1 - $bank_height}]
    set south_y    $y0
    foreach row {{0 1} {2 3}} {
        set x $field_x
        foreach bank $row {
            set y [expr {$bank < 2 ? $north_y : $south_y}]
            set x [place_on_grid [dict get $state_banks $bank] $x $y MY]
            set x [place_on_grid [dict get $bitmap_banks $bank] [expr {$x + $bank_channel}] $y R0]
            set x [expr {$x + $bank_slot}]
        }
    }
    set field_end [expr {$x - $bank_slot}]
    set east_gap  [expr {[[$action_queue getBBox] xMin] / double($dbu) - $field_end}]
    puts "floorplan: west strip [format %.1f $west_strip] um, field [format %.1f [expr {$field_end - $field_x}]] um,\
          east gap [format %.1f $east_gap] um, queue [format %.1f $queue_width] um"
    if {$east_gap < 2 * $macro_halo} { error "floorplan: no room between the bank field and the action queue" }
}

# The channels' open ends get blockages, so that the placement leaves the
# mouths to the bank routes. In the portrait derivative each channel opens
# into its column's slot, and in the w128 derivative into the centre band.
if {$w128} {
    foreach channel $channels {
        lassign $channel west east side
        set left  [expr {[[$west getBBox] xMax] / double($dbu) + $macro_halo}]
        set right [expr {[[$east getBBox] xMin] / double($dbu) - $macro_halo}]
        set edge  [expr {($side eq "south" ? [[$west getBBox] yMin] : [[$west getBBox] yMax]) / double($dbu)}]
        create_blockage -region [list $left [expr {$edge - $mouth_depth}] $right [expr {$edge + $mouth_depth}]]
    }
}
foreach bank [expr {$w128 ? {} : {0 1 2 3}}] {
    set state  [[dict get $state_banks $bank] getBBox]
    set bitmap [[dict get $bitmap_banks $bank] getBBox]
    set left   [expr {[$state xMax] / double($dbu) + $macro_halo}]
    set right  [expr {[$bitmap xMin] / double($dbu) - $macro_halo}]
    if {$portrait} {
        set edge [expr {($bank % 2 == 0 ? [$state yMin] : [$state yMax]) / double($dbu)}]
    } else {
        set edge [expr {($bank < 2 ? [$state yMin] : [$state yMax]) / double($dbu)}]
    }
    create_blockage -region [list $left [expr {$edge - $mouth_depth}] $right [expr {$edge + $mouth_depth}]]
}

#------------------------------------------------------------------------------
# Taps
#------------------------------------------------------------------------------

# Row pieces too short for a tap, as in the gap between the south-east bitmap
# macro and the action queue, are dropped and left to the routes.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# A fixed cell may not stand under a placement blockage. The w128
# derivative's channels hold rows, and the part of a channel row that a mouth
# keep-out covers goes with its end caps and taps, so that the mouth stays
# free for the bank routes.
set dropped 0
foreach blockage [$block getBlockages] {
    if {[$blockage getInstance] ne "NULL"} continue
    set keepout [$blockage getBBox]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] < [$keepout xMin] || [$box xMax] > [$keepout xMax]
            || [$box yMax] <= [$keepout yMin] || [$box yMin] >= [$keepout yMax]} continue
        foreach inst [$block getInsts] {
            set cell [$inst getBBox]
            if {[$cell yMin] == [$box yMin] && [$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax]} {
                odb::dbInst_destroy $inst
            }
        }
        odb::dbRow_destroy $row
        incr dropped
    }
}
if {$dropped} { puts "floorplan: $dropped channel rows under mouth keep-outs dropped" }

# Where the tap
# pattern puts a tap of a row that runs through a mouth keep-out under it, the
# tap moves along its row to the keep-out's nearer side, by at most half the
# keep-out's width. This happens only in the w128 derivative's band.
set site_dbu [expr {round($site_width * $dbu)}]
foreach blockage [$block getBlockages] {
    if {[$blockage getInstance] ne "NULL"} continue
    set keepout [$blockage getBBox]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
        set cell [$inst getBBox]
        if {[$cell xMax] <= [$keepout xMin] || [$cell xMin] >= [$keepout xMax]
            || [$cell yMax] <= [$keepout yMin] || [$cell yMin] >= [$keepout yMax]} continue
        set row_span {}
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box yMin] == [$cell yMin] && [$box xMin] <= [$cell xMin] && [$box xMax] >= [$cell xMax]} {
                set row_span [list [$box xMin] [$box xMax]]
            }
        }
        lassign $row_span row_x0 row_x1
        if {$row_x0 eq "" || $row_x0 >= [$keepout xMin] || $row_x1 <= [$keepout xMax]} {
            error "floorplan: tap [$inst getName] under a keep-out at a row end"
        }
        set west [expr {$row_x0 + (([$keepout xMin] - [$cell dx] - $row_x0) / $site_dbu) * $site_dbu}]
        set east [expr {$row_x0 + (([$keepout xMax] - $row_x0 + $site_dbu - 1) / $site_dbu) * $site_dbu}]
        set x    [expr {[$cell xMin] - $west <= $east - [$cell xMin] ? $west : $east}]
        puts "floorplan: [$inst getName] moved [format %.3f [expr {($x - [$cell xMin]) / double($dbu)}]] um out of a keep-out"
        $inst setPlacementStatus PLACED
        $inst setLocation $x [$cell yMin]
        $inst setPlacementStatus FIRM
    }
}

#------------------------------------------------------------------------------
# Pins
#------------------------------------------------------------------------------

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] { lappend names [get_full_name $port] }
    return $names
}

# The derivative's pins stand on the edges that face their logic, each bus in
# bit order along its edge, spread evenly over the spans that no macro stands
# behind and on the edge's two layers in turn. The spans and slot use are
# derived in the specification.
proc edge_ports {bases} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {![regexp {^([a-z_]+)(?:\[(\d+)\])?$} $name -> base bit]} { error "floorplan: port $name not read" }
        set rank [lsearch -exact $bases $base]
        if {$rank < 0} continue
        lappend ports [list $rank [expr {$bit eq "" ? 0 : $bit}] $name]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $ports]] { lindex $entry 2 }
}

proc place_edge {edge bases spans layers} {
    place_ports $edge [edge_ports $bases] $spans $layers
}

proc place_ports {edge ports spans layers} {
    global block db
    set total 0.0
    foreach span $spans { set total [expr {$total + [lindex $span 1] - [lindex $span 0]}] }
    set step  [expr {$total / [llength $ports]}]
    set die   [$block getDieArea]
    set dbu   [$block getDbUnitsPerMicron]
    set index 0
    foreach name $ports {
        set along [expr {($index + 0.5) * $step}]
        foreach span $spans {
            lassign $span from to
            if {$along <= $to - $from} break
            set along [expr {$along - ($to - $from)}]
        }
        set along [expr {$from + $along}]
        set layer [lindex $layers [expr {$index % 2}]]
        set grid  [$block findTrackGrid [[$db getTech] findLayer $layer]]
        set tracks [expr {$edge in {north south} ? [$grid getGridX] : [$grid getGridY]}]
        set nearest [lindex $tracks 0]
        foreach track $tracks {
            if {abs($track - $along * $dbu) < abs($nearest - $along * $dbu)} { set nearest $track }
        }
        set along [expr {$nearest / double($dbu)}]
        switch $edge {
            north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
            south { set location [list $along 0] }
            west  { set location [list 0 $along] }
            east  { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
    puts "floorplan: $edge edge, [llength $ports] pins over [format %.1f $total] um,\
          one every [format %.3f $step] um on [join $layers { and }]"
}

if {$portrait} {
    # clk enters at the west slot, on the trunk layer, and its trunk runs
    # through the slot to the tree's first branch near the cross's centre.
    place_pin -pin_name clk -layer M6 -location [list 0 [lindex $cross 1]] -force_to_die_boundary

    set event_x1 [expr {[[$event_queue getBBox] xMax] / double($dbu)}]
    place_edge north {hdr_valid hdr_port hdr_buf_tag hdr_crc_ok hdr_data cmd_valid cmd_ready cmd_opcode cmd_port
                      cmd_exchange_id} [list [list [expr {$x0 + $pin_margin}] [expr {$x1 - $pin_margin}]]] $pin_ver_layers
    place_edge south {verdict_valid verdict_code verdict_reason verdict_port verdict_buf_tag event_valid event_ready
                      event_data action_valid action_ready action_data} \
        [list [list [expr {$x0 + $pin_margin}] [expr {$event_x - $macro_halo}]] \
              [list [expr {$event_x1 + $macro_halo}] [expr {$action_x - $macro_halo}]]] $pin_ver_layers
    place_edge west {reg_clk reg_rst_n reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata rst_n} \
        [list [list [expr {$y0 + $pin_margin}] [expr {$south_y - $macro_halo}]]] $pin_hor_layers
    place_edge east {scan_en test_mode scan_in scan_out} \
        [list [list [expr {$slot_y0 + $macro_halo}] [expr {$slot_y1 - $macro_halo}]]] $pin_hor_layers
} elseif {$w128} {
    # clk enters at the south mouth of the south row's middle channel, on the
    # trunk layer, so that the root buffer stands beside it and the trunk runs
    # up the channel to the centre band.
    lassign [lindex $channels 4] west east
    set middle [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2.0 / $dbu}]
    place_pin -pin_name clk -layer M7 -location [list $middle 0] -force_to_die_boundary

    # The register port's pins stand at the south mouth of the row's west
    # channel, below its logic at the west end of the centre band.
    lassign [lindex $channels 3] west east
    place_edge south {reg_clk reg_rst_n reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata rst_n} \
        [list [list [expr {[[$west getBBox] xMax] / double($dbu) + $macro_halo}] \
                    [expr {[[$east getBBox] xMin] / double($dbu) - $macro_halo}]]] $pin_ver_layers

    # Headers and commands enter beside the centre band, between the rows.
    place_edge west {hdr_valid hdr_port hdr_buf_tag hdr_crc_ok hdr_data cmd_valid cmd_ready cmd_opcode cmd_port
                     cmd_exchange_id} [list [list [expr {$band_y0 + $macro_halo}] [expr {$band_y1 - $macro_halo}]]] $pin_hor_layers

    # Actions, verdicts and events leave along the whole east edge, behind the
    # queues too, on layers that pass over the queues' M1 to M4 obstruction.
    # The action data stand behind the action queue and the event data behind
    # the event queue, so that the handshakes and verdicts take the middle,
    # nearest the builder: action_ready behind the queue lost 47 ps at the
    # first placement (run r023).
    place_edge east {action_data action_valid action_ready verdict_valid verdict_code verdict_reason verdict_port
                     verdict_buf_tag event_valid event_ready event_data} \
        [list [list [expr {$y0 + $pin_margin}] [expr {$y1 - $pin_margin}]]] $pin_hor_layers

    # Each chain's two ports stand side by side, in chain order west to east,
    # as the chains are cut by x.
    set scan_ports {scan_en test_mode}
    for {set chain 0} {$chain < $scan_chains} {incr chain} { lappend scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]" }
    place_ports north $scan_ports [list [list [expr {$x0 + $pin_margin}] [expr {$x1 - $pin_margin}]]] $pin_ver_layers
} else {
    # clk takes the middle of the south slot, where the root buffer follows it,
    # on M7 so that the trunk starts on its own layers.
    set slot_middle [expr {([[[dict get $bitmap_banks 2] getBBox] xMax] + [[[dict get $state_banks 3] getBBox] xMin]) / 2.0 / $dbu}]
    place_pin -pin_name clk -layer M7 -location [list $slot_middle 0] -force_to_die_boundary

    set south_field [expr {[snap_down $field_x 1.0] - 1.0}]
    set_io_pin_constraint -region left:*   -pin_names [port_names {hdr_* cmd_*}]
    set_io_pin_constraint -region right:*  -pin_names [port_names {verdict_* action_* event_*}]
    set_io_pin_constraint -region top:*    -pin_names [port_names {scan_* test_mode}]
    set_io_pin_constraint -region bottom:[format %.2f $x0]-[format %.2f $south_field] \
        -pin_names [port_names {reg_* rst_n reg_clk reg_rst_n}]
    place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers
}

# A speed grade takes every signal pin of release 1.0's floorplan as it
# stands, shape, layer and status, so that it drops into the same slot. The
# pin placer would otherwise order the pins by the grade's own netlist.
proc copy_pins {def} {
    set block [ord::get_db_block]
    set tech  [[ord::get_db] getTech]
    set scale [expr {[$block getDbUnitsPerMicron] / 1000.0}]
    set file  [open $def]
    set text  [read $file]
    close $file
    if {![regexp {UNITS DISTANCE MICRONS 1000 ;} $text]} { error "floorplan: $def is not in units of 1 nm" }
    if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins]} { error "floorplan: $def has no PINS" }
    set copied 0
    foreach entry [regexp -all -inline {\n    - [^;]*;} $pins] {
        if {[string match {*USE POWER*} $entry] || [string match {*USE GROUND*} $entry]} continue
        if {![regexp {^\s*- (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;$} \
                 $entry -> name layer x1 y1 x2 y2 status x y]} {
            error "floorplan: pin entry not read: [string trim $entry]"
        }
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { error "floorplan: no port $name for the pin of $def" }
        foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] \
            [expr {round(($x + $x1) * $scale)}] [expr {round(($y + $y1) * $scale)}] \
            [expr {round(($x + $x2) * $scale)}] [expr {round(($y + $y2) * $scale)}]
        # The database keeps a fixed pin as FIRM, which it writes as FIXED.
        $bpin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : $status}]
        incr copied
    }
    if {$copied != [llength [$block getBTerms]]} {
        error "floorplan: $copied pins copied for [llength [$block getBTerms]] ports"
    }
    puts "floorplan: $copied pins copied from $def"
}

if {$pin_source ne ""} { copy_pins $pin_source }

#------------------------------------------------------------------------------
# Checks and checkpoint
#------------------------------------------------------------------------------

set core_box   [$block getCoreArea]
set core_um2   [expr {double([$core_box dx]) * [$core_box dy] / $dbu / $dbu}]
set tap_um2    0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} { set tap_um2 [expr {$tap_um2 + [um2 [$inst getMaster]]}] }
}
puts "floorplan: taps [format %.1f $tap_um2] um2, utilization [format %.1f [expr {100 * ($fixed + $tap_um2) / $core_um2}]]%"

# Macros must sit on the site and row grid, inside the core and apart.
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu  [expr {round($row_height * $dbu)}]
set placed   {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {([$box xMin] - [$core_box xMin]) % $site_dbu || ([$box yMin] - [$core_box yMin]) % $row_dbu} {
        error "floorplan: [$inst getName] is off the placement grid"
    }
    if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin]
        || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
        error "floorplan: [$inst getName] leaves the core"
    }
    foreach other $placed {
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax]
            && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            error "floorplan: [$inst getName] overlaps [$other getName]"
        }
    }
    lappend placed $inst
}

write_db $stage/floorplan.odb
write_def $stage/floorplan.def
