#------------------------------------------------------------------------------
# cts.tcl -- clock tree, timing repair and legalization
#------------------------------------------------------------------------------

source flow/settings.tcl
source flow/checks.tcl
source flow/timing.tcl
set stage $build/cts
file mkdir $stage

read_views
read_db $build/place/place.odb
read_modes
source $platform/setRC.tcl
hook_extraction_rules $rc_rules
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $trunk_layers

#------------------------------------------------------------------------------
# Clock tree
#------------------------------------------------------------------------------

# One tree from the root buffer at clk. The macros' clock pins, each behind
# its own gate, are sinks of it like the registers, so that no separate macro
# tree runs ahead of them.
hook_clock_tree $clock_root $clock_buffers $clock_max_skew
report_cts -out_file $stage/cts.rpt

# The w128 derivative's clock pins stand at channel mouths on the south edge,
# about 40 um below the centre band. The tree builder put each root buffer in
# the band, which left 52 ps of slew on the wire up the channel (run r023),
# so each root moves beside its pin and drives that wire itself.
if {$w128} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    foreach port {clk reg_clk} {
        set loads [[$block findNet $port] getITerms]
        if {[llength $loads] != 1} { error "cts: $port drives [llength $loads] pins, not one root buffer" }
        set root [[lindex $loads 0] getInst]
        set box  [[$block findBTerm $port] getBBox]
        set x    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y    [expr {[[$block getCoreArea] yMin] / double($dbu)}]
        place_inst -name [$root getName] -location [list $x $y] -status PLACED
        puts "cts: [$root getName] moved beside $port at ([format %.2f $x], [format %.2f $y])"
    }
    detailed_placement
}

# Port budgets count from the tree's mean arrival, so the constraints are
# read again on the built tree.
set ::clock_tree_built 1
read_modes

estimate_parasitics -placement
report_scenes $stage/tree.rpt

# The low-power build reorders each chain by leaf clock buffer.
if {$scan_reorder} { source flow/scan_order.tcl }

#------------------------------------------------------------------------------
# Timing repair
#------------------------------------------------------------------------------

repair_limits
repair_timing -setup -setup_margin $setup_margin
if {[llength $hold_buffers]} { unset_dont_use $hold_buffers }
repair_timing -hold -hold_margin $hold_margin
if {[llength $hold_buffers]} { set_dont_use $hold_buffers }
detailed_placement
# The timing repair can push a pin over its slew limit, as the low-power
# build's sizes always do; a last pass of limit repair takes that back.
estimate_parasitics -placement
if {$low_power || [limit_violations $stage/limits_repaired.rpt]} {
    repair_limits
    detailed_placement
} else {
    read_modes
}
check_placement -verbose

estimate_parasitics -placement
report_scenes $stage/timing.rpt
report_clock_tree $stage/clock.rpt
report_design_area

write_db $stage/cts.odb
write_def $stage/cts.def

check_limits $stage/limits.rpt
