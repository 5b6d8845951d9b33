#------------------------------------------------------------------------------
# settings.tcl -- layout settings by stage
#------------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set build    $::env(BUILD)
set top      recovery_engine

#------------------------------------------------------------------------------
# Views
#------------------------------------------------------------------------------

set lef_files [list \
    $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/fakeregfile_128x64.lef \
    $platform/lef/fakeram7_64x256.lef]

set liberty_files {}
foreach vt {LVT RVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        lappend liberty_files {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
lappend liberty_files $platform/lib/NLDM/fakeregfile_128x64.lib $platform/lib/NLDM/fakeram7_64x256.lib

set func_sdc  constraints/func.sdc
set dont_use  {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*}

#------------------------------------------------------------------------------
# Floorplan
#------------------------------------------------------------------------------

set utilization     0.52
set aspect_ratio    1.5
set core_margin     2.16
set site            asap7sc7p5t
set row_height      0.270
set site_width      0.054

set state_macro     fakeregfile_128x64
set queue_macro     fakeram7_64x256
set bank_channel    18.0
set bank_slot       20.0
set macro_halo      2.0
set mouth_depth     6.0

set tap_cell        TAPCELL_ASAP7_75t_R
set tap_distance    25

set pin_hor_layers  {M4 M6}
set pin_ver_layers  {M5 M7}

#------------------------------------------------------------------------------
# Scan
#------------------------------------------------------------------------------

set scan_flop       {DFFHQNx1_ASAP7_75t_ SDFHx1_ASAP7_75t_ DFFHQNx2_ASAP7_75t_ SDFHx2_ASAP7_75t_
                     DFFHQNx3_ASAP7_75t_ SDFHx3_ASAP7_75t_}
set scan_chains     16
set scan_reg_chains {15}
set scan_max_length 500

#------------------------------------------------------------------------------
# Power grid
#------------------------------------------------------------------------------

set rail_width      0.018
set rail_pitch      0.54
set m5_width        0.12
set m5_spacing      0.072
set m5_pitch        5.4
set m5_offset       0.30
set top_width       1.6
set top_pitch       20.0
set top_offset      4.0

#------------------------------------------------------------------------------
# Placement
#------------------------------------------------------------------------------

set signal_layers   M2-M7
set place_density   0.62
set place_seed      1
set slew_margin     10
set cap_margin      10
