#------------------------------------------------------------------------------
# handoff.tcl -- abstract and timing view of one corner for integration
#------------------------------------------------------------------------------

source flow/settings.tcl
set stage  $build/handoff
set corner $::env(HANDOFF_CORNER)
file mkdir $stage

# One corner a session, so that each view gets its own corner's delays.
foreach lib [corner_views $corner] { read_liberty $lib }
read_db $build/final/$top.odb
read_spef $build/final/$top.spef

set ::clock_tree_built 1
set ::env(TIMING_VIEW) 1
set ::env(SIGNOFF_MODE) func
read_sdc $func_sdc

write_timing_model -library_name ${top}_$corner -cell_name $top $stage/${top}_$corner.lib

# The abstract is the same at every corner.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $stage/$top.lef
}
