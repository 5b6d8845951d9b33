#------------------------------------------------------------------------------
# clock_layers.tcl -- clock wire length by layer in a routed DEF
#------------------------------------------------------------------------------

foreach name {CHECK_DEF CHECK_SDC BUILD PLATFORM_DIR} {
    if {![info exists ::env($name)]} { error "clock_layers: environment variable $name is not set" }
}
foreach name {CHECK_DEF CHECK_SDC} {
    if {![file readable $::env($name)]} { error "clock_layers: cannot read $::env($name)" }
}

source flow/settings.tcl

# Above the leaf level the clock runs on M6 and M7. A trunk wire on another
# layer counts as pin access when it ends within this distance of a pin of its
# net, since the router must step down to reach a buffer's M1 pin.
set trunk_layers {M6 M7}
set pin_access_um 1.0

#------------------------------------------------------------------------------
# Design
#------------------------------------------------------------------------------

foreach lef $lef_files { read_lef $lef }
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set clock_ports {}
set sdc [open $::env(CHECK_SDC)]
foreach line [split [read $sdc] \n] {
    if {[regexp {create_clock\s.*\[get_ports\s+\{?(\w+)\}?\]} $line -> port]} { lappend clock_ports $port }
}
close $sdc
if {![llength $clock_ports]} { error "clock_layers: no create_clock on a port in $::env(CHECK_SDC)" }

#------------------------------------------------------------------------------
# Clock nets
#------------------------------------------------------------------------------

# The tree is followed through buffers, inverters and clock gates. A net that
# drives anything but a buffer or inverter is a leaf net, so the clock gates
# count as sinks of the tree above them.
proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

set kind_of {}
set queue {}
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "clock_layers: clock port $port is not connected" }
    lappend queue [$bterm getNet]
}
while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $kind_of [$net getName]]} continue
    set kind trunk
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        set buffer [expr {[regexp {^(BUF|INV|CKINV|HB)} $master] && $pin eq "A"}]
        if {$buffer || ([string match ICG* $master] && $pin eq "CLK")} {
            set next [output_of $inst]
            if {$next ne "NULL"} { lappend queue $next }
        }
        if {!$buffer} { set kind leaf }
    }
    dict set kind_of [$net getName] $kind
}

#------------------------------------------------------------------------------
# Wire length by layer
#------------------------------------------------------------------------------

proc pin_boxes {net} {
    set boxes {}
    foreach iterm [$net getITerms] { lappend boxes [$iterm getBBox] }
    foreach bterm [$net getBTerms] { lappend boxes [$bterm getBBox] }
    return $boxes
}

proc near_pin {x y boxes reach} {
    foreach box $boxes {
        if {$x >= [$box xMin] - $reach && $x <= [$box xMax] + $reach
            && $y >= [$box yMin] - $reach && $y <= [$box yMax] + $reach} { return 1 }
    }
    return 0
}

set length {}
set layers {}
set unrouted {}
set off_layer {}
set reach [expr {round($pin_access_um * $dbu)}]
dict for {name kind} $kind_of {
    set net  [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend unrouted $name
        continue
    }
    set boxes [expr {$kind eq "trunk" ? [pin_boxes $net] : {}}]
    set paths  [odb::dbWirePathItr]
    set path   [odb::dbWirePath]
    set shape  [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            set rect [$shape cget -shape]
            if {[$rect isVia]} continue
            set layer [[$shape cget -layer] getName]
            set dx    [$rect getDX]
            set dy    [$rect getDY]
            set um    [expr {double(abs($dx - $dy)) / $dbu}]
            set group $kind
            if {$kind eq "trunk" && $layer ni $trunk_layers} {
                set inside [expr {[near_pin [$rect xMin] [$rect yMin] $boxes $reach]
                                  && [near_pin [$rect xMax] [$rect yMax] $boxes $reach]}]
                if {$inside} { set group "pin access" } else { dict set off_layer $name 1 }
            }
            dict set layers $layer 1
            dict set length $group $layer [expr {[dict exists $length $group $layer] ? [dict get $length $group $layer] + $um : $um}]
        }
    }
}

#------------------------------------------------------------------------------
# Table and verdict
#------------------------------------------------------------------------------

set counts [dict create trunk 0 leaf 0]
dict for {name kind} $kind_of { dict incr counts $kind }
set table [list "[dict get $counts trunk] trunk nets and [dict get $counts leaf] leaf nets from [join $clock_ports {, }]"]

set order [lsort -dictionary [dict keys $layers]]
lappend table [format "%-12s %s%9s" "um" [join [lmap layer $order { format %9s $layer }] ""] total]
foreach group {trunk "pin access" leaf} {
    set total 0.0
    set row [lmap layer $order {
        set um [expr {[dict exists $length $group $layer] ? [dict get $length $group $layer] : 0.0}]
        set total [expr {$total + $um}]
        format %9.1f $um
    }]
    lappend table [format "%-12s %s%9.1f" $group [join $row ""] $total]
}
foreach line $table { puts "clock_layers: $line" }

set off 0.0
if {[dict exists $length trunk]} {
    dict for {layer um} [dict get $length trunk] { if {$layer ni $trunk_layers} { set off [expr {$off + $um}] } }
}
set problems {}
if {[llength $unrouted]} {
    lappend problems "[llength $unrouted] clock nets have no wiring: [join [lrange $unrouted 0 4] {, }]"
}
if {[dict size $off_layer]} {
    lappend problems [format "%.1f um of trunk wire off %s on %d nets: %s" $off [join $trunk_layers /] \
        [dict size $off_layer] [join [lrange [dict keys $off_layer] 0 4] {, }]]
}
if {[dict get $counts trunk] == 0} {
    lappend problems "no trunk net found above the leaf level"
}
set verdict [expr {[llength $problems] ? "FAIL" : "PASS"}]
foreach line $problems { puts "clock_layers: $line" }

# Report for the hand-off, with the terms of the table
if {[info exists ::env(CHECK_REPORT)]} {
    set report [open $::env(CHECK_REPORT) w]
    puts $report "Clock wire length by layer in [file tail $::env(CHECK_DEF)], written by checks/clock_layers.tcl\n"
    puts $report "A trunk net drives only clock buffers and inverters, a leaf net drives flops,"
    puts $report "clock gates or macros. Pin access is trunk wire below [join $trunk_layers { and }] that ends"
    puts $report "within $pin_access_um um of a pin of its net. Vias are not counted.\n"
    puts $report [join $table \n]
    puts $report ""
    foreach line $problems { puts $report $line }
    puts $report "Trunks contained on [join $trunk_layers { and }]: $verdict"
    close $report
}

puts "clock_layers: $verdict"
if {$verdict eq "FAIL"} { exit 1 }
