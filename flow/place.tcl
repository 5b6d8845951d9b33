#------------------------------------------------------------------------------
# place.tcl -- placement, scan stitching, repair and legalization
#------------------------------------------------------------------------------

source flow/settings.tcl
source flow/checks.tcl
source flow/timing.tcl
set stage $build/place
file mkdir $stage

foreach lib $liberty_files { read_liberty $lib }
read_db $build/pdn/pdn.odb
read_sdc $func_sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]

#------------------------------------------------------------------------------
# Port buffers
#------------------------------------------------------------------------------

# Every port that switches gets a buffer of its own, which later repairs keep.
buffer_ports -inputs -outputs

#------------------------------------------------------------------------------
# Global placement
#------------------------------------------------------------------------------

global_placement -timing_driven -density $place_density -random_seed $place_seed

# The base of release 1.4 places and fixes its spare cells here, ahead of the
# stitch, so that the spare flops join the chains.
if {$spare_base} { source flow/spares.tcl }

#------------------------------------------------------------------------------
# Scan chains
#------------------------------------------------------------------------------

# The clock port behind a pin, through buffers, inverters and clock gates.
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input ""
        foreach pin {A CLK} { if {[$inst findITerm $pin] ne "NULL"} { set input [$inst findITerm $pin] } }
        if {$input eq "" || [$input getNet] eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# The flop or port that drives a net, through buffers and inverters.
proc data_source {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        foreach bterm [$net getBTerms] { return [list port [$bterm getName]] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return {} }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} { return [list flop $inst] }
        if {![regexp {^(BUF|INV|HB)} $master]} { return {} }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return {} }
    }
    return {}
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc ensure_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Domains by clock port.
set domain {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root ni {clk reg_clk}} { error "scan: [$inst getName] is clocked from '$root'" }
    dict lappend domain $root $inst
}
set core_flops [dict get $domain clk]
set reg_flops  [dict get $domain reg_clk]

# The flops whose D a net reaches, through buffers and inverters.
proc data_loads {net} {
    set flops {}
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load   [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
                lappend flops $load
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                set next [[$load findITerm Y] getNet]
            }
        }
        set net $next
    }
    return $flops
}

# A synchronizer's first stage is a flop that its wrapper names so, or one
# loaded from a reset port or from a flop of the other domain; the wrappers'
# inputs can come through logic, which the trace alone does not follow. Its
# second stage follows it in the chain, so that the first stage feeds nothing
# else, and no chain ends on it.
set first_stage {}
set domain_of {}
foreach root {clk reg_clk} { foreach inst [dict get $domain $root] { dict set domain_of $inst $root } }
foreach inst [concat $core_flops $reg_flops] {
    set source [data_source [[$inst findITerm D] getNet]]
    lassign $source kind from
    if {[string match *.first_stage* [$inst getName]]
        || ($kind eq "port" && $from in {rst_n reg_rst_n})
        || ($kind eq "flop" && [dict get $domain_of $from] ne [dict get $domain_of $inst])} {
        dict set first_stage $inst 1
    }
}
set second_stage {}
foreach inst [dict keys $first_stage] {
    foreach load [data_loads [[$inst findITerm QN] getNet]] {
        if {[dict get $domain_of $load] eq [dict get $domain_of $inst]} { dict set second_stage $inst $load }
    }
}
puts "scan: [llength $core_flops] core_clk flops, [llength $reg_flops] reg_clk flops,\
      [dict size $first_stage] synchronizer first stages"

# Each domain is cut into strips of equal count by x. A chain runs down the
# west half of its strip and back up the east half, from and to the north edge
# where its ports are. The derivative's scan ports are on the east edge, so
# its strips are cut by y, and a chain runs west along the south half of its
# strip and back east along the north half.
proc order_chains {flops count} {
    set across [expr {$::portrait ? 2 : 1}]
    set along  [expr {$::portrait ? 1 : 2}]
    set placed [lmap inst $flops { list $inst {*}[centre $inst] }]
    set placed [lsort -integer -index $across $placed]
    set size   [expr {int(ceil([llength $placed] / double($count)))}]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set strip [lrange $placed [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
        set half  [expr {[llength $strip] / 2}]
        set out   [lsort -integer -decreasing -index $along [lrange $strip 0 [expr {$half - 1}]]]
        set back  [lsort -integer -index $along [lrange $strip $half end]]
        lappend chains [lmap item [concat $out $back] { lindex $item 0 }]
    }
    return $chains
}

proc follow_synchronizers {chain} {
    global first_stage second_stage
    set result {}
    set taken {}
    set waits {}
    dict for {first second} $second_stage {
        if {$first in $chain && $second in $chain} { dict set waits $second 1 }
    }
    foreach inst $chain {
        if {[dict exists $taken $inst] || [dict exists $waits $inst]} continue
        lappend result $inst
        dict set taken $inst 1
        if {[dict exists $second_stage $inst]} {
            set next [dict get $second_stage $inst]
            if {![dict exists $taken $next] && $next in $chain} {
                lappend result $next
                dict set taken $next 1
            }
        }
    }
    if {[dict exists $first_stage [lindex $result end]]} {
        set result [linsert [lrange $result 0 end-1] 0 [lindex $result end]]
    }
    return $result
}

set reg_count  [llength $scan_reg_chains]
set core_count [expr {$scan_chains - $reg_count}]
set core_order [order_chains $core_flops $core_count]
set reg_order  [order_chains $reg_flops $reg_count]

set chains {}
set core_index 0
set reg_index  0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {$chain in $scan_reg_chains} {
        dict set chains $chain [list reg_clk [follow_synchronizers [lindex $reg_order $reg_index]]]
        incr reg_index
    } else {
        dict set chains $chain [list core_clk [follow_synchronizers [lindex $core_order $core_index]]]
        incr core_index
    }
}

# Stitch: scan_in to SI of the first flop, QN to SI of the next, and the last
# QN to scan_out in place of the RTL's tie.
set list_file [open $stage/scan_chains.txt w]
puts $list_file "# chain clock length: then position and instance, scan_in first; every flop inverts (QN to SI)"
dict for {chain entry} $chains {
    lassign $entry clock flops
    set length [llength $flops]
    if {$length > $scan_max_length} { error "scan: chain $chain holds $length flops, over $scan_max_length" }
    puts $list_file "chain $chain $clock $length"

    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
    set position 0
    foreach inst $flops {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} { $si disconnect }
        $si connect $previous
        set previous [ensure_net [$inst findITerm QN] "scan_${chain}_[incr position]"]
        puts $list_file "$position [$inst getName]"
    }

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tie_net  [$scan_out getNet]
    if {$tie_net ne "NULL"} {
        foreach iterm [$tie_net getITerms] {
            if {[string match TIELO* [[[$iterm getInst] getMaster] getName]]} { odb::dbInst_destroy [$iterm getInst] }
        }
        $scan_out disconnect
        if {![llength [$tie_net getITerms]] && ![llength [$tie_net getBTerms]]} { odb::dbNet_destroy $tie_net }
    }
    $scan_out connect $previous
}
close $list_file

# The chains close every scan input, so the constraints can be judged now.
check_constraints $stage

#------------------------------------------------------------------------------
# Repair and legalization
#------------------------------------------------------------------------------

global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed
remove_tie_buffers
# A second round catches what legalization moved past the limits. The timer
# gives the nets that case analysis holds still (scan_en and test_mode) no
# slew, so the repair runs with that case analysis lifted, and the
# constraints are read again after.
foreach round {1 2} {
    estimate_parasitics -placement
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    read_sdc $func_sdc
    detailed_placement
}

# The repair inside timing-driven placement may take a port's buffer for a
# repeater and remove it (reg_wdata[8] of the w128 derivative, run r025). A
# port that meets logic directly gets a buffer of its own again.
set rebuffered 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} continue
    if {[regexp {^(clk|reg_clk|scan_|test_mode)} [$bterm getName]]} continue
    set bare 0
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
    }
    if {!$bare} continue
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_buffer -net_name port_net
    incr rebuffered
}
if {$rebuffered} {
    puts "place: $rebuffered ports given back their buffer"
    detailed_placement
}
global_connect

#------------------------------------------------------------------------------
# Checks, reports and checkpoint
#------------------------------------------------------------------------------

check_placement -verbose
check_supplies $stage
check_constraints $stage

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 20 -format end > $stage/setup_ends.rpt
report_checks -path_delay max -digits 1                        > $stage/setup_path.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage/limits.rpt
report_design_area

write_db $stage/place.odb
write_def $stage/place.def
file copy -force $stage/place.def $stage/placed.def
