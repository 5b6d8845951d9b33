#------------------------------------------------------------------------------
# settings.tcl -- layout settings by stage
#------------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set build    $::env(BUILD)
set top      recovery_engine

# Speed grade: 850mhz for releases 1.0 and 1.1, 1ghz for the faster grade
set grade 850mhz
if {[info exists ::env(SPEED_GRADE)]} { set grade $::env(SPEED_GRADE) }

# Build variant: release for releases 1.0 to 1.2.1, low_power for release
# 1.3, which builds release 1.1's function again for less area and power, and
# spare for the base of release 1.4.
set variant release
if {[info exists ::env(FLOW_VARIANT)]} { set variant $::env(FLOW_VARIANT) }
set low_power [expr {$variant eq "low_power"}]
# The spare variant builds release 1.1's function again with release 1.1's
# settings and adds spare cells, as the base of release 1.4. The portrait
# variant is release 1.5, release 1.4's function on a portrait outline with
# its own floorplan, pins, grid and tree, and the same spare cells. The w128
# variant is release 1.6, release 1.4's function with a window of 128 frames
# and two bitmap macros in each bank, on a larger landscape outline.
set portrait   [expr {$variant eq "portrait"}]
set w128       [expr {$variant eq "w128"}]
set spare_base [expr {$variant in {spare portrait w128}}]

# The layout tool's own commands stand behind hooks that the tool layer gives.
if {[info exists ::env(FLOW_HOOKS)]} { source $::env(FLOW_HOOKS) }

#------------------------------------------------------------------------------
# Views
#------------------------------------------------------------------------------

set lef_files [list \
    $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/fakeregfile_128x64.lef \
    $platform/lef/fakeram7_64x256.lef]

# The kit ships two releases of the fast SIMPLE library; sign-off reads the
# older one, so each group is named by its release.
set cell_releases {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz}
set macro_views   [list $platform/lib/NLDM/fakeregfile_128x64.lib $platform/lib/NLDM/fakeram7_64x256.lib]

# Thresholds that every timing session reads
set thresholds    {LVT RVT}

proc corner_views {corner} {
    global platform cell_releases macro_views thresholds
    set files {}
    foreach vt $thresholds {
        dict for {group release} $cell_releases {
            lappend files $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
        }
    }
    concat $files $macro_views
}

set liberty_files      [corner_views SS]
set fast_liberty_files [corner_views FF]

set cell_gds [list \
    $platform/gds/asap7sc7p5t_28_L_220121a.gds \
    $platform/gds/asap7sc7p5t_28_R_220121a.gds]

set func_sdc  constraints/func.sdc
set dont_use  {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*}
# The low-power build leaves RVT logic cells out of synthesis and of every
# repair, since LVT drive at SS meets the slew limit over longer wires and
# layout then adds fewer repeaters. Flops, clock gates and physical cells
# stay RVT.
set rvt_logic [lmap family {A B C FA HA HB INV MAJ N O TIE X} { string cat $family *_ASAP7_75t_R }]
if {$low_power} { set dont_use [concat $dont_use $rvt_logic] }
# The low-power build also leaves out the two largest scan flops, which
# repair took to drive long wires from a flop (362 SDFHx4 after the clock
# tree, 0.087 um2 more each than SDFHx1); a buffer behind the flop serves the
# wire instead.
if {$low_power} { lappend dont_use SDFHx3_ASAP7_75t_* SDFHx4_ASAP7_75t_* }
# Hold repair pads with RVT buffers, whose longer delay needs fewer cells.
set hold_buffers [expr {$low_power ? {BUF*_ASAP7_75t_R} : {}}]

#------------------------------------------------------------------------------
# Floorplan
#------------------------------------------------------------------------------

set utilization     0.52
set aspect_ratio    1.5
# Routed cell area over the synthesized area with scan flops, taps and fill
# left out. The first routed build, on an outline sized from synthesis alone,
# grew from 2607 to 3888 um2: timing-driven placement, ties, tree, hold and
# repair buffers.
set area_growth     1.49
set core_margin     2.16
# A speed grade and the later builds keep release 1.0's core, width and
# height in um, so that they drop into the same slot; release 1.0 sizes its own.
set fixed_core      [expr {$grade eq "850mhz" && $variant eq "release" ? {} : {151.092 100.710}}]
# The derivative keeps release 1.0's core area turned to 1.5:1 north-south,
# 1,864 sites by 560 rows.
if {$portrait} { set fixed_core {100.656 151.200} }
# The w128 derivative's core was sized from its trial synthesis and routed
# trial (run r023) and is fixed with its RTL: 3,038 sites by 405 rows.
if {$w128} { set fixed_core {164.052 109.350} }
set site            asap7sc7p5t
set row_height      0.270
set site_width      0.054

set state_macro     fakeregfile_128x64
set queue_macro     fakeram7_64x256
set west_strip      20.0
set bank_channel    18.0
# The row cut keeps a row beside a macro only if it holds 14 um between its
# end caps. Release 1.0's channels of 18.0 um therefore hold no rows. The w128
# derivative needs them, at least at the mouth where clk enters, so its
# channels are 18.4 um.
if {$w128} { set bank_channel 18.4 }
set bank_slot       20.0
set macro_halo      2.0
set pin_inset       0.018
set mouth_depth     6.0
# The derivative's north strip above the bank field, with the halo, and the
# channel between its two queues that leaves the action queue's pins free.
set north_strip     12.0
set queue_channel   18.0
set pin_margin      0.5
# The w128 derivative's macro rows: the two bitmap macros of a bank stand
# back to back, parted by their two halos. The gap between the south row and
# the action queue must carry the queue's nets up its vertical tracks; the
# derivation is in the specification, and release 1.0's 8.4 um is the least.
set back_gap        4.0
set queue_gap_min   8.4

set tap_cell        TAPCELL_ASAP7_75t_R
set tap_distance    25
set row_min_width   14.0

set pin_hor_layers  {M4 M6}
set pin_ver_layers  {M5 M7}
# A speed grade copies its pins from release 1.0's floorplan DEF.
set pin_source      [expr {[info exists ::env(PIN_SOURCE)] ? $::env(PIN_SOURCE) : ""}]

#------------------------------------------------------------------------------
# Scan
#------------------------------------------------------------------------------

set scan_flop       {DFFHQNx1_ASAP7_75t_ SDFHx1_ASAP7_75t_ DFFHQNx2_ASAP7_75t_ SDFHx2_ASAP7_75t_
                     DFFHQNx3_ASAP7_75t_ SDFHx3_ASAP7_75t_}
set scan_chains     16
set scan_reg_chains {15}
set scan_max_length 500
# Chains stitched by place after the first placement are reordered after the
# clock tree by leaf clock buffer, in the low-power build.
set scan_reorder    $low_power

#------------------------------------------------------------------------------
# Spare cells
#------------------------------------------------------------------------------

# Islands of gates and flops on a square grid, each standard-cell site within
# the radius of an island, and a checkered grid of small buffers, each site
# within the buffer radius of one. The derivation is in the specification.
set spare_island_radius 25.0
set spare_island_pitch  25.2
set spare_island_width  2.6
set spare_island_mix    {SDFHx1_ASAP7_75t_R 2 INVx1_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2
                         AND2x2_ASAP7_75t_R 2 OR2x2_ASAP7_75t_R 1 AO21x1_ASAP7_75t_R 1 OA21x2_ASAP7_75t_R 1
                         BUFx2_ASAP7_75t_R 1 BUFx4_ASAP7_75t_R 1}
set spare_buffer        BUFx2_ASAP7_75t_R
set spare_buffer_radius 8.0
set spare_buffer_pitch  7.0
set spare_tie           TIELOx1_ASAP7_75t_R
set spare_tie_loads     13

#------------------------------------------------------------------------------
# Power grid
#------------------------------------------------------------------------------

# The SRAMs are narrow, so the few M5 straps that cross them and their way
# up to M8 set their static drop. Fed at every M9 strap, the event queue read
# 6% (VDD) and 18% (VSS) at twice the M5 pitch and four times the M8 pitch
# below. Each M5 to M8 stack holds at most eight rows of cuts, for M6's width
# limit, and with those stacks 1.6 um M8 straps every 10 um read 1.1% and
# 2.3%, against 0.5% and 1.6% at the M8 width and pitch below.
set rail_width      0.018
set rail_pitch      0.54
set m5_width        0.12
set m5_spacing      0.072
set m5_pitch        2.7
set m5_offset       0.30
set m8_width        0.8
set m8_pitch        5.0
set m8_offset       2.0
set top_width       1.6

# Bump sites every bump pitch on each rail, VSS half a pitch from VDD both
# ways. Each site has a pair of M9 straps of its rail under its pad.
set bump_pitch      40.0
set bump_pad        16.0
set pair_gap        6.0
# VDD's column nearest the centre lies a quarter pitch west of it, so that
# the columns of both rails sit evenly about the centre. The derivative's
# narrower die takes five columns, VDD at the centre and both edges: with VDD
# a quarter pitch west, its westmost column stood 35 um from the west bank
# column, whose state macro read 1.57% of drop (run r020).
# The w128 derivative's die holds eight columns, centred on it so that the
# macros at both edges lie within about 10 um of one rail and 28 um of the
# other. Its columns first stood 5 um inside the east edge, over the queues,
# and the state macros at the west edge then lay up to 37 um from VDD and
# read 1.90% (run r024).
set vdd_column_offset [expr {$portrait ? 0.0 : $w128 ? -3.5 * $bump_pitch / 2 : $bump_pitch / 4}]

#------------------------------------------------------------------------------
# Placement
#------------------------------------------------------------------------------

set signal_layers   M2-M7
set place_density   0.62
# The port buffer that placement inserts
set port_buffer     BUFx3_ASAP7_75t_L
set place_seed      1
set slew_margin     10
set cap_margin      10

#------------------------------------------------------------------------------
# Clock tree and timing repair
#------------------------------------------------------------------------------

set trunk_layers    M6-M7
set clock_root      BUFx16f_ASAP7_75t_L
set clock_buffers   {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_skew  30
set setup_margin    20
set hold_margin     15

# The low-power build derives its margins from the gap between the flow's
# timing and sign-off's on release 1.1 (run record r014). Near failing, the
# flow read setup 2.3 to 18 ps below sign-off and hold at most 5.3 ps above
# it, and over all endpoints setup at most 3.9 ps above it in 99 of 100.
# Paths that start or end at a macro pin keep 20 and 15 ps, since their
# timing rests on the macros' typical-only views.
set macro_setup_margin 20
set macro_hold_margin  15
if {$low_power} {
    set setup_margin 5
    set hold_margin  6
}
# Clock uncertainty of the specification, in ps, on which the macros' paths
# add the difference.
set setup_uncertainty 35
set hold_uncertainty  8

#------------------------------------------------------------------------------
# Routing
#------------------------------------------------------------------------------

set bottom_layer    M2
set top_layer       M7
set rc_rules        $platform/rcx_patterns.rules
# Global routing keeps a quarter of the low layers for pin access, and only
# a tenth of M5 to M7, which reach no cell pin.
set route_adjustment {M2-M4 0.25 M5-M7 0.10}

#------------------------------------------------------------------------------
# Finish and power sources
#------------------------------------------------------------------------------

set fill_cells      {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
# The kit gives M8 and M9 no resistance; these are the extraction rules' own.
set top_layer_rc    {M8 8.4e-3 M9 8.9e-3}

# Feed points on each strap under a bump's pad, from edge to edge.
set pad_points      5
