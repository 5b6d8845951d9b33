.. =============================================================================
.. r006_eco_reports.rst  ECO stage, reports by mode and resolved SDC
.. =============================================================================

=====================================================
r006: ECO stage, reports by mode and resolved SDC
=====================================================

Commit ee5f92d, cloned afresh and built with ``make signoff
SIGNOFF_FLAGS=--record``, 8 threads, 27 minutes in all. The limits now hold
the cell count to 30,000 and the die area to 16,320 to 16,326 um2. Since r005
the route stage only routes, a new ECO stage repairs the routed database on
extracted parasitics, ``make reports`` writes the timing of every mode from the
final netlist and SPEF, and each mode has a resolved SDC that is read back
alone. The sign-off command's last line was the one below.

.. code-block:: text

   SIGNOFF PASS recovery_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals check passed with the new die area goal (16,322.9 um2). The
project's own checks passed, and each of their eight self-tests failed on its
bad input. The readback of the resolved SDC passed in all four modes and its
self-test failed on the copy without an input delay, as it must.


ECO stage
=========

Up to r005 the route stage ended in a repair on extracted parasitics whose hold
repair also padded ends that met the margin. A trial of that repair on this
routed database added 586 buffers to lift 5 ends from 14.2 ps to the 15 ps
margin. The ECO stage repairs only the ends under the margin, keeps the cells
in place, locks every unchanged cell through legalization and reroutes only
the nets of new and resized cells. Its summary on this run is below (ps, the
flow's extraction).

================  ============  ===========  ===========  ==========
Scene             Setup before  Setup after  Hold before  Hold after
================  ============  ===========  ===========  ==========
func_ss           54.7          54.7         35.1         35.1
func_ff           338.1         340.8        14.2         15.1
func_fresh_ss     107.2         108.8        41.9         41.9
func_fresh_ff     361.5         362.1        15.5         15.5
shift_ss          202.6         202.6        35.1         35.1
shift_ff          688.0         688.0        14.2         15.1
shift_fresh_ss    262.0         262.0        41.9         41.9
shift_fresh_ff    716.7         716.7        15.5         15.5
================  ============  ===========  ===========  ==========

It added 3 hold buffers, resized 2 cells and rerouted 10 nets in 47 seconds,
with no routing violation and no limit broken before or after. The five ends
were scan inputs (SI) of chain flops. Only 0.42 um2 of cells moved in
legalization. Run once more on its own result, outside this run, the stage
found nothing under the margins, said so and kept the database unchanged
(hold at FF 15.1 ps before and after).


Sign-off against r005
=====================

The figures that changed are listed below. The cell area fell by the padding
buffers that the ECO no longer adds.

==========================  ===============  ===============
Figure                      r005 (e9e3c82)   r006 (ee5f92d)
==========================  ===============  ===============
setup, func SS              +64.0 ps         +64.2 ps
setup, func_fresh SS        +113.5 ps        +111.9 ps
setup, shift SS             +213.0 ps        +213.2 ps
setup, shift_fresh SS       +271.6 ps        +271.8 ps
hold, all four at FF        +16.1 ps         +14.4 ps aged, +15.1 ps fresh
cell area                   3,792.8 um2      3,745.6 um2
utilization (own check)     52.1%            51.4%
wire length                 224,075 um       223,561 um
power, workload             35.23 mW         35.20 mW
IR drop                     0.62%            0.62%
mutants, all / control      90% / 100%       93.3% / 100%
==========================  ===============  ===============

Sign-off extracts the layout again, and its setup slack at SS is 8.5 ps better
than the flow's extraction (55.7 ps) while its hold at FF is 0.7 ps worse
(14.4 against 15.1 ps). The ECO aims at the flow's 15 ps hold margin on the
flow's extraction, so sign-off sees 14.4 ps. Clock insertion delay is 160 to
218 ps at SS (own check) and the trunks are 279.7 um on M6 and 283.6 um on M7,
as before.


Worst paths by mode
===================

``make reports`` times the final netlist and SPEF in one session per mode with
SS, TT and FF loaded. The worst setup and hold slack of each mode and corner
are below, in ps.

============  ============  ============  ============  ==========  ==========  ==========
Mode          Setup SS      Setup TT      Setup FF      Hold SS     Hold TT     Hold FF
============  ============  ============  ============  ==========  ==========  ==========
func          55.7          244.2         340.9         35.1        24.5        15.1
func_fresh    108.8         273.0         362.2         41.9        26.6        15.5
shift         202.7         516.8         688.0         42.4        25.5        15.1
shift_fresh   262.1         556.5         716.7         42.4        26.6        15.5
============  ============  ============  ============  ==========  ==========  ==========

The worst path of each class in mode ``func`` is listed below, with setup at
SS and hold at FF (``build/flow/reports/func/classes.rpt`` and
``class_paths.rpt``).

====================  ========  =======  ==========================================================
Class                 Setup     Hold     What limits it
====================  ========  =======  ==========================================================
whole block           55.7      15.1     qualifier expiry: ``tick`` to ``qexpire_entry[0]``, the
                                         tick comparison of 32 entries and the lowest-entry pick,
                                         about 30 cells
one-cycle loop,       94.3      21.1     ``h5_rebased`` to ``h5_state[11]``: window offset, bitmap
header lane                              update and the 2:1 choice, 24 cells, 1,005 ps of data path
one-cycle loop,       260.6     15.8     ``l5_state`` to ``l5_state``: the second lane's state update
second lane
S3 macro read and     274.7     190.9    state bank 3 read data (257 ps from the macro clock) and the
merge                                    count merge, 13 cells, into ``h4_count_merged[15]``
S2 macro address      222.3     35.4     command index to the read enable of state bank 3
S5 macro write pins   218.6     17.8     sweep to the write data of state bank 2
qualifier table       55.7      15.1     as the whole block
queue macros          142.6     18.5     ``action_ready`` to the action queue's enable
headers in            317.2     15.1     ``hdr_data`` to the local ID register, 470 ps outside
commands in           283.4     15.6     ``cmd_opcode`` to ``cmd_ready``, 530 ps outside
cmd_ready out         442.5     52.5     edge register to the pin, 530 ps outside
verdicts out          342.6     51.6     edge register to the pin, 590 ps outside
actions out           232.1     56.1     edge register to the pin, 470 ps outside
action_ready in       74.1      23.3     ``action_ready`` to the queue count, 470 ps outside
events out            357.6     52.9     edge register to the pin, 530 ps outside
event_ready in        66.8      23.3     ``event_ready`` to the queue count, 530 ps outside
register port in      5,541.9   17.2     4 ns outside in a 10 ns period
register port out     5,748.6   46.8     4 ns outside
core_clk to reg_clk   940.4     none     ``set_max_delay`` of 1.176 ns, no hold relation
reg_clk to core_clk   321.4     none     held address to the core read data, 1.176 ns bound
reset pins            1,057.2   none     pin to the first synchronizer stage, 1.176 ns bound
core reset            104.6     22.0     synchronizer through the reset tree to the action word
register reset        9,412.9   18.6     synchronizer to the register port
scan in               325.6     15.4     40% of the period in func
scan out              290.4     57.9     40% of the period in func
scan chain (SI)       325.6     15.1     neighbouring flops, hold bound
====================  ========  =======  ==========================================================

In mode ``shift`` the worst setup path is the raw reset pin through the test
bypass, bounded to 1.176 ns (202.7 ps), and the scan chain itself has 5,684.5
ps of setup at 10 ns and 15.1 ps of hold at FF.

Against the budgets of section 19.4 of the specification: the loop's 1,141 ps
after uncertainty hold 1,005 ps of data path, 21 ps of setup time and 21 ps of
clock skew after reconvergence credit, leaving 94 ps. The macro's clock to
output is 256.6 ps against the 257 ps budgeted, and the S3 merge takes 564 ps
of the 884 ps left after it. The verdict output spends 206 ps from its clock
pin to the port, against the 201 ps that section 19.4 left after a 350 ps
insertion delay; the port budgets count from the mean clock arrival, so the
insertion delay is not charged and 343 ps remain. The worst paths launch from
flops at 204 to 214 ps of clock latency and capture at 165 to 169 ps, so 21
to 30 ps of each goes to the tree's spread after reconvergence credit.


Resolved SDC
============

Each mode's resolved SDC is written by ``write_sdc`` in the reports session,
with the reference pins that the port budgets chose at the three corners. It
sources nothing and reads no variable. ``make sdc-readback`` reads it in a
fresh session with only the kit's Liberty, the final netlist and the SPEF, and
compares 27,932 figures per mode (worst setup and hold at each corner, and
the slack at every port, register input and macro input) with those of the
source constraints. None differ by more than 1 ps in any mode. Dropping the
``-max`` input delay of ``hdr_valid`` makes it fail, on ``max hdr_valid``.


Mutants
=======

A check of the register reset release, now specified, kills the survivor that
inverted ``test_mode`` at the register reset bypass. The sweep row order and
the action queue alternation survive; the bench notes give, cycle by cycle,
why the specification cannot see them.


Not run or not checked
======================

The timing reports use the flow's extraction, which differs from sign-off's
by the amounts above. The SRAM views are typical-only, so every path through
a macro and the macro power are estimates. The reports cover the four modes
at SS, TT and FF as the flow reads them; sign-off's own timing is the one
judged.
