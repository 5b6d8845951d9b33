.. ======================================================================
.. interface.rst  Recovery engine ports, registers and timing
.. ======================================================================

==========================
Recovery engine interfaces
==========================

1. Interfaces
=============

The recovery engine has one port prefix per interface, and each interface
lies on one edge of the block. Every interface except the clocks and resets
has a register at the block edge. The interfaces are listed below.

=================  ======================  =====  ========  ========  =======================
Interface          Prefix                  Edge   Edge 1.5  Clock     Protocol
=================  ======================  =====  ========  ========  =======================
headers            ``hdr_``                west   north     clk       valid only
commands           ``cmd_``                west   north     clk       valid/ready
verdicts           ``verdict_``            east   south     clk       valid only
actions            ``action_``             east   south     clk       valid/ready
events             ``event_``              east   south     clk       valid/ready
register port      ``reg_``                south  west      reg_clk   request/acknowledge
clocks and resets  ``clk``, ``rst_n``,     south  west                asynchronous resets
                   ``reg_clk``,
                   ``reg_rst_n``
scan and test      ``scan_``,              north  east      both      scan shift
                   ``test_mode``
=================  ======================  =====  ========  ========  =======================

Releases 1.0 to 1.4 and release 1.6, the 128-frame window derivative, use
the column "Edge". The column "Edge 1.5" gives the edges of release 1.5, the
portrait derivative, whose outline is 1.5:1 north-south.

``clk`` runs at 850 MHz (1.176 ns), or at 1.0 GHz (1.000 ns) in the 1.0 GHz
grade, and ``reg_clk`` at 100 MHz. The two are asynchronous. Both run at
100 MHz in scan shift.

This specification covers releases 1.1 to 1.6. Release 1.1 is release 1.0
with ECO 1, release 1.2 is release 1.1 at the 1.0 GHz grade, release 1.3 is
release 1.1 built again for less area and power, release 1.4 is release 1.1
with ECO 2 (CONTROL[1], duplicate events off), release 1.5 is release 1.4 on a
portrait outline with its own ID, and release 1.6 is release 1.4 with a window
of 128 frames, on its own outline and with its own ID. The differences are
listed in the *Recovery engine specification*, sections 21 to 25. At the
1.0 GHz grade every figure given in cycles holds as it is, so the verdict
latency of 8 cycles is 8.0 ns, and TICK_CYCLES resets to 40,000,000. Times
convert to cycles with the grade's core period.

In release 1.6 the window is 128 frames, so a frame whose SEQ_CNT lies 64 to
127 (modulo 2\ :sup:`16`) above that of the first frame received of its
sequence is still judged in the window (IN_ORDER, OUT_OF_ORDER or DUPLICATE),
and a frame 128 to 0x7FFF above it, in a sequence not yet counted only, raises
WINDOW_FALLBACK and is held with reason COUNT_ONLY, or delivered IN_ORDER if it
lies exactly 128 above and the 128 frames before it were all received, where
the other releases fall back from 64 above.


2. Ports
========

All ports are listed below. Inputs marked with a clock are sampled at its
rising edge, and outputs marked with a clock change after it.

=================  ===  =====  ========  ===============================================================
Name               Dir  Width  Clock     Meaning
=================  ===  =====  ========  ===============================================================
clk                in   1                core clock
rst_n              in   1      async     core reset, active low
reg_clk            in   1                register port clock
reg_rst_n          in   1      async     register domain reset, active low
hdr_valid          in   1      clk       a header is present in this cycle
hdr_port           in   2      clk       receiving port 0 to 3
hdr_buf_tag        in   12     clk       receive buffer tag, returned with the verdict
hdr_crc_ok         in   1      clk       1 when the frame CRC is good
hdr_data           in   192    clk       the 24-byte FC header (section 3)
cmd_valid          in   1      clk       command request
cmd_ready          out  1      clk       the block can accept a command
cmd_opcode         in   2      clk       0 no operation, 1 OPEN, 2 CLOSE, 3 ABORT
cmd_port           in   2      clk       port of the exchange
cmd_exchange_id    in   16     clk       local exchange ID, assigned by the HBA
verdict_valid      out  1      clk       one verdict in this cycle
verdict_code       out  2      clk       0 DELIVER, 1 DROP, 2 HOLD (3 does not occur)
verdict_reason     out  3      clk       reason code (section 3.3)
verdict_port       out  2      clk       ``hdr_port`` of the header
verdict_buf_tag    out  12     clk       ``hdr_buf_tag`` of the header
action_valid       out  1      clk       an action word is present
action_ready       in   1      clk       the frame builder takes the action word
action_data        out  256    clk       action word (section 5)
event_valid        out  1      clk       an event word is present
event_ready        in   1      clk       firmware takes the event word
event_data         out  64     clk       event word (section 6)
reg_req            in   1      reg_clk   register request
reg_write          in   1      reg_clk   1 write, 0 read
reg_addr           in   8      reg_clk   word address
reg_wdata          in   32     reg_clk   write data
reg_ack            out  1      reg_clk   one-cycle pulse that completes the request
reg_rdata          out  32     reg_clk   read data, valid while ``reg_ack`` is high
scan_en            in   1      both      scan shift enable, also the test enable of the clock gates
test_mode          in   1      static    selects the raw reset pins in place of the synchronizers
scan_in            in   16     both      scan chain inputs
scan_out           out  16     both      scan chain outputs
=================  ===  =====  ========  ===============================================================

``scan_en`` and ``test_mode`` must be low in functional operation.


3. Headers and verdicts
=======================

3.1 Header format
-----------------

``hdr_data`` holds the six words of the FC header, word 0 in the top bits. The
fields are placed as below. The block judges R_CTL, F_CTL bit 23, SEQ_ID,
SEQ_CNT, OX_ID and RX_ID, and ignores the rest.

======  ==========  ===========  ===========
Word    Bits        Field        Used
======  ==========  ===========  ===========
0       191:184     R_CTL        class
0       183:160     D_ID         no
1       159:152     CS_CTL       no
1       151:128     S_ID         no
2       127:120     TYPE         no
2       119:96      F_CTL        bit 23 only
3       95:88       SEQ_ID       yes
3       87:80       DF_CTL       no
3       79:64       SEQ_CNT      yes
4       63:48       OX_ID        yes
4       47:32       RX_ID        yes
5       31:0        PARAMETER    no
======  ==========  ===========  ===========

3.2 Timing
----------

A header is taken at every rising edge of ``clk`` at which ``hdr_valid`` is
high, without backpressure, one per cycle. The other ``hdr_`` inputs matter
only with ``hdr_valid`` high. If the header is taken at the end of cycle 0,
``verdict_valid`` is high for one cycle in cycle 8, with the verdict of that
header and its ``hdr_port`` and ``hdr_buf_tag``. A header or command taken at
the edge that ends cycle n is said to be taken in cycle n. The verdict latency
is exactly 8 cycles for every header, and verdicts leave in the order of their
headers. The other ``verdict_`` outputs matter only with ``verdict_valid``
high.

3.3 Verdict codes
-----------------

The verdict reasons are coded as below. The rules that choose them are given
in the block specification.

====  ============  ==================================================
Code  Reason        Meaning
====  ============  ==================================================
0     IN_ORDER      frame in sequence order
1     NOT_TRACKED   no open exchange matches, or the reset sweep runs
2     CONTROL       control frame, or a reply that the block consumes
3     OUT_OF_ORDER  frame ahead of a missing one, held
4     DUPLICATE     frame already received, or before the window base
5     CRC_ERROR     ``hdr_crc_ok`` low
6     ABORTED       frame of an aborted exchange
7     COUNT_ONLY    sequence beyond the window, counted only
====  ============  ==================================================


4. Commands
===========

A command is accepted at a rising edge at which ``cmd_valid`` and
``cmd_ready`` are both high, and its fields are sampled at that edge only. The
source may raise, hold or withdraw ``cmd_valid`` freely while ``cmd_ready`` is
low. ``cmd_ready`` does not depend on ``cmd_valid`` in the same cycle.

``cmd_ready`` is low while the core is in reset, during the reset sweep that
follows, and while an accepted command waits for its bank. It is not lowered
by full action or event queues. A command accepted in cycle a issues in the
first cycle t from a + 1 on that the bank rule admits. The rule holds it off
in cycle t when a header into the same bank was taken in cycle t - 2, or a
header of the same exchange index was taken in cycle t - 1 or t - 3.
``cmd_ready`` is low from cycle a + 1 to cycle t and high again in cycle
t + 1. The command then takes effect for the headers of its exchange taken
from cycle t on, and not for those taken up to cycle t - 4. No header of the
exchange is taken in cycles t - 3 to t - 1. The wait is bounded by the length
of the burst of headers into the bank plus three cycles, where a burst is a
run of headers that holds the command off in every cycle from its first to its
last.

A command with opcode 0 (no operation) needs no bank, so ``cmd_ready`` stays
high in cycle a + 1 whatever the headers do.


5. Actions
==========

The block raises ``action_valid`` with a word on ``action_data`` and holds
both until a rising edge at which ``action_ready`` is high. It does not wait
for ``action_ready`` before raising ``action_valid``. Only a core reset lowers
``action_valid`` without a transfer. The action word is laid out as below.

=========  =====================================================================
Bits       Field
=========  =====================================================================
255:252    type, 1 ABTS, 2 REC
251:250    port of the aborted exchange
249:245    qualifier entry
244:229    local ID of the aborted exchange
228:213    ELS exchange ID, ELS_ID_BASE + entry for REC, 0xFFFF for ABTS
212:205    SEQ_ID of the exchange's last sequence for ABTS, else 0
204:189    highest SEQ_CNT of that sequence for ABTS, else 0
188:181    tick at the push
180:0      0
=========  =====================================================================

The qualifier entry of an ABTS or REC counts R_A_TOV from the tick at the
push, so the time that the word waits on the action port is taken from the
time in which its reply is matched (*Recovery engine integration notes*,
section 8).


6. Events
=========

The event port follows the same rules as the action port, with
``event_valid``, ``event_ready`` and ``event_data``. The event word is laid
out as below.

=======  =======================================================================
Bits     Field
=======  =======================================================================
63:60    type
59:58    port
57:42    local ID of the exchange, or the ELS exchange ID for REC_REPLY_RECEIVED
41:34    SEQ_ID
33:18    SEQ_CNT
17:13    qualifier entry, 0 where none
12:5     tick at the push
4        outcome of RECOVERY_DONE, 1 when the entry reached QUALIFIED
3:0      0
=======  =======================================================================

The tick in an event raised by a header is the tick in progress in the
header's cycle 4, counted from the cycle in which ``hdr_valid`` is sampled as
cycle 0 (the S4 cycle of the pipeline).

The event types and the source of their SEQ_ID and SEQ_CNT are listed below.
Fields that a type does not carry are 0.

====  ===================  ===============================  ====================
Type  Name                 SEQ_ID and SEQ_CNT               Qualifier entry
====  ===================  ===============================  ====================
1     ABORT_COMMITTED      state word, seq_id and high      allocated entry
2     EXCHANGE_IDLE        state word, seq_id and high      0
3     RECOVERY_DONE        0                                freed entry
4     BA_ACC_RECEIVED      header                           matched entry
5     REC_REPLY_RECEIVED   header                           matched entry
6     DUPLICATE_FRAME      header                           0
7     SEQUENCE_ABANDONED   header                           0
8     WINDOW_FALLBACK      header                           0
9     BA_RJT_RECEIVED      header                           matched entry
====  ===================  ===============================  ====================

BA_RJT_RECEIVED is laid out as BA_ACC_RECEIVED. It is raised for every BA_RJT
that finds its qualifier entry in ABTS_SENT, so one entry can raise it more
than once, and it does not change the entry. BA_ACC_RECEIVED and
BA_RJT_RECEIVED carry the port and local ID of the aborted exchange, while
REC_REPLY_RECEIVED carries the reserved ELS ID, which names only the entry.

DUPLICATE_FRAME is raised only while CONTROL[1] is 0 (section 7.2), so that a
flood of duplicate frames need not push BA_ACC_RECEIVED out of the event
staging while firmware reads events slowly.

Events leave in the order in which they were raised, except that the order of
two events raised in one cycle is free (section 9.3). EXCHANGE_IDLE is raised
once for each quiet period of an exchange, and again only after a data-like
frame of the exchange that is not a duplicate, or after the exchange is opened
again (*Recovery engine specification*, section 8.4).


7. Register port
================

7.1 Protocol
------------

The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and, for a
write, ``reg_wdata``, and holds them until the cycle in which ``reg_ack`` is
high. ``reg_ack`` is high for one ``reg_clk`` cycle and completes the request,
and ``reg_rdata`` holds the read data in that cycle. In the next cycle the
requester lowers ``reg_req`` or presents a new request. A request is first
seen at the rising edge at which ``reg_req`` is high.

A register-domain address is acknowledged one or two cycles after the request
is seen. A core address crosses to the core through a four-phase handshake
and, while the core is ready, is acknowledged within 12 ``reg_clk`` cycles of
the request being seen, including the return to idle of the previous core
access. A read of a core register returns its value in some cycle between the
request and the acknowledge. Writes to read-only registers and to unused
addresses are acknowledged and ignored, unused addresses read 0, and unused
bits read 0.

7.2 Registers
-------------

The registers are listed below. Addresses are word addresses.

=====  ================  ======  ======  ============  ===========================================
Addr   Name              Domain  Access  Reset         Meaning
=====  ================  ======  ======  ============  ===========================================
0x00   ID                reg     RO      by release    block identifier and version, [15:8] base
                                                       (01 landscape engine, 02 portrait
                                                       derivative, 03 128-frame window
                                                       derivative), [7:0] revision of that base
0x01   STATUS            reg     RO      from core     [0] core not ready (in reset or sweeping),
                                                       synchronized to reg_clk
0x10   CONTROL           core    RW      0x00000001    [0] scanner enable, [1] duplicate events
                                                       off (release 1.4)
0x11   TICK_CYCLES       core    RW      34,013,606    [26:0] core cycles per tick, values below
                                         (1.0 GHz:     1,024 act as 1,024 and read back as written
                                         40,000,000)
0x12   E_D_TOV           core    RW      50            [7:0] ticks
0x13   R_A_TOV           core    RW      250           [7:0] ticks
0x14   ELS_ID_BASE       core    RW      0xFFC0        [15:0] first of the 32 reserved ELS
                                                       exchange IDs
0x15   TICK              core    RO      0             [7:0] current tick
0x16   QUALIFIER_VALID   core    RO      0             [31:0] valid bit of each qualifier entry
0x20   HEADERS           core    RO      0             headers taken
0x21   DELIVERED         core    RO      0             DELIVER verdicts
0x22   DROPPED           core    RO      0             DROP verdicts
0x23   HELD              core    RO      0             HOLD verdicts
0x24   ABORTS            core    RO      0             aborts committed
0x25   ACTIONS           core    RO      0             actions pushed
0x26   EVENTS            core    RO      0             events accepted into the event staging
0x27   EVENTS_LOST       core    RO      0             header-lane events lost, saturating
=====  ================  ======  ======  ============  ===========================================

The ID of each release is listed below. A metal-only change of a base, or a
layout of a derivative built again with a fix, raises the low byte.

==========  ==================================================================
ID          Releases
==========  ==================================================================
0x52450100  1.0 to 1.3, and the spare-cell base of release 1.4
0x52450101  1.4 (ECO 2)
0x52450102  1.4.1 (ECO 3), withdrawn
0x52450103  1.4.2 (ECO 4)
0x52450200  1.5, the portrait derivative
0x52450201  1.5.1, the portrait derivative built again, withdrawn
0x52450202  1.5.2, the portrait derivative built again
0x52450300  1.6, the 128-frame window derivative
0x52450301  1.6.1, the 128-frame window derivative built again, withdrawn
0x52450302  1.6.2, the 128-frame window derivative built again
==========  ==================================================================

The counters are 32 bits wide and wrap, except EVENTS_LOST, which saturates.
EVENTS plus EVENTS_LOST counts every event raised. The core registers reset
with the core, and the register domain holds no configuration.

CONTROL[1] (duplicate events off) resets to 0 with the core and keeps its
value through a register-domain reset. While it is 1, a header judged DROP
DUPLICATE raises no DUPLICATE_FRAME event. The header's verdict, its reason
and the DROPPED count are unchanged. Since no event is raised, the header
takes no staging entry and counts in neither EVENTS nor EVENTS_LOST. A write
to CONTROL sets both bits, so firmware changes one bit by a read, modify and
write. Before release 1.4, CONTROL[1] reads 0 and a write to it is ignored.


8. Resets at the ports
======================

Each reset pin is synchronized to its own clock with synchronous assertion and
release, so the clock must run while the pin is low, and the pin must stay low
for at least two cycles of that clock. Below, edge n is the n-th rising edge
of the clock after the pin changes.

After ``rst_n`` falls, a transfer or verdict at edges 1 to 3 may or may not
complete. After edge 3, ``cmd_ready``, ``verdict_valid``, ``action_valid``
and ``event_valid`` are low, headers are ignored, and queued actions and events
are discarded. After ``rst_n`` rises, headers taken at edge 4 or later get
verdicts, while those at edges 2 and 3 may or may not. The state banks are
then swept for 128 cycles, in which headers get DELIVER NOT_TRACKED (or DROP
CRC_ERROR), and ``cmd_ready`` rises after edge 131 (edge 129 with
``test_mode`` high), when the sweep ends. STATUS[0] rises within four
``reg_clk`` cycles after the reset takes effect and falls within four
``reg_clk`` cycles after ``cmd_ready`` rises.

After ``reg_rst_n`` falls, a request may or may not be acknowledged up to
edge 3, and after edge 3 ``reg_ack`` stays low until the reset ends. After
``reg_rst_n`` rises, the register domain is still in reset at edges 1 and 2,
and a request is first seen at edge 3. A request to a register-domain address
that is held from the rise is therefore seen at edge 3 and acknowledged as
section 7.1 gives, and ``reg_ack`` is sampled low at every edge up to edge 3. The
core keeps running through a register-domain reset, and through a core reset
the register domain keeps answering its own addresses.

With ``test_mode`` high the synchronizers are bypassed, and each domain is in
reset at exactly the edges at which its pin is low. A request that is held
from the rise of ``reg_rst_n`` is then first seen at edge 1.


9. Requests that meet
=====================

9.1 Header and command on one exchange
--------------------------------------

A header and a command on one exchange take effect in the order of their S2
cycles, which is defined by the rule of section 4. Headers taken up to the
cycle in which a command is accepted are judged without it. A command that
waits lets the headers of its exchange taken meanwhile go first.

9.2 Scanner and header
----------------------

A scan obeys the same bank rule as a command, so a scan and a header on one
exchange are at least two cycles apart and take effect in the order of their S2
cycles. A data-like frame that reaches S2 before the scan renews the last
activity tick before the expiry is judged, so the timeout does not fire on it.
The scan is not visible at the ports except through its commit (section 9.6)
and its events.

9.3 Two event pushes in one cycle
---------------------------------

The second lane and the header lane can each push one event in the same cycle.
The second-lane event always has a reserved staging entry and is accepted. The
header-lane event is accepted when a staging entry is neither occupied nor
reserved at the start of the cycle, or when an entry drains in that cycle, and
is otherwise lost and counted in EVENTS_LOST. When both are accepted, their order
on the event port is free. Events of different cycles keep the order of the
cycles.

9.4 Full action or event queue
------------------------------

A full queue never loses an action and never stops headers or commands.

- With the action queue full, no abort is committed and no REC is sent. The
  aborts stay due, and the frames of an exchange whose abort is due are still
  judged normally until the commit.
- With the event queue full, the event staging fills. Header-lane events are
  then lost and counted, and the scanner and the qualifier expiry stop until an
  entry can be reserved. Verdicts are unaffected.

The action queue holds 64 actions, counting the one on the action port. With
``event_ready`` low, the block accepts 132 to 134 events, counting the one on
the event port, before the first header-lane event is lost. While the event
queue has room, no header-lane event is lost. Releases 1.0 to 1.6 can lose a
header-lane event with the event queue empty, when events of both lanes meet
(specification, section 26). While the event queue has room, the scanner and
the qualifier expiry still wait in the cycles in which more than two staging
entries are claimed (section 9.7).

9.5 Register access and resets
------------------------------

The outcome of a register access that meets a reset is listed below.

===============================================  ===================================================
Case                                             Outcome
===============================================  ===================================================
register-domain address during a core reset      answered normally, STATUS[0] reads 1
or sweep
core address during a core reset or sweep        not acknowledged until the sweep ends, then
                                                 performed. A write changes the freshly reset
                                                 register, and a read returns the value after reset.
core access in flight when the core reset        performed in the core before the reset takes
asserts                                          effect and acknowledged within four ``reg_clk``
                                                 cycles after it, with undefined read data and a
                                                 write undone by the reset, or else performed
                                                 after the sweep as if issued then
core address in the first cycle after the        answered normally within the bound of section 7.1
sweep ends (``cmd_ready`` high, STATUS[0] 0)
any request during a register-domain reset       not acknowledged while the reset lasts
core access in flight when the register-domain   may be performed in the core or not, and is not
reset asserts                                    acknowledged. A write applies whole or not at all.
request held across the end of a                 performed as a new request after the reset. A
register-domain reset                            write may thus be applied twice, with one value.
request in the first cycle after a               answered normally. A core access may first wait
register-domain reset ends                       for an interrupted handshake to return to idle,
                                                 within the bound of section 7.1.
===============================================  ===================================================

9.6 Abort commit and headers of the same exchange
-------------------------------------------------

An abort is committed at one cycle K. Headers of the exchange taken at the end
of cycle K or earlier are judged normally, and those taken after K get DROP
ABORTED. No header of the exchange is taken in cycles K - 2 to K, so the last
header judged normally was taken in cycle K - 3 or earlier. The verdicts of
the exchange therefore change once, and the ABTS action and the
ABORT_COMMITTED event follow the commit. While no qualifier entry is free, the
abort stays due and K has not yet come.

The drop lasts until a later OPEN or CLOSE of the exchange takes effect
(section 4). Until its qualifier entry is freed, the entry still matches every
frame with the port and local ID of the aborted exchange, also when the ID has
been opened again. A BA_ACC or BA_RJT that finds the entry in ABTS_SENT is
delivered with reason CONTROL, and every other such frame gets DROP ABORTED.
After the free, a reopened exchange is tracked afresh and a closed one
gets DELIVER NOT_TRACKED.

9.7 Replies at the expiry of their entry
----------------------------------------

A reply on a reserved ID is matched in its S3 and advances the entry at the end
of its S4. When a QEXPIRE frees the same entry at the end of the reply's S3 or
S4 cycle, the free wins. The reply is then delivered with reason CONTROL,
REC_REPLY_RECEIVED is raised, and RECOVERY_DONE reports outcome 0, because the
entry was not yet QUALIFIED when it was freed. A reply matched after the free
finds no entry and, since reserved IDs are not opened as exchanges, is
delivered with reason NOT_TRACKED without an event. A BA_ACC or BA_RJT that
meets the expiry of its entry is treated in the same way, with BA_ACC_RECEIVED
or BA_RJT_RECEIVED, except that one matched after the free gets DROP ABORTED
without an event while its exchange is still open.

An entry is freed at the end of the fourth cycle of tick T + R_A_TOV + 1, where
T is the tick in the action word of its last request, and never earlier. A
reply taken in the first cycle of that tick or earlier therefore always finds
its entry. One taken at least two cycles before the tick begins also
completes its S4 before the free, so an LS_ACC or BA_ACC then advances the
entry, while for one taken in the last cycle before the tick or in its first
cycle the free wins as described above. The free is one cycle
later when another entry's QSEND or QEXPIRE issued in the first cycle of that
tick, or when a command issues in the second. It is two cycles later for each
lower-numbered entry that expires with it, and it waits while more than two
entries of the event staging are occupied or reserved at the start of the
cycle (section 9.4). With none of these, two entries are freed at the same
distance from the start of their ticks.

While the event queue has room, the staging holds a free off only when
QEXPIREs, a SCAN and header-lane events claim three entries together. A QEXPIRE
claims an entry from the cycle after its issue for at least four cycles. A
SCAN issues at most every fourth cycle, is not seen at the ports unless it
commits an abort or raises an event, and claims an entry for three cycles, or
for at least four when it raises an event. A header-lane event claims an entry
from the cycle after its header's S5 until it drains. The outcomes are then as
follows.

- Without header-lane events in the staging, the first two entries that
  expire in one tick are freed two cycles apart, whether the scanner runs or
  not.
- A third or later entry is freed two or three cycles after the one before it.
  It is three when its predecessor's QEXPIRE issued two cycles after the one
  before that and a SCAN issued in the cycle before or after its predecessor's
  QEXPIRE. A reply whose S3 falls in the cycle between the two possible frees
  may therefore find its entry or not.
- While header-lane events keep three entries claimed, the free waits for as
  long as they do, and a reply taken in that time may likewise find its entry
  or not. A flood of duplicates, at one event a cycle, can do this, and
  CONTROL[1] (duplicate events off) ends it.

When the free falls at the end of the reply's S3 cycle, the entry is already
free in the reply's S4 cycle, and a SCAN whose S4 is that cycle can commit
another exchange into it. The reply's event and the ABORT_COMMITTED of the new
exchange then name the same qualifier entry and are raised in one cycle, so
their order on the event port is free (section 9.3). The RECOVERY_DONE of the
entry is raised one cycle earlier and comes before both. The case is the same
for BA_ACC_RECEIVED, BA_RJT_RECEIVED and REC_REPLY_RECEIVED. Reply events must
therefore be matched to their exchange by the port and local ID that they
carry, and not by the entry number. REC_REPLY_RECEIVED carries the reserved
ELS ID in place of the local ID, so the result of a recovery is taken from the
outcome of RECOVERY_DONE, which carries the port and local ID.

9.8 Register writes and core use
--------------------------------

A new E_D_TOV, R_A_TOV or ELS_ID_BASE applies to every comparison made after
the write is acknowledged. The tick in progress when TICK_CYCLES is written may
end after the old or the new count, or at once, and the ticks after it have the
new length. Clearing CONTROL[0] stops the scanner after the scans already
issued.

A write to CONTROL takes effect at the core clock edge at which the core
acknowledges the access. CONTROL[1] is read in a header's cycle 5, counted
from the cycle in which ``hdr_valid`` is sampled as cycle 0 (the S5 cycle of
the pipeline). A header whose cycle 5 starts at or after that edge is judged
with the new value, and one whose cycle 5 starts before it with the old value.
Seen from the ports, every header whose cycle 5 starts after the ``reg_clk``
edge at which ``reg_ack`` is high takes the new value, and no header whose
cycle 5 starts before the ``reg_clk`` edge at which the request is first seen
does. A header in between may take either value. Only whether its
DUPLICATE_FRAME is raised depends on it.

9.9 Scan commit and command on one exchange
-------------------------------------------

Commands and scans share one lane, which issues at most one op per cycle, so
a scan that commits an abort (section 9.6) and an OPEN, CLOSE or ABORT of the
same exchange take effect in the order of their issue cycles. The scan of a
commit at cycle K issues in cycle K + 1, and the command issues in cycle t of
section 4. The two never issue in the same cycle. When both could issue, the
command issues and the scan follows in a later cycle. The commit therefore
comes first when K is at most t - 2, and the command comes first when K is at
least t. The cycle of a scan is not visible at the ports, so a command
accepted while an abort of its exchange is due, or while a gap of the exchange
is past E_D_TOV, can see either order. The outcomes are listed below.

=============  ==============================================  ==============================================
Command        Commit first (K at most t - 2)                  Command first (K at least t)
=============  ==============================================  ==============================================
OPEN           ABTS and ABORT_COMMITTED are sent. Headers      The word is replaced and the abort is
               taken after K get DROP ABORTED until the        discarded. No ABTS or ABORT_COMMITTED is
               qualifier entry is freed, and the exchange is   sent, and headers taken from cycle t on are
               then tracked afresh (section 9.6).              tracked afresh.
CLOSE          ABTS and ABORT_COMMITTED are sent. Headers      The word is cleared and the abort is
(matching)     taken after K get DROP ABORTED until the        discarded. No ABTS or ABORT_COMMITTED is
               entry is freed, and DELIVER NOT_TRACKED after.  sent, and headers taken from cycle t on get
                                                               DELIVER NOT_TRACKED.
ABORT          No effect, because recovery is no longer NONE.  The abort is due, and the scan that follows
                                                               commits it. Only K differs from the other
                                                               order.
=============  ==============================================  ==============================================

A CLOSE or ABORT that does not match the exchange changes nothing, so the
abort is committed by the scan in either order. A command with opcode 0 needs
no bank and never meets a scan. A scan that raises EXCHANGE_IDLE meets a
command in the same way, and if it comes first the event carries the word
that the command then replaces. Firmware can tell the two orders apart only
by the ABTS and ABORT_COMMITTED of the exchange, or by their absence.
