.. =============================================================================
.. r003_first_signoff.rst  First whole sign-off from a clean checkout
.. =============================================================================

=================================================
r003: first whole sign-off from a clean checkout
=================================================

Commit c93de97, cloned afresh and built with ``make signoff`` (every stage to
GDS, then the sign-off command and the project's own checks), 8 threads. The
build took 8 minutes and the sign-off 27 minutes.

Verdict
=======

The sign-off ended ``SIGNOFF FAIL`` with 23 checks passed and 6 failed. The
failing items are listed below with what caused each.

===========  ============================================  ==============================================
Check        Report line                                   Cause
===========  ============================================  ==============================================
crossings    1,863 crossings with no entry: rst_n to       the test-mode bypass of the core reset
             u_verdict_output.verdict_valid and others     synchronizer was built as a consensus mux
                                                           (OA222) whose extra term passes rst_n with
                                                           test_mode held at 0; core readiness crossed
                                                           as logic; no [[crossing]] entries yet
structure    132 unread inputs not listed                  header fields that the engine does not judge,
                                                           and reg_wdata[31:27]
gatesim      synth runs fail from seeds 2, 3 and ones:     the bench's own state variables start at
             reg_ack without a request, cycle 9            random values in gate simulation, so a
                                                           request was driven before reset
drc          rule M6.W.2: 268 markers of the maximum       power grid via stacks between M5 and M8
             vertical width of M6 (640 nm)
drc, lvs     gds/cells: 115 cells differ between the       the GDS merge does not take the cells' layouts
             GDS and the database                          unchanged from the kit's GDS
record       no runs/signoff.csv yet                       the figures are recorded once the run passes
===========  ============================================  ==============================================

Figures
=======

The figures below come from this run's report.

====================================  ============
Figure                                Value
====================================  ============
Setup slack, func SS (ps)             +34.8
Setup slack, func_fresh SS (ps)       +77.9
Setup slack, shift SS (ps)            +171.5
Hold slack, func FF (ps)              +17.2
Hold slack, func_fresh FF (ps)        +17.2
Hold slack, shift FF (ps)             +17.2
Clock latency, SS (ps)                182.7
Clock skew (ps)                       11.7
Port skew (ps)                        5.5
Clock slew, TT (ps)                   23.1
Power, workload (mW)                  35.4
IR drop (% of supply)                 0.69
Router violations                     0
Utilization                           52.1%
Core (um)                             151.092 x 100.710
Die area (um2)                        16,322.9
Synthesized cells                     15,448
Lines, branches covered               99.6%, 99.2%
Mutants caught, all and control       93.3%, 100%
====================================  ============

Fixes that followed
===================

The reset bypass is now the kit's AO22 with its own inverter, and core
readiness crosses from one core flop (commit 9033fae). The sign-off
configuration lists the crossings (reset synchronizers, handshake levels,
held address, data and read data) and the header fields left unread. The
bench gives its state variables start values. The grid and the GDS merge are
mended in the flow.
