#------------------------------------------------------------------------------
# slvt_share.tcl -- share of SLVT cells in a netlist or DEF
#------------------------------------------------------------------------------

foreach name {CHECK_DESIGN BUILD PLATFORM_DIR} {
    if {![info exists ::env($name)]} { error "slvt_share: environment variable $name is not set" }
}
set design $::env(CHECK_DESIGN)
if {![file readable $design]} { error "slvt_share: cannot read $design" }

source flow/settings.tcl

set slvt_limit_pct 25.0

#------------------------------------------------------------------------------
# Design
#------------------------------------------------------------------------------

# The SLVT views are read too, so that a design that uses them links.
set slvt_lef [file join $platform lef asap7sc7p5t_28_SL_1x_220121a.lef]
if {![file readable $slvt_lef]} { error "slvt_share: cannot read $slvt_lef" }
foreach lef [lsort -unique [concat $lef_files [list $slvt_lef]]] { read_lef $lef }

if {[string match *.def $design]} {
    read_def $design
} else {
    read_verilog $design
    link_design $top
}
set block [ord::get_db_block]

#------------------------------------------------------------------------------
# Count
#------------------------------------------------------------------------------

# Logic cells only: macros, taps, ties, fill and decap have no Vt choice
# that matters here.
set counts {SL 0 L 0 R 0}
set unread {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
        dict set unread [$master getName] 1
        continue
    }
    dict incr counts $vt
}
if {[dict size $unread]} { error "slvt_share: no Vt suffix on [join [dict keys $unread] {, }]" }

set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} { error "slvt_share: $design holds no logic cell" }

foreach {vt label} {SL SLVT L LVT R RVT} {
    puts [format "slvt_share: %-5s %7d cells  %5.1f %%" $label [dict get $counts $vt] \
        [expr {100.0 * [dict get $counts $vt] / $total}]]
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $slvt_limit_pct} {
    puts [format "slvt_share: FAIL (SLVT %.1f %% of %d cells, limit %.1f %%)" $share $total $slvt_limit_pct]
    exit 1
}
puts [format "slvt_share: PASS (SLVT %.1f %% of %d cells, limit %.1f %%)" $share $total $slvt_limit_pct]
