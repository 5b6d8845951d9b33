.. =============================================================================
.. r033_w128_1_6_2.rst  Window derivative laid out again, release 1.6.2
.. =============================================================================

=============================================================
r033: the 128-frame window derivative with the staging mended
=============================================================

Release 1.6.1 carried the first mend of the event staging, whose reservation
bound of one frees expired qualifier entries late (run r031). Release 1.6.2
applies ECO 4's RTL patch after the derivative's own patches, with the ID
raised to 0x52450302 (``w128/id.patch``), and is laid out again by the same
stage scripts on its frozen outline, pins and floorplan. Its bench copy takes
ECO 4's bench patch and ``w128/id_bench.patch``. The sign-off of
``signoff/recovery_engine_w128.toml`` with ``--record`` on commit 6081c78
ended as below, and the project's own checks passed on the same layout, each
self-test failing on its bad input.

.. code-block:: text

   SIGNOFF PASS recovery_engine_w128: 30 passed; not applicable: antenna, levels, faults, record

The queues run's BA_RJT trials at expiry and the staging-pairs test pass on
the derivative, as all twelve runs do. The LEF is equal byte for byte to
release 1.6's.

=========================================  ==============  ==============
Figure                                     release 1.6.1   release 1.6.2
=========================================  ==============  ==============
setup, func at SS aged (ps)                46.2            66.1
setup, func_fresh at SS (ps)               96.4            108.4
setup, shift and shift_fresh (ps)          278.6, 333.8    227.5, 287.0
hold at FF, aged and fresh (ps)            13.8, 16.1      14.2, 16.1
core clock insertion at SS aged (ps)       165.0 to 224.1  164.4 to 227.2
clock trunks, M6 / M7 (um)                 447.3 / 410.8   422.8 / 498.8
static IR drop, VDD / VSS                  1.43% / 0.73%   1.43% / 0.73%
power at TT, workload (mW)                 47.29           47.26
cells synthesized                          16,602          16,762
cells placed                               32,047          32,276
standard-cell area (um2)                   4,142.4         4,166.8
=========================================  ==============  ==============

The worst setup path runs from ``event_ready`` to the event queue's read
pointer with 66.1 ps; release 1.6.1's was the qualifier expiry pick at 46.2
ps. The power and IR drop are estimates on the macros' typical-only views.

The sign-off ran alone for this configuration, at the same time as those of
runs r031 and r032, not in a whole ``make signoff``. The seed sweeps of the
random run that run r029 made were not repeated on this layout's RTL.
