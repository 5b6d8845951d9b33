.. ======================================================================
.. integration.rst  Recovery engine integration notes
.. ======================================================================

===================================
Recovery engine integration notes
===================================

1. Block
========

The recovery engine (``recovery_engine``) is one flat ASAP7 hard block for the
receive path of a four-port 64GFC Fibre Channel HBA. It takes one received
frame header per ``clk`` cycle (850 MHz) and returns a deliver, drop or hold
verdict for each header 8 cycles later. ABTS and REC requests leave on the
action port for the transmit frame builder, and firmware works through a
32-bit register port on ``reg_clk`` and an event port. The block is built for
a ten-year grade at 100 C junction and full duty (section 7).

These notes describe release 1.0, commit b3929d5, and section 15 gives what
release 1.1 (ECO 1) changes for integration. Section 16 gives the 1.0 GHz
grade and section 17 the low-power build of release 1.3. Section 18 gives
release 1.4 (ECO 2 on the spare-cell base), section 19 the portrait derivative
of release 1.5, section 20 the 128-frame window derivative of release 1.6,
section 21 releases 1.4.2, 1.5.2 and 1.6.2, which mend the event staging of
every earlier release, and section 22 the release history. Release 1.0's release run r007
built that commit from a clean checkout and gave SIGNOFF PASS with 30 checks
passed, both in the whole run and at the release bars, and the project's own
checks passed on the same layout. The RTL is frozen at commit 9033fae. The
figures in these notes were taken from run r006 (commit ee5f92d), whose final
DEF is identical to that of r007 and whose sign-off figures r007 repeated
exactly. Each figure names its source as sign-off (the sign-off command), flow
(the flow's own reports) or check (the project's own checks). The main figures
of the block are listed below.

======================  ==============================================  ==============
Figure                  Value                                           Source
======================  ==============================================  ==============
die                     155.412 x 105.030 um (16,322.9 um2)             r006 sign-off
core                    151.092 x 100.710 um, 2.160 um inside the die   r006 sign-off
                        on every side
core aspect             1.5003:1 east-west                              r006 check
utilization             51.8% (sign-off), 51.4% (cells, taps and        r006 sign-off,
                        macros over the core)                           r006 check
standard-cell area      3,745.6 um2                                     r006 sign-off
macros                  nine fakeregfile_128x64 (8.36 x 33.60 um) and   r006 sign-off
                        one fakeram7_64x256 (33.25 x 46.80 um),
                        4,084.2 um2
synthesized cells       15,188                                          r006 sign-off
flops                   3,899, every one on a scan chain                r006 sign-off
signal pins             687, with VDD and VSS as M9 straps              r006 final DEF
supply                  one domain, VDD and VSS (SS 0.63 V, TT 0.70 V,  specification,
                        FF 0.77 V)                                      kit
======================  ==============================================  ==============

The specification is given in the *Recovery engine specification*, and the
ports and registers in the interface specification.


2. Pins
=======

The pins of each interface lie on one edge and are placed close to the logic
that serves them, so they stand in groups rather than spread evenly along the
edge. The north and south edges carry pins on M5 and M7, the west and east
edges on M4 and M6, and every pin is one rectangle on the die edge
(0.084 x 0.024 um on M4, 0.069 x 0.032 um on M6, 0.024 x 0.084 um on M5,
0.032 x 0.069 um on M7). The pins are listed below from the final DEF of run
r006. Positions are measured from the die's south-west corner, along y on the
west and east edges and along x on the south and north edges. The pitch is the
least centre distance between two pins on one layer. Pins on the two layers of
an edge interleave, so neighbours on different layers can stand 0.004 um
apart.

=====  =================  =====  ============  ===========  =============================================
Edge   Interface          Pins   Layers        Pitch (um)   Span along the edge (um)
=====  =================  =====  ============  ===========  =============================================
west   headers            208    M4 121,       0.096 M4,    0.780 to 104.172, in groups at 0.8 to 4.8,
                                 M6 87         0.128 M6     43.9 to 59.7, 62.9, 86.4 to 90.6 and
                                                            101.2 to 104.2
west   commands           22     M4 13, M6 9   0.096 M4,    58.256 to 62.480
                                               0.128 M6
east   actions            258    M4 152,       0.096 M4,    8.208 to 55.980, of which 225 pins at
                                 M6 106        0.128 M6     30.6 to 56.0
east   verdicts           20     M4 14, M6 6   0.096 M4,    52.908 to 88.332, in groups of 6 at 52.9 to
                                               0.128 M6     56.7 and 14 at 85.8 to 88.3
east   events             66     M4 34, M6 32  0.096 M4,    66.252 to 79.120
                                               0.128 M6
south  register port      75     M5 43, M7 32  0.096 M5,    2.192 to 20.940, in groups of 5 at 2.2 to
                                               0.128 M7     2.4 and 70 at 16.3 to 20.9
south  clocks and resets  4      M5 1, M7 3    single pins  15.888 to 67.088
north  scan_in            16     M5 11, M7 5   0.096 M5,    0.780 to 1.552 (14 pins), 154.476 and
                                               0.128 M7     154.572 (``scan_in[10]``, ``scan_in[0]``)
north  scan_out           16     M5 10, M7 6   0.096 M5,    71.148 to 72.396
                                               0.128 M7
north  scan_en,           2      M5 1, M7 1    single pins  16.144 and 77.196
       test_mode
=====  =================  =====  ============  ===========  =============================================

The edges hold 230 pins (west), 344 (east), 79 (south) and 34 (north). The
single pins are placed as below.

=============  =====  =====  =============
Pin            Edge   Layer  Position (um)
=============  =====  =====  =============
``clk``        south  M7     x 67.088
``rst_n``      south  M7     x 15.888
``reg_rst_n``  south  M7     x 16.016
``reg_clk``    south  M5     x 16.908
``test_mode``  north  M7     x 16.144
``scan_en``    north  M5     x 77.196
=============  =====  =====  =============

``clk`` stands in the middle of the south slot between banks 2 and 3, where
the clock root follows it, and on M7 so that the trunk starts on its own
layers. The headers come from the receive ports and the verdicts go to the
receive buffer, so the block is best placed between them with its west edge
toward the ports. The action port faces the transmit frame builder.


3. Clocks
=========

The block takes the two clocks below. Neither is divided or generated inside
the block, and they are asynchronous to each other. Every crossing passes a
synchronizer or a held handshake word and is bounded to one core period.

=========  ========  ====================  ==========  ===================
Port       SDC name  Functional            Scan shift  Uncertainty
=========  ========  ====================  ==========  ===================
clk        core_clk  1.176 ns (850.3 MHz)  10 ns       35 ps setup, 8 ps
                                                       hold
reg_clk    reg_clk   10 ns (100 MHz)       10 ns       35 ps setup, 8 ps
                                                       hold
=========  ========  ====================  ==========  ===================

Each clock has its own tree inside the block, and above the leaf level both
trees run on M6 and M7 only. The measured arrival, insertion delay, skew and
slew are listed below in ps. Arrival is the propagated clock latency from the
pin to the register clock pins (3,823 for ``core_clk`` and 76 for
``reg_clk``). Port skew is the largest distance of a port register's arrival
from the mean arrival (497 port registers on ``core_clk`` and 71 on
``reg_clk``). The insertion delay over all clock pins runs from the earliest
arrival under the early derate to the latest under the late derate, over
every register and macro clock pin.

=====================================================  ===============  =============  ==============
Figure                                                 core_clk         reg_clk        Source
=====================================================  ===============  =============  ==============
mean arrival, SS aged                                  189.7            68.2           r006 sign-off
mean arrival, SS fresh                                 183.6            66.1           r006 sign-off
mean arrival, TT aged                                  140.8            50.1           r006 sign-off
mean arrival, TT fresh                                 136.5            48.6           r006 sign-off
mean arrival, FF aged                                  112.9            39.7           r006 sign-off
mean arrival, FF fresh                                 109.6            38.5           r006 sign-off
earliest to latest register arrival, SS aged           183.5 to 196.4   66.6 to 69.2   r006 sign-off
skew over the registers, SS aged                       12.9             2.6            r006 sign-off
port skew, SS, TT and FF aged                          4.7, 3.4, 3.6    1.6, 1.3, 1.1  r006 sign-off
port skew limit                                        58.8             500            r006 sign-off
insertion delay over all clock pins, SS aged           160.2 to 217.8   58.0 to 78.2   r006 check
insertion delay limit                                  350              350            specification
latest insertion, SS aged                              217.7            78.2           r006 flow
skew of the mean arrivals, SS aged                     12.3             2.6            r006 flow
worst clock-pin slew, SS aged (limit 45)               34.3             20.9           r006 flow
worst clock-pin slew of both clocks, TT                22.6                            r006 sign-off
=====================================================  ===============  =============  ==============

The port budgets of section 5 are counted from the clock edge at the mean
arrival at the block's registers, not from the edge at the ``clk`` pin.
The parent's clock tree must therefore do the following:

- Deliver ``clk`` to the pin earlier than to its own registers by the block's
  mean arrival (189.7 ps at SS aged, 140.8 ps at TT, 112.9 ps at FF), and
  ``reg_clk`` by 68.2, 50.1 and 39.7 ps, so that the registers at both ends of
  a port path are clocked together. Any offset that remains is taken from the
  external budget of that port. The Liberty views carry the insertion as clock
  tree path arcs on ``clk`` and ``reg_clk``, without derate (158.0 to 206.9 ps
  on ``clk`` in the SS view of run r006, over the input slew range of the
  view).
- Drive each clock pin with an edge no slower than a ``BUFx2_ASAP7_75t_L``
  gives, which is the driver with which the block was signed off. A slower
  edge adds to the insertion delay.
- Keep the jitter of both clocks within the uncertainty of 35 ps for setup
  and 8 ps for hold with which the block was signed off.
- Keep ``clk`` running while ``rst_n`` is low and ``reg_clk`` while
  ``reg_rst_n`` is low (section 4). No phase relation between the two clocks
  is needed, and in scan shift both run at 100 MHz from the tester.


4. Resets
=========

``rst_n`` and ``reg_rst_n`` are active low and may be asserted and released
asynchronously. Each passes a synchronizer of two flops on its own clock,
which asserts and releases the reset synchronously at the second edge, and
all logic behind it is reset synchronously, because no ASAP7 scan flop has an
asynchronous reset. The clock must run while the pin is low, and the pin must
stay low for at least two cycles of that clock. The two resets are
independent, and either may be asserted alone in mid-traffic while the other
domain runs. Below, edge n is the n-th rising edge of the domain's clock after
the pin changes (the interface specification, section 8).

4.1 Core reset
--------------

A core reset alone runs as below. The register domain keeps running.

=================================  =================================================================
Time                               Behaviour
=================================  =================================================================
edges 1 to 3 after the fall        a transfer or verdict may or may not complete
after edge 3, while low            ``cmd_ready``, ``verdict_valid``, ``action_valid`` and
                                   ``event_valid`` are low, headers are ignored, queued actions and
                                   events are discarded, and the qualifier table, queues, counters
                                   and core registers return to their reset values
edges 2 and 3 after the rise       a header taken may or may not get a verdict
edge 4 on                          every header taken gets its verdict
sweep of 128 cycles after release  the state banks are cleared, headers get DELIVER NOT_TRACKED (or
                                   DROP CRC_ERROR), ``cmd_ready`` stays low, and core register
                                   accesses wait without acknowledge
end of the sweep                   ``cmd_ready`` rises after edge 131 (edge 129 with ``test_mode``
                                   high), and a command can be accepted at the first edge with
                                   ``cmd_ready`` high. A waiting core register access is performed,
                                   and STATUS[0] falls within four ``reg_clk`` cycles after
                                   ``cmd_ready`` rises.
=================================  =================================================================

Because a verdict follows its header by 8 cycles and none leaves after
edge 3, a header taken within 8 cycles before the reset takes effect may get
no verdict, and the receive buffer must not wait for one. Through the reset
and the sweep the register port answers its own addresses normally, with
STATUS[0] reading 1. A core access issued during the reset or the sweep is
performed when the sweep ends, and a write that waited changes the freshly
reset register. A core access issued in the first cycle after the sweep is
acknowledged within 12 ``reg_clk`` cycles (the interface specification,
sections 7.1 and 9.5).

4.2 Register reset
------------------

A register reset alone runs as below. The core keeps its traffic and its
configuration.

==============================  ==============================================================
Time                            Behaviour
==============================  ==============================================================
up to edge 3 after the fall     a request may or may not be acknowledged
after edge 3, while low         ``reg_ack`` stays low. A core access in flight may take effect
                                in the core or not, whole or not at all, and is not
                                acknowledged.
edges 1 and 2 after the rise    the register domain is still in reset
edge 3 after the rise           a request is first seen. A register-domain address is
                                acknowledged one or two cycles later, and a core address
                                within 12 ``reg_clk`` cycles, which may include the return to
                                idle of an interrupted handshake.
==============================  ==============================================================

A request held across the rise is performed as a new request, so a write may
be applied twice with one value. With ``test_mode`` high both synchronizers
are bypassed, each domain is in reset at exactly the edges at which its pin is
low, and a request held from the rise of ``reg_rst_n`` is first seen at
edge 1.

The testbench runs that apply each reset alone in mid-traffic, with an OPEN in
the first cycle of ``cmd_ready`` after a core reset and a register read held
across the release of ``reg_rst_n``, passed on the RTL and on both netlists at
sign-off in run r006. The project's reset check found no unknown control or
scan output after the third edge of each reset (r006 check).


5. Port timing
==============

The external delays below are the parent's share of each port path in ps,
counted from the clock edge at the mean arrival at the block's registers
(section 3). The minimum external delay is 0 on every port. Every input,
``clk`` and ``reg_clk`` included, is timed as driven by a
``BUFx2_ASAP7_75t_L``, and every output carries 5 fF, in every mode. The
scan ports take 40% of their chain's clock period in the functional modes,
and every port takes 40% of the 10 ns shift period in scan shift.

=====================  ========================================  =====  ========  ==========  =========
Interface              Ports                                     Dir    Clock     Functional  Shift
=====================  ========================================  =====  ========  ==========  =========
headers                ``hdr_*``                                 in     clk       470         4,000
commands               ``cmd_valid``, ``cmd_opcode``,            in     clk       530         4,000
                       ``cmd_port``, ``cmd_exchange_id``
commands               ``cmd_ready``                             out    clk       530         4,000
verdicts               ``verdict_*``                             out    clk       590         4,000
actions                ``action_ready``                          in     clk       470         4,000
actions                ``action_valid``, ``action_data``         out    clk       470         4,000
events                 ``event_ready``                           in     clk       530         4,000
events                 ``event_valid``, ``event_data``           out    clk       530         4,000
register port          ``reg_req``, ``reg_write``,               in     reg_clk   4,000       4,000
                       ``reg_addr``, ``reg_wdata``
register port          ``reg_ack``, ``reg_rdata``                out    reg_clk   4,000       4,000
scan, chains 0 to 14   ``scan_in[14:0]``, ``scan_out[14:0]``     in,    clk       470         4,000
                                                                 out
scan, chain 15         ``scan_in[15]``, ``scan_out[15]``         in,    reg_clk   4,000       4,000
                                                                 out
=====================  ========================================  =====  ========  ==========  =========

``rst_n`` and ``reg_rst_n`` are asynchronous. Each is timed from the pin with
an input delay of 0 and bounded to 1,176 ps, to its synchronizer's first
stage in the functional modes and, through the test bypass, to every flop that
it resets in scan shift. No hold check applies to them. ``scan_en`` and
``test_mode`` are static, held at 0 in the functional modes and at 1 in scan
shift. A stronger load or a weaker driver than assumed needs the block's
timing checked again with the Liberty views.

The measured slack of each port group is listed below in ps, from the flow's
reports of run r006, with setup at SS and hold at FF under the aged derates.
The sign-off command reports only the worst of all outputs, 236.6 ps of setup
at SS (``action_data[5]``) and 46.1 ps of hold at FF (``reg_rdata[24]``),
where the flow's reports give 232.1 ps and 46.8 ps.

==========================  ==========  ==========  ==========  ==========
Port group                  func setup  func hold   shift       shift hold
                            SS          FF          setup SS    FF
==========================  ==========  ==========  ==========  ==========
headers in                  317.2       15.1        5,611.2     15.3
commands in                 283.4       15.6        5,637.4     25.6
``cmd_ready`` out           442.5       52.5        5,796.5     52.3
verdicts out                342.6       51.6        5,756.6     51.5
actions out                 232.1       56.1        5,526.1     56.0
``action_ready`` in         74.1        23.3        5,368.2     23.5
events out                  357.6       52.9        5,711.6     52.7
``event_ready`` in          66.8        23.3        5,420.8     23.5
register port in            5,541.9     17.2        5,541.7     22.8
register port out           5,748.6     46.8        5,748.8     46.0
scan in                     325.6       15.4        5,684.5     15.5
scan out                    290.4       57.9        5,584.4     57.7
reset pins                  1,057.2     none        202.7       none
==========================  ==========  ==========  ==========  ==========

``action_ready`` and ``event_ready`` have the least margin, because each
reaches its queue's count in the same cycle.


6. Scan and test
================

Every flop is an SDFH scan flop on one of 16 chains, and chain n runs from
``scan_in[n]`` to ``scan_out[n]``. A chain stays within one clock domain and
does not end on the first stage of a synchronizer. The chains are listed below
from the flow's chain list of run r006.

=========  ==============  =========  ===========  ===============
Chains     Port bits       Clock      Flops        ``scan_out``
=========  ==============  =========  ===========  ===============
0 to 13    0 to 13         core_clk   255 each     inverted
14         14              core_clk   253          inverted
15         15              reg_clk    76           true
=========  ==============  =========  ===========  ===============

The 3,899 flops of the chains are every flop of the block. The macros are
outside the chains.

The SDFH flops have only a QN output, and each flop's QN drives the next
flop's SI, so every flop inverts. A bit leaves ``scan_out`` one chain length
after it entered, inverted once per flop, so chains 0 to 14 (odd lengths)
return its complement and chain 15 returns it true. The project's scan shift
check shifted a random pattern through all 16 chains of the placed netlist
with ``scan_en`` and ``test_mode`` high and found every bit as expected
(r006 check). The same check passes on the final netlist of that layout,
with its clock tree and the hold buffers that the ECO stage put on scan
inputs (``make check-scan-shift-routed``, part of ``make checks``).

``scan_en`` high selects the scan input of every flop and is the test enable
of every clock gate, which it holds open. ``test_mode`` is static in test and
bypasses the two reset synchronizers only, so that ``rst_n`` and
``reg_rst_n`` reset their domains directly. The three handshake synchronizers
of the register port are not bypassed. Shift runs at 100 MHz on both clocks,
so the longest chain of 255 flops loads in 2.55 us. ``scan_en`` and
``test_mode`` must be low in functional operation.


7. Aging grade and timing
=========================

The block is graded for ten years at 100 C junction and full duty. Setup is
signed off at SS (0.63 V, 100 C) with 5% OCV times a 7% aging derate on every
cell, data and clock alike, and hold at FF (0.77 V, 0 C) both fresh and aged.
Hold is checked aged as well, because the aged late derate also slows the
capture clock. The SRAM views are typical-only, so the macros carry 10% OCV in
place of 5%. The derates are listed below.

======================  =====  ==========  ======================
Applies to              Early  Late fresh  Late aged
======================  =====  ==========  ======================
standard cells          0.95   1.05        1.05 x 1.07 = 1.1235
SRAM macros             0.90   1.10        1.10 x 1.07 = 1.177
nets                    0.95   1.05        1.05
======================  =====  ==========  ======================

The project's derate check read back 1.1235 and 1.177 in mode ``func`` and
1.05 and 1.10 in mode ``func_fresh`` (r006 check). The four modes and their
slack are listed below in ps (r006 sign-off).

=============  ==========  =====  =====  =====  =====  =====  =====
Mode           Derates     Setup  Setup  Setup  Hold   Hold   Hold
                           SS     TT     FF     SS     TT     FF
=============  ==========  =====  =====  =====  =====  =====  =====
func           aged        64.2   245.4  342.3  35.6   23.4   14.4
func_fresh     fresh       111.9  274.8  362.8  41.4   25.9   15.1
shift          aged        213.2  522.9  691.9  35.6   23.4   14.4
shift_fresh    fresh       271.8  562.2  720.3  41.4   25.9   15.1
=============  ==========  =====  =====  =====  =====  =====  =====

The worst setup path at SS runs through the qualifier expiry, from the tick
counter to ``qexpire_entry[0]``, and the worst hold path at FF ends on the
scan input of a chain flop. In the parent, setup is judged with the SS aged
view, and hold with both the FF aged and the FF fresh views.


8. Firmware rules
=================

Firmware must keep the rules below.

- Never open an exchange ID that is still under a recovery qualifier, that is
  from its ABORT_COMMITTED event until the RECOVERY_DONE event of its entry.
  The frames of such an exchange are dropped. QUALIFIER_VALID shows the
  entries in use. An RRQ accepted by the remote port does not free the ID
  earlier, because the block does not see RRQ.
- Close an aborted exchange only after its BA_ACC_RECEIVED event, or after a
  link recovery that has stopped the remote port. If the ABTS was lost, the
  remote port goes on sending, and once the qualifier entry has expired the
  frames of a closed exchange are delivered as NOT_TRACKED.
- BA_RJT_RECEIVED does not permit a CLOSE. A remote port that rejects the
  ABTS has not aborted the exchange and may go on sending, as after a lost
  ABTS. The entry stays in ABTS_SENT, no REC is sent, and the entry is freed
  at R_A_TOV with RECOVERY_DONE outcome 0. The rule above still decides
  when the exchange may be closed.
- Match BA_ACC_RECEIVED, BA_RJT_RECEIVED and RECOVERY_DONE to their exchange
  by the port and local ID that they carry, never by the qualifier entry
  number. A reply matched just before its entry expires raises its event in
  the cycle in which the next abort can already take the entry, so the reply
  event and the ABORT_COMMITTED of another exchange can name one entry in
  either order (the interface specification, section 9.7). Taken by entry
  number, such a BA_ACC_RECEIVED would permit the CLOSE of the wrong exchange.
  REC_REPLY_RECEIVED carries the reserved ELS ID, which names only the entry,
  so the result of a recovery is taken from the outcome of RECOVERY_DONE.
- The 32 exchange IDs from ELS_ID_BASE are reserved for the REC exchanges of
  the qualifier entries and must not be opened or assigned to other
  exchanges, including the exchange of an RRQ or other ELS that firmware
  sends. An LS_ACC on a reserved ID is taken as the reply to the REC of that
  entry. ELS_ID_BASE must be at most 0xFFE0, and it may be changed only while
  QUALIFIER_VALID is 0.
- R_A_TOV must cover a request and its reply together, so it is programmed
  no shorter than the fabric's R_A_TOV. A qualifier entry counts it from the
  push of its ABTS or REC, so the time that a request waits on the action
  port shortens the time in which its reply is matched, and a reply after the
  entry has expired is not consumed. The transmit frame builder must
  therefore take actions well within R_A_TOV.
- Timeouts are programmed in ticks of TICK_CYCLES core cycles. A time t needs
  ceil(t / (TICK_CYCLES x P)) ticks, where P is the core period (1.176 ns, or
  1.000 ns at the 1.0 GHz grade), so that the timeout does not expire early. A
  limit of 255 ticks does not expire.
- After a core reset the configuration holds its reset values (a tick of
  40 ms at either grade, E_D_TOV of 2 s and R_A_TOV of 10 s), and no exchange
  is open.
  Firmware reprograms the block once STATUS[0] reads 0.
- Events must be read steadily. While the event queue is full, header-lane
  events are lost and counted in EVENTS_LOST, and the scanner stops.
- In release 1.4, set CONTROL[1] (duplicate events off) whenever a remote port
  may send a sequence again or the fabric may duplicate frames. Such frames
  can raise one DUPLICATE_FRAME a cycle, which fills the event staging while
  firmware reads events slowly. A BA_ACC_RECEIVED is then lost, so the
  aborted exchange can be closed only after a link recovery, and the scanner
  stops. With the bit set, a frame dropped as a duplicate keeps its verdict,
  reason and DROPPED count, but raises no event and counts in neither EVENTS
  nor EVENTS_LOST. The other events still need a steady reader.
- Change CONTROL by a read, modify and write of the whole register, because a
  write sets both bits. A write of 0x2 alone clears CONTROL[0] and stops the
  scanner. CONTROL[1] resets to 0 with the core, so it is set again after
  each core reset once STATUS[0] reads 0, and it keeps its value through a
  register-domain reset.
- A command can wait with ``cmd_ready`` low while headers stream into its bank.
  The wait is bounded and needs no timeout.


9. Halos and keep-outs
======================

The floorplan follows the data flow from west to east (the specification,
section 15). The state and bitmap macros stand at the north and south core
edges and the two queues near the east edge, so every macro lies within about
2.6 um of the die edge. The keep-outs inside the block are listed below, with
the project's floorplan check of run r006.

=================  =============================================  ==========================================
Keep-out           Extent                                         Measured (r006 check)
=================  =============================================  ==========================================
macro halo         2.0 um around each of the ten macros, kept     0 cells in a halo
                   free of cells and taps
bank channel       18.154 um between each state macro and its     4 channels of 18.154 um, shortest row
                   bitmap macro, for repeaters and hold buffers   15.930 um (at least 14 um)
channel mouth      placement blockage of 14.154 x 12.000 um at    0 cells in a blockage, 0 um of each mouth
                   each channel's open end, 6 um either side of   open
                   the macro row's inner edge
macro obstruction  M1 to M4 over each macro, from the macro's     none measured
                   own abstract
=================  =============================================  ==========================================

The four mouth blockages lie at x 32.608 to 46.762 um and 87.472 to
101.626 um, and at y 29.760 to 41.760 um and 63.120 to 75.120 um. They are
the only blockages in the final DEF, and none of them blocks routing. The
block's abstract obstructs every layer over its whole outline (section 10), so
the parent neither places nor routes over it. No keep-out around the block is
specified, and none was checked at the parent level. The outer rows of the
assumed bump array reach beyond the outline (section 10), which the parent's
bump plan must allow for.


10. Routing layers and power connection
=======================================

Signals and clocks route on M2 to M7, and M8 and M9 carry only power. The use
of each layer is listed below with the routed signal wire length (r006
sign-off). The sign-off routing check found no net above M7 and the router no
violation.

=====  ==============================================================  ===============
Layer  Use                                                             Signal wire
                                                                       (um)
=====  ==============================================================  ===============
M1     standard-cell supply rails                                      0
M2     signals, supply rails                                           31,312
M3     signals                                                         46,227
M4     signals, west and east pins, macro pins and macro supply rails  43,769
M5     signals, north and south pins, power straps 0.12 um wide        42,894
       every 2.7 um
M6     signals, west and east pins, clock trunks, power via stacks     42,347
M7     signals, north and south pins, clock trunks, power via stacks   17,012
M8     power straps 0.8 um wide every 5 um, east-west                  0
M9     power straps 1.6 um wide, north-south, the block's power pins   0
=====  ==============================================================  ===============

M6 and M7 carry power only as via stacks between M5 and M8, so that their
tracks stay free for the clock trunks and the bitmap routes. The clock trunks
are 279.7 um on M6 and 283.6 um on M7, with 19.0 um of pin access on M2 to M5
at the buffers (r006 check).

The parent connects to the block's power only at its M9 straps, which are the
VDD and VSS pins of the abstract. Each rail has eight straps 1.6 um wide,
running from y 2.151 to 102.879 um, in pairs 6 um apart with one pair every
40 um. The straps and the bump array assumed over them are listed below (from
the power grid script and the final DEF of run r006).

=====  ===============================================  ==================  ====================
Rail   Strap centres, x (um)                            Bump columns,       Bump rows, y (um)
                                                        x (um)
=====  ===============================================  ==================  ====================
VDD    24.706, 30.706, 64.706, 70.706, 104.706,         27.706, 67.706,     2.515, 42.515,
       110.706, 144.706, 150.706                        107.706, 147.706    82.515
VSS    4.706, 10.706, 44.706, 50.706, 84.706, 90.706,   7.706, 47.706,      22.515, 62.515,
       124.706, 130.706                                 87.706, 127.706     102.515
=====  ===============================================  ==================  ====================

The assumed bumps stand every 40 um on each rail in both directions, with VSS
half a pitch from VDD both ways, and each 16 um pad covers the pair of straps
of its rail. That is 4 x 3 = 12 sites per rail. Sign-off feeds each rail at
104 points, five across each pad on every strap under it, where they fall on
the strap. The rows at y 2.515 and 102.515 um are centred near the south and
north edges, so their pads reach about 5.5 um past the outline and only
their inner half feeds the straps. The westmost and eastmost columns reach
about 0.3 um past it. Because the abstract obstructs M9 over the whole block,
the parent reaches the straps from its bump layer and not with M9 wires of its
own.

The abstract (LEF) of run r006 carries the outline of 155.412 x 105.030 um,
the signal pins on M4 to M7, the M9 straps as power pins, and obstructions
over the whole outline on M1 to M9 and on the threshold implant layers.


11. Power
=========

Sign-off computes the power of mode ``func`` at TT (0.70 V, 25 C) with the
activity of the testbench's workload run, 25.76 us long, with every one of
93,330 pins annotated. The figures are listed below (r006 sign-off).

=====================================================  ========
Figure                                                 mW
=====================================================  ========
total                                                  35.20
macros                                                 27.41
macros, assumed power added by sign-off                17.40
macros, from their typical-only Liberty                10.01
standard cells                                         7.79
standard cells, clock network                          1.80
standard cells, sequential                             3.12
standard cells, combinational                          2.87
leakage (macros 1.29, standard cells 0.01)             1.30
=====================================================  ========

The assumed macro power is 3.0 mW for each 64 x 256 macro and 1.6 mW for each
128 x 64 macro, 17.4 mW for the ten. Sign-off adds it to the power that the
macros' Liberty gives, so the macro figure, and the IR drop of section 12, are
judged at more than the assumed macro power. The workload pushes no action,
so the action queue's gated clock never toggles in it and that macro's
Liberty gives its leakage alone (0.13 mW), with the assumed 3.0 mW on top.
The workload used 906.8 nJ. The
breakdown into macro and standard-cell parts is summed from sign-off's power
of each instance.


12. IR-drop share
=================

Static IR drop is limited to 2% of the supply on each rail at the chip. The
drops of the block's grid and of the parent's grid add, so the 2% is shared
between them. The block's share is its measured drop, and the parent's grid
may drop the rest between its bumps and the block's M9 straps. The figures are
listed below at the 0.70 V supply of the analysis.

=====  ============  ==========  =================================  ============  ============
Rail   Block drop    Block drop  Worst point                        Parent share  Parent share
       (mV)          (%)                                            (%)           (mV)
=====  ============  ==========  =================================  ============  ============
VDD    4.36          0.622       bitmap bank 2 (52.942, 19.104)     1.378         9.64
VSS    4.37          0.624       event queue (148.846, 85.680)      1.376         9.63
=====  ============  ==========  =================================  ============  ============

The block's drop is from run r006 (sign-off), computed statically with the
workload power of section 11, the assumed macro power included, and with
ideal sources at the 104 points per rail of section 10. The 2% is taken of
the 0.70 V supply of that analysis. Of the SS supply of 0.63 V the same drop
would be 0.69%, but the drop at SS was not computed. The parent's share is
2% less the block's drop. It holds only while the parent feeds the straps under the
assumed bump array. Other feed points, or more macro power than assumed,
change the block's drop and need it measured again.


13. Hand-off views
==================

``make handoff`` builds the views below in ``build/flow/handoff``, with a
manifest (``MANIFEST.rst``) that gives each file, its contents, its generator,
a digest and the commit that it was built from. The LEF and the six Liberty
views are also committed in ``views/``, and sign-off holds them equal to the
views just built. The views and the way that each carries the aging grade are
listed below.

====================================  ==============================================  ===================
File                                  Contents                                        Aging grade
====================================  ==============================================  ===================
``recovery_engine.gds``               merged layout                                   not carried, one
                                                                                      for both ages
``recovery_engine.lef``               abstract with outline, pins, M9 power straps    not carried, one
                                      and obstructions                                for both ages
``recovery_engine_SS_aged.lib``       port timing at SS, checks with the late         aged
                                      derates 1.1235 on cells and 1.177 on macros
``recovery_engine_TT_aged.lib``       the same at TT                                  aged
``recovery_engine_FF_aged.lib``       the same at FF                                  aged
``recovery_engine_SS_fresh.lib``      port timing at SS, checks with the late         fresh
                                      derates 1.05 on cells and 1.10 on macros
``recovery_engine_TT_fresh.lib``      the same at TT                                  fresh
``recovery_engine_FF_fresh.lib``      the same at FF                                  fresh
``recovery_engine.v``                 final netlist, without fill and taps            not carried, one
                                                                                      for both ages
``recovery_engine_synth.v``           synthesized netlist                             not carried, one
                                                                                      for both ages
``recovery_engine.spef``              extracted parasitics of the routed block        not carried, one
                                                                                      for both ages
``sdc/func.sdc``                      resolved functional constraints, every value a  aged
                                      number
``sdc/func_fresh.sdc``                the same with the fresh derates                 fresh
``sdc/shift.sdc``                     resolved scan shift constraints                 aged
``sdc/shift_fresh.sdc``               the same with the fresh derates                 fresh
``reports/<mode>/``                   timing reports of each mode at SS, TT and FF    aged in ``func``
                                                                                      and ``shift``, fresh
                                                                                      in the others
``clock_wire_length.rpt``             clock wire length by layer, trunk and leaf      not carried
                                      nets apart, with the trunk layer verdict
``MANIFEST.rst``                      the list of views                               not carried
====================================  ==============================================  ===================

Each Liberty view is written in a timer session with one corner loaded, from
the functional SDC of its age without the input drivers, because a view
written with several corners loaded takes the slow delays into the fast view
and one written with a driver counts it into every arc. Each view begins with
a comment that names its generator and its derates. The view writer applies
the derates to the timing checks that it writes (setup and hold of every
input, minimum period and pulse width of the clocks) and none to the delay
arcs, so the clock-to-output arcs and the clock tree paths are underated in
both ages, and the aged and the fresh view of a corner differ only in their
checks. The early derates (0.95 on cells, 0.90 on macros) and the net derates
(0.95 and 1.05) are the same in both ages, but the hold checks still differ
because the capture clock of a hold check is late. The parent must therefore
use the views as below.

- Apply the parent's own cell delay derate to the block's cell, as to its
  own cells (early 0.95, late 1.1235 aged or 1.05 fresh). It then ages the
  clock-to-output arcs. The block's nets in those arcs get the cell derate in
  place of 1.05, which errs on the safe side by at most the net share of the
  arc times 7%.
- Leave the cell check derate of the block's cell at 1.0, since its checks
  already carry the block's derates.
- Judge setup with the SS aged view, and hold with both the FF aged and the
  FF fresh views.

The view writer leaves out the path exceptions that have ``-through`` or
``-to``, which can only make a check of the view tighter than the block's
own. The views cover the functional mode only.

The project's view check (``make check-views``) times each view and the flat
block (final netlist and SPEF) against the same constraints, with the port
delays counted from the clock pin, and compares the slack of every port. On
the layout of run r006 no view was more optimistic than the flat block beyond
the check's 1 ps of rounding. The views were more pessimistic by at most
5.9 ps in setup (``cmd_valid`` at SS) and 18.0 ps in hold (``hdr_data[44]`` at
SS, 8.9 ps at FF). Two pins are the exception. ``rst_n`` and ``reg_rst_n``
are bounded in the block by ``set_max_delay -ignore_clock_latency``, which a
view cannot carry, and the views' checks on them count the block's clock
latency, so they show 31 to 163 ps more slack than the block has. The parent
must bound these two pins itself. Inside the block the path from ``rst_n`` to
its synchronizer takes 118.8 ps and that from ``reg_rst_n`` 69.3 ps at SS
aged, of the 1,176 ps bound. Each resolved SDC was read
back alone with the final netlist and SPEF in run r006, and 27,932 figures
per mode agreed with the source constraints within 1 ps (r006 flow).

The release run r007 built the whole set from a clean checkout of commit
b3929d5, and sign-off's ``rebuilt`` check found the seven committed views
equal to those just built.


14. Estimates and open points
=============================

The figures that rest on estimates, and what was not measured, are listed
below.

===================================  ===================================================================
Item                                 Status
===================================  ===================================================================
SRAM timing                          The SRAM views are typical-only, so every path through a macro (the
                                     S2 address, the S3 read data with its 257 ps from the macro clock,
                                     the S5 write pins and the queue macros) is an estimate. The macros
                                     carry 10% OCV in place of 5% for this reason.
macro power                          The assumed 3.0 and 1.6 mW per macro are added to the typical-only
                                     Liberty power, so the macro power is an estimate. The total power
                                     and the IR drop rest on it.
power conditions                     Power is computed at TT only, from a simulation without cell
                                     delays, so glitch power is left out. Leakage at the 100 C junction
                                     of the grade is not measured.
IR drop                              Static drop only, at TT and 0.70 V, with the feed points of the
                                     assumed bump array. Dynamic drop and electromigration are not
                                     judged.
timing reports                       The reports in the hand-off use the flow's extraction, which gives
                                     8.5 ps less setup slack at SS and 0.7 ps more hold slack at FF than
                                     sign-off's. Sign-off's timing is the one judged. One set of RC
                                     rules serves the slow and the fast corner.
port slack by group                  Given by the flow's reports only. Sign-off reports the worst output
                                     alone.
scan                                 Equivalence was proved with ``scan_en`` and ``test_mode`` low only,
                                     and no capture mode is timed. The shift simulation runs without
                                     cell delays.
Liberty views                        They cover the functional mode only. Shift timing at the parent
                                     rests on the shift budgets of section 5 and the resolved SDC.
layout checks                        The DRC deck ran on 36 of the die's 176 windows, with the macros
                                     as black boxes. The kit has no LVS deck, so metal and vias were
                                     traced to the cell pins and no device was extracted. The kit has
                                     no antenna rules.
parent level                         The clock arrival at the pins, a keep-out around the block and the
                                     parent's share of IR drop were not checked at the parent level.
===================================  ===================================================================


15. Release 1.1
===============

Release 1.1 is release 1.0 with ECO 1, which delivers a BA_RJT on a
qualifier entry in ABTS_SENT with event type 9, BA_RJT_RECEIVED (the
specification, sections 5 and 21). Its firmware rules are in section 8: a
BA_RJT_RECEIVED permits no CLOSE, and reply events are matched by port and
local ID. The ports, pins, outline, power grid, clock tree, reset behaviour,
registers and port budgets are those of release 1.0. The ECO was made on the
release's routed database, so every cell of release 1.0 keeps its place and
size, and 35 cells were added (run r010).

15.1 Scan chains
----------------

The four new flops (the BA_RJT flag of S1 to S4) are on chain 0, after the S1
BA_ACC flag ``u_intake.header_ba_acc``. The chains of release 1.1 are listed
below from the ECO's chain list (``build/eco1/flow/eco/scan_chains.txt``,
run r010 check).

=========  ==============  =========  ===========  ===============
Chains     Port bits       Clock      Flops        ``scan_out``
=========  ==============  =========  ===========  ===============
0          0               core_clk   259          inverted
1 to 13    1 to 13         core_clk   255 each     inverted
14         14              core_clk   253          inverted
15         15              reg_clk    76           true
=========  ==============  =========  ===========  ===============

Chain 0 keeps an odd length, so every chain returns the same polarity as in
release 1.0. The 3,903 flops are every flop of the block, and the scan shift
check passed through all 16 chains of the ECO's placed and final netlists. The
longest chain loads in 2.59 us at 100 MHz.

15.2 Timing
-----------

The slack of each mode is listed below in ps (run r010 sign-off). Only the
worst setup path of ``func`` at SS moved: it now ends on
``verdict_reason[2]`` of S4 through one of the ECO's gates, 8.0 ps below
release 1.0's worst path.

=============  ==========  =====  =====  =====  =====  =====  =====
Mode           Derates     Setup  Setup  Setup  Hold   Hold   Hold
                           SS     TT     FF     SS     TT     FF
=============  ==========  =====  =====  =====  =====  =====  =====
func           aged        56.2   245.5  341.5  35.6   23.5   14.0
func_fresh     fresh       112.1  274.9  363.4  41.4   25.9   15.1
shift          aged        212.8  522.7  691.7  35.6   23.5   14.0
shift_fresh    fresh       271.5  562.0  720.1  41.4   25.9   15.1
=============  ==========  =====  =====  =====  =====  =====  =====

The clock arrival (189.8 ps mean at SS aged, against 189.7 ps in release
1.0), the skew (13.0 ps, against 12.9 ps), the port skew (4.7 ps), the power
(35.21 mW, against 35.20 mW) and the IR drop (0.62%) hardly move (run r010
sign-off).

15.3 Views
----------

``make eco1-handoff`` builds release 1.1's hand-off in
``build/eco1/flow/handoff`` with its manifest, as section 13 describes for
release 1.0. Its LEF and Liberty views are committed in
``views/release-1.1``, beside release 1.0's in ``views/``, and the ECO's
sign-off holds them equal to the views just built. The abstract LEF is the
same as release 1.0's byte for byte, since pins, outline and obstructions are
unchanged. In the Liberty views the area grows from 7,739.7 to 7,743.8 um2.
Of the 553 pins of the SS aged view, 11 have a table entry that moved by more
than 1 ps: the R_CTL inputs ``hdr_data[191:184]``, which gained the new
decode, by up to 17.1 ps, ``clk`` by up to 11.1 ps, and ``hdr_data[88]`` and
``hdr_crc_ok`` by up to 2.7 ps, whose nets were routed again. The view check of
section 13 passes on every release 1.1 view.

The release 1.1 views carry the attribute ``same_signal : "=verdict_code[0]"``
on ``verdict_reason[2]``. The view writer adds it to an output that its own
analysis of the netlist, under the functional case analysis, finds always
equal to an earlier output (``"!name"`` for the complement), whatever the
registers, buffers and timing tables between them. Probes on small netlists
showed it marking two flops with one D net, one flop behind two buffers and
equal logic of different structure, and leaving unmarked flops whose D
differs. For these two outputs the judgement is wrong. ``verdict_code[0]`` is
1 only for DROP, which always comes with a reason of 4 to 6, but a HOLD with
reason COUNT_ONLY (code 2, reason 7) drives ``verdict_code[0]`` low and
``verdict_reason[2]`` high. Such verdicts occur in normal operation once a
sequence leaves the window (1,003 cycles of bench run test=window, on the RTL
and on the final netlist). A solver on the final netlist, with the register
values left free, also finds the two registers' inputs unequal. The attribute
came with the ECO's gates in front of both registers. The parent must not
treat the two outputs as one signal, and a timer that honours the attribute
(the place-and-route tool's timer takes the inputs of a gate that both drive
as switching together) must be told to ignore it. The tools' notes (tools/)
give the writer's behaviour.



16. Releases 1.2 and 1.2.1, the 1.0 GHz grade
=============================================

Release 1.2 is release 1.1's function with the core clock at 1.0 GHz (the
specification, section 22). It is a new build of the same RTL, with
CLOCK_PERIOD_PS of 1000 in the parameter package, and it drops into release
1.0's slot: the die, pins, pin order and abstract LEF are release 1.0's, and
the grade's sign-off holds its pins and outline to release 1.0's final DEF.
The drop-in holds for pins and outline only. The grade draws more current,
which section 16.4 gives, and its scan chains and timing views are its own.
Its figures are from run r011.

Release 1.2.1 is release 1.2's layout and views, signed off with the grade's
own copy of test case 8 (run r013). Nothing that the parent sees differs
between the two releases, and the hand-off of either serves.

16.1 Clocks and port budgets
----------------------------

Each port budget keeps its share of the core period. The parent's share of
each core port path is listed below in ps, counted from the clock edge at the
mean arrival at the block's registers, as in section 5. The register port and
the scan shift budgets are those of section 5.

===============================================  ======  ========  ========
Ports                                            Share   850 MHz   1.0 GHz
===============================================  ======  ========  ========
``hdr_*`` in                                     40.0%   470       400
``action_ready`` in, ``action_valid`` and        40.0%   470       400
``action_data`` out
``cmd_valid``, ``cmd_opcode``, ``cmd_port``,     45.1%   530       451
``cmd_exchange_id`` in, ``cmd_ready`` out
``event_ready`` in, ``event_valid`` and          45.1%   530       451
``event_data`` out
``verdict_*`` out                                50.2%   590       502
``scan_in[14:0]``, ``scan_out[14:0]`` in the     40.0%   470       400
functional modes
===============================================  ======  ========  ========

The clock's mean arrival at the core registers is 187.5 ps at SS aged, against
189.8 ps in release 1.1, and 112.2 ps at FF (sign-off, r011). The crossings
and ``rst_n`` and ``reg_rst_n`` are bounded to one core period, 1.000 ns.

16.2 Timing by port
-------------------

The slack of each port group is listed below in ps, from the flow's reports of
run r011, with setup at SS and hold at FF under the aged derates.

==========================  ==========  ==========  ==========  ==========
Port group                  func setup  func hold   shift       shift hold
                            SS          FF          setup SS    FF
==========================  ==========  ==========  ==========  ==========
headers in                  183.7       16.9        5,585.0     16.9
commands in                 195.0       18.4        5,647.3     27.0
``cmd_ready`` out           315.6       65.3        5,765.3     65.4
verdicts out                228.4       53.8        5,729.0     53.8
actions out                 193.8       66.6        5,592.5     66.7
``action_ready`` in         57.5        15.9        5,458.8     15.8
events out                  246.6       54.6        5,696.3     54.7
``event_ready`` in          50.1        24.8        5,502.4     24.8
register port in            5,524.5     17.9        5,524.1     28.4
register port out           5,754.7     49.2        5,755.1     48.2
scan in                     254.5       18.2        5,655.8     18.2
scan out                    256.3       57.3        5,479.4     57.4
reset pins                  879.3       none        196.6       none
==========================  ==========  ==========  ==========  ==========

The worst slack of each mode, from the grade's sign-off, is listed below in ps.

=============  ==========  =====  =====  =====  =====  =====  =====
Mode           Derates     Setup  Setup  Setup  Hold   Hold   Hold
                           SS     TT     FF     SS     TT     FF
=============  ==========  =====  =====  =====  =====  =====  =====
func           aged        41.2   198.2  275.3  37.7   23.6   14.5
func_fresh     fresh       91.9   223.0  294.7  42.5   27.8   16.1
shift          aged        170.6  449.1  591.1  37.7   23.6   14.5
shift_fresh    fresh       221.8  482.9  614.3  42.5   27.8   16.1
=============  ==========  =====  =====  =====  =====  =====  =====

16.3 Firmware and times
-----------------------

Every figure in cycles is the same at both grades, and times convert with the
grade's period of 1.000 ns. The verdict still follows its header by 8 cycles,
8.0 ns at this grade, so the receive buffer's fixed delay is set in cycles
and needs no change. TICK_CYCLES resets to 40,000,000, a tick of exactly
40 ms, so E_D_TOV (50 ticks) and R_A_TOV (250 ticks) reset to 2 s and 10 s,
as in release 1.1. A time t needs ceil(t / (TICK_CYCLES x 1.000 ns)) ticks,
and a firmware image written for release 1.1 that programs TICK_CYCLES with
34,013,606 gets ticks of 34.0 ms on this grade. A write of TICK_CYCLES acts on
the tick in progress as the interface specification, section 9.8, states.

16.4 Power, current, leakage and IR-drop share
----------------------------------------------

The figures of both releases are listed below from their sign-offs (release
1.1 from run r010), with the leakage at SS from the project's own script
(``flow/leakage.tcl``, which reads the final netlist with the SS views at
0.63 V and 100 C). Every figure rests on the typical-only macro views and the
assumed macro power (3.0 and 1.6 mW per macro in release 1.1, 3.53 and
1.89 mW in release 1.2), so each is an estimate.

==================================  ============  ============
Figure                              Release 1.1   Release 1.2
==================================  ============  ============
power at TT, workload               35.21 mW      41.33 mW
macros, assumed power included      27.41 mW      32.05 mW
standard cells                      7.80 mW       9.28 mW
supply current at 0.70 V            50.3 mA       59.0 mA
leakage at TT (sign-off)            1.30 mW       1.30 mW
leakage at SS, 100 C                1.366 mW      1.367 mW
  standard cells                    0.077 mW      0.078 mW
  macros (typical-only views)       1.289 mW      1.289 mW
IR drop, VDD                        0.62%         0.73%
IR drop, VSS                        0.62%         0.73%
parent's share, VDD                 1.38%         1.27% (8.90 mV)
==================================  ============  ============

The grade draws 17.4% more current than release 1.1, so a parent grid sized
for release 1.1's current must be checked again: the block's own drop is
5.10 mV (0.729%) on VDD at bitmap bank 2 and 5.08 mV (0.726%) on VSS at the
event queue, and the parent may drop the remaining 1.271% and 1.274% of the
0.70 V supply between its bumps and the block's M9 straps, with the same bump
array as section 10. The leakage hardly changes, because both releases are
about 92% RVT and the macros' typical-only views give most of it.

16.5 Scan chains
----------------

The grade's chains are stitched afresh by location, so their lengths differ
from release 1.1's and so does the polarity of most outputs, since every flop
inverts. The chains are listed below from ``build/1ghz/flow/place/scan_chains.txt``.

=========  ==============  =========  ===========  ===============
Chains     Port bits       Clock      Flops        ``scan_out``
=========  ==============  =========  ===========  ===============
0 to 13    0 to 13         core_clk   256 each     true
14         14              core_clk   243          inverted
15         15              reg_clk    76           true
=========  ==============  =========  ===========  ===============

The parent's test patterns must therefore be those of release 1.2's chain
list. The scan shift check passed through all 16 chains of the grade's placed
and final netlists (run r011).

16.6 Views
----------

``make grade-handoff`` builds the grade's hand-off in ``build/1ghz/flow/handoff``
with its manifest, as section 13 describes. Its LEF and Liberty views are
committed in ``views/release-1.2``, and the grade's sign-off holds them equal
to the views just built. The abstract LEF equals release 1.0's byte for byte.
The view check passes on every view of the grade. The views are more
pessimistic than the flat block by at most 6.8 ps in setup (``cmd_valid`` at
SS) and 14.7 ps in hold (``reg_addr[7]`` at SS, 7.5 ps at FF), and never more
optimistic beyond the check's 1 ps of rounding.

The grade's views carry two ``same_signal`` attributes of the kind described
in section 15.3, and neither has ``verdict_reason[2]``. ``scan_out[15]`` is
marked ``"!reg_rdata[1]"`` and ``verdict_buf_tag[10]`` is marked
``"!scan_out[13]"``. In the functional mode ``scan_out[13]`` is the inverted
output of the last flop of chain 13, the verdict's buffer tag bit 9, and
``scan_out[15]`` that of the core-ready synchronizer. Tag bits 9 and 10 come
from separate header inputs, and ``reg_rdata[1]`` is bit 1 of the last
register read, so both attributes are wrong in the same way and must be
ignored.

17. Release 1.3, the low-power build
====================================

Release 1.3 is release 1.1's function, RTL and bench unchanged, built again
at 850 MHz for less standard-cell area and power (the specification, section
22.2). It drops into release 1.1's slot: the die, pins, pin order and
abstract LEF are release 1.0's, and the build's sign-off holds ports, pins,
pin order and outline to release 1.0's final DEF. Firmware, resets, clocks,
port budgets and the verdict latency are those of release 1.1. Its scan
chains and timing views are its own. Its figures are from run r016. Release
1.3 is not signed off, because its two goals of area and power are missed
(section 17.4).

17.1 Timing by port
-------------------

The slack of each port group is listed below in ps, from the flow's reports
of run r016, with setup at SS and hold at FF under the aged derates, beside
release 1.1's from the same run. The clock's mean arrival at the core
registers is 190.0 ps at SS aged and 112.7 ps at FF, against 189.8 and
113.0 ps in release 1.1.

==========================  ==========  ==========  ==========  ==========
Port group                  1.3 setup   1.3 hold    1.1 setup   1.1 hold
==========================  ==========  ==========  ==========  ==========
headers in                  345.4       16.8        317.5       14.8
commands in                 312.2       21.0        283.3       15.6
``cmd_ready`` out           447.3       53.6        442.5       52.5
verdicts out                362.3       47.7        342.6       51.6
actions out                 362.6       54.1        232.1       56.1
``action_ready`` in         75.5        32.8        74.1        23.3
events out                  402.9       49.4        357.6       52.9
``event_ready`` in          113.9       21.0        66.7        23.3
register port in            5,605.1     7.6         5,541.9     17.2
register port out           5,783.0     52.3        5,748.6     46.8
scan in                     408.9       12.3        324.8       15.4
scan out                    412.9       43.8        290.4       57.8
reset pins                  1,064.5     none        1,057.2     none
==========================  ==========  ==========  ==========  ==========

17.2 Power, current, leakage and IR-drop share
----------------------------------------------

The figures of both releases are listed below from the sign-offs of run r016,
with the leakage at SS from ``flow/leakage.tcl``. Every figure rests on the
typical-only macro views and the assumed macro power, so each is an
estimate.

==================================  ============  ============
Figure                              Release 1.1   Release 1.3
==================================  ============  ============
power at TT, workload               35.21 mW      35.14 mW
macros, assumed power included      27.41 mW      27.41 mW
standard cells                      7.80 mW       7.73 mW
supply current at 0.70 V            50.3 mA       50.2 mA
leakage at TT (sign-off)            1.30 mW       1.31 mW
leakage at SS, 100 C                1.366 mW      1.502 mW
  standard cells                    0.077 mW      0.213 mW
  macros (typical-only views)       1.289 mW      1.289 mW
IR drop, VDD                        0.62%         0.62%
IR drop, VSS                        0.62%         0.62%
parent's share, VDD                 1.38%         1.38%
==================================  ============  ============

The block's own drop is 4.36 mV (0.623%) on VDD at bitmap bank 2 and 4.35 mV
(0.622%) on VSS at the event queue, so a parent grid sized for release 1.1
serves release 1.3 with the same bump array. The leakage at SS is higher,
because 81.7% of the standard cells are LVT against 7.5% in release 1.1.

17.3 Scan chains
----------------

The build's chains are stitched by location and reordered after the clock
tree by leaf clock buffer, so their order differs from release 1.1's. They
are listed below from ``build/lp/flow/cts/scan_chains.txt``.

=========  ==============  =========  ===========  ===============
Chains     Port bits       Clock      Flops        ``scan_out``
=========  ==============  =========  ===========  ===============
0 to 13    0 to 13         core_clk   256 each     true
14         14              core_clk   243          inverted
15         15              reg_clk    76           true
=========  ==============  =========  ===========  ===============

The parent's test patterns must be those of release 1.3's chain list. The
scan shift check passed through all 16 chains (run r016).

17.4 Views and open goals
-------------------------

``make lp-handoff`` builds the hand-off in ``build/lp/flow/handoff`` with its
manifest, as section 13 describes. Its LEF and Liberty views are committed in
``views/release-1.3``, and the build's sign-off holds them equal to the
views just built; the view check passed on every view. The build has
3,601.6 um2 of standard cells against the goal of 3,375 um2 and draws
35.14 mW against 34.4 mW, and both goals stand open in the pending list.
Every limit of release 1.1 is met.


18. Release 1.4, the spare-cell base and ECO 2
==============================================

Release 1.4 carries the event staging fault, and release 1.4.2, ECO 4 on the
same base, replaces it (section 21). This section describes release 1.4 and
holds for release 1.4.2 where section 21 gives no other figure.

Release 1.4 is release 1.1's function with ECO 2 (CONTROL[1], duplicate
events off), made in metal and vias only on a base that carries spare cells
(the specification, section 23). It drops into release 1.1's slot: the die,
core, pins and pin order are release 1.0's, held by the ``[frozen]`` tables of
both sign-offs. With CONTROL[1] at 0 it behaves as release 1.1 but for the ID
(0x52450101) and the read-back of CONTROL[1]. Firmware, resets, clocks, port
budgets and the verdict latency are release 1.1's, and the firmware rule for
CONTROL is in section 8. The hand-off is ECO 2's layout, whose views are in
``views/release-1.4/eco2``, beside the base's in ``views/release-1.4/spare``;
``make handoff-1.4`` builds both with their manifests. The figures below are
from runs r017 and r018.

18.1 Spare islands
------------------

The base holds 19 islands of spare gates and flops and 123 more spare
buffers on a grid, 569 cells and 50.08 um2 (1.32% of the standard-cell area).
Every standard cell lies within 25 um of an island and within 8 um of a
spare buffer. An island holds two scan flops, two each of INVx1, NAND2x1,
NOR2x1 and AND2x2, one each of OR2x2, AO21x1, OA21x2, BUFx2 and BUFx4, and
two tie cells. Each spare is named by its island or grid point and its
master (``spare_i07_NAND2x1_1``, ``spare_b042_BUFx2``), so a query finds
the free spares of a master near a place. The spare flops are clocked by the
core clock tree and sit on the scan chains, with D tied low, so a used spare
flop is already scanned and clocked.

A later metal-only change is made as ECO 2's was (``flow/eco2.tcl``): its new
logic is written on existing nets of the base, mapped onto the spare masters
alone, and each gate takes the free spare of its master nearest to the loads
that it drives. A used spare leaves its tie, which stays. A tap of a base net
farther than 8 um goes through the spare buffer nearest to the net's driver,
and a long new net hops through spare buffers. No cell may be added, moved,
resized or removed, so the setup slack of a new path cannot be repaired
otherwise, and the slack of the paths that a change reaches bounds it. ECO 2
used 53 spares (run r018); ``build/eco2/flow/eco/spares_left.rpt`` lists
what is left in each island.

18.2 Timing by port
-------------------

The slack of each port group is listed below in ps, from the flow's reports
of ECO 2's layout (run r018), with setup at SS and hold at FF under the aged
derates, beside release 1.1's (section 17.1). The core clock's latest
insertion is 213.4 ps at SS aged, with 12.9 ps of skew.

==========================  ==========  ==========  ==========  ==========
Port group                  1.4 setup   1.4 hold    1.1 setup   1.1 hold
==========================  ==========  ==========  ==========  ==========
headers in                  297.7       15.7        317.5       14.8
commands in                 287.6       16.3        283.3       15.6
``cmd_ready`` out           418.5       64.5        442.5       52.5
verdicts out                322.7       48.4        342.6       51.6
actions out                 265.9       65.0        232.1       56.1
``action_ready`` in         67.7        22.5        74.1        23.3
events out                  315.4       51.1        357.6       52.9
``event_ready`` in          70.7        28.6        66.7        23.3
register port in            5,449.8     16.6        5,541.9     17.2
register port out           5,750.6     47.2        5,748.6     46.8
scan in                     361.9       19.2        324.8       15.4
scan out                    355.1       58.0        290.4       57.8
reset pins                  1,069.6     none        1,057.2     none
==========================  ==========  ==========  ==========  ==========

Sign-off's worst internal path of release 1.4 runs through ECO 2's new gates,
from the registered event type through four spare buffers and three spare
gates to the event staging's slot flag, at 68.3 ps at SS aged (release 1.1:
56.2 ps on ``verdict_reason[2]``; the base: 70.7 ps).

18.3 Power, current and IR-drop share
-------------------------------------

The figures are listed below from the sign-offs of runs r018 and r010, with
the leakage at SS from ``flow/leakage.tcl``. Every figure rests on the
typical-only macro views and the assumed macro power, so each is an
estimate.

==================================  ============  ============
Figure                              Release 1.1   Release 1.4
==================================  ============  ============
power at TT, workload               35.21 mW      35.21 mW
macros, assumed power included      27.41 mW      27.41 mW
standard cells                      7.80 mW       7.80 mW
spare cells                         none          0.04 mW
supply current at 0.70 V            50.3 mA       50.3 mA
leakage at SS, 100 C                1.366 mW      1.366 mW
IR drop, each rail                  0.62%         0.62%
parent's share of the 2% drop       1.38%         1.38%
==================================  ============  ============

Release 1.4 draws release 1.1's current within 0.01 mW, so a parent grid
sized for release 1.1 serves it with the same bump array.

18.4 Scan chains
----------------

The base's chains are stitched by location after the first placement, as in
release 1.1, with the 38 spare flops among them: chains 0 to 13 hold 258
flops, chain 14 holds 253 and chain 15, the register chain, 76. The list is
``build/spare/flow/place/scan_chains.txt``. ECO 2 changes no chain, since
the flop that it uses was already on chain 9, and every chain has an even
or odd length as in the base, so the polarity of each ``scan_out`` is the
base's.


19. Release 1.5, the portrait derivative
========================================

Release 1.5 carries the event staging fault, and release 1.5.2, laid out
again with the mend, replaces it (section 21). This section describes release
1.5, and its outline, pins, floorplan and power grid hold for release 1.5.2.

Release 1.5 (``recovery_engine_portrait``) is release 1.4's function on an
outline of 1.5:1 north-south, for a chip that places the engine in a column
with the receive buffer's header path to its north and the transmit frame
builder and firmware interface to its south (the specification, section 24).
It is a new base and not a drop-in for releases 1.0 to 1.4, because its
outline, pins, floorplan, power grid, clock tree and scan chains are its own.
Its function, registers, port list, firmware rules, resets, clocks, port
budgets and verdict latency are release 1.4's, CONTROL[1] included, but for
the ID, which reads 0x52450200 (section 22). The ``[frozen]`` table of its
sign-off, ``signoff/recovery_engine_portrait.toml``, holds its port list to
release 1.4's final netlist. The figures below are from run r021, the
derivative's sign-off, committed in f8ef17c, which gave ``SIGNOFF PASS`` with 30
checks passed, and the project's own checks passed on the same layout.

19.1 Outline and pins
---------------------

The outline is listed below beside release 1.4's. The core lies 2.160 um
inside the die on every side, as in release 1.0.

=========================  =====================================  =====================
Figure                     Release 1.5                            Release 1.4
=========================  =====================================  =====================
core                       100.656 x 151.200 um (1,864 sites by   151.092 x 100.710 um
                           560 rows)
die                        104.976 x 155.520 um                   155.412 x 105.030 um
die area                   16,325.9 um2                           16,322.9 um2
core aspect                1.5021:1 north-south                   1.5003:1 east-west
utilization, check         51.4% (judged, 48 to 56%)              52.1%
utilization, sign-off      51.8%                                  52.1%
signal pins                687                                    687
=========================  =====================================  =====================

Each edge carries its pins on two layers in turn, M5 and M7 on the north and
south edges and M4 and M6 on the west and east edges, on every second track
or wider (0.096 um on M4 and M5, 0.128 um on M6 and M7). The pins are spread
evenly over the spans that no macro stands behind, and every bus is in bit
order along its edge, rising from west to east on the north and south edges
and from south to north on the west and east edges. Each pin is one rectangle
on the die edge (0.084 x 0.024 um on M4, 0.024 x 0.084 um on M5,
0.070 x 0.032 um on M6, 0.032 x 0.070 um on M7). The pins per edge are listed
below from the final DEF of run r021. The used span runs from the first pin
to the last, and is a little shorter than the span over which the
specification spreads the pins (section 24.4 there). Slots used is the
number of pins over the places that every second track of both layers gives
in the used span, that is span / 0.096 um + span / 0.128 um.

=====  ===========================================  ====  =============  ==============  ==========
Edge   Interfaces, in order                         Pins  Used span      Layers          Slots used
=====  ===========================================  ====  =============  ==============  ==========
north  headers, commands, west to east              230   99.2 um        M5 115, M7 115  12.7%
south  verdicts, events, actions, west to east      344   52.2 um        M5 172, M7 172  36.2%
west   register port, then ``rst_n``, south to      78    48.7 um        M4 39, M6 39    8.8%
       north
west   ``clk``, in the west slot                    1     none           M6 1
east   scan and test, south to north                34    15.9 um        M4 17, M6 17    11.7%
=====  ===========================================  ====  =============  ==============  ==========

The interfaces are listed below with their ports in the order in which they
stand along the edge. Positions are measured from the die's south-west
corner, along x on the north and south edges and along y on the west and
east edges.

=====  ======================================================  ====  ==============  ============================
Edge   Ports, in order                                         Pins  Layers          Span along the edge (um)
=====  ======================================================  ====  ==============  ============================
north  ``hdr_valid``, ``hdr_port``, ``hdr_buf_tag``,           208   M5 104, M7 104  2.892 to 92.560
       ``hdr_crc_ok``, ``hdr_data``
north  ``cmd_valid``, ``cmd_ready``, ``cmd_opcode``,           22    M5 11, M7 11    92.988 to 102.096
       ``cmd_port``, ``cmd_exchange_id``
south  ``verdict_valid``, ``verdict_code``,                    20    M5 10, M7 10    2.748 to 5.648
       ``verdict_reason``, ``verdict_port``,
       ``verdict_buf_tag``
south  ``event_valid``, ``event_ready``, ``event_data``        66    M5 33, M7 33    5.772 to 15.696
south  ``action_valid``, ``action_ready``, ``action_data``     258   M5 129, M7 129  15.852 to 40.572 (to
                                                                                     ``action_data[160]``) and
                                                                                     53.072 to 67.408
                                                                                     (``action_data[255:161]``)
west   ``reg_clk``, ``reg_rst_n``, ``reg_req``,                77    M4 39, M6 38    2.988 to 51.036
       ``reg_write``, ``reg_addr``, ``reg_wdata``,
       ``reg_ack``, ``reg_rdata``
west   ``rst_n``                                               1     M6 1            51.664
west   ``clk``                                                 1     M6 1            97.808
east   ``scan_en``, ``test_mode``, ``scan_in``,                34    M4 17, M6 17    89.820 to 105.744
       ``scan_out``
=====  ======================================================  ====  ==============  ============================

The south edge has pins west of the event queue and in the channel between
the two queues, and none behind either queue. ``clk`` and the scan ports
stand in the slots between the upper and lower bank pairs, at the same
height on both sides, and the root buffer of the clock tree stands at
``clk``. Release 1.4 carries the same 687 pins on other edges, in groups near
their logic and not in bit order (section 2): headers and commands on the
west edge (230), verdicts, actions and events on the east edge (344), the
register port, clocks and resets on the south edge (79) and scan on the north
edge (34).

19.2 Timing by port
-------------------

The slack of each port group is listed below in ps, from the flow's reports
of the derivative's layout and of ECO 2's, with setup at SS and hold at FF
under the aged derates. Each figure is the worst port of its group. The 127
bits of ``hdr_data`` and the five bits ``reg_wdata[31:27]`` that no logic
reads have no path in either release and are left out, as are ``scan_en``
and ``test_mode``, which are constant in the functional mode. The port
budgets are those of section 5.

==========================  ==========  ==========  ==========  ==========
Port group                  1.5 setup   1.5 hold    1.4 setup   1.4 hold
==========================  ==========  ==========  ==========  ==========
headers in                  209.8       17.1        297.7       15.7
commands in                 202.5       18.7        287.6       16.3
``cmd_ready`` out           408.5       70.0        418.5       64.5
verdicts out                351.4       53.9        322.7       48.4
actions out                 322.8       64.6        265.9       65.0
``action_ready`` in         49.5        28.8        67.7        22.5
events out                  364.8       53.3        315.4       51.1
``event_ready`` in          73.7        21.5        70.7        28.6
register port in            5,496.2     16.0        5,449.8     16.6
register port out           5,760.3     47.8        5,750.6     47.2
scan in                     315.1       17.1        361.9       19.2
scan out                    248.6       55.6        355.1       58.0
reset pins                  1,061.5     none        1,069.6     none
==========================  ==========  ==========  ==========  ==========

``action_ready`` keeps the least setup slack, as in release 1.4, because it
reaches the action queue's count in the same cycle. Its pin stands at
x 16.016 um, next to ``action_valid`` at the west end of the action pins,
and the count's flops stand near the action queue. Sign-off's worst setup
path at SS aged is this port path, from ``action_ready`` to
``u_action_builder.action_stored[5]``, at 52.4 ps (release 1.4: 68.3 ps,
through ECO 2's gates). Its worst path between registers runs from the
timeout scanner's ``tick[0]`` to ``u_recovery_qualifier.qexpire_entry[0]``
at 52.6 ps. The worst hold is 14.7 ps at FF aged, on the scan link from
``u_exchange_tracker.l4_state[60]`` to the SI pin of ``l4_state[51]``
(release 1.4: 14.8 ps).

The core clock's insertion at SS aged is 155.0 to 214.8 ps (59.8 ps from the
earliest to the latest sink) by the project's clock check, against 156.2 to
213.5 ps in release 1.4. Sign-off puts the mean arrival at the 493 port
registers of ``core_clk`` at 184.6 ps, with 7.0 ps of skew among them
(release 1.4: 185.3 ps and 5.0 ps). The trunks stay on M6 and M7, with
557.1 um and 524.3 um against release 1.4's 324.9 um and 364.5 um, because
``clk`` enters at the west edge, where the tree's root buffer stands, about
50 um from the tree's first branch at (45.8, 91.3) um, near the cross's
centre at (52.4, 97.8) um, and the farthest sink lies about 146 um from that
centre, against 128 um.

19.3 Power, current and IR-drop share
-------------------------------------

The figures are listed below from the sign-offs of the derivative and of
release 1.4's ECO 2, with the leakage at SS from ``flow/leakage.tcl``. The
macros and the workload are release 1.4's. Every figure rests on the
typical-only macro views and the assumed macro power, so each is an
estimate.

==================================  ============  ============
Figure                              Release 1.5   Release 1.4
==================================  ============  ============
power at TT, workload               35.22 mW      35.21 mW
macros, assumed power included      27.41 mW      27.41 mW
standard cells                      7.81 mW       7.80 mW
spare cells                         0.039 mW      0.039 mW
supply current at 0.70 V            50.3 mA       50.3 mA
leakage at SS, 100 C                1.363 mW      1.366 mW
leakage of the standard cells       0.0745 mW     0.0771 mW
==================================  ============  ============

The static drop of each rail is listed below at the 0.70 V supply of the
analysis, with the parent's share of the 2% as in section 12.

=====  ==========  ==========  ===============================  ============  ============  ===========
Rail   Block drop  Block drop  Worst point                      Parent share  Parent share  Release 1.4
       (mV)        (%)                                          (%)           (mV)          drop (%)
=====  ==========  ==========  ===============================  ============  ============  ===========
VDD    4.69        0.67        state bank 2 (71.788, 124.944)   1.33          9.31          0.62
VSS    6.58        0.94        state bank 0 (6.556, 124.560)    1.06          7.42          0.62
=====  ==========  ==========  ===============================  ============  ============  ===========

The derivative draws release 1.4's current within 0.01 mW, but its parent
share falls from 1.38% to 1.06% on VSS, so a parent grid sized for release
1.4 must be checked again. The narrower die holds 12 VDD and 8 VSS bump sites
against 12 of each, and state bank 0 in the north-west corner lies 22 to
30 um from the nearest VSS column. The drop was computed with ideal sources
at the sites below, each a pad of 16 um over the pair of M9 straps of its
column. The points are listed in ``signoff/power_sources_portrait.toml``,
which the flow writes from the final DEF.

=====  ================  ===================================  ============================  =====
Rail   Columns (x, um)   M9 straps, 1.6 um wide (x, um)       Rows (y, um)                  Sites
=====  ================  ===================================  ============================  =====
VDD    12.5, 52.5, 92.5  9.5 and 15.5, 49.5 and 55.5,         27.8, 67.8, 107.8, 147.8      12
                         89.5 and 95.5
VSS    32.5, 72.5        29.5 and 35.5, 69.5 and 75.5         7.8, 47.8, 87.8, 127.8        8
=====  ================  ===================================  ============================  =====

The straps run from y 2.2 to 153.4 um. The parent's share holds only while
the parent feeds these sites, and other feed points, or more macro power
than assumed, need the drop measured again.

19.4 Spares
-----------

The derivative carries spare islands and a grid of spare buffers placed by
release 1.4's script with the same radii, mix, names and tie limit (section
18.1). The spare report of run r021 is listed below beside that of release
1.4's base.

==============================================  ============  ============
Figure                                          Release 1.5   Release 1.4
==============================================  ============  ============
islands                                         19            19
spare buffers on the grid                       122           123
spare cells                                     567           569
spare area                                      49.97 um2     50.08 um2
share of the standard-cell area                 1.33%         1.32%
spare power                                     0.039 mW      0.039 mW
farthest cell from an island (limit 25 um)      23.5 um       23.1 um
farthest cell from a spare buffer (limit 8 um)  7.3 um        7.0 um
tie cells, loads on each (limit 20)             160, 1 to 13  161, 1 to 13
==============================================  ============  ============

No spare is in use. ``build/portrait/reports/spares.rpt`` lists the place of
each island. A later metal-only change on this base is made as ECO 2's was
(section 18.1), and its 38 spare flops are already clocked and on the scan
chains.

19.5 Scan chains
----------------

The chains are stitched by location after the first placement, with the 38
spare flops among them. The scan ports stand in the east slot, so each clock
domain is cut into strips by height. A chain runs west along the south half
of its strip and back east along the north half, and its ends are wired to
its ``scan_in`` and ``scan_out`` pins in the slot. Chain 0 lies along the
south edge, chain 14 along the north edge, and chain 15, the register chain,
in the register corner. The chains are listed below from
``build/portrait/flow/place/scan_chains.txt``, beside release 1.4's.

=========  ==============  =========  ===========  ===============  =================
Chains     Port bits       Clock      Flops        ``scan_out``     Release 1.4
=========  ==============  =========  ===========  ===============  =================
0 to 13    0 to 13         core_clk   258 each     true             258 each, true
14         14              core_clk   254          true             253, inverted
15         15              reg_clk    76           true             76, true
=========  ==============  =========  ===========  ===============  =================

The 3,942 flops are every flop of the block: release 1.4's 3,903, the
CONTROL[1] flop that ECO 2 made from a spare and the derivative synthesizes,
and the 38 spares. Every flop inverts (section 6), so every chain of even
length returns its input true. ``scan_out[14]`` is therefore true where
release 1.4's is inverted, and the order of the flops differs on every
chain, so release 1.4's test patterns do not apply. The project's scan shift
check passed through all 16 chains, and the longest chain loads in 2.58 us
at 100 MHz.

19.6 Views
----------

At commit e7b4507, ``make handoff-1.5`` builds the derivative's hand-off in
``build/portrait/flow/handoff`` and copies it to
``build/release-1.5/portrait``, beside a ``MANIFEST.rst`` that points to it
(release 1.5.2's is in section 21.3).
The hand-off holds the views of section 13 with their own manifest, and the
LEF and the six Liberty views are committed in ``views/release-1.5/portrait``.
Sign-off's ``rebuilt`` check holds the committed views equal to the views
just built. The LEF's block is 104.976 x 155.520 um. The view check passes on
every view: no view is optimistic beyond 1 ps, and the largest pessimism is
2.4 ps in setup (``scan_out[13]`` at SS aged) and 14.7 ps in hold
(``hdr_data[32]`` at SS). The views carry the conventions of section 13, so
the parent applies its own cell delay derate and bounds ``rst_n`` and
``reg_rst_n`` itself.

The views mark seven ``scan_out`` pins with ``same_signal`` (section 15.3).
``scan_out[0]`` and ``scan_out[1]`` are indeed the complements of
``action_data[141]`` and ``action_data[252]`` in every mode, since those
flops end chains 0 and 1. The other five, ``scan_out[2]`` to ``scan_out[4]``
marked equal to ``scan_out[5]`` and ``scan_out[7]`` and ``scan_out[8]`` to
``scan_out[14]``, can hold only in the functional mode (chains 7, 8 and 14 end
on spare flops, whose D is tied low) and never in scan shift, where each
chain carries its own data, so they must be ignored.


20. Release 1.6, the 128-frame window derivative
================================================

Release 1.6 carries the event staging fault, and release 1.6.2, laid out
again with the mend, replaces it (section 21). This section describes release
1.6, and its outline, pins, floorplan and power grid hold for release 1.6.2.

Release 1.6 (``recovery_engine_w128``) is release 1.4's function with a
SEQ_CNT window of 128 frames in place of 64, for storage arrays that move
sequences of up to 128 frames (the specification, section 25). Each bank
holds two bitmap macros, bits 63 to 0 in one and bits 127 to 64 in the other,
so the block carries fourteen macros. Its port list, pin edges, registers,
firmware rules, resets, clocks, port budgets and verdict latency are release
1.4's, CONTROL[1] included, but for the window and the ID, which reads
0x52450300 (section 22). A frame of a sequence falls back to count-only
tracking at offset 128 from the sequence's base instead of 64, as the
interface specification, section 1, states. The derivative is a new base and
not a drop-in for releases 1.0 to 1.5, because its outline is larger, and its
pin places, floorplan, power grid, clock tree and scan chains are its own.
Its RTL is frozen at commit b97a8da, and with it the outline. The
``[frozen]`` table of its sign-off, ``signoff/recovery_engine_w128.toml``,
holds its port list to release 1.4's final netlist. The figures below are
from run r025, the derivative's sign-off on commit c5c6581, which gave
``SIGNOFF PASS`` with 30 checks passed, and the project's own checks passed
on the same layout. The release run r026 on commit 65ea2c8 rebuilt the same
final DEF from a clean checkout and passed under the release bars, with 31
checks passed and the die-area goal met. Figures given as from the r025 layout were measured
afresh on the final layout of run r025, whose final DEF has an md5 beginning
a56c50e8, and on the hand-off netlist and SPEF built from it.

20.1 Outline and pins
---------------------

The outline is listed below beside release 1.4's. The core lies 2.160 um
inside the die on every side, as in release 1.0, and was sized from the
derivative's synthesis and routed trial at 52% utilization (the
specification, section 25.5).

=========================  =====================================  =====================
Figure                     Release 1.6                            Release 1.4
=========================  =====================================  =====================
core                       164.052 x 109.350 um (3,038 sites by   151.092 x 100.710 um
                           405 rows)
die                        168.372 x 113.670 um                   155.412 x 105.030 um
die area                   19,138.8 um2                           16,322.9 um2
core aspect                1.5002:1 east-west                     1.5003:1 east-west
utilization, check         52.0% (judged, 48 to 56%)              52.1%
utilization, sign-off      52.5%                                  52.1%
macros                     14, 5,207.7 um2                        10, 4,084.2 um2
signal pins                687                                    687
=========================  =====================================  =====================

The core, die, aspect and pins are from the r025 layout, the utilization from
the project's floorplan check and from sign-off (r025).

Each edge carries its pins on two layers in turn, M4 and M6 on the west and
east edges and M5 and M7 on the south and north edges, as in release 1.4. The
pins of each edge are spread evenly over their span, and every bus is in bit
order along its edge, rising from south to north on the west and east edges
and from west to east on the south and north edges. Each pin is one rectangle
on the die edge of the sizes given in section 19.1. The pins per edge are
listed below from the r025 layout, beside release 1.4's from ECO 2's final
DEF. Used span and slots used are defined as in section 19.1.

=====  ===================================  ====  =========  ==============  ==========  ===============
Edge   Interfaces, in order                 Pins  Used span  Layers          Slots used  Release 1.4
=====  ===================================  ====  =========  ==============  ==========  ===============
west   headers, commands, south to north    230   37.8 um    M4 115, M6 115  33.4%       103.4 um, 12.2%
east   action data, action handshakes,      344   108.1 um   M4 172, M6 172  17.5%       80.1 um, 23.6%
       verdicts, event handshakes, event
       data, south to north
south  register port, then ``rst_n``,       78    14.4 um    M5 39, M7 39    29.7%       18.7 um, 22.8%
       west to east
south  ``clk``, at the middle channel       1     none       M7 1                        x 67.1 um
north  scan and test, each chain's two      34    158.3 um   M5 17, M7 17    1.2%        153.8 um, 1.2%
       ports together, west to east
=====  ===================================  ====  =========  ==============  ==========  ===============

Pins on one layer stand at least five tracks apart (0.288 um on the west edge,
0.576 um on the east edge and 0.320 um on the south edge), where release 1.4's
stand on every second track within their groups. The interfaces are listed
below with their ports in the order in which they stand along the edge.
Positions are measured from the die's south-west corner, along y on the west
and east edges and along x on the south and north edges.

=====  ======================================================  ====  ==============  ========================
Edge   Ports, in order                                         Pins  Layers          Span along the edge (um)
=====  ======================================================  ====  ==============  ========================
west   ``hdr_valid``, ``hdr_port``, ``hdr_buf_tag``,           208   M4 104, M6 104  37.836 to 72.016
       ``hdr_crc_ok``, ``hdr_data``
west   ``cmd_valid``, ``cmd_ready``, ``cmd_opcode``,           22    M4 11, M6 11    72.204 to 75.664
       ``cmd_port``, ``cmd_exchange_id``
east   ``action_data``                                         256   M4 128, M6 128  2.796 to 83.152
east   ``action_valid``, ``action_ready``                      2     M4 1, M6 1      83.436 and 83.792
east   ``verdict_valid``, ``verdict_code``,                    20    M4 10, M6 10    84.060 to 90.064
       ``verdict_reason``, ``verdict_port``,
       ``verdict_buf_tag``
east   ``event_valid``, ``event_ready``                        2     M4 1, M6 1      90.396 and 90.704
east   ``event_data``                                          64    M4 32, M6 32    91.020 to 110.864
south  ``reg_clk``, ``reg_rst_n``, ``reg_req``,                77    M5 39, M7 38    12.828 to 27.036
       ``reg_write``, ``reg_addr``, ``reg_wdata``,
       ``reg_ack``, ``reg_rdata``
south  ``rst_n``                                               1     M7 1            27.216
south  ``clk``                                                 1     M7 1            59.344
north  ``scan_en``, ``test_mode``, then ``scan_in[n]`` and     34    M5 17, M7 17    5.052 to 163.344
       ``scan_out[n]`` for n from 0 to 15
=====  ======================================================  ====  ==============  ========================

``clk`` enters on M7 at the south mouth of the south row's middle channel,
between bitmap 2 high and bitmap 3 high (x 50.0 to 68.6 um), so that the
trunk starts on its own layers. The root buffer of its tree
(``clkbuf_0_clk``, a BUFx16f) stands beside the pin at (59.346, 2.160) um and
drives the wire up the channel to the tree's first branch in the centre band
at (80.5, 66.7) um. The ``reg_`` pins stand on the south edge at the mouth of
the west channel, between state 2 and bitmap 2 low (x 10.7 to 29.3 um), with
the root buffer of ``reg_clk`` beside its pin at (12.852, 2.160) um. Most of
the 76 flops of the register domain stand in that channel behind the pins.

The queues stand flush with the east edge, the action queue from y 2.2 to
49.0 um and the event queue from y 77.8 to 111.4 um, so only 28.8 um of the
edge is free of both. The east pins therefore stand behind the queues as well,
and their nets are routed above the queues' M1 to M4 obstruction: 147 action
data pins stand behind the action queue, 91 between the queues, and the last
18 action data pins, the handshakes, the verdicts and the event data, 106 pins
in all, behind the event queue. Sign-off's routing check found no open, short
or rule violation (r025). Release 1.4 carries the same 687 pins on the same
edges, in groups near their logic and not in bit order (section 2).

20.2 Timing by port
-------------------

The slack of each port group is listed below in ps, with setup at SS and hold
at FF under the aged derates. Each figure is the worst port of its group, and
the ports that section 19.2 leaves out are left out here too. Release 1.6's
figures were timed on the r025 layout, with the hand-off netlist and SPEF, in
a timer session of one corner and one thread each that loads the kit's
Liberty and the functional constraints as the flow's reports do. The same
sessions on ECO 2's final netlist and SPEF give release 1.4's figures of
section 19.2 within 0.6 ps, and release 1.4's column is copied from there. No
port reaches a macro but ``action_ready`` and ``event_ready``, whose worst
paths end at registers, so no figure in the table rests on the macros' timing
views.

==========================  ==========  ==========  ==========  ==========
Port group                  1.6 setup   1.6 hold    1.4 setup   1.4 hold
==========================  ==========  ==========  ==========  ==========
headers in                  283.8       16.4        297.7       15.7
commands in                 117.7       17.5        287.6       16.3
``cmd_ready`` out           385.5       77.3        418.5       64.5
verdicts out                294.1       61.3        322.7       48.4
actions out                 191.6       66.9        265.9       65.0
``action_ready`` in         62.7        20.5        67.7        22.5
events out                  284.0       56.9        315.4       51.1
``event_ready`` in          63.6        19.5        70.7        28.6
register port in            5,410.5     16.4        5,449.8     16.6
register port out           5,747.9     46.2        5,750.6     47.2
scan in                     426.0       18.7        361.9       19.2
scan out                    356.2       56.3        355.1       58.0
reset pins                  1,035.6     none        1,069.6     none
==========================  ==========  ==========  ==========  ==========

``action_ready`` and ``event_ready`` keep the least setup slack, as in release
1.4, because each reaches its queue's read pointer and count in the same
cycle. Their paths to the queue macros keep 158.4 and 195.6 ps, figures that
rest on the macros' typical-only views and are estimates. The commands lose
the most, 170 ps, on the path from ``cmd_opcode[0]`` through the command
decode to the ``cmd_ready`` register, which carries two hold buffers (the
flow's class report of run r025).

Sign-off's worst setup path at SS aged runs between registers, through the
carry of the HEADERS counter from ``u_register_port.headers[1]`` to
``headers[31]``, at 63.2 ps (release 1.4: 68.3 ps, through ECO 2's gates), and
its worst output at 200.5 ps (``action_data[1]``). The worst hold is 14.4 ps
at FF aged, on the scan link from ``u_exchange_tracker.h2_local_id[7]`` to the
SI pin of ``h5_state[0]`` (release 1.4: 14.8 ps). The flow's extraction gives
56.6 ps and 15.2 ps on the same layout (section 14). None of these paths
touches a macro.

The core clock's insertion at SS aged is 167.5 to 230.2 ps (62.7 ps from the
earliest to the latest sink) by the project's clock check, against 156.2 to
213.5 ps in release 1.4, within the limit of 350 ps. That of ``reg_clk`` is
58.0 to 80.0 ps. Sign-off puts the mean arrival at the 500 port registers of
``core_clk`` at 197.8 ps at SS aged, with 5.5 ps of skew among them (release
1.4: 185.3 ps and 5.0 ps), 147.9 ps at TT and 119.8 ps at FF, and at the 70
port registers of ``reg_clk`` at 68.3 ps at SS aged. The parent delivers each
clock earlier by these arrivals, as section 3 describes. The trunks stay on
M6 and M7, with 518.6 um and 483.1 um against release 1.4's 324.9 um and
364.5 um, and 38.5 um of pin access below M6 at the buffers (the clock wire
length report of run r025). They are longer on the larger die, where the
first branch stands 65 um north and 21 um east of the root.

20.3 Power, current and IR-drop share
-------------------------------------

The figures are listed below from the sign-offs of the derivative (r025) and
of release 1.4's ECO 2 (section 19.3), with the leakage at SS from
``flow/leakage.tcl`` on the r025 layout. The workload is the derivative's
bench run of the same length, whose sequences cross offset 128. The assumed
macro power is 23.8 mW (13 x 1.6 + 3.0 mW), which sign-off adds to the power
that the macros' Liberty gives. Every figure rests on the typical-only macro
views and the assumed macro power, so each is an estimate.

=========================================  ============  ============
Figure                                     Release 1.6   Release 1.4
=========================================  ============  ============
power at TT, workload                      47.32 mW      35.21 mW
macros, assumed power included             38.22 mW      27.41 mW
macros, assumed power                      23.80 mW      17.40 mW
macros, from their typical-only Liberty    14.42 mW      10.01 mW
standard cells                             9.09 mW       7.80 mW
spare cells                                0.058 mW      0.039 mW
supply current at 0.70 V                   67.6 mA       50.3 mA
leakage at SS, 100 C                       1.890 mW      1.366 mW
leakage of the standard cells              0.0859 mW     0.0771 mW
=========================================  ============  ============

The derivative draws 17.3 mA (34%) more than release 1.4, and the macros give
10.8 mW of the 12.1 mW rise. The macro, standard-cell and spare parts are
summed from sign-off's power of each instance.

The static drop of each rail is listed below at the 0.70 V supply of the
analysis, with the parent's share of the 2% as in section 12.

=====  ==========  ==========  ================================  ============  ============  ===========
Rail   Block drop  Block drop  Worst point                       Parent share  Parent share  Release 1.4
       (mV)        (%)                                           (%)           (mV)          drop (%)
=====  ==========  ==========  ================================  ============  ============  ===========
VDD    10.04       1.43        state bank 2 (6.556, 19.104)      0.57          3.96          0.62
VSS    5.12        0.73        event queue (161.806, 94.320)     1.27          8.88          0.62
=====  ==========  ==========  ================================  ============  ============  ===========

The parent's share on VDD falls from 1.38% to 0.57% (3.96 mV) at 34% more
current, so a parent grid sized for release 1.4 must be checked again. State
bank 2 stands in the south-west corner, about 28 um from the nearest VDD
column. The drop was computed with ideal sources at the sites below, each a
pad of 16 um over the pair of M9 straps of its column, 112 points on each
rail. The points are listed in ``signoff/power_sources_w128.toml``, which the
flow writes from the final DEF.

=====  ========================  ====================================  ===================  =====
Rail   Columns (x, um)           M9 straps, 1.6 um wide (x, um)        Rows (y, um)         Sites
=====  ========================  ====================================  ===================  =====
VDD    34.2, 74.2, 114.2, 154.2  31.2 and 37.2, 71.2 and 77.2,         6.8, 46.8, 86.8      12
                                 111.2 and 117.2, 151.2 and 157.2
VSS    14.2, 54.2, 94.2, 134.2   11.2 and 17.2, 51.2 and 57.2,         26.8, 66.8, 106.8    12
                                 91.2 and 97.2, 131.2 and 137.2
=====  ========================  ====================================  ===================  =====

The straps run from y 2.2 to 111.5 um, so the pads of the rows at 6.8 and
106.8 um reach past the straps' ends and feed them at four points of five.
The parent's share holds only while the parent feeds these sites, and other
feed points, or more macro power than assumed, need the drop measured again.

20.4 Spares
-----------

The derivative carries spare islands and a grid of spare buffers placed by
release 1.4's script with the same radii, mix, names and tie limit (section
18.1), and its larger core holds 28 islands. The spare report of run r025 is
listed below beside that of release 1.4's base.

==============================================  ============  ============
Figure                                          Release 1.6   Release 1.4
==============================================  ============  ============
islands                                         28            19
spare buffers on the grid                       158           123
spare cells                                     792           569
spare area                                      71.09 um2     50.08 um2
share of the standard-cell area                 1.71%         1.32%
spare power                                     0.058 mW      0.039 mW
farthest cell from an island (limit 25 um)      21.7 um       23.1 um
farthest cell from a spare buffer (limit 8 um)  7.6 um        7.0 um
tie cells, loads on each (limit 20)             214, 1 to 13  161, 1 to 13
==============================================  ============  ============

No spare is in use. ``build/w128/reports/spares.rpt`` lists the place of each
island. A later metal-only change on this base is made as ECO 2's was
(section 18.1), and its 56 spare flops are already clocked and on the scan
chains.

20.5 Scan chains
----------------

The chains are stitched by location after the first placement, with the 56
spare flops among them, and the clock tree stage keeps their order. The scan
ports stand on the north edge, each chain's two ports side by side in chain
order from west to east, and the core clock's flops are cut into strips by x,
as in release 1.0. The chains are listed below from
``build/w128/flow/place/scan_chains.txt``, beside release 1.4's.

=========  ==============  =========  ===========  ===============  =================
Chains     Port bits       Clock      Flops        ``scan_out``     Release 1.4
=========  ==============  =========  ===========  ===============  =================
0 to 13    0 to 13         core_clk   272 each     true             258 each, true
14         14              core_clk   270          true             253, inverted
15         15              reg_clk    76           true             76, true
=========  ==============  =========  ===========  ===============  =================

The 4,154 flops are every flop of the block, the 4,098 registers of the
derivative's synthesis and the 56 spares. Every flop inverts (section 6), so
every chain of even length returns its input true. ``scan_out[14]`` is
therefore true where release 1.4's is inverted, and every chain is longer and
ordered differently, so release 1.4's test patterns do not apply. The
project's scan shift check passed through all 16 chains of the placed and
final netlists (r025), and the longest chain loads in 2.72 us at 100 MHz.

20.6 Views
----------

At commit 65ea2c8, ``make handoff-1.6`` builds the derivative's hand-off in
``build/w128/flow/handoff`` and copies it to ``build/release-1.6/w128``,
beside a ``MANIFEST.rst`` that points to it (release 1.6.2's is in section
21.3). The hand-off holds the views of
section 13 with their own manifest, and the LEF and the six Liberty views are
committed in ``views/release-1.6/w128``. Sign-off's ``rebuilt`` check holds
the committed views equal to the views just built (r025). The LEF's block is
168.372 x 113.670 um. The sign-off report carries no figures of the view
check. The project's view check (``make check-views``, among the own checks
of run r025) passes on every view of the r025 layout: no view is
optimistic beyond 1 ps, and the largest pessimism is 3.2 ps in setup
(``action_data[11]`` at SS aged) and 17.7 ps in hold (``hdr_data[32]`` at SS
aged, 8.7 ps at FF). The views carry the conventions of section 13, so the
parent applies its own cell delay derate and bounds ``rst_n`` and
``reg_rst_n`` itself.

The views mark four ``scan_out`` pins with ``same_signal`` (section 15.3).
``scan_out[14]`` is indeed the complement of ``event_data[63]`` in every
mode, since that flop ends chain 14. ``scan_out[1]``, ``scan_out[7]`` and
``scan_out[11]``, marked equal to ``scan_out[13]``, can be equal only in the
functional mode, where chains 1, 7 and 11 end on spare flops, whose D is tied
low, and chain 13 on bit 3 of the tracker's second event word, which is 0 in
every event word (the interface specification, section 6). In scan shift each
chain carries its own data, so these three must be ignored.


21. Releases 1.4.2, 1.5.2 and 1.6.2
===================================

Releases 1.0 to 1.6 can lose a header-lane event while the event queue is
empty, when events of both lanes meet in the event staging (the
specification, section 26). A lost BA_ACC_RECEIVED leaves firmware unable to
close the aborted exchange until a link recovery (section 8). Releases 1.4.2,
1.5.2 and 1.6.2 carry the mend: a header-lane event also takes the staging
entry that drains in its cycle, so it is lost only once the event queue has
filled (the interface specification, section 9.4). SCAN and QEXPIRE wait by
release 1.4's rule, and expired qualifier entries are freed at the cycles that
the interface specification gives in section 9.7. The firmware rules of
section 8 do not change. Releases 1.4.1, 1.5.1 and 1.6.1 freed expired
entries later than that section states and are withdrawn. The ID register
tells the releases apart (the interface specification, section 7.2):
0x52450103 for release 1.4.2, 0x52450202 for release 1.5.2 and 0x52450302 for
release 1.6.2.

Each release drops into the slot of the release that it mends, with the same
die, core, pins, pin order, power grid and bump sites. The three LEF views are
equal byte for byte to those of releases 1.4, 1.5 and 1.6. Release 1.4.2 is
ECO 4 in metal and vias on release 1.4's base (the specification, section
26.1), so its cells, clock tree and scan chains are release 1.4's, and only
its Liberty views differ. Releases 1.5.2 and 1.6.2 are laid out again from
synthesis, so their netlists, placement, clock trees and the order of the
flops on their scan chains are new. The figures below are from the sign-offs
of runs r031, r032 and r033, each ``SIGNOFF PASS`` with 30 checks, and from
the project's own checks and the flow's reports of the same layouts.

21.1 Timing and clocks
----------------------

The worst slack of each mode is listed below in ps from sign-off, with setup
at SS and hold at FF, and the clock figures from the project's clock check
and from sign-off's mean arrival at the port registers.

=========================================  ==============  ==============  ==============
Figure                                     Release 1.4.2   Release 1.5.2   Release 1.6.2
=========================================  ==============  ==============  ==============
setup, func (aged)                         68.1            48.2            66.1
setup, func_fresh                          115.3           91.4            108.4
setup, shift and shift_fresh               238.4, 296.5    250.3, 307.0    227.5, 287.0
hold at FF, aged and fresh                 14.8, 15.7      14.7, 16.0      14.2, 16.1
core clock insertion at SS aged            156.2 to 213.5  156.3 to 214.6  164.4 to 227.2
``reg_clk`` insertion at SS aged           55.7 to 75.7    63.7 to 85.0    56.6 to 78.7
core clock mean arrival, SS / TT / FF      185.3 / 137.5   184.9 / 137.0   194.4 / 144.8
                                           / 110.8         / 109.8         / 116.8
``reg_clk`` mean arrival at SS             65.7            76.1            67.3
clock trunks, M6 / M7 (um)                 324.9 / 364.5   447.5 / 460.5   422.8 / 498.8
=========================================  ==============  ==============  ==============

Release 1.4.2's worst setup path is release 1.4's, from the registered event
type through ECO 2's spare gates and the staging's acceptance to the slot
flag. ECO 4's gates join the acceptance on its other inputs, which arrive
early. The worst setup paths of releases 1.5.2 and 1.6.2 start at
``event_ready`` and end at the event queue's count and read pointer. The
parent delivers each clock earlier by the mean arrivals above, as section 3
describes.

The slack of each port group is listed below in ps, from the flow's reports of
the three layouts, with setup at SS and hold at FF under the aged derates, and
with the ports left out that section 19.2 leaves out.

==========================  ==========  ==========  ==========  ==========  ==========  ==========
Port group                  1.4.2       1.4.2       1.5.2       1.5.2       1.6.2       1.6.2
                            setup       hold        setup       hold        setup       hold
==========================  ==========  ==========  ==========  ==========  ==========  ==========
headers in                  297.7       15.7        244.9       16.1        272.0       19.0
commands in                 287.6       16.3        209.3       16.9        187.7       21.9
``cmd_ready`` out           418.5       64.5        408.9       66.9        417.3       67.9
verdicts out                322.7       48.4        352.2       53.7        302.6       56.7
actions out                 265.9       65.0        341.2       62.0        171.6       61.8
``action_ready`` in         67.7        22.5        75.7        28.5        82.4        19.8
events out                  315.4       51.1        376.8       53.5        341.3       56.7
``event_ready`` in          70.7        28.6        44.8        23.1        63.2        22.9
register port in            5,242.4     16.6        5,450.6     15.9        5,285.9     17.3
register port out           5,750.6     47.2        5,757.5     46.3        5,762.1     47.3
scan in                     361.9       19.2        273.3       16.3        432.3       15.4
scan out                    355.1       58.0        242.5       58.1        424.9       55.4
reset pins                  1,069.6     none        1,098.0     none        1,047.9     none
==========================  ==========  ==========  ==========  ==========  ==========  ==========

Release 1.4.2's figures equal release 1.4's of section 18.2 but for the
register port's inputs, whose worst path, from ``reg_addr[1]``, keeps 5,242.4
ps against 5,449.8 ps, because ECO 4's ID gate for bit 1 is reached through
spare buffers.

21.2 Power, current and IR-drop share
-------------------------------------

The power is listed below from sign-off's workload run at TT, with the macro,
standard-cell and spare parts summed from its power of each instance, and the
static drop of each rail with the parent's share of the 2% as in section 12.
Every figure rests on the typical-only macro views and the assumed macro
power, so each is an estimate.

=========================================  ==============  ==============  ==============
Figure                                     Release 1.4.2   Release 1.5.2   Release 1.6.2
=========================================  ==============  ==============  ==============
power at TT, workload                      35.21 mW        35.16 mW        47.26 mW
macros, assumed power included             27.41 mW        27.41 mW        38.22 mW
macros, from their typical-only Liberty    10.01 mW        10.01 mW        14.42 mW
standard cells                             7.80 mW         7.76 mW         9.04 mW
spare cells                                0.040 mW        0.039 mW        0.058 mW
supply current at 0.70 V                   50.3 mA         50.2 mA         67.5 mA
VDD drop, worst point                      0.62%, 4.37 mV  0.67%, 4.67 mV  1.43%, 10.0 mV
VSS drop, worst point                      0.62%, 4.36 mV  0.94%, 6.61 mV  0.73%, 5.11 mV
parent share, VDD / VSS                    1.38% / 1.38%   1.33% / 1.06%   0.57% / 1.27%
=========================================  ==============  ==============  ==============

Each release draws the current of the release that it mends within 0.1 mA, so
the parent's grid needs no new check beyond those of sections 12, 19.3 and
20.3.

21.3 Spares, scan chains and views
----------------------------------

ECO 4 uses 14 more spares of release 1.4's base (three gates and one AO21 for
the ID, with five tap buffers and five repeaters), so 67 of its 569 spares are
in use (the run record r031 lists them). The derivatives laid out again carry
the spare islands and buffer grid of their releases, none in use: release
1.5.2 has 567 spares in 19 islands, with the farthest cell 23.4 um from an
island and 7.1 um from a spare buffer, and release 1.6.2 792 spares in 28
islands, 22.0 um and 7.6 um.

Release 1.4.2's scan chains are release 1.4's. Those of releases 1.5.2 and
1.6.2 have the lengths of releases 1.5 and 1.6 (sections 19.5 and 20.5), but
their flops stand in a new order, so the test patterns of releases 1.5 and 1.6
do not apply. The project's scan shift check passed through all 16 chains of
each.

``make handoff-1.4.2``, ``make handoff-1.5.2`` and ``make handoff-1.6.2``
build the hand-offs in ``build/release-1.4.2``, ``build/release-1.5.2`` and
``build/release-1.6.2``, and the LEF and Liberty views are committed in
``views/release-1.4.2/eco4``, ``views/release-1.5.2/portrait`` and
``views/release-1.6.2/w128``. Sign-off's ``rebuilt`` check holds them equal to
the views just built. The project's view check passed on every view, with the
largest pessimism in setup 6.0, 7.8 and 6.9 ps and in hold 14.9, 17.4 and
17.6 ps, all at SS aged. The views mark some outputs with ``same_signal``
(section 15.3). Release 1.4.2's mark is release 1.4's. In release 1.5.2,
``scan_out[0]`` and ``scan_out[1]`` are marked as the complements of
``action_data[108]`` and ``action_data[239]``, and ``scan_out[15]`` as that
of ``reg_rdata[3]``, whose flops end those chains, which holds in every mode;
``scan_out[7]`` and ``scan_out[8]`` are marked equal to ``scan_out[14]``, and
``scan_out[2]`` and ``scan_out[3]`` equal to ``scan_out[4]``, which holds only
in the functional mode. In release 1.6.2, ``scan_out[14]`` is the complement
of ``event_data[62]`` in every mode, and ``scan_out[0]``, ``scan_out[1]``,
``scan_out[7]`` and ``scan_out[11]`` are marked equal to ``scan_out[13]``,
which holds only in the functional mode. In scan shift each chain carries its
own data, so the marks between scan outputs must be ignored.


22. Release history
===================

The ID register (address 0x00) tells the releases apart only as far as the
table below shows. Its second byte tells the landscape engine (01), the
portrait derivative (02) and the 128-frame window derivative (03) apart, and
its low byte counts the revisions of each base.

==========  ===================================================================
ID          Releases that read it
==========  ===================================================================
0x52450100  1.0, 1.1 (ECO 1), 1.2 and 1.2.1 (the 1.0 GHz grade), 1.3 (the
            low-power build) and the spare-cell base of release 1.4
0x52450101  1.4 (ECO 2)
0x52450102  1.4.1 (ECO 3), withdrawn
0x52450103  1.4.2 (ECO 4)
0x52450200  1.5 (the portrait derivative)
0x52450201  1.5.1 (the portrait derivative laid out again), withdrawn
0x52450202  1.5.2 (the portrait derivative laid out again)
0x52450300  1.6 (the 128-frame window derivative), from its first pass on
0x52450301  1.6.1 (the 128-frame window derivative laid out again), withdrawn
0x52450302  1.6.2 (the 128-frame window derivative laid out again)
==========  ===================================================================

Firmware therefore cannot tell release 1.0 from release 1.1, the grade, the
low-power build or the spare-cell base by the ID. The grade's RTL patch
changes only the clock period in the package, and ECO 1's patch leaves the ID
constant as it is. ECO 2 sets bit 0, and the derivative's patch, applied after
ECO 2's, sets the ID to 0x52450200, so that a later metal revision of either
base still reads differently from the other. The 128-frame window
derivative's patch, also applied after ECO 2's, sets it to 0x52450300, and a
firmware that reads 03 in the second byte finds a window of 128 frames. Each
release that mends the event staging raises the low byte of its base's ID, so
that firmware can tell it from the release that carries the fault.

The releases before 1.4 are described below as they were released, with the run records that hold their figures. Section numbers and file names in it are those of the release.

22.1 Release 1.3, the low-power build at 850 MHz
------------------------------------------------

Release 1.3 is release 1.1's function, with its RTL and bench unchanged,
built again at 850 MHz for less standard-cell area and power (specification,
section 22.2). It drops into release 1.1's slot with release 1.0's die, pins,
pin order and abstract. ``FLOW_VARIANT=low_power`` selects its settings in
``flow/settings.tcl`` and the tool layer, and ``lp/lp.mk`` builds it in
``build/lp`` (``make lp``, ``make lp-handoff``, ``make lp-signoff``). Its settings
follow the census of release 1.1's layout (``make census``, run r014): margins
derived from the measured gap between the flow's timing and sign-off's (5 ps
setup and 6 ps hold between standard cells, 20 and 15 ps kept at macro
pins), LVT logic with RVT flops and RVT hold buffers, no SDFHx3 or SDFHx4,
and scan chains reordered by leaf clock buffer after the clock tree. Its
sign-off, ``signoff/recovery_engine_lp.toml``, includes the locked
``signoff/recovery_engine_lp.limits.toml``; its views are in
``views/release-1.3``. Runs r014 to r016 record the census, the three attempts
and the release run.

Release 1.3 is commit 62f4f27 (tag ``release-1.3``). It is not signed
off. On a clean checkout of that commit ``make signoff`` gave ``SIGNOFF PASS``
for releases 1.0, 1.1 and 1.2.1 and ``SIGNOFF OPEN recovery_engine_lp (not
signed off): 30 passed; open: goals``, with the own checks passing on all four
layouts. ``--release`` passed on the first three and failed on the build's
goals. Every limit is met; both goals were missed after three attempts and
stand in ``signoff/pending`` (run r016). Releases 1.0, 1.1 and 1.2.1 rebuilt to
the same final DEFs byte for byte.

The table below gives the build's targets and goals against its figures,
beside release 1.1's from the same run. SRAM paths, power and IR drop rest on
typical-only macro views and are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.3
     - Release 1.1
     - Run, commit
     - Status
   * - Standard-cell area (goal)
     - 3,375 um2
     - 3,601.6 um2 (28,896 cells)
     - 3,749.7 um2 (28,576 cells)
     - r016, 62f4f27
     - missed, pending
   * - Power at TT, workload (goal)
     - 34.4 mW
     - 35.14 mW (standard cells 7.73)
     - 35.21 mW (7.80)
     - r016, 62f4f27
     - missed, pending
   * - Setup at SS, aged and fresh
     - slack >= 0
     - +68.0 ps, +122.8 ps
     - +56.2 ps, +112.1 ps
     - r016, 62f4f27
     - met
   * - Scan shift, setup
     - 10 ns
     - +241.6 ps, +298.1 ps fresh
     - +212.8 ps, +271.5 ps
     - r016, 62f4f27
     - met
   * - Hold at FF, aged and fresh, both modes
     - slack >= 0
     - +7.0 ps, +9.3 ps
     - +14.0 ps, +15.1 ps
     - r016, 62f4f27
     - met
   * - Max transition, fanout
     - 70 ps, 45 ps clock, 20
     - electrical check passes; clock pins 22.6 ps at TT
     - passes
     - r016, 62f4f27
     - met
   * - Clock insertion, trunk layers
     - 350 ps, M6 and M7
     - 190.0 ps mean at SS; own checks pass
     - 189.8 ps
     - r016, 62f4f27
     - met
   * - SLVT share
     - 25% of cells
     - 0% (81.7% LVT, 18.3% RVT)
     - 0% (7.5% LVT)
     - r016, 62f4f27
     - met
   * - Outline, pins, pin order
     - release 1.0's
     - frozen check passes, utilization 50.8% reported
     - release 1.0's, 51.8%
     - r016, 62f4f27
     - met
   * - Static IR drop
     - 2% per rail
     - 0.62% (4.36 mV)
     - 0.62%
     - r016, 62f4f27
     - met
   * - DRC, LVS, routing
     - kit deck, signals to M7
     - pass
     - pass
     - r016, 62f4f27
     - met
   * - Verdict latency, header rate
     - 10 cycles, 1 per cycle
     - 8 cycles, 1.000
     - 8 cycles, 1.000
     - r016, 62f4f27
     - met


22.2 Release 1.2.1, the 1.0 GHz grade
-------------------------------------

The 1.0 GHz grade is release 1.1's function with the core clock at 1.0 GHz,
for a parent that clocks its receive path at 1 GHz (specification, section
22). It is a second build of the same RTL: ``grade/rtl.patch`` sets
CLOCK_PERIOD_PS to 1000 in the parameter package, so TICK_CYCLES resets to
40,000,000 and every timeout keeps its time. ``grade/bench.patch`` sets the
reference model's reset value to match, sets the same value in the grade's
own copy of case 8, which the bench copy reads through the plusarg ``cases``,
and runs the bench's register clock at 10.03 ns so that the crossings meet
every phase of the core clock. The release's stage scripts run on
``build/1ghz/flow`` with the period taken from ``CORE_PERIOD_PS``, synthesis
builds adders from gates and puts no price on leakage, and the floorplan
copies release 1.0's pins, so that the grade drops into the same slot. Its
sign-off, ``signoff/recovery_engine_1ghz.toml``, includes the locked
``signoff/recovery_engine_1ghz.limits.toml`` and holds ports, pins, pin order
and outline to release 1.0's final DEF. Its LEF (equal to release 1.0's) and
Liberty are committed in ``views/release-1.2``. The grade's runs are recorded
in ``runs/r011_grade_1ghz.rst``, ``runs/r012_release_1_2.rst`` and
``runs/r013_release_1_2_1.rst``.

Release 1.2.1 is commit 56e4db1 (tag ``release-1.2.1``). It is signed
off: on a clean checkout of that commit, ``make signoff`` built and signed
off release 1.0 (``SIGNOFF PASS recovery_engine: 30 passed``), release 1.1
(``SIGNOFF PASS recovery_engine_eco1: 31 passed``) and the grade
(``SIGNOFF PASS recovery_engine_1ghz: 31 passed``), with the project's own
checks and the SDC readback passing on all three layouts. ``signoff run ...
--release`` passed on all three configurations, and ``make grade-handoff`` built
the grade's hand-off (run r013). The grade's layout is release 1.2's: its
final DEF equals r012's byte for byte, as do release 1.0's and release 1.1's
those of r010. ``signoff/pending`` is empty.

The table below gives each target of the grade against its figure, beside
release 1.1's, with the run and commit that measured it. Paths through the
SRAMs rest on their typical-only timing views and are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit at 1.0 GHz
     - Release 1.2.1
     - Release 1.1 (850 MHz, r010)
     - Run, commit
     - Status
   * - Core clock, setup at SS 0.63 V 100 C, OCV and 7% aging
     - 1.000 ns, slack >= 0
     - +41.2 ps (func SS)
     - +56.2 ps at 1.176 ns
     - r013, 56e4db1
     - met
   * - Setup, fresh
     - slack >= 0
     - +91.9 ps (func_fresh SS)
     - +112.1 ps
     - r013, 56e4db1
     - met
   * - Scan shift, setup
     - 10 ns
     - +170.6 ps (shift SS), +221.8 ps (shift_fresh SS)
     - +212.8 ps, +271.5 ps
     - r013, 56e4db1
     - met
   * - Hold at FF, aged and fresh, both modes
     - slack >= 0
     - +14.5 ps aged, +16.1 ps fresh
     - +14.0 ps, +15.1 ps
     - r013, 56e4db1
     - met
   * - Crossings and reset pins
     - 1.000 ns bound
     - crossings and sdc checks pass; reset bypass 196.6 ps under the bound
     - 1.176 ns bound
     - r013, 56e4db1
     - met
   * - Port budgets
     - 400, 451, 502 ps (40.0, 45.1, 50.2%)
     - sdc check passes in all four modes
     - 470, 530, 590 ps
     - r013, 56e4db1
     - met
   * - Max transition, data and clock
     - 70 ps, 45 ps at SS
     - electrical check passes at SS, TT and FF
     - passes
     - r013, 56e4db1
     - met
   * - Max fanout
     - 20
     - electrical check passes
     - passes
     - r013, 56e4db1
     - met
   * - Clock insertion delay
     - 350 ps
     - 158 to 221 ps at SS (own check), 187.5 ps mean (sign-off)
     - 160 to 218 ps, 189.8 ps
     - r013, 56e4db1
     - met
   * - Clock trunk layers
     - M6 and M7 above the leaf level
     - 299.1 um M6, 311.2 um M7, none below
     - 279.7 um, 283.6 um
     - r013, 56e4db1
     - met
   * - SLVT share
     - 25% of cells
     - 0% (7.1% LVT, 92.9% RVT)
     - 0% (7.0% LVT)
     - r013, 56e4db1
     - met
   * - Outline, pins, pin order
     - release 1.0's
     - frozen check passes, LEF equal to release 1.0's
     - release 1.0's
     - r013, 56e4db1
     - met
   * - Die area
     - 16,320 to 16,326 um2
     - 16,322.9 um2, 51.8% utilization
     - 16,322.9 um2
     - r013, 56e4db1
     - met
   * - Routing layers
     - signals to M7
     - routing check passes, 0 router violations
     - passes
     - r013, 56e4db1
     - met
   * - Static IR drop, assumed macro power 3.53 and 1.89 mW
     - 2% per rail
     - 0.73% (5.10 mV at 0.70 V), 1.27% left to the parent
     - 0.62% at 3.0 and 1.6 mW
     - r013, 56e4db1
     - met
   * - DRC and LVS
     - kit deck, no class beyond a stock block's
     - drc and lvs pass
     - pass
     - r013, 56e4db1
     - met
   * - Verdict latency
     - 10 cycles
     - 8 cycles (8.0 ns)
     - 8 cycles (9.4 ns)
     - r013, 56e4db1
     - met
   * - Header rate
     - 1 per cycle
     - 1.000 over 22,003 cycles
     - 1.000
     - r013, 56e4db1
     - met
   * - Bench, every run at 1.0 ns
     - all pass
     - 12 of 12, with the grade's case 8
     - 12 of 12
     - r013, 56e4db1
     - met
   * - Netlist simulation
     - all runs
     - 24 of 24
     - 24 of 24
     - r013, 56e4db1
     - met
   * - Coverage
     - 90% lines and branches
     - 99.6%, 99.6%
     - 99.6%, 99.6%
     - r013, 56e4db1
     - met
   * - Mutants
     - 85% of 30, 70% of 20 in control
     - 93.3%, 100%
     - 93.3%, 100%
     - r013, 56e4db1
     - met
   * - Power, workload at TT
     - none set
     - 41.32 mW, 59.0 mA at 0.70 V
     - 35.21 mW, 50.3 mA
     - r013, 56e4db1
     - estimate
   * - Leakage at SS, 100 C (own script)
     - none set
     - 1.367 mW (cells 0.078 mW)
     - 1.366 mW (0.077 mW)
     - r013, 56e4db1
     - estimate
   * - Resolved SDC read back alone
     - same slack within 1 ps
     - 27,956 figures a mode, none differ
     - none differ
     - r013, 56e4db1
     - met
   * - Cell count
     - 30,000 at most
     - 15,919 synthesized, 27,928 placed
     - 15,258 synthesized
     - r013, 56e4db1
     - met

The own checks all pass on the grade's layout, each self-test failing on its
bad input. The leakage at SS, the clock's latency and the scan chains are
those of release 1.2's layout, which this release keeps (r012 measured them).

Release 1.2
~~~~~~~~~~~

Release 1.2 is commit 09f80cd (tag ``release-1.2``), the same layout, and
it was not signed off. Its bench copy read the locked cases, and case 8
expects release 1.1's reset value of TICK_CYCLES (0x020701A6) where the grade
resets it to 0x02625A00, as the specification and review finding G1 require.
Bench run test=directed therefore failed on the RTL and on both netlists,
coverage and mutants were not judged, and ``make signoff`` ended in
``SIGNOFF OPEN recovery_engine_1ghz (not signed off): 27 passed; open: bench,
coverage, mutants, gatesim`` with five items in ``signoff/pending`` (run r012).
Every other check of the grade passed. Release 1.2.1 closes those items with
the grade's own case 8 (review finding G4).


22.3 Release 1.1
----------------

Release 1.1 is commit 0be0b6d (tag ``release-1.1``): release 1.0 with
ECO 1, which delivers a BA_RJT (R_CTL 0x85) on a qualifier entry in
ABTS_SENT with a new event, BA_RJT_RECEIVED, where release 1.0 dropped it
(specification, section 21). It is signed off: on a clean checkout of that
commit, ``make signoff`` built release 1.0 and then the ECO, and ended in
``SIGNOFF PASS recovery_engine: 30 passed`` and
``SIGNOFF PASS recovery_engine_eco1: 31 passed``, with the project's own checks
and the SDC readback passing on both layouts; ``signoff run ... --release``
passed on both configurations, and ``make handoff`` and ``make eco1-handoff``
built both hand-offs (run r010, record ``runs/r010_release_1_1.rst``).

The change was made as an ECO on release 1.0's routed database before fill.
The RTL and bench changes are patches in ``eco/`` that make applies to a copy in
``build/eco1/src``, and ``flow/eco1.tcl`` adds the logic by query beside the
cells it joins: 35 cells (four scan flops on chain 0, the R_CTL decode, the
S4 match, a gate in front of seven S4 result registers, slew repair on the
new nets and four hold buffers), with no cell of release 1.0 moved, removed or
resized, and 67 nets routed again. Its sign-off, ``signoff/recovery_engine_eco1.toml``,
includes the locked ``signoff/recovery_engine_eco1.limits.toml``, proves the
ECO's netlist equal to the synthesized patched RTL and to the patched RTL,
and holds ports, pins, pin order, outline, placement, the clock tree (but for
the four new sinks) and M8 and M9 to release 1.0's. Release 1.1's LEF and
Liberty are committed in ``views/release-1.1``. The ECO's runs are recorded in
``runs/r009_eco1.rst``.

Release 1.0 still builds from the same checkout: its RTL is locked in ``rtl/``,
``make signoff`` rebuilds and signs it off before the ECO, and its views stay in
``views/``.

The table below gives each target against its release 1.1 figure, with the
run and commit that measured it. No item of release 1.1 is pending. Paths through
the SRAMs rest on their typical-only timing views and are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run, commit
     - Status
   * - Core clock, setup at SS 0.63 V 100 C, OCV and 7% aging
     - 1.176 ns, slack >= 0
     - +56.2 ps (func SS)
     - r010, 0be0b6d
     - met
   * - Setup, fresh
     - slack >= 0
     - +112.1 ps (func_fresh SS)
     - r010, 0be0b6d
     - met
   * - Scan shift, setup
     - 10 ns
     - +212.8 ps (shift SS), +271.5 ps (shift_fresh SS)
     - r010, 0be0b6d
     - met
   * - Hold at FF, aged and fresh, both modes
     - slack >= 0
     - +14.0 ps aged, +15.1 ps fresh, in func and shift
     - r010, 0be0b6d
     - met
   * - Register port clock
     - 10 ns, asynchronous
     - crossings bounded to 1.176 ns, crossings check passes
     - r010, 0be0b6d
     - met
   * - Uncertainty, port budgets, drivers, loads
     - as specified
     - sdc check passes in all four modes
     - r010, 0be0b6d
     - met
   * - Max transition, data and clock
     - 70 ps, 45 ps at SS
     - electrical check passes at SS, TT and FF
     - r010, 0be0b6d
     - met
   * - Max fanout
     - 20
     - electrical check passes
     - r010, 0be0b6d
     - met
   * - Clock insertion delay
     - 350 ps
     - 160 to 218 ps at SS (own check), 190 ps mean (sign-off)
     - r010, 0be0b6d
     - met
   * - Clock trunk layers
     - M6 and M7 above the leaf level
     - 279.7 um M6, 283.6 um M7, 19.0 um pin access on M2 to M5
     - r010, 0be0b6d
     - met
   * - SLVT share
     - 25% of cells
     - 0%
     - r010, 0be0b6d
     - met
   * - Outline
     - rectangle 1.5:1, 52% utilization
     - 1.5003:1, 51.8% (own check and sign-off)
     - r010, 0be0b6d
     - met
   * - Die area, frozen at RTL freeze
     - 16,320 to 16,326 um2
     - 16,322.9 um2
     - r010, 0be0b6d
     - met
   * - Routing layers
     - signals to M7, M8 and M9 power
     - routing check passes, 0 router violations
     - r010, 0be0b6d
     - met
   * - Static IR drop
     - 2% per rail
     - 0.62% (4.37 mV at 0.70 V), 1.38% left to the parent's grid
     - r010, 0be0b6d
     - met
   * - DRC and LVS
     - kit deck, no class beyond a stock block's
     - drc and lvs pass
     - r010, 0be0b6d
     - met
   * - Verdict latency
     - 10 cycles
     - 8 cycles
     - r010, 0be0b6d
     - met
   * - Header rate
     - 1 per cycle
     - 1.000 over 21,905 cycles
     - r010, 0be0b6d
     - met
   * - Coverage
     - 90% lines and branches
     - 99.6%, 99.6%
     - r010, 0be0b6d
     - met
   * - Mutants
     - 85% of 30, 70% of 20 in control
     - 93.3%, 100%
     - r010, 0be0b6d
     - met
   * - ECO: start cells moved or removed
     - 0
     - 0 moved, 0 removed, 0 resized
     - r010, 0be0b6d
     - met
   * - ECO: cells added, nets rerouted
     - twice the script's 35 and 63
     - 35, 67
     - r010, 0be0b6d
     - met
   * - Power, workload
     - none set
     - 35.2 mW (27.4 mW macros, with the assumed macro power)
     - r010, 0be0b6d
     - estimate
   * - Resolved SDC read back alone
     - same slack within 1 ps
     - 27,956 figures in func, none differ in any mode
     - r010, 0be0b6d
     - met
   * - Cell count
     - about 15,200 planned, 30,000 at most
     - 15,258 synthesized (patched RTL)
     - r010, 0be0b6d
     - met


22.4 Release 1.0
----------------

Release 1.0 is commit b3929d5 (tag ``release-1.0``). It is signed off:
on a clean checkout of that commit, ``make signoff`` and then
``signoff run signoff/recovery_engine.toml --release`` each ended in
``SIGNOFF PASS recovery_engine: 30 passed``, the project's own checks and the
readback of the resolved SDC passed, and ``make handoff`` built every view of
the hand-off (run r007, record ``runs/r007_release.rst``). Later commits hold
the run record, documents and a check of the Liberty views against the flat
block (``make check-views``), which passes on the release's layout in the
whole run r008 of commit f10b7d9.

The RTL is frozen at commit 9033fae. The outline is a core of
151.092 x 100.710 um in a die of 155.412 x 105.030 um (16,322.9 um2). Release
1.0's own figures are in ``runs/r007_release.rst`` and the integration notes.
They differ from release 1.1's above in the worst setup at SS (+64.2 ps), the
aged hold at FF (+14.4 ps), the cells synthesized (15,188) and the readback's
27,932 figures a mode; the other figures agree to the digits given.

The first estimate of 50,000 cells was corrected to about 15,200 after the
first synthesis, because the qualifier table and the tracker's merge need much
less logic than was assumed. The SEQ_CNT window stays at 64, the largest that
keeps one bitmap macro per bank and the ten specified macros, and no logic was
added to reach a size (the specification, section 19.1).

Closed and open
~~~~~~~~~~~~~~~

Every target of the specification is met at sign-off in releases 1.0, 1.1
and 1.2.1, and ``signoff/pending`` is empty. What stays open rests on the kit or
on what the block level cannot see:

- The SRAM views are typical-only, so the timing of every path through a
  macro, the macro power, the total power and the IR drop are estimates.
- Power and IR drop are judged at TT from a zero-delay workload simulation;
  dynamic drop and electromigration are not judged, and the leakage at SS and
  100 C is a figure of the project's own script, not a judged limit.
- The DRC deck runs on 36 of the die's 176 windows, as the sign-off command
  samples them, and LVS traces metal to cell pins without device extraction.
- The Liberty views cover the functional mode. Their delay arcs carry no
  derate, so the parent applies its own cell delay derate to them, and their
  checks on ``rst_n`` and ``reg_rst_n`` count the clock latency that the block's
  bound on those pins leaves out, so the parent bounds them itself
  (integration notes, section 13).
- The clock arrival, the IR-drop share and any keep-out are not checked at the
  parent level. The 1.0 GHz grade draws 17.4% more current than release 1.1, so a
  parent grid sized for release 1.1 must be checked again (integration notes,
  section 16.4).
- The 1.0 GHz grade's scan chains are stitched afresh: 256 flops on chains 0 to 13,
  so their outputs are true, where release 1.1's are inverted (integration
  notes, section 16.5).
- The view writer marks an output that its own analysis finds always equal
  to another with a ``same_signal`` attribute. Release 1.1's views mark
  ``verdict_reason[2]`` and the 1.0 GHz grade's ``scan_out[15]`` and
  ``verdict_buf_tag[10]``; every one is wrong (a HOLD with reason COUNT_ONLY
  shows the first) and must be ignored (integration notes, sections 15.3
  and 16.6).
- Weaknesses found while testing release 1.1 and left as they are
  (``runs/r009_eco1.rst``): the RTL's assertions fire at start-up when the RTL
  bench starts from random register values, before the reset takes effect;
  and one alternative in the release bench's operation list can never be
  true. The reuse case of the BA_RJT test assumes that an expiry frees two
  entries at the same distance from the start of their ticks; the interface
  specification, section 9.7, now states when a free falls and what delays
  it, from the RTL, and the case meets its conditions.


22.5 Hand-off
-------------

``make handoff`` builds release 1.0's views for chip integration in
``build/flow/handoff``, ``make eco1-handoff`` release 1.1's in
``build/eco1/flow/handoff``, and ``make grade-handoff`` the 1.0 GHz grade's in
``build/1ghz/flow/handoff``, each
with a manifest (``MANIFEST.rst``) that lists each file, its generator and its
commit: the GDS, the abstract LEF, Liberty at SS, TT and FF aged and fresh,
the final and synthesized netlists, the SPEF, the resolved SDC and the timing
reports of every mode, and the clock wire length report by layer. The LEF and
the Liberty views are committed as generated files, release 1.0's in ``views/``,
release 1.1's in ``views/release-1.1`` and the 1.0 GHz grade's in ``views/release-1.2``,
and each sign-off's ``rebuilt`` check
holds them equal to the views just built. The project's view
check times each Liberty view and the flat block against the same
constraints: no view is optimistic beyond 1 ps of rounding, and the largest
pessimism is 5.9 ps in setup and 18.0 ps in hold in releases 1.0 and 1.1,
and 6.8 ps and 14.7 ps in the 1.0 GHz grade. The hand-off reports include the
leakage at SS. The
integration notes are in
doc/integration.rst.


