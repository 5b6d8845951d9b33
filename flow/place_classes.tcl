#------------------------------------------------------------------------------
# place_classes.tcl -- worst path of each class on the placed design
#------------------------------------------------------------------------------

source flow/settings.tcl
source flow/timing.tcl
source flow/classes.tcl
set out $build/place/classes.rpt

read_views
read_db $build/place/place.odb
set plain_constraints 1
read_modes
source $platform/setRC.tcl
estimate_parasitics -placement

# Setup at SS aged with ideal clocks, as placement judges it; hold waits for
# the clock tree.
set table [open $out w]
puts $table [format "%-17s %9s  %s" class setup_ss "worst setup path at SS, func, placed"]
dict for {class selection} [timing_classes] {
    lassign [worst_path max func_ss {*}$selection] setup start end
    puts $table [format "%-17s %9s  %s -> %s" $class $setup $start $end]
}
close $table
puts "place_classes: written to $out"
