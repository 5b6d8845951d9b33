.. =============================================================================
.. r016_release_1_3.rst  Sign-off of release 1.3, the low-power build
.. =============================================================================

==================================================
r016: sign-off of release 1.3, the low-power build
==================================================

Release 1.3 is release 1.1's function built again for less standard-cell area
and power (specification, section 22.2), with the settings of the third
attempt of r015. Commit 62f4f27 was cloned afresh, with an empty build
folder, and built at 8 threads. ``make signoff`` took 52 minutes (3,095 s).
It rebuilt and signed off release 1.0, ECO 1 (release 1.1), the 1.0 GHz grade
and the low-power build, ran the project's own checks on each layout, and
ran the census of both 850 MHz layouts last:

.. code-block:: text

   SIGNOFF PASS recovery_engine: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS recovery_engine_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS recovery_engine_1ghz: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF OPEN recovery_engine_lp (not signed off): 30 passed; open: goals; not applicable: antenna, levels, faults

On all four layouts every own check passed, and each self-test failed on its
bad input. On the low-power build the floorplan check held core and die to
release 1.0's and reported 50.8% utilization without judging it (review
finding L3), and the scan shift check passed through all 16 chains of the
reordered netlist. The final DEFs of releases 1.0 (md5 f89c3dbd...), 1.1
(70151d2c...) and 1.2.1 (91dbce03...) equal those of r013 byte for byte. The
low-power build's final DEF has md5 09e981c6..., and the ``rebuilt`` check
found its views equal to those committed in ``views/release-1.3``.

1. Release bars
===============

The release bars were then run on each configuration, each in its own output
folder, in about 5 minutes each:

.. code-block:: text

   SIGNOFF PASS recovery_engine: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS recovery_engine_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS recovery_engine_1ghz: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF FAIL recovery_engine_lp (not signed off): 30 passed; failed: goals; not applicable: antenna, levels, faults

The release bars allow nothing open, so the two goals in ``signoff/pending``
fail there:

.. code-block:: text

   FAIL  goals        4 of 6 items passed, 0 s
           fail cell_area_um2: 3601.6 (at most 3375)
           fail power_mw: 35.142 (at most 34.4)

Every other check of the build passed under the release bars, and its record
check (18 of 18) found the figures within 2% of ``runs/signoff.csv``.
``make lp-handoff`` then built the hand-off with its manifest.

2. Census before and after
==========================

The census (``make census``) counts the cells that layout adds after
synthesis, by cause, with sign-off's power of each instance at TT in the
workload. The table below gives release 1.1's and release 1.3's from this run.

==========================================  ==============================  ==============================
Cause                                       Release 1.1: cells, um2, mW     Release 1.3: cells, um2, mW
==========================================  ==============================  ==============================
synthesized cells kept                      14,091  2,543.7  4.021          13,504  2,505.5  4.077
port buffers                                449  36.5  0.038                402  33.0  0.041
tie cells                                   770  33.7  0.000                482  21.1  0.000
repeaters for slew, capacitance, fanout     321  32.0  0.059                577  48.0  0.077
timing-driven placement buffering           9,833  810.4  1.728             9,123  595.9  1.367
setup repair, inserted buffers              971  80.3  0.139                2,396  147.3  0.281
setup repair, rebuilt logic                 900  91.0  0.053                1,023  109.6  0.068
hold, scan shift                            466  34.6  0.017                43  3.6  0.000
hold, register port                         36  2.6  0.000                  15  1.1  0.000
hold, macro pins                            254  21.7  0.006                816  69.3  0.055
hold, functional                            233  19.8  0.053                291  26.8  0.067
clock tree buffers                          229  40.3  1.684                224  40.3  1.696
ECO 1 logic                                 23  3.0  0.005                  0  0.0  0.000
final standard cells                        28,576  3,749.7  7.801          28,896  3,601.6  7.729
==========================================  ==============================  ==============================

The placement buffering fell by 214 um2 with LVT logic, and shift-path hold
cells by 423 with the chains reordered by leaf clock buffer (L5). Faster
LVT logic took more setup repair buffers and more hold cells at macro pins,
where the margin stays 15 ps (L2).

3. Power, Vt mix and slack
==========================

Power by group at TT in the workload, from sign-off, is listed below in mW.

============================  ===========  ===========
Group                         Release 1.1  Release 1.3
============================  ===========  ===========
clock network                 1.803        1.822
sequential                    3.124        3.118
combinational                 2.874        2.789
leakage at TT, whole block    1.296        1.315
macros                        27.408       27.413
total                         35.209       35.142
============================  ===========  ===========

The standard cells of release 1.3 are 81.7% LVT (23,612) and 18.3% RVT
(5,284), with no SLVT, against 7.5% LVT in release 1.1. Their leakage at SS
and 100 C is 0.213 mW against 0.077 mW (``flow/leakage.tcl``).

Sign-off's worst slack of each mode is listed below in ps.

=============  ================  ================  ================  ================
Mode           1.3 setup SS      1.3 hold FF       1.1 setup SS      1.1 hold FF
=============  ================  ================  ================  ================
func           68.0              7.0               56.2              14.0
func_fresh     122.8             9.3               112.1             15.1
shift          241.6             7.0               212.8             14.0
shift_fresh    298.1             9.3               271.5             15.1
=============  ================  ================  ================  ================

The worst path of each class, from the flow's reports of the final layout in
mode ``func`` (setup at SS, hold at FF), is listed below in ps.

=================  ==========  ==========  ==========  ==========
Class              1.3 setup   1.3 hold    1.1 setup   1.1 hold
=================  ==========  ==========  ==========  ==========
loop_header        108.3       20.7        94.3        21.1
loop_second        289.2       21.4        260.7       15.8
s3_macro_read      304.0       189.8       274.7       190.9
s2_macro_address   284.2       36.9        222.1       35.5
s5_macro_write     248.1       28.8        217.4       17.8
qualifier          62.5        9.5         55.7        15.1
verdict_s4         77.6        19.6        49.0        25.5
queue_macros       129.5       26.9        142.6       18.5
reset_core         143.4       21.3        104.2       22.0
scan_chain         408.9       9.5         324.8       14.6
=================  ==========  ==========  ==========  ==========

Every macro-pin class keeps at least 15 ps of hold in the flow, aged and
fresh (review finding L2).

4. Not met
==========

The two goals were missed after the three attempts of r015 and stand in
``signoff/pending``: 3,601.6 um2 against 3,375 (3.9% under release 1.1,
against the tenth asked) and 35.14 mW against 34.4 (0.2% under). Release
1.3 is therefore not signed off. The standard cells' power fell only
0.07 mW, since LVT logic that removed repeaters draws more internal power
and leakage, and the flops and the clock network (4.94 mW) are fixed by the
RTL's flops and clock gating. Nothing was checked at a parent level, and
every macro path, the power and the IR drop rest on typical-only macro views
and are estimates.
