.. =============================================================================
.. r008_view_check.rst  Whole run with the Liberty view check
.. =============================================================================

==========================================
r008: whole run with the Liberty view check
==========================================

Commit f10b7d9, cloned afresh and built with ``make signoff`` at 8 threads,
30 minutes in all. Since release 1.0 (r007, b3929d5) the own checks include
the view check, which times each Liberty view of the hand-off and the flat
block against the same constraints. Nothing else that builds the design
changed, and the final DEF is the same as in r006 and r007.

The sign-off command ended in the line below, and every own check passed,
with each of the nine self-tests failing on its bad input.

.. code-block:: text

   SIGNOFF PASS recovery_engine: 30 passed; not applicable: frozen, antenna, levels, faults

The view check's lines for the SS and FF aged views are below. The six views
were within the check's limits, at most 5.9 ps pessimistic in setup and
18.0 ps in hold, and never optimistic beyond the 1 ps of rounding.

.. code-block:: text

   view_context: recovery_engine_SS_aged setup 551 ports, largest difference -5.9 ps (cmd_valid), limits +1.0 and -23.5 ps
   view_context: recovery_engine_SS_aged hold 551 ports, largest difference -18.0 ps (hdr_data[44]), limits +1.0 and -23.5 ps
   view_context: recovery_engine_FF_aged setup 551 ports, largest difference -2.8 ps (cmd_valid), limits +1.0 and -23.5 ps
   view_context: recovery_engine_FF_aged hold 551 ports, largest difference -8.9 ps (hdr_data[44]), limits +1.0 and -23.5 ps

The reset pins are printed apart in every view. Their checks in a view count
the block's clock latency, which the block's ``set_max_delay
-ignore_clock_latency`` on them leaves out, so the views show 31 to 163 ps
more slack there than the block has. The integration notes, section 13, tell
the parent to bound those pins itself. The views were not read into a parent
design.
