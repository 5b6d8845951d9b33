.. =============================================================================
.. r007_release.rst  Release 1.0 sign-off and hand-off
.. =============================================================================

======================================
r007: release 1.0 sign-off and hand-off
======================================

Release 1.0 is commit b3929d5. It was cloned afresh and built with
``make signoff`` at 8 threads (27 minutes), then judged with
``signoff run signoff/recovery_engine.toml --release`` (12 minutes, in its
own output folder), and then ``make handoff`` was run. Since r006 the
hand-off holds six Liberty views (SS, TT and FF, aged and fresh), the
synthesized netlist, the timing reports of every mode, the clock wire length
report and a manifest, and the LEF and Liberty views are committed in
``views/`` with two ``[[rebuilt]]`` entries. The RTL, the constraints and the
layout scripts are those of r006.

Both sign-off runs ended in the line below. The ``rebuilt`` check compared
the seven committed views with those just built (7 of 7 items), and
``record`` compared the run's figures with ``runs/signoff.csv`` (18 of 18).

.. code-block:: text

   SIGNOFF PASS recovery_engine: 30 passed; not applicable: frozen, antenna, levels, faults

The project's own checks passed, the scan shift on the final netlist among
them, and each of the eight self-tests failed on its bad input, as it should.
The readback of the resolved SDC found 27,932 figures per mode and none
differing, and its self-test failed on the copy without an input delay.
``make handoff`` then ended with the manifest line below. The tree had no
uncommitted change.

.. code-block:: text

   manifest: 20 views from b3929d57dc9a1af9a1d53d63961c7662fe0f48cc


Figures
=======

The layout is the same as in r006. The final DEF is identical to that of
r006 byte for byte, and of the 121 figures in sign-off's report only the
simulator's run time differs. The recorded figures therefore equal those of
``runs/signoff.csv`` to the recorded digits, and the file stands as it was.
The main figures are listed below.

==========================  ==================================================
Figure                      r007 (b3929d5)
==========================  ==================================================
setup at SS                 +64.2 ps func, +111.9 ps func_fresh,
                            +213.2 ps shift, +271.8 ps shift_fresh
hold at FF                  +14.4 ps aged, +15.1 ps fresh
clock insertion             189.7 ps mean at SS (sign-off), 160.2 to 217.8 ps
                            (own check); skew 12.9 ps, port skew 4.7 ps
cell area, utilization      3,745.6 um2, 51.8% (sign-off), 51.4% (own check)
power, IR drop              35.20 mW, 0.62% (4.37 mV)
==========================  ==================================================

The clock wire length report of the hand-off reads as below (um).

.. code-block:: text

   34 trunk nets and 426 leaf nets from clk, reg_clk
   um                  M2       M3       M4       M5       M6       M7    total
   trunk              0.0      0.0      0.0      0.0    279.7    283.6    563.3
   pin access        11.1      4.6      2.0      1.4      0.0      0.0     19.0
   leaf            1120.5   2477.3   1445.5    689.6    463.0    386.2   6582.1

   Trunks contained on M6 and M7: PASS


Unchecked
=========

The sign-off command's notes are those of r006. The SRAM views are typical
only, so macro paths, power and IR drop are estimates. The DRC deck ran on 36
of the die's 176 windows, and LVS extracts no device. The Liberty views'
delay arcs carry no derate (integration notes, section 13), and the views
were not read into a parent.
