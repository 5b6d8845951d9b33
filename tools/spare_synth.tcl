#------------------------------------------------------------------------------
# spare_synth.tcl -- gatesyn mapping of a metal-only change onto spare masters
#------------------------------------------------------------------------------

set top      $::env(SPARE_SYNTH_TOP)
set out      $::env(SPARE_SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
set masters  $::env(SPARE_SYNTH_MASTERS)

set_thread_count 1

# Slow corner, RVT: the spare masters are RVT cells of the flow.
foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib*]
}

# Only the spare masters may be used. The mapper also needs a buffer, which
# the islands hold too.
set_dont_use *
unset_dont_use $masters

read_rtl -top $top {*}$::env(SPARE_SYNTH_RTL)
synthesize
write_netlist $out
