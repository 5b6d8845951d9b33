#------------------------------------------------------------------------------
# synth.tcl -- gatesyn synthesis of the recovery engine
#------------------------------------------------------------------------------

set top      $::env(SYNTH_TOP)
set out      $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
set threads  $::env(THREADS)

set_thread_count $threads

#------------------------------------------------------------------------------
# Libraries
#------------------------------------------------------------------------------

# Slow corner, LVT first so that its time unit (ps) and flops lead; SRAMs last.
foreach vt {LVT RVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
foreach macro {fakeregfile_128x64 fakeram7_64x256} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_64x256.lef

# DFFHQx4 has no scan twin, and the scan flops and small drives stay out of
# synthesis. The kit's clock gate is left free for inferred gating.
set dont_use [list DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF* *x1p*_ASAP7* *xp*_ASAP7*]

# The 1.0 GHz grade builds its adders from gates, since carries rippled
# through the one-bit full adder at about 30 ps a bit on the queue counters,
# and it weighs no leakage against speed, since LVT is free at that grade.
set grade 850mhz
if {[info exists ::env(SPEED_GRADE)]} { set grade $::env(SPEED_GRADE) }
if {$grade eq "1ghz"} {
    lappend dont_use FAx1_ASAP7_75t_*
    set_layout_estimate -figures {leak_price 0}
}
# The low-power build maps logic to LVT cells alone, whose drive at SS meets
# the slew limit over longer wires, so that layout adds fewer repeaters. The
# flops stay RVT for their clock power, and layout may still swap logic back
# to RVT where slack allows.
set variant release
if {[info exists ::env(FLOW_VARIANT)]} { set variant $::env(FLOW_VARIANT) }
if {$variant eq "low_power"} {
    foreach family {A B C FA HA HB INV MAJ N O TIE X} { lappend dont_use ${family}*_ASAP7_75t_R }
}
set_dont_use $dont_use

set_tie_cells -per_port

#------------------------------------------------------------------------------
# Design
#------------------------------------------------------------------------------

# Registers keep their names, values and polarity for the RTL checks.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8

#------------------------------------------------------------------------------
# Build and write
#------------------------------------------------------------------------------

synthesize -stages $out/stages
write_hints $out/hints

write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_results               > $out/results.rpt
report_cell_usage            > $out/cells.rpt
report_design_area           > $out/area.rpt
report_checks -path_count 20 > $out/paths.rpt
