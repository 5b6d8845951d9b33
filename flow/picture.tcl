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
# A small picture shows the placement and the clock, without signal wires.
if {[info exists ::env(PICTURE_PLAIN)]} { lappend options -display_option {Nets/Signal false} }

set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} { set width $::env(PICTURE_WIDTH) }
set picture [file rootname $def].png
if {[info exists ::env(PICTURE_OUT)]} { set picture $::env(PICTURE_OUT) }
save_image -width $width {*}$options $picture
