#------------------------------------------------------------------------------
# pdn.tcl -- power grid from rails to the M9 mesh
#------------------------------------------------------------------------------

source flow/settings.tcl
source flow/checks.tcl
set stage $build/pdn
file mkdir $stage

foreach lib $liberty_files { read_liberty $lib }
read_db $build/scan_swap/scan_swap.odb

#------------------------------------------------------------------------------
# Supplies
#------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

#------------------------------------------------------------------------------
# Core grid
#------------------------------------------------------------------------------

# M6 and M7 carry only the via stacks between M5 and M8, so that their tracks
# stay free for the clock trunks and the bitmap routes.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset

# The bump columns alternate between the rails every half pitch, centred on
# the core with VDD the given offset west of the centre, and each column gets
# two M9 straps. The westmost column, of either rail, sets the offset.
set core_box  [[ord::get_db_block] getCoreArea]
set dbu       [[ord::get_db_block] getDbUnitsPerMicron]
set core_x    [expr {[$core_box xMin] / double($dbu)}]
set centre_x  [expr {([$core_box xMin] + [$core_box xMax]) / 2.0 / $dbu}]
set half      [expr {$bump_pitch / 2}]
set vdd_x     [expr {$centre_x - $vdd_column_offset - $core_x}]
set column    [expr {$vdd_x - floor($vdd_x / $half) * $half}]
if {$column - $pair_gap / 2 < $top_width} { set column [expr {$column + $half}] }
set first     [expr {round(($vdd_x - $column) / $half) % 2 ? "GROUND" : "POWER"}]
foreach side {-1 1} {
    set offset [expr {$column + $side * $pair_gap / 2}]
    add_pdn_stripe -grid core -layer M9 -width $top_width -pitch $bump_pitch -offset $offset \
        -spacing [expr {$half - $top_width}] -starts_with $first
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Stacked cuts at the default pitch break the V6 spacing rule. Eight rows
# keep the M6 landing of each stack 0.614 um tall, under M6's limit of
# 0.64 um, where a stack as wide as the M8 strap would be taller.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 8
# M8 to M9 cuts at the default pitch break the GDS wire rule.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

#------------------------------------------------------------------------------
# Macro grid
#------------------------------------------------------------------------------

# The SRAM supply pins are M4 rails across each macro; the core M5 straps
# cross them and drop vias onto them.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

pdngen -failed_via_report $stage/failed_vias.rpt

#------------------------------------------------------------------------------
# Checks and checkpoint
#------------------------------------------------------------------------------

check_supplies $stage 1

write_db $stage/pdn.odb
write_def $stage/pdn.def
