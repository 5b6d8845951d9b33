.. =============================================================================
.. r031_eco4.rst  ECO 4 in metal and vias only, release 1.4.2
.. =============================================================================

=====================================================
r031: ECO 4, the event staging mended at acceptance
=====================================================

Release 1.4.1 (ECO 3) kept every header-lane event by letting the second lane
reserve a staging entry only while at most one entry was claimed. That also
held SCAN and QEXPIRE off behind a SCAN that raised nothing, so the second of
two qualifier entries that expire in one tick could be freed one or more
cycles later than the interface specification states (section 9.7), which
changes the verdict of a reply taken near the free. ECO 4 leaves the
reservation bound at two, as in release 1.4, and mends the loss where it
arises: a header-lane event also takes the entry that drains in its cycle
(specification, section 11.2). It is made on release 1.4's base after ECO 2,
in metal and vias only, and raises the ID to 0x52450103. ECO 3 is not part of
it, and its files stay in the tree outside the build. The sign-off of
``signoff/recovery_engine_eco4.toml`` with ``--record`` ended as below, and
the project's own checks passed on the same layout, each self-test failing on
its bad input.

.. code-block:: text

   SIGNOFF PASS recovery_engine_eco4: 30 passed; not applicable: antenna, levels, faults, record

1. The test first
=================

``eco/eco4/bench.patch`` keeps the staging-pairs test of the queues run (30
entries expiring in one tick, idle scans and duplicates in back-to-back pairs,
every event checked and EVENTS_LOST read as 0) and adds BA_RJT trials at the
expiry of two entries. With the scanner on, ticks of 1,024 cycles and R_A_TOV
of 1 tick, exchanges 0x05CC and 0x05CD on port 2 are aborted so that their
ABTS words name entries 0 and 1 and one tick T. A BA_RJT of 0x05CD is then
taken in each of the first six cycles of tick T + 2, one per trial, and a
seventh trial sends all six back to back. The first three must be delivered
with reason CONTROL and raise BA_RJT_RECEIVED, the last three must get DROP
ABORTED without an event. The bench finds the first cycle of the tick from the
ticks of DUPLICATE_FRAME reports of a probe exchange.

On release 1.4.1's RTL the run failed:

.. code-block:: text

   BENCH ERROR cycle 24688: BA_RJT of 05cd taken in cycle 24646, 4 cycles into tick 0d in which entries 0 and 1 of tick 0b expire: expected DROP ABORTED, seen DELIVER CONTROL
   BENCH ERROR cycle 28785: BA_RJT of 05cd taken in cycle 28741, 3 cycles into tick 11 in which entries 0 and 1 of tick 0f expire: expected DROP ABORTED, seen DELIVER CONTROL
   BENCH ERROR cycle 28785: 6 BA_RJT_RECEIVED of 05cd at the expiry of its entry, expected 3

Where the sweep stood against the tick edge decided it: on that RTL entry 1
was freed at the end of f + 5, f + 6 or f + 8 in the seven trials, and only
the trial at f + 4 and the back-to-back trial failed. The bench cannot place
the scans, so this partial catch is listed in the bench copy's known misses.
On release 1.4's RTL the new trials pass, and the staging-pairs test fails
with 8 events lost, as in run r027. With ECO 4's RTL all twelve runs pass,
and so they do on both derivatives:

.. code-block:: text

   rejects at expiry: entries 0 and 1 of tick 0f, tick 11 from cycle 28611, BA_RJT of 05cd at +0 DELIVER CONTROL +1 DELIVER CONTROL +2 DELIVER CONTROL +3 DROP ABORTED +4 DROP ABORTED +5 DROP ABORTED, 3 BA_RJT_RECEIVED
   BENCH PASS

2. The change in metal
======================

In ECO 2's netlist the acceptance is one AND4 of the header push and three
terms that together hold "fewer than four entries claimed", and the
complement of the staging drain is the output of the one AO32 that reads all
three staging-count flops. The script finds both by query: the push is the
inverter behind ECO 2's push net, the AND4 is its load other than the lost
count's gate, which reads the AND4's output back through buffers and
inverters, and the AO32 is the only gate that reads the three count outputs,
and it steps the staging's read pointer. Synthesis of ``eco/eco4/new_logic.sv``
onto the spare masters gave an AND2, an inverter and an AO21, which the
script takes from island i12 beside the AND4. Their output replaces the three
terms on the AND4, so the header push still passes one AND4 on its way to the
staging, which holds release 1.4's worst path. A second AO21 from island i03
sets ID bit 1 with the two terms of ECO 2's gate on bit 0.

.. code-block:: text

   spare                      master                 island       x_um      y_um  role
   spare_i12_INVx1_0          INVx1_ASAP7_75t_R      i12        115.64     64.94  new logic _03_
   spare_i12_AND2x2_0         AND2x2_ASAP7_75t_R     i12        115.02     65.47  new logic _04_
   spare_b119_BUFx2           BUFx2_ASAP7_75t_R      grid       110.19     66.83  tap of _06343_ (entry_free_terms[0])
   spare_i12_AO21x1_0         AO21x1_ASAP7_75t_R     i12        115.99     65.47  new logic _05_
   spare_b090_BUFx2           BUFx2_ASAP7_75t_R      grid       101.76     66.83  tap of net5315 (entry_free_terms[2])
   spare_i03_AO21x1_0         AO21x1_ASAP7_75t_R     i03         15.28     40.37  ID bit 1

The ID gate's three taps and its output are carried by nine spare buffers over
up to 40 um, in the register clock's 10 ns. In all, 14 spares are used and 33
nets rerouted beside ECO 2's. The changed nets' worst slew at SS aged is 53.4
ps (``_14807_``). The path through the new gates to the staging's slot flag
keeps 113.9 ps in the flow, and the flow's worst setup slack is ECO 2's 62.3
ps. The ``frozen`` check against the base's final DEF passed with 0 cells
added, removed, resized or moved, and ``equiv`` proved the final netlist equal
to the synthesized patched RTL.

An attempt before this one computed the drain from the flops of the staging
count and the event queue count in twelve spare gates. Those gates spread
over four islands, the script ran out of spare buffers to repeat their nets,
and the path through them to the slot flag ended at -287.8 ps at func_ss in
the flow, so the script failed its own timing check. The drain's existing net
is used instead.

3. Figures
==========

Release 1.4's figures are those of run r019 on ECO 2's layout, and release
1.4.1's those of run r027.

=========================================  ==============  ==============  ==============
Figure                                     release 1.4     release 1.4.1   release 1.4.2
=========================================  ==============  ==============  ==============
setup, func at SS aged (ps)                68.3            70.4            68.1
setup, func_fresh at SS (ps)               114.3           115.3           115.3
setup, shift at SS aged (ps)               238.3           238.3           238.4
hold, func at FF aged / fresh (ps)         14.8 / 15.7     14.8 / 15.7     14.8 / 15.7
static IR drop                             0.62%           0.62%           0.62% (4.37 mV)
power at TT, workload (mW)                 35.21           35.21           35.21
routed wire (um)                           223,349         223,420         223,632
nets rerouted since the base               108             126             138
spares used since the base                 53              60              67
=========================================  ==============  ==============  ==============

The worst setup path is release 1.4's again, from the registered event type
through ECO 2's spare gates and the acceptance AND4 to the staging's slot
flag, at 68.1 ps against 68.3 ps. The register port's inputs keep 5,242.4 ps
in the flow against 5,449.8 ps in release 1.4, because the ID gate of bit 1
is reached through spare buffers. The power and IR drop are estimates on the
macros' typical-only views.

4. Not checked
==============

The sign-off ran on commit 6081c78 alone, not in a whole ``make signoff``
from a clean checkout, at the same time as the sign-offs of runs r032 and
r033. The configurations that this change does not touch were not signed off
again; the final DEFs of the spare base and ECO 2 in the build folder still
have r030's sums (ebd5bef3 and 72f769a8). The mutant score (93.3%, and 100%
in control) was measured on ECO 4's RTL, and whether any mutant changed the
acceptance or the reservation bound was not looked at. The bench's known
misses for the new trials are listed in the bench copy's README: the partial
catch of release 1.4.1's RTL, entry 0's free seen only through entry 1's, and
only BA_RJT sent at the expiry.
