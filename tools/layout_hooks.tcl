#------------------------------------------------------------------------------
# layout_hooks.tcl -- laypnr's own commands behind the flow's hooks
#------------------------------------------------------------------------------

# Estimates foretell extraction by these rules from here on.
proc hook_extraction_rules {rules} {
    set_extraction_rules_file $rules
}

# The tree builder spends skew on timing unless -max_skew bounds it.
proc hook_clock_tree {root buffers max_skew} {
    clock_tree_synthesis -root_buf $root -buf_list $buffers -max_skew $max_skew
}

# The layer range of set_routing_layers -clock alone let a trunk net run on M4.
proc hook_net_layers {nets layers} {
    set_net_routing -layers $layers $nets
}

# Repair of a routed database: cells keep their places, and hold repair pads
# only the ends that miss the margin.
proc hook_eco_repair {setup_margin hold_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves
}

# Opens, dead ends and loops found by metal alone, as a count.
proc hook_wiring_faults {} {
    check_wiring
}
