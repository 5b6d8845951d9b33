#------------------------------------------------------------------------------
# classes.tcl -- timing paths by class of the pipeline and interfaces
#------------------------------------------------------------------------------

proc timing_classes {} {
    set tracker u_exchange_tracker
    set banks   [get_cells "$tracker.u_state_bank*.u_macro $tracker.u_bitmap_bank*.u_macro"]
    set queues  [get_cells {u_action_builder.u_action_queue.u_macro u_action_builder.u_event_queue.u_macro}]
    return [list \
        all              {} \
        loop_header      [list -from [get_cells $tracker.h5_*] -to [get_cells $tracker.h5_*]] \
        loop_second      [list -from [get_cells $tracker.l5_*] -to [get_cells $tracker.l5_*]] \
        s3_macro_read    [list -from $banks] \
        s2_macro_address [list -to [get_pins -of_objects $banks -filter "name =~ r*_in*"]] \
        s5_macro_write   [list -to [get_pins -of_objects $banks -filter "name =~ w*_in*"]] \
        qualifier        [list -to [get_cells u_recovery_qualifier.*]] \
        verdict_s4       [list -to [get_cells "$tracker.verdict_*"]] \
        queue_macros     [list -through [get_pins -of_objects $queues -filter "direction != output"]] \
        headers_in       [list -from [get_ports hdr_*]] \
        commands_in      [list -from [get_ports {cmd_valid cmd_opcode* cmd_port* cmd_exchange_id*}]] \
        cmd_ready_out    [list -to [get_ports cmd_ready]] \
        verdicts_out     [list -to [get_ports verdict_*]] \
        actions_out      [list -to [get_ports {action_valid action_data*}]] \
        action_ready_in  [list -from [get_ports action_ready]] \
        events_out       [list -to [get_ports {event_valid event_data*}]] \
        event_ready_in   [list -from [get_ports event_ready]] \
        registers_in     [list -from [get_ports {reg_req reg_write reg_addr* reg_wdata*}]] \
        registers_out    [list -to [get_ports {reg_ack reg_rdata*}]] \
        core_to_reg      [list -from [get_clocks core_clk] -to [get_clocks reg_clk]] \
        reg_to_core      [list -from [get_clocks reg_clk] -to [get_clocks core_clk]] \
        reset_pins       [list -from [get_ports {rst_n reg_rst_n}]] \
        reset_core       [list -from [get_cells u_core_reset.second_stage*]] \
        reset_register   [list -from [get_cells u_reg_reset.second_stage*]] \
        scan_in          [list -from [get_ports scan_in*]] \
        scan_out         [list -to [get_ports scan_out*]] \
        scan_chain       [list -to [get_pins -of_objects [all_registers -edge_triggered] -filter "name == SI"]]]
}

# Slack, start and end of the worst path
proc worst_path {check scene args} {
    set paths [find_timing_paths -path_delay $check -scenes $scene -group_path_count 1 -endpoint_path_count 1 {*}$args]
    set worst {}
    foreach path $paths {
        if {![llength $worst] || [$path slack] < [lindex $worst 0]} {
            set worst [list [$path slack] [get_full_name [get_property $path startpoint]] \
                           [get_full_name [get_property $path endpoint]]]
        }
    }
    if {![llength $worst]} { return {unconstrained - -} }
    lset worst 0 [format %.1f [sta::time_sta_ui [lindex $worst 0]]]
    return $worst
}

