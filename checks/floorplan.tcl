#------------------------------------------------------------------------------
# floorplan.tcl -- placed design against the floorplan and scan targets
#------------------------------------------------------------------------------

foreach name {CHECK_DEF CHECK_CHAINS CHECK_SDC BUILD PLATFORM_DIR} {
    if {![info exists ::env($name)]} { error "floorplan: environment variable $name is not set" }
}
foreach name {CHECK_DEF CHECK_CHAINS CHECK_SDC} {
    if {![file readable $::env($name)]} { error "floorplan: cannot read $::env($name)" }
}

source flow/settings.tcl

#------------------------------------------------------------------------------
# Limits
#------------------------------------------------------------------------------

set aspect_tolerance  0.01
set halo_um           2.0
set channel_min_um    18.0
set row_min_um        14.0
set chain_max_flops   500
set top_signal_layer  7


#------------------------------------------------------------------------------
# Outlines
#------------------------------------------------------------------------------

# Core and die are judged for the variants in held. Utilization is reported,
# not judged, for those in reported, which keep release 1.0's outline (fixed
# at RTL freeze by its 52% utilization) with other cells.

# Each table also gives its macros by role with their orientation, and its
# bank channels as the two roles that face each other across each, west to
# east. A bitmap macro's role carries its part (low or high) where a bank has
# two.
set bank_pairs {
    macros {
        state0 MY  bitmap0 R0  state1 MY  bitmap1 R0  state2 MY  bitmap2 R0  state3 MY  bitmap3 R0
        event_queue R0  action_queue R0
    }
    channels {{state0 bitmap0} {state1 bitmap1} {state2 bitmap2} {state3 bitmap3}}
}

# Releases 1.0 and 1.1, 1.0 GHz grade, low-power build, spare base, ECO 2
dict set outlines landscape {
    label        "release 1.0's"
    aspect       {east-west 1.5}
    core         {151.092 100.710}
    die          {155.412 105.030}
    held         {low_power spare}
    utilization  {48.0 56.0}
    reported     {low_power spare}
    pins {
        hdr_*      west
        cmd_*      west
        verdict_*  east
        action_*   east
        event_*    east
        reg_*      south
        clk        south
        rst_n      south
        scan_*     north
        test_mode  north
    }
}
dict set outlines landscape [dict merge [dict get $outlines landscape] $bank_pairs]

# Portrait derivative, release 1.5
dict set outlines portrait {
    label        "release 1.5's"
    aspect       {north-south 1.5}
    core         {100.656 151.200}
    die          {104.976 155.520}
    held         {*}
    utilization  {48.0 56.0}
    reported     {}
    pins {
        hdr_*      north
        cmd_*      north
        verdict_*  south
        action_*   south
        event_*    south
        reg_*      west
        clk        west
        rst_n      west
        scan_*     east
        test_mode  east
    }
}
dict set outlines portrait [dict merge [dict get $outlines portrait] $bank_pairs]

# Derivative with a 128-frame window, release 1.6: two rows of six macros,
# each bank's two bitmap macros back to back
dict set outlines w128 {
    label        "release 1.6's"
    aspect       {east-west 1.5}
    core         {164.052 109.350}
    die          {168.372 113.670}
    held         {*}
    utilization  {48.0 56.0}
    reported     {}
    pins {
        hdr_*      west
        cmd_*      west
        verdict_*  east
        action_*   east
        event_*    east
        reg_*      south
        clk        south
        rst_n      south
        scan_*     north
        test_mode  north
    }
    macros {
        state0 MY  bitmap0_low R0  bitmap0_high MY  bitmap1_high R0  bitmap1_low MY  state1 R0
        state2 MY  bitmap2_low R0  bitmap2_high MY  bitmap3_high R0  bitmap3_low MY  state3 R0
        event_queue R0  action_queue R0
    }
    channels {
        {state0 bitmap0_low} {bitmap0_high bitmap1_high} {bitmap1_low state1}
        {state2 bitmap2_low} {bitmap2_high bitmap3_high} {bitmap3_low state3}
    }
}

# Table of the variant, or the one that CHECK_OUTLINE names
set outline [expr {$variant in {portrait w128} ? $variant : "landscape"}]
if {[info exists ::env(CHECK_OUTLINE)]} { set outline $::env(CHECK_OUTLINE) }
if {![dict exists $outlines $outline]} { error "floorplan: no outline table $outline" }
set table [dict get $outlines $outline]

#------------------------------------------------------------------------------
# Design
#------------------------------------------------------------------------------

foreach lef $lef_files { read_lef $lef }
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set failures 0
proc judge {item value limit pass} {
    global failures
    set verdict [expr {$pass ? "PASS" : "FAIL"}]
    if {!$pass} { incr failures }
    puts [format "floorplan: %-34s %-30s %-20s %s" $item $value $limit $verdict]
}

proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

proc overlaps {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
          && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc box {rect} { list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] }

proc listed {variant patterns} {
    foreach pattern $patterns { if {[string match $pattern $variant]} { return 1 } }
    return 0
}

#------------------------------------------------------------------------------
# Outline and utilization
#------------------------------------------------------------------------------

puts [format "floorplan: %-34s %s" "outline table" "$outline (variant $variant)"]

set rectangle [[$block getDieAreaPolygon] isRect]
judge "outline" [expr {$rectangle ? "rectangle" : "polygon"}] "rectangle" $rectangle

lassign [dict get $table aspect] direction aspect_target
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set die_width   [um [$die dx]]
set die_height  [um [$die dy]]
if {$direction eq "north-south"} {
    set aspect     [expr {$core_height / $core_width}]
    set die_aspect [expr {$die_height / $die_width}]
} else {
    set aspect     [expr {$core_width / $core_height}]
    set die_aspect [expr {$die_width / $die_height}]
}
set low  [expr {$aspect_target * (1 - $aspect_tolerance)}]
set high [expr {$aspect_target * (1 + $aspect_tolerance)}]
judge "core aspect ($direction)" \
    [format "%.4f (%.3f x %.3f um)" $aspect $core_width $core_height] \
    [format "%.3f to %.3f" $low $high] [expr {$aspect >= $low && $aspect <= $high}]
puts [format "floorplan: %-34s %.4f (%.3f x %.3f um)" "die aspect" $die_aspect $die_width $die_height]

set label [dict get $table label]
if {[listed $variant [dict get $table held]]} {
    lassign [dict get $table core] width height
    judge "core ($label)" [format "%.3f x %.3f um" $core_width $core_height] \
        [format "%.3f x %.3f um" $width $height] \
        [expr {abs($core_width - $width) < 0.001 && abs($core_height - $height) < 0.001}]
    lassign [dict get $table die] width height
    judge "die ($label)" [format "%.3f x %.3f um" $die_width $die_height] \
        [format "%.3f x %.3f um" $width $height] \
        [expr {abs($die_width - $width) < 0.001 && abs($die_height - $height) < 0.001}]
}

# Cells, taps and macros over the core; fill and decap are not counted.
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100 * $used / ($core_width * $core_height)}]
if {[listed $variant [dict get $table reported]]} {
    puts [format "floorplan: %-34s %-30s %-20s %s" "utilization" [format "%.1f %%" $utilization] "not judged" "REPORTED"]
} else {
    lassign [dict get $table utilization] low high
    judge "utilization" [format "%.1f %%" $utilization] "$low to $high %" \
        [expr {$utilization >= $low && $utilization <= $high}]
}

#------------------------------------------------------------------------------
# Macros
#------------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[regexp {(state|bitmap)_bank\\?\[(\d+)\\?\]} $name -> kind bank]} {
        set role $kind$bank
        if {[regexp {g_part\\?\[(\d+)\\?\]} $name -> part]} {
            set role ${role}_[lindex {low high} $part]
        }
    } elseif {[regexp {(event_queue|action_queue)} $name -> kind]} {
        set role $kind
    } else {
        judge "macro $name" "no role" "state, bitmap or queue" 0
        continue
    }
    if {![dict exists $table macros $role]} {
        judge "macro $name" "role $role" "a role of the table" 0
        continue
    }
    dict set macros $role $inst
}
set roles [dict get $table macros]
judge "macro count" [dict size $macros] [dict size $roles] [expr {[dict size $macros] == [dict size $roles]}]

dict for {role wanted} $roles {
    if {![dict exists $macros $role]} {
        judge "orientation $role" "missing" $wanted 0
        continue
    }
    set orient [[dict get $macros $role] getOrient]
    judge "orientation $role" $orient $wanted [expr {$orient eq $wanted}]
}

# Each channel of the table lies between its two macros, west to east, which
# face each other along it.
set channels {}
foreach channel [dict get $table channels] {
    lassign $channel west east
    if {![dict exists $macros $west] || ![dict exists $macros $east]} {
        judge "channel $west to $east" "missing macro" ">= $channel_min_um um" 0
        continue
    }
    set left   [box [[dict get $macros $west] getBBox]]
    set right  [box [[dict get $macros $east] getBBox]]
    set facing [expr {min([lindex $left 3], [lindex $right 3]) - max([lindex $left 1], [lindex $right 1])}]
    set width  [um [expr {[lindex $right 0] - [lindex $left 2]}]]
    judge "channel $west to $east" [format "%.3f um, facing %.3f um" $width [um $facing]] \
        ">= $channel_min_um um" [expr {$facing > 0 && $width >= $channel_min_um}]
    lappend channels [list $west $east]
}

# Rows are cut at the macro halos, so every short segment lies beside a macro.
set short {}
set shortest ""
foreach row [$block getRows] {
    set length [um [[$row getBBox] dx]]
    if {$length < $row_min_um} { dict incr short [format "%.3f um at x = %.3f um" $length [um [[$row getBBox] xMin]]] }
    if {$shortest eq "" || $length < $shortest} { set shortest $length }
}
set count [tcl::mathop::+ 0 {*}[dict values $short]]
judge "shortest row" [format "%.3f um" $shortest] ">= $row_min_um um" [expr {$count == 0}]
judge "rows under $row_min_um um" $count 0 [expr {$count == 0}]
dict for {place rows} $short { puts "floorplan:   $rows rows of $place" }

#------------------------------------------------------------------------------
# Keep-outs
#------------------------------------------------------------------------------

set halo [expr {round($halo_um * $dbu)}]
set keepouts {}
dict for {key inst} $macros {
    lassign [box [$inst getBBox]] x0 y0 x1 y1
    lappend keepouts [list "halo of $key" [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]]
}
set blockages {}
foreach blockage [$block getBlockages] {
    if {[$blockage getInstance] ne "NULL"} continue
    lappend blockages [box [$blockage getBBox]]
    lappend keepouts [list "placement blockage" [lindex $blockages end]]
}

# Every channel mouth, on the side that faces the centre band, is covered.
foreach channel $channels {
    lassign $channel west east
    lassign [box [[dict get $macros $west] getBBox]] x0 y0 x1 y1
    set left  [expr {$x1 + $halo}]
    set right [expr {[[[dict get $macros $east] getBBox] xMin] - $halo}]
    set edge  [expr {([$core yMax] - $y1) < ($y0 - [$core yMin]) ? $y0 : $y1}]
    set open [expr {$right - $left}]
    foreach rect $blockages {
        lassign $rect bx0 by0 bx1 by1
        if {$by0 >= $edge || $by1 <= $edge || $bx0 >= $right || $bx1 <= $left} continue
        set open [expr {min($open, max(0, $bx0 - $left) + max(0, $right - $bx1))}]
    }
    judge "mouth keep-out $west to $east" [format "%.3f um of %.3f um open" [um $open] [um [expr {$right - $left}]]] \
        "0 um open" [expr {$open == 0}]
}

# Taps and end caps stand at every row end, the channel rows included.
set intruders {}
set halo_cells 0
set blockage_cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_WELLTAP"} continue
    set cell [box [$inst getBBox]]
    foreach keepout $keepouts {
        lassign $keepout kind rect
        if {[overlaps $cell $rect]} {
            if {[string match halo* $kind]} { incr halo_cells } else { incr blockage_cells }
            lappend intruders "[$inst getName] in $kind"
            break
        }
    }
}
judge "cells in macro halos" $halo_cells 0 [expr {$halo_cells == 0}]
judge "cells in placement blockages" $blockage_cells 0 [expr {$blockage_cells == 0}]
foreach line [lrange $intruders 0 4] { puts "floorplan:   $line" }

#------------------------------------------------------------------------------
# Pins
#------------------------------------------------------------------------------

set misplaced {}
set unmatched {}
set pin_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr pin_count
    set wanted ""
    foreach {pattern edge} [dict get $table pins] {
        if {$wanted eq "" && [string match $pattern $name]} { set wanted $edge }
    }
    if {$wanted eq ""} {
        lappend unmatched $name
        continue
    }
    set pin [$bterm getBBox]
    set edges {}
    if {[$pin xMin] <= [$die xMin]} { lappend edges west }
    if {[$pin xMax] >= [$die xMax]} { lappend edges east }
    if {[$pin yMin] <= [$die yMin]} { lappend edges south }
    if {[$pin yMax] >= [$die yMax]} { lappend edges north }
    if {[llength [$bterm getBPins]] == 0 || $wanted ni $edges} { lappend misplaced "$name on {$edges}, wanted $wanted" }
}
judge "pins off their edge" "[llength $misplaced] of $pin_count" 0 [expr {[llength $misplaced] == 0}]
foreach line [lrange $misplaced 0 9] { puts "floorplan:   $line" }
judge "pins without an edge rule" [llength $unmatched] 0 [expr {[llength $unmatched] == 0}]
foreach line [lrange $unmatched 0 9] { puts "floorplan:   $line" }

#------------------------------------------------------------------------------
# Routing layers
#------------------------------------------------------------------------------

set layer_settings 0
foreach name [lsort [info vars *_layers]] {
    set value [set $name]
    set indices [lmap layer [regexp -all -inline {M\d+} $value] { string range $layer 1 end }]
    if {![llength $indices]} continue
    incr layer_settings
    set top [tcl::mathfunc::max {*}$indices]
    judge "setting $name" $value "up to M$top_signal_layer" [expr {$top <= $top_signal_layer}]
}
judge "layer settings found" $layer_settings ">= 1" [expr {$layer_settings > 0}]

#------------------------------------------------------------------------------
# Scan chains
#------------------------------------------------------------------------------

# The clock of each domain, from the constraints.
set clock_of_port {}
set sdc [open $::env(CHECK_SDC)]
foreach line [split [read $sdc] \n] {
    if {[regexp {create_clock\s+-name\s+(\S+).*\[get_ports\s+\{?(\w+)\}?\]} $line -> clock port]} {
        dict set clock_of_port $port $clock
    }
}
close $sdc
if {![dict size $clock_of_port]} { error "floorplan: no create_clock on a port in $::env(CHECK_SDC)" }

# The clock port behind a flop, through buffers, inverters and clock gates.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { set driver $pin } }
        if {$driver eq ""} { return "" }
        set inst   [$driver getInst]
        set inputs [lmap pin [$inst getITerms] {
            if {![$pin isInputSignal] || [[$pin getMTerm] getName] in {ENA SE}} continue
            set pin
        }]
        if {[llength $inputs] != 1} { return "" }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

set placed_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} { dict set placed_flops [$inst getName] $inst }
}

set chains {}
set chain ""
set file [open $::env(CHECK_CHAINS)]
set number 0
foreach line [split [read $file] \n] {
    incr number
    if {[regexp {^\s*(#.*)?$} $line]} continue
    if {[regexp {^chain\s+(\d+)\s+(\S+)\s+(\d+)$} $line -> chain clock length]} {
        dict set chains $chain [dict create clock $clock length $length members {}]
    } elseif {$chain ne "" && [regexp {^(\d+)\s+(\S+)$} $line -> position name]} {
        dict with chains $chain { lappend members $name }
        if {$position != [llength [dict get $chains $chain members]]} {
            error "floorplan: $::env(CHECK_CHAINS) line $number: position $position out of order"
        }
    } else {
        error "floorplan: $::env(CHECK_CHAINS) line $number: cannot read '$line'"
    }
}
close $file
if {![dict size $chains]} { error "floorplan: $::env(CHECK_CHAINS) lists no chain" }

set seen {}
set first_stages 0
dict for {name inst} $placed_flops { if {[string match *first_stage* $name]} { incr first_stages } }
judge "synchronizer first stages" $first_stages ">= 1 by name" [expr {$first_stages > 0}]

dict for {chain entry} $chains {
    dict with entry {}
    set count [llength $members]
    judge "chain $chain length" "$count (listed $length)" "<= $chain_max_flops" \
        [expr {$count == $length && $count <= $chain_max_flops && $count > 0}]

    set domains {}
    set strangers 0
    foreach name $members {
        dict incr seen $name
        if {![dict exists $placed_flops $name]} {
            incr strangers
            continue
        }
        set port [clock_port [[dict get $placed_flops $name] findITerm CLK]]
        dict set domains [expr {[dict exists $clock_of_port $port] ? [dict get $clock_of_port $port] : "?$port"}] 1
    }
    judge "chain $chain unknown flops" $strangers 0 [expr {$strangers == 0}]
    set domains [dict keys $domains]
    judge "chain $chain clock" [join $domains ,] $clock [expr {$domains eq [list $clock]}]
    set last [lindex $members end]
    judge "chain $chain last flop" [expr {[string match *first_stage* $last] ? "first stage" : "not a first stage"}] \
        "not a first stage" [expr {![string match *first_stage* $last]}]
    if {[$block findBTerm "scan_in\[$chain\]"] eq "NULL" || [$block findBTerm "scan_out\[$chain\]"] eq "NULL"} {
        judge "chain $chain ports" "missing" "scan_in\[$chain\], scan_out\[$chain\]" 0
    }
}

set missing  [lmap name [dict keys $placed_flops] { if {[dict exists $seen $name]} continue; set name }]
set repeated [lmap name [dict keys $seen] { if {[dict get $seen $name] < 2} continue; set name }]
judge "flops on no chain" "[llength $missing] of [dict size $placed_flops]" 0 [expr {[llength $missing] == 0}]
foreach name [lrange $missing 0 9] { puts "floorplan:   $name" }
judge "flops on two chains" [llength $repeated] 0 [expr {[llength $repeated] == 0}]
foreach name [lrange $repeated 0 9] { puts "floorplan:   $name" }

#------------------------------------------------------------------------------
# Verdict
#------------------------------------------------------------------------------

if {$failures} {
    puts "floorplan: FAIL ($failures items)"
    exit 1
}
puts "floorplan: PASS"
