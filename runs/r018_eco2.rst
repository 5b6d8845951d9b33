.. =============================================================================
.. r018_eco2.rst  ECO 2 in metal and vias only on the spare base
.. =============================================================================

=========================================
r018: ECO 2 in metal and vias only
=========================================

ECO 2 adds CONTROL[1], duplicate events off (specification, section 23.2),
as an RTL patch (``eco/eco2/rtl.patch``) and a metal-only change on the
base's final database with fill (``flow/eco2.tcl``). The new logic of
``eco/eco2/new_logic.sv`` mapped onto the spare masters to 14 gates (4 AND2,
3 AO21, 2 INV, 2 NOR2, 1 NAND2, 1 OA21, 1 OR2) and uses one spare flop. The
sign-off of ``signoff/recovery_engine_eco2.toml`` with ``--record`` on the
layout of commit 671870a ended as below:

.. code-block:: text

   SIGNOFF PASS recovery_engine_eco2: 30 passed; not applicable: antenna, levels, faults, record

The ``frozen`` check against the base's final DEF passed on base layers,
pins, pin order and outline, with 0 cells added, removed, resized or moved
and 108 nets rerouted, the 108 that the script changed. ``equiv`` proved the
final netlist equal to the synthesized patched RTL, and ``rtl`` to the
patched RTL. The own checks passed, the scan shift check through all 16
chains among them.

1. What failed on the way
=========================

The first version of the new logic was written on register outputs alone:
the eight bits of the held address, the request and acknowledge flags and
the sweep flag, 25 gates and 19 taps. Its gates took spares in five islands
between the register port's corner and the event staging, and on placement
estimates its new nets reached 126 to 224 ps of slew; a repair with the
islands' BUFx4 used all 19 of them and still failed. The new logic was then
written on the nets that already select scanner_enable's and the core read
data's next states (the CONTROL write, its complement, the core reset, the
read enable and the two halves of the address decode), 14 gates and 12 taps.

With the spare flop beside the register port, the push's path from the flop
to the event staging crossed the die and missed setup by 34.8 ps in the
flow. The flop now sits by the push's loads, and its write and read-back
paths to the register port, with most of a cycle to spare, cross instead.
The core reset, first taken where it enters scanner_enable, then missed by
35.6 ps; it is now taken from the nearest net of the reset tree behind the
synchronizer's bypass, of the same polarity. A gate shared by the push and
the register port was drawn between them and cost 22 ps; the push's gates
are now drawn to its loads alone. A long net with loads at both ends found
no buffer toward their mean, so only loads beyond a hop's reach move on.

The first layout that met setup in the flow (22.6 ps) failed sign-off's
``structure`` and ``equiv``: the tap of the push's QN had been taken behind
the buffer whose input then moved to the new output, a loop. Read at the
flop, the push then failed the own scan shift check on chain 9 (6 unknown
bits of 96), because the buffer that moved also fed the next flop's scan
input. The push's functional loads are now taken behind its buffers, which
stay with the scan input, and the flow's setup came out at 62.3 ps.

2. Spares used
==============

Every spare used, with its island (``grid`` for the buffer grid) and role,
from ``build/eco2/flow/eco/spares_used.rpt``:

.. code-block:: text

   spare                      master                 island       x_um      y_um  role
   spare_i06_SDFHx1_1         SDFHx1_ASAP7_75t_R     i06         89.72     42.26  CONTROL[1], duplicate events off
   spare_i06_INVx1_1          INVx1_ASAP7_75t_R      i06         90.64     41.98  new logic _11_
   spare_i06_INVx1_0          INVx1_ASAP7_75t_R      i06         90.48     41.98  new logic _12_
   spare_b110_BUFx2           BUFx2_ASAP7_75t_R      grid        19.95     33.34  tap of _14876_ (control_write)
   spare_i06_NAND2x1_0        NAND2x1_ASAP7_75t_R    i06         90.88     41.98  new logic _13_
   spare_b010_BUFx2           BUFx2_ASAP7_75t_R      grid        15.90     29.02  tap of _14877_ (control_write_n)
   spare_i06_OA21x2_0         OA21x2_ASAP7_75t_R     i06         91.23     42.26  new logic _14_
   spare_b085_BUFx2           BUFx2_ASAP7_75t_R      grid        19.95     22.27  tap of net15145 (held_wdata_1_n)
   spare_i06_NOR2x1_1         NOR2x1_ASAP7_75t_R     i06         89.53     42.52  new logic _15_
   spare_b027_BUFx2           BUFx2_ASAP7_75t_R      grid        91.45     49.27  tap of net17652 (core_reset)
   spare_i01_OR2x2_0          OR2x2_ASAP7_75t_R      i01         14.96     15.26  new logic _16_
   spare_i01_AO21x1_0         AO21x1_ASAP7_75t_R     i01         15.28     15.26  new logic _17_
   spare_i01_AND2x2_1         AND2x2_ASAP7_75t_R     i01         14.63     15.26  new logic _18_
   spare_b007_BUFx2           BUFx2_ASAP7_75t_R      grid         9.04     22.55  tap of net13232 (control_address_high)
   spare_i01_AND2x2_0         AND2x2_ASAP7_75t_R     i01         14.31     15.26  new logic _19_
   spare_i03_BUFx2_0          BUFx2_ASAP7_75t_R      i03         15.96     40.37  tap of _08823_ (control_address_low)
   spare_i19_AO21x1_0         AO21x1_ASAP7_75t_R     i19          3.08      3.10  new logic _20_
   spare_i01_BUFx2_0          BUFx2_ASAP7_75t_R      i01         15.96     15.26  tap of _08856_ (core_read_data_1_next)
   spare_i06_AND2x2_1         AND2x2_ASAP7_75t_R     i06         90.18     42.52  new logic _21_
   spare_b047_BUFx2           BUFx2_ASAP7_75t_R      grid       105.22     62.77  tap of net3012 (event_type_n[0])
   spare_i06_NOR2x1_0         NOR2x1_ASAP7_75t_R     i06         88.88     41.98  new logic _22_
   spare_b034_BUFx2           BUFx2_ASAP7_75t_R      grid        70.88     56.02  tap of net12176 (event_type_n[1])
   spare_b070_BUFx2           BUFx2_ASAP7_75t_R      grid       125.79     96.25  tap of net21207 (event_type_n[2])
   spare_i06_AND2x2_0         AND2x2_ASAP7_75t_R     i06         89.86     42.52  new logic _23_
   spare_b111_BUFx2           BUFx2_ASAP7_75t_R      grid       123.04     88.42  tap of net3022 (event_type_n[3])
   spare_i06_AO21x1_0         AO21x1_ASAP7_75t_R     i06         90.88     42.26  new logic _24_
   spare_b036_BUFx2           BUFx2_ASAP7_75t_R      grid        98.36     56.02  tap of _02615_ (push_event_header_n)
   spare_i06_BUFx2_0          BUFx2_ASAP7_75t_R      i06         91.50     41.98  repeater on eco2__01_
   spare_i05_BUFx2_0          BUFx2_ASAP7_75t_R      i05         66.28     40.37  repeater on eco2_repeat_1
   spare_i02_BUFx2_0          BUFx2_ASAP7_75t_R      i02         66.28     15.26  repeater on eco2_repeat_2
   spare_b100_BUFx2           BUFx2_ASAP7_75t_R      grid        59.37     17.68  repeater on eco2_repeat_3
   spare_b095_BUFx2           BUFx2_ASAP7_75t_R      grid        35.18     41.98  repeater on eco2_tap_0
   spare_b016_BUFx2           BUFx2_ASAP7_75t_R      grid        57.10     42.52  repeater on eco2_repeat_5
   spare_b018_BUFx2           BUFx2_ASAP7_75t_R      grid        84.59     42.52  repeater on eco2_repeat_6
   spare_b015_BUFx2           BUFx2_ASAP7_75t_R      grid        29.67     42.52  repeater on eco2_tap_1
   spare_b077_BUFx2           BUFx2_ASAP7_75t_R      grid        49.17     37.94  repeater on eco2_repeat_8
   spare_b017_BUFx2           BUFx2_ASAP7_75t_R      grid        70.88     42.52  repeater on eco2_repeat_9
   spare_b118_BUFx2           BUFx2_ASAP7_75t_R      grid        21.20     43.06  repeater on eco2_tap_2
   spare_b112_BUFx2           BUFx2_ASAP7_75t_R      grid        47.17     44.15  repeater on eco2_repeat_11
   spare_i05_BUFx4_0          BUFx4_ASAP7_75t_R      i05         64.02     39.55  repeater on eco2_repeat_12
   spare_b084_BUFx2           BUFx2_ASAP7_75t_R      grid        78.17     37.94  repeater on eco2_repeat_13
   spare_i01_BUFx4_0          BUFx4_ASAP7_75t_R      i01         13.69     14.45  repeater on eco2__06_
   spare_b003_BUFx2           BUFx2_ASAP7_75t_R      grid         9.04      9.04  repeater on eco2__07_
   spare_i19_BUFx2_0          BUFx2_ASAP7_75t_R      i19          3.38      3.10  repeater on eco2_core_read_data_1_next_new
   spare_b019_BUFx2           BUFx2_ASAP7_75t_R      grid        98.36     42.52  repeater on eco2_tap_7
   spare_b035_BUFx2           BUFx2_ASAP7_75t_R      grid        84.59     56.02  repeater on eco2_tap_8
   spare_b058_BUFx2           BUFx2_ASAP7_75t_R      grid       118.94     76.28  repeater on eco2_tap_9
   spare_b037_BUFx2           BUFx2_ASAP7_75t_R      grid       112.08     56.02  repeater on eco2_repeat_20
   spare_b080_BUFx2           BUFx2_ASAP7_75t_R      grid       105.17     37.94  repeater on eco2_repeat_21
   spare_b104_BUFx2           BUFx2_ASAP7_75t_R      grid       114.24     71.95  repeater on eco2_tap_10
   spare_b120_BUFx2           BUFx2_ASAP7_75t_R      grid       113.21     49.27  repeater on eco2_repeat_23
   spare_b122_BUFx2           BUFx2_ASAP7_75t_R      grid        95.17     41.98  repeater on eco2_repeat_24
   spare_i06_BUFx4_0          BUFx4_ASAP7_75t_R      i06         89.18     42.52  repeater on eco2_push_event_header_kept_n

After the change, 37 spare flops and 94 of the 123 grid buffers are free.
Island 6 holds 2 free spares besides its flops, islands 1, 5 and 19 hold 7,
11 and 11, and every other island its 13 (``spares_left.rpt``).

3. Changed nets
===============

The routed length and the worst slew at SS of every changed net, with the
slew before the change for nets of the base, are listed below from
``nets.rpt`` (extracted parasitics of the flow). The taps of base nets
(``_02615_`` and the like) are at most 24.1 um with 47.4 ps, and the longest
new net, 52.5 um, reaches 67.4 ps; no buffer could lead it further.

.. code-block:: text

   net                                           length_um slew_before_ps    slew_ps
   _02615_                                             6.5           28.0       45.3
   _08823_                                            12.5           34.6       50.4
   _08856_                                             3.3           30.3       34.0
   _14802_                                             5.0           19.3       28.7
   _14807_                                             6.2           15.4       35.6
   _14876_                                             3.9           26.8       40.5
   _14877_                                             5.2           12.6       32.5
   eco2__01_                                           2.0            new       38.4
   eco2__02_                                           0.8            new       15.5
   eco2__03_                                           0.5            new       22.7
   eco2__04_                                           2.1            new       18.6
   eco2__05_                                           0.2            new       13.3
   eco2__06_                                           1.8            new       15.5
   eco2__07_                                          11.5            new       21.7
   eco2__08_                                           0.7            new       13.4
   eco2__09_                                           1.3            new       22.2
   eco2__10_                                           1.1            new       13.7
   eco2_core_read_data_1_next_new                      0.1            new       14.5
   eco2_duplicate_events_off_next                      0.5            new       17.5
   eco2_push_event_header_kept_n                       2.2            new       20.5
   eco2_reg_rdata_0_next_new                           5.6            new       25.8
   eco2_repeat_1                                      27.0            new       38.3
   eco2_repeat_10                                     20.3            new       33.8
   eco2_repeat_11                                     27.5            new       53.7
   eco2_repeat_12                                     21.2            new       41.2
   eco2_repeat_13                                     15.5            new       22.7
   eco2_repeat_14                                     17.6            new       30.0
   eco2_repeat_15                                     22.1            new       20.6
   eco2_repeat_16                                     11.9            new       18.2
   eco2_repeat_17                                     20.4            new       26.8
   eco2_repeat_18                                      8.5            new       18.7
   eco2_repeat_19                                     18.0            new       30.2
   eco2_repeat_2                                      25.3            new       39.6
   eco2_repeat_20                                     27.5            new       34.3
   eco2_repeat_21                                     25.1            new       31.2
   eco2_repeat_22                                     20.8            new       33.9
   eco2_repeat_23                                     24.3            new       30.4
   eco2_repeat_24                                     25.5            new       31.1
   eco2_repeat_25                                      5.9            new       15.3
   eco2_repeat_26                                     18.4            new       22.4
   eco2_repeat_3                                       9.4            new       23.5
   eco2_repeat_4                                      52.5            new       67.4
   eco2_repeat_5                                      22.5            new       33.9
   eco2_repeat_6                                      28.1            new       48.0
   eco2_repeat_7                                       6.2            new       20.5
   eco2_repeat_8                                      24.0            new       38.8
   eco2_repeat_9                                      26.2            new       42.5
   eco2_tap_0                                         25.6            new       34.4
   eco2_tap_1                                         27.0            new       43.9
   eco2_tap_10                                        25.4            new       29.9
   eco2_tap_11                                        21.3            new       28.7
   eco2_tap_2                                         21.7            new       31.6
   eco2_tap_3                                          8.9            new       22.7
   eco2_tap_4                                         12.6            new       21.4
   eco2_tap_5                                         26.9            new       31.2
   eco2_tap_6                                         25.1            new       28.2
   eco2_tap_7                                         27.4            new       35.0
   eco2_tap_8                                         14.0            new       30.3
   eco2_tap_9                                         27.1            new       31.9
   net12176                                           15.5           28.8       35.9
   net12668                                            2.2            new       14.4
   net13232                                           19.4           34.8       44.3
   net14940                                           12.3           26.2       35.9
   net15145                                           24.1           35.4       47.4
   net16624                                            7.2           14.9       21.6
   net17226                                            9.6           36.2       41.8
   net17652                                           19.7           37.7       40.7
   net21207                                            5.1           11.3       18.9
   net3012                                            18.8           30.4       33.2
   net3022                                            10.8           39.1       48.8
   net5345                                             8.9           17.1       27.8

4. Slack before and after
=========================

Sign-off's worst slack of each mode, in ps, of the base (r017) and of ECO 2:

=============  ==============  ==============  ==============  ==============
Mode           Base setup SS   ECO 2 setup SS  Base hold FF    ECO 2 hold FF
=============  ==============  ==============  ==============  ==============
func           70.7            68.3            14.8            14.8
func_fresh     114.3           114.3           15.7            15.7
shift          238.3           238.3           14.8            14.8
shift_fresh    296.4           296.4           15.7            15.7
=============  ==============  ==============  ==============  ==============

The worst path of ECO 2 at SS aged runs through the new gates, from the
registered event type to the event staging's slot flag:

.. code-block:: text

   0.3006 ^ u_exchange_tracker.event_word_header[62]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   0.3407 ^ hold21777/Y (BUFx2_ASAP7_75t_R)
   0.3816 ^ spare_b070_BUFx2/Y (BUFx2_ASAP7_75t_R)
   0.4305 ^ spare_b058_BUFx2/Y (BUFx2_ASAP7_75t_R)
   0.4793 ^ spare_b037_BUFx2/Y (BUFx2_ASAP7_75t_R)
   0.5266 ^ spare_b080_BUFx2/Y (BUFx2_ASAP7_75t_R)
   0.5495 v spare_i06_NOR2x1_0/Y (NOR2x1_ASAP7_75t_R)
   0.5842 v spare_i06_AND2x2_0/Y (AND2x2_ASAP7_75t_R)
   0.6192 v spare_i06_AO21x1_0/Y (AO21x1_ASAP7_75t_R)
   0.6683 v spare_i06_BUFx4_0/Y (BUFx4_ASAP7_75t_R)
   ...
            0.0683   slack (MET)

At fresh SS the worst path does not pass the new gates (114.3 ps, as in the
base). The power at TT is 35.21 mW and the IR drop 0.62%, as in the base.

5. Bench
========

ECO 2's bench patch (``eco/eco2/bench.patch``) was written from the
specification and run first on release 1.1's RTL with the patched bench, in
a scratch copy. It failed, as it must, in five of the twelve runs:

.. code-block:: text

   FAIL  bench        11 of 16 items passed, 57 s
     fail run/test=directed,cases=cases,eco2_cases=eco2: ... BENCH ERROR cycle 10247: register 00 read 52450100, expected 52450101
     fail run/test=queues: ... BENCH ERROR cycle 6633: EVENTS_LOST moved from 170 to 340 in a duplicate flood with CONTROL[1] at 1
     fail run/test=window: ... BENCH ERROR cycle 2869: event: seen type 6 ...; expected no header-lane event expected
     fail run/test=core_reset: ... BENCH ERROR cycle 749: register 00 read 52450100, expected 52450101
     fail run/test=reg_reset: ... BENCH ERROR cycle 536: register 00 read 52450100, expected 52450101

On ECO 2's RTL with the model's ID_VALUE left at 0x52450100, ``test=reg_reset``
failed with ``register 00 read 52450101, expected 52450100`` (review finding
B5), and passed with the ID set in the model, the release probe and case 8.
All twelve runs then passed, and coverage (99.6% of lines and branches) and
mutants (28 of 30 caught, 2 proved equivalent; 20 of 20 in control) passed on
ECO 2's bench. The two survivors are release 1.1's (``sweep_row[2]``
inverted and ``read_turn`` stuck at 0), explained in the bench's notes. The
default draw held no mutant in ECO 2's own logic, so six faults were planted
by hand in scratch copies of ECO 2's RTL (the bit not cleared by the core
reset, the lost count taken before the take-back, the take-back for every
event type, a bit that cannot be cleared, no read-back, no header-lane
events), and each failed the bench in two to six runs.

The bench accepts the switch of CONTROL[1] anywhere in the window that the
interface specification states, 15 to 51 headers at one header a cycle in
these runs, so a design that read the bit in S4 or S6 instead of S5 would
pass it; the exact stage rests on the RTL patch and the equivalence proof.
A write cut by a register-domain reset is checked only as applied whole or
not at all, and the window after a register-domain reset is two ``reg_clk``
cycles wider than the specification's.
