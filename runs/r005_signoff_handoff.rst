.. =============================================================================
.. r005_signoff_handoff.rst  Sign-off repeated with the hand-off views
.. =============================================================================

===============================================
r005: sign-off repeated with the hand-off views
===============================================

Commit e9e3c82, cloned afresh and built with ``make signoff
SIGNOFF_FLAGS=--record``, 8 threads, 22 minutes in all. Since r004 the
functional SDC leaves out its input drivers when a block timing view is
written, and ``make signoff`` also builds the hand-off views (GDS, abstract
LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC).

The sign-off command's last line was the one below.

.. code-block:: text

   SIGNOFF PASS recovery_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The layout is the same as in r004: the recorded figures in
``runs/signoff.csv`` are equal to the last digit, and the generated power
sources are unchanged. The project's own checks passed, and each of their
eight self-tests failed on its bad input, as it should. The Liberty views
differ by corner as they must, for example 312 ps from clk to verdict_valid
at SS against 167 ps at FF.
