#------------------------------------------------------------------------------
# route.tcl -- global and detailed routing
#------------------------------------------------------------------------------

source flow/settings.tcl
source flow/checks.tcl
source flow/timing.tcl
set stage $build/route
file mkdir $stage

read_views
read_db $build/cts/cts.odb
set ::clock_tree_built 1
read_modes
source $platform/setRC.tcl
hook_extraction_rules $rc_rules
set_dont_use $dont_use

# Clock nets above the leaves keep to the trunk layers; nets that reach a
# register or macro clock pin route with the signals.
set_routing_layers -signal $signal_layers -clock $trunk_layers
dict for {layers share} $route_adjustment { set_global_routing_layer_adjustment $layers $share }

# The same trunk nets that the clock report counts are held to those layers
# net by net, since the layer range alone let one of them run 14 um on M4.
lassign [clock_levels] trunk leaf
hook_net_layers [get_nets $trunk] $trunk_layers

#------------------------------------------------------------------------------
# Global route and repair
#------------------------------------------------------------------------------

# The router stops on any gcell edge over its capacity. An edge that eats into
# the share kept back by the layer adjustments is only listed in the report,
# which the router writes only when there is one.
proc reserve_edges {file} {
    set edges 0
    if {[file exists $file]} {
        set report [open $file]
        while {[gets $report line] >= 0} { if {[string match "violation type:*" $line]} { incr edges } }
        close $report
    }
    puts "route: $edges gcell edges into the reserve ($file)"
}

file delete $stage/congestion.rpt $stage/congestion_repaired.rpt
global_route -congestion_report_file $stage/congestion.rpt
reserve_edges $stage/congestion.rpt
estimate_parasitics -global_routing
report_scenes $stage/global_route.rpt

repair_limits
repair_timing -setup -setup_margin $setup_margin
if {[llength $hold_buffers]} { unset_dont_use $hold_buffers }
repair_timing -hold -hold_margin $hold_margin
if {[llength $hold_buffers]} { set_dont_use $hold_buffers }
# The low-power build's hold buffers are RVT and its sizes sit closer to the
# slew limit, so the limits are repaired once more behind them.
if {$low_power} { repair_limits }
detailed_placement

# The repaired placement is routed again as a whole, since an incremental
# update kept the overflow of the nets that it left alone.
global_route -congestion_report_file $stage/congestion_repaired.rpt
reserve_edges $stage/congestion_repaired.rpt

estimate_parasitics -global_routing
report_scenes $stage/global_repaired.rpt

#------------------------------------------------------------------------------
# Detailed route
#------------------------------------------------------------------------------

detailed_route -output_drc $stage/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

#------------------------------------------------------------------------------
# Checks, reports and checkpoint
#------------------------------------------------------------------------------

set violations [detailed_route_num_drvs]
puts "route: $violations violations"
if {$violations} { error "route: detailed routing left $violations violations ($stage/drc.rpt)" }
check_placement -verbose
if {[hook_wiring_faults]} { error "route: the wiring has faults" }

write_db $stage/route.odb
write_def $stage/route.def

time_extracted $stage/route.spef
report_scenes $stage/timing.rpt
report_design_area

check_limits $stage/limits.rpt
