#------------------------------------------------------------------------------
# shift.sdc -- scan shift mode, aged and fresh
#------------------------------------------------------------------------------

set mode shift
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }
set aged [expr {$mode ne "shift_fresh"}]

#------------------------------------------------------------------------------
# Clocks
#------------------------------------------------------------------------------

set shift_period 10000

create_clock -name core_clk -period $shift_period [get_ports clk]
create_clock -name reg_clk  -period $shift_period [get_ports reg_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

#------------------------------------------------------------------------------
# Mode
#------------------------------------------------------------------------------

# Every flop takes its scan input and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]
# The resets bypass their synchronizers, so the tester drives them directly.
set_case_analysis 1 [get_ports test_mode]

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

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set_max_transition 70 [current_design]
set_max_transition 45 -clock_path [all_clocks]
set_max_fanout     20 [current_design]

#------------------------------------------------------------------------------
# Ports
#------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set reg_edge  [at_mean_arrival reg_clk]
set port_delay [expr {0.4 * $shift_period}]

# Chain 15 holds the reg_clk flops and chains 0 to 14 the core_clk flops.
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

set core_in  [get_ports [concat {hdr_* cmd_valid cmd_opcode* cmd_port* cmd_exchange_id*} \
                                {action_ready event_ready} $core_scan_in]]
set core_out [get_ports [concat {cmd_ready verdict_* action_valid action_data* event_valid event_data*} \
                                $core_scan_out]]
set reg_in   [get_ports [concat {reg_req reg_write reg_addr* reg_wdata*} $reg_scan_in]]
set reg_out  [get_ports [concat {reg_ack reg_rdata*} $reg_scan_out]]

set_input_delay  {*}$core_edge -max $port_delay $core_in
set_input_delay  {*}$core_edge -min 0           $core_in
set_output_delay {*}$core_edge -max $port_delay $core_out
set_output_delay {*}$core_edge -min 0           $core_out
set_input_delay  {*}$reg_edge  -max $port_delay $reg_in
set_input_delay  {*}$reg_edge  -min 0           $reg_in
set_output_delay {*}$reg_edge  -max $port_delay $reg_out
set_output_delay {*}$reg_edge  -min 0           $reg_out

#------------------------------------------------------------------------------
# Crossings and asynchronous inputs
#------------------------------------------------------------------------------

# One core period of the functional clock, 1176 ps unless a speed grade sets
# its own.
set core_max_delay 1176
if {[info exists ::env(CORE_PERIOD_PS)]} { set core_max_delay $::env(CORE_PERIOD_PS) }
if {[info exists ::CORE_PERIOD_PS]} { set core_max_delay $::CORE_PERIOD_PS }

# core_clk and reg_clk stay asynchronous in shift, and every crossing passes a
# synchronizer or a held handshake word, so it keeps the functional bound.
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
# With test_mode set, the resets bypass their synchronizers and reach the
# other domain's status synchronizer, so they take the crossings' bound.
set_max_delay -ignore_clock_latency $core_max_delay -from $resets
# An asynchronous reset has no hold relation to either clock.
set_false_path -hold -from $resets
