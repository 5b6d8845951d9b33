.. =============================================================================
.. r028_portrait_1_5_1.rst  Portrait derivative laid out again, release 1.5.1
.. =============================================================================

=====================================================
r028: the portrait derivative with the staging mend
=====================================================

Release 1.5.1 is the portrait derivative with the event staging mend of the
specification, section 26: ECO 3's RTL patch applied after the derivative's
own, the ID raised to 0x52450201, and the layout built again from synthesis
by the same stage scripts on the frozen outline, pins and floorplan. Its bench
is the derivative's with ECO 3's bench patch, whose queues run failed on
release 1.5's RTL with 8 header-lane events lost and passes on release
1.5.1's (run r027). The second sign-off of
``signoff/recovery_engine_portrait.toml``, with ``--record``, on the layout of
commit 7ec76a1, ended as below, and the project's own checks passed on the
same layout, each self-test failing on its bad input.

.. code-block:: text

   SIGNOFF PASS recovery_engine_portrait: 30 passed; not applicable: antenna, levels, faults, record

1. What failed first
====================

The first sign-off of the new layout failed one check:

.. code-block:: text

   FAIL  electrical   29 of 37 items passed
         fail slew/func/SS: 2 pins over; worst rebuffer546/Y 0.1174 ns (at most 0.07),
              u_exchange_tracker.u_state_bank[2].u_macro/wmask_in[0] 0.08814 ns (at most 0.07)

``rebuffer546`` is an INVx1 behind a tie cell that carries the constant 1 to
one write mask bit of state bank 2, a macro input of 5 fF. The timing repair
of the placement stage had put a buffer and this inverter behind the tie, and
the clock tree stage took the buffer out, as it does every buffer behind a tie
cell. The layout timer gives a constant net no slew, so no repair and no limit
check of the flow saw the inverter, while the open timer of the flow's own
reports gives its output the same 118.3 ps as sign-off. The routed repair
stage now replaces an inverter of the smallest drive that carries a tie
cell's constant to a macro input by a tie cell of the other value in its
place (``flow/eco.tcl``). In this layout it replaced that one inverter, and
the final DEFs of releases 1.0 to 1.4 and of the low-power build, which have
no such inverter, came out byte for byte as before. The low-power build has
six inverters of the smallest drive behind tie cells, all into other cells,
and keeps them.

2. Figures
==========

Release 1.5's figures are those of run r021.

=========================================  ==============  ==============
Figure                                     release 1.5     release 1.5.1
=========================================  ==============  ==============
setup, func at SS aged (ps)                52.4            55.4
setup, func_fresh at SS (ps)               98.3            101.7
setup, shift at SS aged (ps)               251.3           184.2
hold, func at FF aged / fresh (ps)         14.7 / 16.1     13.9 / 16.3
static IR drop, VDD / VSS                  0.67% / 0.94%   0.67% / 0.94%
power at TT, workload (mW)                 35.22           35.23
synthesized cells                          15,226          15,222
farthest cell from island / buffer (um)    23.5 / 7.3      23.6 / 7.3
cell area (um2)                            3,747.8         3,730.7
routed wire (um)                           210,823         209,551
core clock insertion at SS (ps)            155.0 to 214.8  155.0 to 214.5
clock trunks, M6 / M7 (um)                 557.1 / 524.3   493.4 / 551.2
=========================================  ==============  ==============

The worst setup path at SS aged runs through the carry of the EVENTS counter
of the register port, from ``events[0]`` to ``events[31]``, at 55.4 ps, and
the worst hold path at FF aged from ``hdr_data[65]`` to the intake's
``header_seq_cnt[1]``, at 13.9 ps. The power and the IR drop are estimates on
the macros' typical-only views. The pins, abstract, outline and scan chain
lengths are release 1.5's (the LEF is equal byte for byte), while the order of
the flops on each chain is new.

The project's view check passed within its limits on every view, with the
largest pessimism 2.4 ps in setup (``scan_out[0]``) and 14.9 ps in hold
(``reg_addr[0]``), both at SS aged.

3. Not checked
==============

The per-port figures of the integration notes come from the flow's reports of
this layout, not from sign-off.
