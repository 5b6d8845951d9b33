.. =============================================================================
.. r004_signoff_pass.rst  Whole sign-off passes from a clean checkout
.. =============================================================================

==================================================
r004: whole sign-off passes from a clean checkout
==================================================

Commit 1342d3a, cloned afresh and built with ``make signoff
SIGNOFF_FLAGS=--record``, 8 threads. The build to GDS took about 8 minutes and
the whole run 21 minutes.

Verdict
=======

The sign-off command's last line was the one below.

.. code-block:: text

   SIGNOFF PASS recovery_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures were written to ``runs/signoff.csv`` by this run. The project's
own checks then passed on the same layout: four-state reset, floorplan and
scan targets, scan shift through all 16 chains, derates, SLVT share, clock
insertion delay and clock wire length by layer. Of their self-tests, the one
of the clock layer check passed on its bad input, because the fault copied a
trunk wire that ends at the root buffer's pin, which the check rightly counts
as pin access. The fault now copies the middle half of the wire, and the
self-test, rerun on this layout, fails on it as it should.

Before and after
================

The table below compares this run with r003.

=====================================  ===========  ===========
Figure                                 r003         r004
=====================================  ===========  ===========
Checks failed                          6            0
Setup slack, func SS (ps)              +34.8        +64.0
Setup slack, func_fresh SS (ps)        +77.9        +113.5
Setup slack, shift SS (ps)             +171.5       +213.0
Hold slack, FF, all modes (ps)         +17.2        +16.1
Clock latency, mean at SS (ps)         182.7        189.7
Clock skew (ps)                        11.7         12.9
Clock slew, TT (ps)                    23.1         22.6
Crossings found                        1,863        925
DRC markers judged                     268          0
IR drop                                0.69%        0.62%
Power (mW)                             35.4         35.2
Utilization                            52.1%        52.1%
Synthesized cells                      15,448       15,188
Mutants caught, all and control        93.3%, 100%  90.0%, 100%
=====================================  ===========  ===========

The crossings now found are the listed ones only, since the raw resets reach
nothing but their synchronizers. The one mutant more that survives inverts
test_mode at the register reset's bypass, which moves the register domain's
reset by the two cycles that the interface leaves free.

Not checked
===========

The DRC deck ran on 36 of the die's 176 windows, as the sign-off command
samples them. The SRAM views are typical-only, so paths through them and the
macro power are estimates. Flat timing across a hierarchy does not apply to
this flat block.
