#------------------------------------------------------------------------------
# func.sdc -- functional mode, aged and fresh
#------------------------------------------------------------------------------

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }
set aged [expr {$mode ne "func_fresh"}]

#------------------------------------------------------------------------------
# Clocks
#------------------------------------------------------------------------------

# The core period is 1176 ps (850 MHz) unless a speed grade sets its own.
set core_period 1176
if {[info exists ::env(CORE_PERIOD_PS)]} { set core_period $::env(CORE_PERIOD_PS) }
if {[info exists ::CORE_PERIOD_PS]} { set core_period $::CORE_PERIOD_PS }
set reg_period  10000

create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name reg_clk  -period $reg_period  [get_ports reg_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

#------------------------------------------------------------------------------
# Mode
#------------------------------------------------------------------------------

# Scan shift is off, so every flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in use, not bypassed.
set_case_analysis 0 [get_ports test_mode]

#------------------------------------------------------------------------------
# Derates
#------------------------------------------------------------------------------

# Late cell derate is OCV 1.05 times the ten-year aging factor 1.07.
set cell_late  [expr {$aged ? 1.1235 : 1.05}]
set macro_late [expr {$aged ? 1.177  : 1.10}]

set_timing_derate -early 0.95        -cell_delay
set_timing_derate -late  $cell_late  -cell_delay
set_timing_derate -early 0.95        -net_delay
set_timing_derate -late  1.05        -net_delay

# The SRAM views are typical only, so they carry 10% in place of 5%.
set macros [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -early 0.90        -cell_delay $macros
set_timing_derate -late  $macro_late -cell_delay $macros

#------------------------------------------------------------------------------
# Drivers, loads and design rules
#------------------------------------------------------------------------------

# The block's own timing views leave the driver out, since a view would count
# it into every arc and the integrating level sets its own drivers.
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

set_max_transition 70 [current_design]
set_max_transition 45 -clock_path [all_clocks]
set_max_fanout     20 [current_design]

#------------------------------------------------------------------------------
# core_clk interfaces
#------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]

# Each budget keeps its share of the core period at every speed grade, which
# gives 470, 530 and 590 ps at 1176 ps.
set short_budget  [expr {round(0.400 * $core_period)}]
set middle_budget [expr {round(0.451 * $core_period)}]
set long_budget   [expr {round(0.502 * $core_period)}]

set headers [get_ports hdr_*]
set_input_delay  {*}$core_edge -max $short_budget $headers
set_input_delay  {*}$core_edge -min 0   $headers

set commands_in [get_ports {cmd_valid cmd_opcode* cmd_port* cmd_exchange_id*}]
set_input_delay  {*}$core_edge -max $middle_budget $commands_in
set_input_delay  {*}$core_edge -min 0   $commands_in
set_output_delay {*}$core_edge -max $middle_budget [get_ports cmd_ready]
set_output_delay {*}$core_edge -min 0   [get_ports cmd_ready]

set verdicts [get_ports verdict_*]
set_output_delay {*}$core_edge -max $long_budget $verdicts
set_output_delay {*}$core_edge -min 0   $verdicts

set actions_out [get_ports {action_valid action_data*}]
set_input_delay  {*}$core_edge -max $short_budget [get_ports action_ready]
set_input_delay  {*}$core_edge -min 0   [get_ports action_ready]
set_output_delay {*}$core_edge -max $short_budget $actions_out
set_output_delay {*}$core_edge -min 0   $actions_out

set events_out [get_ports {event_valid event_data*}]
set_input_delay  {*}$core_edge -max $middle_budget [get_ports event_ready]
set_input_delay  {*}$core_edge -min 0   [get_ports event_ready]
set_output_delay {*}$core_edge -max $middle_budget $events_out
set_output_delay {*}$core_edge -min 0   $events_out

#------------------------------------------------------------------------------
# reg_clk interface
#------------------------------------------------------------------------------

set reg_edge [at_mean_arrival reg_clk]

set registers_in  [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set registers_out [get_ports {reg_ack reg_rdata*}]
set_input_delay  {*}$reg_edge -max 4000 $registers_in
set_input_delay  {*}$reg_edge -min 0    $registers_in
set_output_delay {*}$reg_edge -max 4000 $registers_out
set_output_delay {*}$reg_edge -min 0    $registers_out

#------------------------------------------------------------------------------
# Scan ports
#------------------------------------------------------------------------------

# Chain 15 holds the reg_clk flops and chains 0 to 14 the core_clk flops. The
# ports only move in shift mode, so here they take 40% of their clock's period.
set reg_chains {15}
set core_scan_in  {}
set core_scan_out {}
set reg_scan_in   {}
set reg_scan_out  {}
for {set chain 0} {$chain < 16} {incr chain} {
    set side [expr {$chain in $reg_chains ? "reg" : "core"}]
    lappend ${side}_scan_in  "scan_in\[$chain\]"
    lappend ${side}_scan_out "scan_out\[$chain\]"
}
set core_scan_in  [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set reg_scan_in   [get_ports $reg_scan_in]
set reg_scan_out  [get_ports $reg_scan_out]

set_input_delay  {*}$core_edge -max $short_budget $core_scan_in
set_input_delay  {*}$core_edge -min 0    $core_scan_in
set_output_delay {*}$core_edge -max $short_budget $core_scan_out
set_output_delay {*}$core_edge -min 0    $core_scan_out
set_input_delay  {*}$reg_edge  -max 4000 $reg_scan_in
set_input_delay  {*}$reg_edge  -min 0    $reg_scan_in
set_output_delay {*}$reg_edge  -max 4000 $reg_scan_out
set_output_delay {*}$reg_edge  -min 0    $reg_scan_out

#------------------------------------------------------------------------------
# Crossings and asynchronous inputs
#------------------------------------------------------------------------------

set core_max_delay $core_period

# core_clk and reg_clk are asynchronous and every crossing passes a two-flop
# synchronizer or a held handshake word, so the path is bounded to one core
# period and has no hold relation.
set_max_delay -ignore_clock_latency $core_max_delay -from [get_clocks core_clk] -to [get_clocks reg_clk]
# The reverse crossing is bounded the same way, for the same reason.
set_max_delay -ignore_clock_latency $core_max_delay -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Hold does not apply between the asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
# Hold does not apply between the asynchronous clocks.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

set resets [get_ports {rst_n reg_rst_n}]
set_input_delay 0 -clock core_clk [get_ports rst_n]
set_input_delay 0 -clock reg_clk  [get_ports reg_rst_n]
# The resets are asynchronous pins that enter through the reset synchronizers,
# so they are bounded to one core period like the crossings.
set_max_delay -ignore_clock_latency $core_max_delay -from $resets
# An asynchronous reset has no hold relation to either clock.
set_false_path -hold -from $resets
