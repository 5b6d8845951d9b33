.. =============================================================================
.. r029_w128_1_6_1.rst  Window derivative laid out again, release 1.6.1
.. =============================================================================

===========================================================
r029: the 128-frame window derivative with the staging mend
===========================================================

Release 1.6.1 is the 128-frame window derivative with the event staging mend
of the specification, section 26: ECO 3's RTL patch applied after the
derivative's own, the ID raised to 0x52450301, and the layout built again from
synthesis by the same stage scripts on the frozen outline, pins and
floorplan. Its bench is the derivative's with ECO 3's bench patch, whose
queues run failed on release 1.6's RTL with 8 header-lane events lost and
passes on release 1.6.1's (run r027). The sign-off of
``signoff/recovery_engine_w128.toml``, with ``--record``, on the layout of
commit 7ec76a1, ended as below, and the project's own checks passed on the
same layout, each self-test failing on its bad input.

.. code-block:: text

   SIGNOFF PASS recovery_engine_w128: 30 passed; not applicable: antenna, levels, faults, record

1. What failed first
====================

The first build stopped in the clock tree stage on its own limit check:

.. code-block:: text

   rebuffer23055/A                        70.00   78.59   -8.59 (VIOLATED)
   _25051_/SN                             70.00   78.59   -8.59 (VIOLATED)

The timing repair after the tree had left a full adder's SN output, with a
buffer behind it, at 78.6 ps against the 70 ps limit. Only the low-power
build ran a last pass of limit repair there. The stage now runs it wherever a
pin breaks a limit after the timing repair (``flow/cts.tcl``); here it mended
the slew, and the builds with no such pin keep their databases, so the final
DEFs of releases 1.0 to 1.4 and of the low-power build are unchanged. The
flow's own timing through placement was 20.0 ps at SS aged after the tree and
39.9 ps after the routed repair.

2. Figures
==========

Release 1.6's figures are those of run r025.

=========================================  ==============  ==============
Figure                                     release 1.6     release 1.6.1
=========================================  ==============  ==============
setup, func at SS aged (ps)                63.2            46.2
setup, func_fresh at SS (ps)               108.3           96.4
setup, shift at SS aged (ps)               216.6           278.6
hold, func at FF aged / fresh (ps)         14.4 / 15.6     13.8 / 16.1
static IR drop, VDD / VSS                  1.43% / 0.73%   1.43% / 0.73%
power at TT, workload (mW)                 47.32           47.29
synthesized cells                          16,643          16,602
cell area (um2)                            4,151.8         4,142.4
routed wire (um)                           263,905         264,738
core clock insertion at SS (ps)            167.5 to 230.2  165.0 to 224.1
clock trunks, M6 / M7 (um)                 518.6 / 483.1   447.3 / 410.8
=========================================  ==============  ==============

The worst setup path at SS aged runs from the tick counter of the timeout
scanner (``tick[1]``) to the qualifier expiry pick (``qexpire_entry[0]``), at
46.2 ps, where release 1.6's ran through the carry of the HEADERS counter at
63.2 ps. The worst hold path at FF aged runs from ``h5_write_bitmap`` to
``h5_state[7]`` of the tracker, at 13.8 ps. The power and the IR drop are
estimates on the macros' typical-only views. The pins, abstract, outline and
scan chain lengths are release 1.6's (the LEF is equal byte for byte), while
the order of the flops on each chain is new. The project's view check passed
within its limits on every view, with the largest pessimism 6.6 ps in setup
(``reg_addr[4]``) and 17.8 ps in hold (``hdr_data[33]``), both at SS aged.

3. Random seeds beyond sign-off
===============================

Sign-off runs the random run with seeds 1 and 2, which pass. Sweeps of the
derivative's random run on the RTL over seeds 1 to 120, with and without the
mend, failed at some seeds on the weaknesses of the bench listed below. At
each failing seed the design's outputs were traced against the
specification and met it, and with trial fixes of the bench, kept outside the
repository, all 120 seeds and the twelve runs passed. The landscape benches
share the checker and can meet the same weaknesses; their random run failed
only at seed 20 of 1 to 80, on the known miss of a scan commit just ahead of
an OPEN.

- An ELS reply on the reserved ID of the entry that a scan's commit of
  another exchange takes is predicted NOT_TRACKED when it is taken after the
  commit cycle K but judged before the ABTS is seen, while the design
  delivers it CONTROL as section 5 of the specification requires (seed 19).
- A read of QUALIFIER_VALID is accepted only with the mask of the request
  cycle or of the acknowledge, not with that of a cycle between them, which
  the interface specification allows (seed 56).
- A commit is reported as following a header that blocks it when a header of
  the exchange index is taken after K but up to 7 cycles before the ABTS
  appears, although only cycles K - 2 to K block it (seen once the draw was
  changed).
- The check that sequences left the window both complete and with a frame
  missing depends on the draw, which lets only 4 to 6 sequences pass offset
  128 (seeds 14, 52, 55, 59 and 68 of 1 to 80).
- The bench keeps at most 256 copies of the model, which a run that posts
  aborts densely can exceed while many aborts are due (seed 29).

The bench's README is not changed for these, because the locked and released
bench patches take its known-miss list as their context.

4. Not checked
==============

The per-port figures of the integration notes come from the flow's reports of
this layout, not from sign-off. The split window proof and its self-test were
not run again, because the window logic and its patches did not change.
