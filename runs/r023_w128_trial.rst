.. =============================================================================
.. r023_w128_trial.rst  Trial synthesis and floorplans of the w128 derivative
.. =============================================================================

=====================================================================
r023: the 128-frame window derivative, trial synthesis and floorplans
=====================================================================

The derivative was synthesized from release 1.4's RTL with its window patch
and laid out under ``FLOW_VARIANT=w128`` on the first floorplan of the
specification, section 25.6: two macro rows of six in three channels, the
event queue in the north-east corner and the action queue in the south-east
corner. The trials below ran the flow to placement, and one of them to GDS,
to size the core and to judge the floorplan and the split window logic. The
first trials ran on a draft of the RTL patch, the later ones on the patch of
commit b97a8da; the scripts are those of commit a76fc8d, with the changes
named in each step.

1. Trial synthesis
==================

Synthesis of the draft gave 16,418 cells and of the patch 16,657 cells, 4,098
of them registers, against the plan's estimate of about 17,500 and release
1.4's 15,271 (3,904 registers). Synthesis is flat, so the cells are counted by
unit below with each logic cell given to the unit of the first register or
macro that it drives. The count was first made outside the flow; its script
is now ``flow/cells_by_unit.py`` (``make w128-units``), which gives the
release 1.6 column exactly. The release 1.4 column came from a trial synthesis
of release 1.4's RTL that was not kept, and is not reproducible. ``make
w128-units`` compares with release 1.5's synthesis instead, release 1.4's RTL
with only the ID changed, which counts 15,236 cells (tracker 6,332).

=========================  ===========  ===========
Unit                       Release 1.4  Release 1.6
=========================  ===========  ===========
exchange tracker           6,340        7,778
recovery qualifier         2,936        2,936
action builder             2,820        2,826
register port              1,835        1,796
verdict output             248          244
timeout scanner            237          235
intake                     127          126
reset synchronizers        6            6
ports and ties             722          710
total                      15,271       16,657
=========================  ===========  ===========

The growth is the tracker's: the S3 merge and forwarding of 128-bit words,
three more 64-bit halves of bitmap registers in the header lane, and the window
logic of two halves. The count lies 5% under the estimate, and the cell ceiling
of 35,000 stands. Synthesis met its own estimate of the clock by 11 ps.

The split of the S4 window logic (specification, section 25.3) was proved
equal to the plain 128-bit logic before synthesis, over the whole tracker with
every register cut free, with a miter in the open synthesis tool and ABC's
``iprove``; two planted faults in the steering each gave a counterexample.
That proof is not part of the build.

2. Outline
==========

The first floorplan was sized by release 1.0's growth factor of 1.49, which
gave 405 rows, a core of 164.052 x 109.350 um. The routed trial of step 4
filled it to 52.4% (4,186 um2 of cells, taps and spares and 5,207.7 um2 of
macros over 17,939.1 um2), a growth of 1.52 from synthesis. The next steps of
eight rows would give about 54.5% (397 rows) and 50.4% (413 rows), so 405 rows
stand, 3,038 sites by 405 rows (specification, section 25.5).

3. What failed on the way
=========================

The first placement stopped in its legality check:

.. code-block:: text

   [WARNING DPL-9532] 32 of them are fixed and lie under a placement blockage, first TAP_TAPCELL_ROW_132_1_547.
   [ERROR DPL-0033] detailed placement checks failed during check placement.

The tap pattern of the centre band puts a tap every 12.5 um across alternate
rows, so a mouth keep-out of 14 um always covers some, and release 1.0's
keep-outs missed them only by their place. Such a tap now moves along its row
to the keep-out's nearer side (at most 2.7 um here).

The first clock tree then broke the clock slew limit at its roots:

.. code-block:: text

   clkbuf_0_reg_clk/A                     45.00   67.18  -22.18 (VIOLATED)
   clkbuf_0_clk/A                         45.00   51.98   -6.98 (VIOLATED)

The tree builder put both root buffers in the centre band, about 40 um above
their pins at the channels' south mouths, the case of review row R11. A buffer
inserted at the pin before the tree was rebuilt into the tree and moved to the
band. Moving the root buffer beside its pin after the tree failed too: the
legalizer put it back in the band, because the channels held no rows at all.
The row cut keeps a row beside a macro only where 14 um remain between its end
caps, and channels of 18.0 um (18.15 um on the track grid) leave 14.15 um less
the two end caps. Release 1.0's channels have the same width, and its floorplan
DEF holds no channel rows either; its clock pin stands in the placeable slot,
so nothing showed it. The derivative's channels are 18.4 um, the rows that a
mouth keep-out covers are dropped with their end caps, and the root buffers
move beside their pins after the tree: the roots then drove their channel wires
at 33.8 ps of slew at most, and the tree passed the limit check.

4. Placement and the routed trial
=================================

The class report (``make place-classes``: setup at SS aged, mode func, with
scan flops, clock gates, OCV and uncertainty, and ideal clocks) of each
placement is given below beside release 1.4's base at placement. The draft
was placed on channels of 18.0 and 18.4 um, the patch on the first plan and on
a second plan that moved the action and event handshakes.

==========================  ===========  ========  ========  ===========  ===========
Worst setup slack (ps)      Release 1.4  Draft,    Draft,    Patch,       Patch,
                            (base)       18.0 um   18.4 um   first plan   second plan
==========================  ===========  ========  ========  ===========  ===========
whole block (WNS)           +33.9        -4.0      +4.9      -46.8        +33.1
TNS                         0            -4.0      0         -127.8       0
header-lane loop            155.5        90.8      174.8     161.1        161.3
S4 verdict                  33.9         112.4     106.1     102.9        85.9
second-lane loop            284.2        316.9     308.9     248.3        207.8
S3 macro read               270.8        216.8     251.9     240.9        218.6
qualifier                   83.6         41.3      81.3      96.1         91.4
action_ready in             79.1         4.2       9.3       -46.8        85.1
event_ready in              38.1         25.1      4.9       53.4         62.0
==========================  ===========  ========  ========  ===========  ===========

The draft built its mask of the bits below the span from the new span, as
first planned; the patch builds it from the offset and the old span apart, so
that the gap test does not wait for the span compare. The loop moved from 90.8
to 174.8 ps between two placements of the same draft, so placement alone does
not tell the two apart; the patch's form was chosen from the depth of the
logic, mapped for delay without wires (515 ps against 741 ps on the worst cone
to ``h5_state``). On every placement of the split the loop and the S4 verdict
keep more than release 1.4's.

On the patch's first plan the worst path ran from ``action_ready`` to the
action queue's count (``action_stored[6]``): the pin stood at the south end of
the east edge behind the action queue, 33 um east of the builder, since the
handshakes led the action group. The second plan puts the action data behind
the action queue and the event data behind the event queue, and the
handshakes and verdicts in the middle of the edge, and the port path gained
132 ps. Placed timing is then met with 33 ps and no negative slack, within
the 5% of the period aimed at. The port paths from ``action_ready`` and
``event_ready`` stay the block's least (release 1.4's too).

The draft's routed trial met setup after the tree and at the end (+51.9 ps at
SS aged, hold +14.5 ps at FF), with no router violation. Global routing put
9 gcell edges into the reserve, each by one track and each with free tracks
(GRT-9010), over the bitmap macros of bank 1 and one of bank 3, where M1 to M4 are
blocked; none overflowed. The gap of 16.3 um between the south row and the
action queue, against 9.7 um needed, held the queue's nets with no congested
cell there.

5. Not checked
==============

The trials were judged by the flow's reports and not signed off; run r024 is
the first whole sign-off. The draft's figures come from an RTL that was not
kept.
