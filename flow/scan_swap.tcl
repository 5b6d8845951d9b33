#------------------------------------------------------------------------------
# scan_swap.tcl -- every flop to its scan twin
#------------------------------------------------------------------------------

source flow/settings.tcl
set stage $build/scan_swap
file mkdir $stage

foreach lib $liberty_files { read_liberty $lib }
read_db $build/floorplan/floorplan.odb
read_sdc $func_sdc
source $platform/setRC.tcl

set db        [ord::get_db]
set block     [ord::get_db_block]
set scan_en   [$block findNet scan_en]

#------------------------------------------------------------------------------
# Flops
#------------------------------------------------------------------------------

# The twin keeps the instance name and the D, CLK and QN nets (both cells have
# QN only), and takes scan_en on SE. SI stays open until the chains are
# stitched after the first placement.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set twin ""
    foreach {plain scan} $scan_flop {
        if {[string match ${plain}* $master]} { set twin [string map [list $plain $scan] $master] }
    }
    if {$twin eq ""} continue

    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets { [$inst findITerm $pin] connect $net }
    [$inst findITerm SE] connect $scan_en
    incr swapped
}
puts "scan_swap: $swapped flops swapped"

# Every flop must now be a scan flop: one without a twin (an asynchronous set
# or reset, a falling edge) stops the flow here.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[string match DFF* $name]} { error "scan_swap: [$inst getName] ($name) has no scan twin" }
}

#------------------------------------------------------------------------------
# Clock gates
#------------------------------------------------------------------------------

# Inferred gates come with SE tied low; they join scan_en like the
# instantiated ones, so that shift clocks every flop.
set tied 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SE]
    set net    [$enable getNet]
    set driver ""
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [[[$iterm getInst] getMaster] getName] }
        }
        if {[llength [$net getBTerms]]} { set driver port }
    }
    if {$driver ne "" && ![string match TIELO* $driver]} continue
    if {$net ne "NULL"} { $enable disconnect }
    $enable connect $scan_en
    incr tied
}
puts "scan_swap: $tied clock gates moved to scan_en"

write_db $stage/scan_swap.odb
write_def $stage/scan_swap.def
