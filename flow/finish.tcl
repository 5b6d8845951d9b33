#------------------------------------------------------------------------------
# finish.tcl -- fill, final views and routed timing
#------------------------------------------------------------------------------

source flow/settings.tcl
source flow/checks.tcl
source flow/timing.tcl
set plain_constraints 1
set stage $build/final
file mkdir $stage

read_views
read_db $build/eco/eco.odb
set ::clock_tree_built 1
read_modes
source $platform/setRC.tcl
dict for {layer ohms} $top_layer_rc { set_layer_rc -layer $layer -resistance $ohms }
hook_extraction_rules $rc_rules

#------------------------------------------------------------------------------
# Fill
#------------------------------------------------------------------------------

# Plain fillers only: decap cells put in after routing can break spacing to
# the wires, and static drop does not need them.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies $stage

drt::check_drc -output_file $stage/drc.rpt
set markers 0
set report [open $stage/drc.rpt]
while {[gets $report line] >= 0} { if {[string match violation* $line]} { incr markers } }
close $report
puts "finish: $markers routing rule violations"
if {$markers} { error "finish: the routed layout breaks the routing rules ($stage/drc.rpt)" }
if {[hook_wiring_faults]} { error "finish: the wiring has faults" }

#------------------------------------------------------------------------------
# Final views
#------------------------------------------------------------------------------

# Extraction drops the router's patches, so the views are written first.
# The netlist leaves out the fill and tap cells, which have no logic.
write_db      $stage/$top.odb
write_def     $stage/$top.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $stage/$top.v

#------------------------------------------------------------------------------
# Routed timing and reports
#------------------------------------------------------------------------------

time_extracted $stage/$top.spef
report_scenes $stage/timing.rpt
report_clock_tree $stage/clock.rpt 1
report_checks -path_delay max -scenes func_ss -digits 1 > $stage/setup_path.rpt
report_checks -path_delay min -scenes func_ff -digits 1 > $stage/hold_path.rpt
report_wire_length -summary
report_design_area

foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner func_ss -error_file $stage/$net.ir.rpt
}

check_limits $stage/limits.rpt
