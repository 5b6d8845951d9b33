.. =============================================================================
.. r021_portrait_signoff.rst  Sign-off of the portrait derivative
.. =============================================================================

=============================================
r021: the portrait derivative, signed off
=============================================

Run r020's floorplan was built again with the derivative's bump columns
(VDD at the core's centre and both edges, specification, section 24.5) and
signed off with ``--record``, which wrote its row of ``runs/signoff.csv``.
The flow was that of commit d995373, and the figures and views were
committed in f8ef17c. ``make portrait-own-checks`` ran the project's own
checks on the same layout.

.. code-block:: text

   PASS  frozen       1 of 1 items passed
   PASS  slack        72 of 72 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      5 of 5 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS recovery_engine_portrait: 30 passed; not applicable: antenna, levels, faults, record

The ``frozen`` check held the port list to release 1.4's final netlist (0
changes). The placement was r020's, since the columns change only the M8 to
M9 vias. The clock tree, built by the same script on the new grid, came out
with 240 buffers against 233 and its first branch at (45.8, 91.3) um against
(39.1, 91.5) um, and the flow's routed setup slack was 46.2 ps against
47.7 ps.

1. Figures
==========

Sign-off's worst slack of each mode is listed below in ps, beside release
1.4's (ECO 2, run r019).

=============  ==============  ==============  ===============  ===============
Mode           1.5 setup SS    1.4 setup SS    1.5 hold FF      1.4 hold FF
=============  ==============  ==============  ===============  ===============
func           52.4            68.3            14.7             14.8
func_fresh     98.3            114.3           16.1             15.7
shift          251.3           238.3           14.7             14.8
shift_fresh    308.7           296.4           16.1             15.7
=============  ==============  ==============  ===============  ===============

The worst setup path of ``func`` runs from the ``action_ready`` port, on the
south edge west of the event queue, to ``action_stored[5]`` near the action
queue (52.4 ps). The worst path between registers runs from the timeout
scanner's ``tick[0]`` to the qualifier's ``qexpire_entry[0]`` (52.6 ps). In
the flow's class report of the same layout the header lane's loop keeps
93.3 ps and the S4 verdict 72.9 ps. The worst hold paths are scan links at
FF. The other figures are listed below.

====================================  =================================  ======================
Figure                                Release 1.5 (r021)                 Release 1.4
====================================  =================================  ======================
core, die                             100.656 x 151.200 um,              151.092 x 100.710 um,
                                      104.976 x 155.520 um (16,325.9     155.412 x 105.030 um
                                      um2)
utilization (own check)               51.4%                              52.1%
static IR drop, VDD and VSS           0.67% (4.69 mV, state bank 2),     0.62%
                                      0.94% (6.58 mV, state bank 0)
power at TT, workload                 35.22 mW                           35.21 mW
core clock insertion at SS            155.0 to 214.8 ps, skew 59.8 ps    156.2 to 213.5 ps
(own check)
trunk wire on M6 and M7               557.1 um, 524.3 um                 324.9 um, 364.5 um
pins north, south, west, east         230, 344, 79, 34                   34, 79, 230, 344
spare cells, farthest distances       567 in 19 islands, 23.5 um and     569, 23.1 um and
                                      7.3 um                             7.0 um
cells (sign-off), synthesized         15,226                             15,261
routed wire length                    210,823 um                         222,426 um (base)
====================================  =================================  ======================

The trunks are longer than release 1.4's, since the farthest sink lies about
146 um from the cross's centre against 128 um, and ``clk`` enters 50 um west
of it; the latest insertion is 1.3 ps later than release 1.4's. All 687 pins lie on their
edges in bit order, and no cell lies in a halo or a channel mouth.

2. Own checks
=============

Every own check passed on the layout, and each self-test failed on its bad
input: the floorplan check (the portrait table, north-south aspect 1.5021,
core and die, utilization, pin sides, orientations, channels of 18.154 um,
mouth keep-outs, chains, routing layers), the reset and scan shift
simulations through all 16 chains, the derates, the SLVT share (0%), the
clock insertion and trunk layers, the views against flat timing, the
readback of the resolved constraints, and the spare report, whose self-test
moved a spare buffer away and overloaded a tie.

3. Bench
========

The derivative's bench is ECO 2's with the ID patch. It failed
test=reg_reset with release 1.4's ID before the patch set the new one:

.. code-block:: text

   BENCH ERROR cycle 1276: ID read held across the rise of reg_rst_n with test_mode 0 returned 52450200, expected 52450101
   BENCH FAIL

The patch sets the ID in the model, the release probe and the copy of case 8,
and also in the copy of ECO 2's first case, which reads the ID three times
and failed ``test=directed`` with the first three changes alone. The
coverage (99.6% of lines and branches) and the mutants (93.3%, control
100%) are release 1.4's, with the same two survivors that the bench's notes
explain (``sweep_row[2]`` inverted and ``read_turn`` stuck at 0).

4. Not checked
==============

The comment line of the copied ECO 2 case still names release 1.4's ID; only
its expected values were changed. The release bars were not run here; the
release run does so.
