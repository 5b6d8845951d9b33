.. =============================================================================
.. r024_w128_first_pass.rst  First full pass of the w128 derivative
.. =============================================================================

==================================================
r024: the 128-frame window derivative, first pass
==================================================

The derivative's first full pass ran its RTL patch (commit b97a8da) and bench
patch through synthesis, the second floorplan of run r023, scan, clock tree,
routing and GDS, and then the whole sign-off of
``signoff/recovery_engine_w128.toml`` with the project's own checks
(``make w128-signoff``), on commit 909cf86. The pass called for no RTL change,
and one change of the power grid, made and signed off in run r025.

1. What failed on the way
=========================

A first whole sign-off ran before the bench patch and the derivative's views
were committed. It failed as it had to:

.. code-block:: text

   SIGNOFF FAIL recovery_engine_w128 (not signed off): 21 passed; failed: design, bench,
   coverage, mutants, gatesim, power, ir, rebuilt, goals, record

The release's bench, at a window of 64, failed 7 of its 16 items against the
derivative's RTL (the window run among them), so coverage, mutants, the
netlist runs and the workload's power and drop could not be judged; the
committed views and the run's rows did not yet exist. Every layout check
passed. The run below followed with the bench patch and the views in place.

2. Bench
========

The bench patch and the case folder ``tests/cases/w128/`` were seen failing
with the release's values against the derivative's RTL before they passed
(runs of the simulator on the patched copy, outside the sign-off command):

.. code-block:: text

   window, ECO 2's bench unchanged: BENCH FAIL, 14 errors
   BENCH ERROR cycle 225: case expects HOLD COUNT_ONLY, seen HOLD OUT_OF_ORDER for header ... seq_cnt 0043
   window, only offsets 0x50 and 0x51 of the release:
   BENCH ERROR cycle 300: case expects HOLD COUNT_ONLY, seen HOLD OUT_OF_ORDER for header ... seq_cnt 0050
   directed, the release's case folders: BENCH FAIL, 16 errors
   case_04 ... case expects HOLD COUNT_ONLY, seen HOLD OUT_OF_ORDER ... seq_cnt 0240
   case_08.txt line 3: register 00 reads 52450300, case expects 52450101
   eco2/case_02 ... case expects HOLD COUNT_ONLY, seen HOLD OUT_OF_ORDER ... seq_cnt 0040
   reg_reset, release 1.4's ID in the probe:
   BENCH ERROR cycle 1276: ID read held across the rise of reg_rst_n with test_mode 0 returned 52450300, expected 52450101

ECO 2's second case also depends on the window (offset 0x40 twice, expected
HOLD COUNT_ONLY), which the review had not named; its copy uses 0x80. The
new cases 15 to 18 and the window run's additions cover offset 127 in the
window, offset 128 delivered with all 128 bits set and held after a gap, a
duplicate and a gap in the high half, the lowest zero at 63 and 64, frames
out of order across bits 63 and 64, and back-to-back headers across bit 64 in
every bank. The workload and random runs carry sequences that leave the
window both complete and with a frame missing, and fail if none does.
Coverage is 99.60% of lines and 99.61% of branches, and 28 of 30 mutants are
killed (20 of 20 in control), with release 1.4's two survivors. A limit of
the model's checker, which applies a command before a scan's commit in the
same cycle, can report a false miss under a shifted random draw; it is listed
among the bench's known misses and also holds for release 1.4's bench.

3. Sign-off
===========

The whole sign-off passed, with the run's figures written to
``runs/signoff.csv`` (``--record``):

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  slack        72 of 72 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS recovery_engine_w128: 30 passed; not applicable: antenna, levels, faults, record

The worst setup and hold slack of each mode, at SS and FF, are given below.

============  ==============  ==========  ==================================================
Mode          Setup, SS (ps)  Hold, FF    Worst setup path
============  ==============  ==========  ==================================================
func          +80.6           +14.1       ``action_ready`` to ``action_stored[5]``
func_fresh    +126.0          +16.0
shift         +235.0          +14.1
shift_fresh   +292.9          +16.0
============  ==============  ==========  ==================================================

The own checks passed on the layout and each self-test failed on its bad
input, the floorplan check's with the landscape table among them (row W5):

.. code-block:: text

   floorplan: macro count                        14                             14                   PASS
   floorplan: utilization                        52.0 %                         48.0 to 56.0 %       PASS
   clock_latency: core_clk   insertion   163.3 to   230.4 ps, skew   67.2 ps, limit 350 ps  PASS
   clock_layers: trunk              0.0      0.0      0.0      0.0    434.6    457.1    891.7
   selftest floorplan: failed on its bad input, as it should

4. Cause and fix
================

The static drop was the figure that called for a change:

.. code-block:: text

   drop/VDD  1.9037 % (at most 2), 13.3 mV at u_exchange_tracker.u_state_bank[2].u_macro (6.556, 19.104)
   drop/VSS  0.74329 % (at most 2), 5.2 mV at u_exchange_tracker.u_state_bank[2].u_macro (6.556, 18.72)

The bump columns had been set from the east edge, VDD's eastmost 5 um inside
the core, so that both queues lay close to a column of each rail. That put the
westmost VDD column at 41.2 um, and the state macros of banks 0 and 2, flush
with the west edge, lay 28 to 37 um from it: the case of run r020 on the
other edge. It passed, but left the parent 0.1% of the 2% budget. The eight
columns that the die holds now stand centred on it (VSS at 14.2 um to VDD at
154.2 um), so that the macros at both edges lie within about 10 um of one
rail and 28 um of the other; VDD's drop fell to 1.44% (a sign-off run of
power and IR alone on the rebuilt layout), and run r025 signs off the whole
layout with it.

5. Not checked
==============

The split window logic's proof against the plain 128-bit logic was made
before synthesis and is not part of the build; sign-off's equivalence check
proves the netlists against the split RTL. The drop and power rest on
typical-only macro views and are estimates.
