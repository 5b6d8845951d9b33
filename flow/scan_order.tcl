#------------------------------------------------------------------------------
# scan_order.tcl -- chains reordered by leaf clock buffer after the tree
#------------------------------------------------------------------------------

# Sourced by the clock tree stage of the low-power build, before timing
# repair. Each chain keeps its flops, its ports and its sweep over the die,
# but the flops that one leaf clock buffer or clock gate drives follow each
# other, so that a shift path between neighbours shares its clock path and
# needs less hold padding.

set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
    return ""
}

# The scan input of a flop, back through the buffers that repair put on the
# scan link, which go so that the link can be made anew.
proc scan_source {inst} {
    set buffers {}
    set net [[$inst findITerm SI] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} break
        set driver [driver_of $net]
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
        if {[llength [$net getITerms]] > 2} break
        lappend buffers $driver
        set net [[$driver findITerm A] getNet]
    }
    return $buffers
}

# A flop that feeds the next one in its chain directly (a synchronizer's
# first stage, or a pipeline step) stays just ahead of it.
proc feeds {from to} {
    set net [[$from findITerm QN] getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            if {$load eq $to && [[$iterm getMTerm] getName] eq "D"} { return 1 }
            if {[regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} { set next [[$load findITerm Y] getNet] }
        }
        set net $next
    }
    return 0
}

#------------------------------------------------------------------------------
# Chains as placement stitched them
#------------------------------------------------------------------------------

set chains {}
set file [open $build/place/scan_chains.txt]
while {[gets $file line] >= 0} {
    if {[string match "#*" $line]} continue
    if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> chain clock length]} {
        dict set chains $chain [list $clock {}]
    } elseif {[regexp {^(\d+) (\S+)$} $line -> position name]} {
        set inst [$block findInst [string map {\\ {}} $name]]
        if {$inst eq "NULL"} { error "scan_order: no flop $name in chain $chain" }
        dict set chains $chain [list $clock [concat [lindex [dict get $chains $chain] 1] [list $inst]]]
    } else {
        error "scan_order: cannot read '$line' in $build/place/scan_chains.txt"
    }
}
close $file

#------------------------------------------------------------------------------
# New order
#------------------------------------------------------------------------------

# Units are runs of flops that feed each other. A unit's key is the leaf
# driver of its first flop's clock; leaf groups follow the mean place of
# their flops in the old order, and keep that order inside.
set removed 0
set moved   0
set orders  {}
dict for {chain entry} $chains {
    lassign $entry clock flops
    set units {}
    set unit  {}
    foreach inst $flops {
        if {[llength $unit] && ![feeds [lindex $unit end] $inst]} {
            lappend units $unit
            set unit {}
        }
        lappend unit $inst
    }
    lappend units $unit

    set sums {}
    set index 0
    foreach unit $units {
        set leaf [driver_of [[[lindex $unit 0] findITerm CLK] getNet]]
        if {$leaf eq ""} { error "scan_order: [[lindex $unit 0] getName] has no clock driver" }
        set key [$leaf getName]
        foreach inst $unit {
            dict lappend members $chain,$key $inst
            dict set sums $key [expr {[expr {[dict exists $sums $key] ? [dict get $sums $key] : 0}] + $index}]
            incr index
        }
        dict lappend unit_of_key $chain,$key $unit
    }
    set keys [lsort -unique [lmap unit $units { [driver_of [[[lindex $unit 0] findITerm CLK] getNet]] getName }]]
    set ranked [lsort -real -index 1 [lmap key $keys {
        list $key [expr {double([dict get $sums $key]) / [llength [dict get $members $chain,$key]]}]
    }]]
    set order {}
    foreach item $ranked {
        foreach unit [dict get $unit_of_key $chain,[lindex $item 0]] { lappend order {*}$unit }
    }

    # No chain ends on a synchronizer's first stage.
    if {[string match *first_stage* [[lindex $order end] getName]]} {
        set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    }
    if {[llength $order] != [llength $flops]} { error "scan_order: chain $chain lost flops" }
    for {set position 0} {$position < [llength $order]} {incr position} {
        if {[lindex $order $position] ne [lindex $flops $position]} { incr moved }
    }
    dict set orders $chain [list $clock $order]
}

#------------------------------------------------------------------------------
# Stitch again
#------------------------------------------------------------------------------

# Buffers on the old links go first, then each SI takes the previous QN, and
# limit repair after this buffers the new links where they need it.
set buffers {}
dict for {chain entry} $orders {
    foreach inst [lindex $entry 1] { lappend buffers {*}[scan_source $inst] }
}
set buffers [lsort -unique $buffers]
foreach buffer $buffers {
    foreach iterm [$buffer getITerms] { if {[$iterm getNet] ne "NULL"} { $iterm disconnect } }
    odb::dbInst_destroy $buffer
    incr removed
}

set list_file [open $stage/scan_chains.txt w]
puts $list_file "# chain clock length: then position and instance, scan_in first; every flop inverts (QN to SI)"
dict for {chain entry} $orders {
    lassign $entry clock flops
    puts $list_file "chain $chain $clock [llength $flops]"
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set position 0
    foreach inst $flops {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} { $si disconnect }
        $si connect $previous
        set qn [$inst findITerm QN]
        if {[$qn getNet] eq "NULL"} { $qn connect [odb::dbNet_create $block "scan_${chain}_order_[incr position]"] }
        set previous [$qn getNet]
        puts $list_file "[incr listed($chain)] [$inst getName]"
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    $scan_out disconnect
    $scan_out connect $previous
}
close $list_file

# Nets that the old links leave without a load
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
}
puts "scan_order: [dict size $orders] chains, $moved flops moved, $removed link buffers removed"
