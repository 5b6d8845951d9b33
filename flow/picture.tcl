#------------------------------------------------------------------------------
# picture.tcl -- layout picture of one stage
#------------------------------------------------------------------------------

source flow/settings.tcl
set stage $::env(STAGE)

foreach lef $lef_files { read_lef $lef }
set def $build/$stage/$stage.def
if {[info exists ::env(PICTURE_DEF)]} { set def $::env(PICTURE_DEF) }
read_def $def

# Past the grid, the supply nets would hide the cells.
set options {}
if {$stage ne "pdn"} { set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}} }
save_image -width 1600 {*}$options [file rootname $def].png
