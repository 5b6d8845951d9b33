.. =============================================================================
.. r032_portrait_1_5_2.rst  Portrait derivative laid out again, release 1.5.2
.. =============================================================================

=====================================================
r032: the portrait derivative with the staging mended
=====================================================

Release 1.5.1 carried the first mend of the event staging, whose reservation
bound of one frees expired qualifier entries late (run r031). Release 1.5.2
applies ECO 4's RTL patch (``eco/eco4/rtl.patch``) after the derivative's own
patches, with the ID raised to 0x52450202 (``portrait/id.patch``), and is laid
out again by the same stage scripts on its frozen outline, pins and
floorplan. Its bench copy takes ECO 4's bench patch and
``portrait/id_bench.patch``. The sign-off of
``signoff/recovery_engine_portrait.toml`` with ``--record`` on commit 6081c78
ended as below, and the project's own checks passed on the same layout, each
self-test failing on its bad input.

.. code-block:: text

   SIGNOFF PASS recovery_engine_portrait: 30 passed; not applicable: antenna, levels, faults, record

The queues run's BA_RJT trials at expiry and the staging-pairs test pass on
the derivative, as all twelve runs do. The LEF is equal byte for byte to
release 1.5's.

=========================================  ==============  ==============
Figure                                     release 1.5.1   release 1.5.2
=========================================  ==============  ==============
setup, func at SS aged (ps)                55.4            48.2
setup, func_fresh at SS (ps)               101.7           91.4
setup, shift and shift_fresh (ps)          184.2, 245.5    250.3, 307.0
hold at FF, aged and fresh (ps)            13.9, 16.3      14.7, 16.0
core clock insertion at SS aged (ps)       155.0 to 214.5  156.3 to 214.6
static IR drop, VDD / VSS                  0.67% / 0.94%   0.67% / 0.94%
power at TT, workload (mW)                 35.23           35.16
cells synthesized                          15,222          15,178
standard-cell area (um2)                   3,730.7         3,724.2
=========================================  ==============  ==============

The worst setup path runs from ``event_ready`` to the event queue's count, a
port path of the event queue's handshake, with 48.2 ps. The power and IR drop
are estimates on the macros' typical-only views.

The sign-off ran alone for this configuration, at the same time as those of
runs r031 and r033, not in a whole ``make signoff``. A first start of it
failed before sign-off because two sign-offs rebuilt the spare base's
synthesis stamp at once; it was started again alone, and the spare base's and
ECO 2's final DEFs kept r030's sums.
