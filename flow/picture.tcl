#------------------------------------------------------------------------------
# picture.tcl -- layout picture of one stage
#------------------------------------------------------------------------------

source flow/settings.tcl
set stage $::env(STAGE)

foreach lef $lef_files { read_lef $lef }
read_def $build/$stage/$stage.def

# Past the grid, the supply nets would hide the cells.
set options {}
if {$stage ne "pdn"} { set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}} }
save_image -width 1600 {*}$options $build/$stage/$stage.png
