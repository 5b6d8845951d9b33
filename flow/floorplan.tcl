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

set tap_area [um2 [$db findMaster $tap_cell]]
set fixed    [expr {$cell_area + $scan_area + $macro_area}]
set core     [expr {$fixed / $utilization}]
set width    [expr {sqrt($core * $aspect_ratio)}]
set height   [expr {$width / $aspect_ratio}]
set taps     [expr {($height / $row_height) * (ceil($width / $tap_distance) + 2)}]
set core     [expr {($fixed + $taps * $tap_area) / $utilization}]

# North macros end within 0.15 um of the core's top when the row count is 5
# modulo 8, because macros sit on the 2.16 um grid common to rows and M4 tracks.
set width  [expr {sqrt($core * $aspect_ratio)}]
set rows   [expr {int(round($width / $aspect_ratio / $row_height))}]
set rows   [expr {$rows - ($rows % 8) + 5}]
set best   ""
foreach candidate [list [expr {$rows - 8}] $rows [expr {$rows + 8}]] {
    set height [expr {$candidate * $row_height}]
    set width  [expr {round($core / $height / $site_width) * $site_width}]
    set miss   [expr {abs($width / $height - $aspect_ratio)}]
    if {$best eq "" || $miss < $best} { lassign [list $miss $candidate] best rows }
}
set height [expr {$rows * $row_height}]
set width  [expr {round($core / $height / $site_width) * $site_width}]

puts "floorplan: cells            [format %9.1f $cell_area] um2"
puts "floorplan: scan growth      [format %9.1f $scan_area] um2 ($flop_count flops)"
puts "floorplan: macros           [format %9.1f $macro_area] um2"
puts "floorplan: taps (estimate)  [format %9.1f [expr {$taps * $tap_area}]] um2"
puts "floorplan: core = ([format %.1f $fixed] + [format %.1f [expr {$taps * $tap_area}]]) / $utilization = [format %.1f $core] um2"
puts "floorplan: core [format %.3f $width] x [format %.3f $height] um ($rows rows), aspect [format %.3f [expr {$width / $height}]]"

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

set state_banks  {}
set bitmap_banks {}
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
        dict set bitmap_banks $bank $inst
    } elseif {[string match *event_queue* $name]} {
        lappend event_queue $inst
    } else {
        error "floorplan: macro $name ($master) has no place in the plan"
    }
}
if {[dict size $state_banks] != 4 || [dict size $bitmap_banks] != 4
    || [llength $event_queue] != 1 || [llength $action_queue] != 1} {
    error "floorplan: expected 4 state, 4 bitmap and 2 queue macros"
}

# Rows (0.27 um) and M4 tracks (0.048 um) meet every 2.16 um.
set macro_grid [expr {8 * $row_height}]
set bank_master  [$db findMaster $state_macro]
set queue_master [$db findMaster $queue_macro]
set bank_width   [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height  [expr {[$bank_master getHeight] / double($dbu)}]
set queue_width  [expr {[$queue_master getWidth] / double($dbu)}]
set queue_height [expr {[$queue_master getHeight] / double($dbu)}]

proc place_on_grid {inst x y orient} {
    global macro_grid site_width
    set x [snap_down $x $site_width]
    set y [snap_down $y $macro_grid]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    puts "floorplan: [format %-44s [$inst getName]] $orient at ([format %.3f $x], [format %.3f $y])"
}

# The queues stand on the east edge with their pins facing the logic: the
# action queue in the south-east corner, the event queue in the north-east.
place_on_grid $action_queue [expr {$x1 - $queue_width}] $y0 R0
place_on_grid $event_queue  [expr {$x1 - $bank_width}]  [expr {$y1 - $bank_height}] R0

# Each pair is a state macro (MY, pins east) facing its bitmap macro (R0, pins
# west) across the channel. Banks 0 and 1 sit on the north edge, 2 and 3 on
# the south edge, with a placeable slot between the two pairs of a row. The
# field is centred in the core west of the action queue.
set pair_width [expr {2 * $bank_width + $bank_channel}]
set row_width  [expr {2 * $pair_width + $bank_slot}]
set field_x    [expr {($x0 + $x1 - $queue_width - $row_width) / 2}]
set north_y    [expr {$y1 - $bank_height}]
set south_y    $y0
foreach bank {0 1 2 3} {
    set x [expr {$field_x + ($bank % 2) * ($pair_width + $bank_slot)}]
    set y [expr {$bank < 2 ? $north_y : $south_y}]
    place_on_grid [dict get $state_banks $bank]  $x $y MY
    place_on_grid [dict get $bitmap_banks $bank] [expr {$x + $bank_width + $bank_channel}] $y R0
}

# The channels' open ends get soft blockages, so that the placer leaves the
# mouths to the bank routes.
foreach bank {0 1 2 3} {
    set state [dict get $state_banks $bank]
    set box   [$state getBBox]
    set left  [expr {[$box xMax] / double($dbu) + $macro_halo}]
    set right [expr {$left + $bank_channel - 2 * $macro_halo}]
    set edge  [expr {($bank < 2 ? [$box yMin] : [$box yMax]) / double($dbu)}]
    create_blockage -soft -region [list $left [expr {$edge - $mouth_depth}] $right [expr {$edge + $mouth_depth}]]
}

#------------------------------------------------------------------------------
# Taps
#------------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

#------------------------------------------------------------------------------
# Pins
#------------------------------------------------------------------------------

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] { lappend names [get_full_name $port] }
    return $names
}

set south_field [expr {[snap_down $field_x 1.0] - 1.0}]
set slot_left   [expr {$field_x + $pair_width + $macro_halo}]
set slot_right  [expr {$field_x + $pair_width + $bank_slot - $macro_halo}]

set_io_pin_constraint -region left:*   -pin_names [port_names {hdr_* cmd_*}]
set_io_pin_constraint -region right:*  -pin_names [port_names {verdict_* action_* event_*}]
set_io_pin_constraint -region top:*    -pin_names [port_names {scan_* test_mode}]
set_io_pin_constraint -region bottom:[format %.2f $x0]-[format %.2f $south_field] \
    -pin_names [port_names {reg_* rst_n reg_clk reg_rst_n}]
set_io_pin_constraint -region bottom:[format %.2f $slot_left]-[format %.2f $slot_right] \
    -pin_names [port_names clk]
place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers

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
