.. ======================================================================
.. plan.rst  Recovery engine specification
.. ======================================================================

=============================
Recovery engine specification
=============================

1. Function
===========

The recovery engine (``recovery_engine``) sits behind the receive path of a
four-port 64GFC Fibre Channel HBA. It takes one received frame header per core
cycle from the four ports, without backpressure, and returns a deliver, drop or
hold verdict for each header 8 cycles later. It tracks 512 exchanges, detects
SEQ_CNT gaps and duplicates, times out sequences and exchanges, drops late
frames of aborted exchanges, and queues ABTS and REC requests for the transmit
frame builder and events for firmware. A register port on a separate clock holds
the configuration and the counters.

The block is one flat ASAP7 design of about 50,000 standard cells and ten SRAM
macros, clocked at 850 MHz (1.176 ns). It accepts 850 M headers/s, which covers
the four ports at their minimum frame size (below 460 M headers/s) and bursts of
back-to-back frames of one exchange. Headers and commands enter on the west
edge, verdicts, actions and events leave on the east edge, and the register
port and clocks are on the south edge.

The block contains the units below. Cell counts are estimates at the planned
window of 64 frames.

====================  ======================  ============================================  =======
Unit                  Module                  Function                                      Cells
====================  ======================  ============================================  =======
Intake                ``intake``              header and command registers, field decode,     3,000
                                              exchange index
Exchange tracker      ``exchange_tracker``    four banks, two lanes, forwarding, SEQ_CNT     17,000
                                              window, verdict
Timeout scanner       ``timeout_scanner``     sweep of the state banks, E_D_TOV and           2,000
                                              R_A_TOV expiry
Recovery qualifier    ``recovery_qualifier``  32 aborted exchanges in flops, match,          12,000
                                              BA_ACC and LS_ACC progress
Action builder        ``action_builder``      action queue, event staging and event queue     6,000
Register port         ``register_port``       request/acknowledge slave, configuration,       6,000
                                              counters, crossings
Verdict output        ``verdict_output``      fixed delay to the east edge                    2,000
Wrappers              ``sram_*``,             macros, clock gates, synchronizers                500
                      ``clock_gate``,
                      ``reset_sync``,
                      ``sync_bit``
====================  ======================  ============================================  =======

All parameters are held in the package ``recovery_pkg``.

This specification describes release 1.1, which is release 1.0 with ECO 1.
Section 21 lists where release 1.0 differs.


2. Pipeline
===========

Every header passes the stages below. Cycle 0 is the cycle at whose end
``hdr_valid`` is sampled high.

=====  =========  =============================================================
Cycle  Stage      Work
=====  =========  =============================================================
1      S1         header in the edge registers, field decode
2      S2         exchange index, bank and row, read address sampled by the
                  state and bitmap macros of the bank at the end of S2
3      S3         unregistered macro read data merged with the results of
                  earlier ops, qualifier match
4      S4         one-cycle loop, new state and bitmap, verdict decided
5      S5         S4 result registers drive the macro write pins, sampled at
                  the end of S5
6, 7   S6, S7     verdict carried east
8      S8         verdict on the ``verdict_`` ports
=====  =========  =============================================================

The verdict latency is 8 cycles and does not vary with traffic. Each bank reads
at the end of S2 and writes at the end of S5, so a header uses each port of its
bank once. The macros register their inputs, and no pipeline register stands
between the S2 address logic or the S4 result registers and the macro pins,
because one would add a cycle and a forwarding case. No register stands in the
bank channels, which hold no cells, and the repeaters and hold buffers of the
macro pins stand outside them (section 15).

Two ops on one exchange are ordered by their S2 cycles. A result formed in S4
is written at the end of S5, and a read and a write of one address on the same
edge return the old word. The later op therefore gets the earlier result as
follows, where d is the distance between their S2 cycles.

=========  ================================================================
d          Source of the earlier result
=========  ================================================================
1          the lane's own S4 result, through a 2:1 choice at the S4 input
           whose select is a register computed in S3 (same lane only)
2, 3       the S3 merge, from the S5 or S6 copy of either lane's result,
           youngest first, by exchange index
4 or more  the word read from the macro
=========  ================================================================

The one-cycle loop is the SEQ_CNT window logic of one exchange and nothing else.
Ops of different lanes on one exchange are at least two cycles apart (section
8), so the loop takes no result from the other lane, and its 2:1 choice is
selected on the exchange index alone. The S3 merge forwards only results that
write. A result that writes nothing equals the word it read, so forwarding it
would give the same word.


3. Exchange lookup
==================

An exchange is found by direct index, because the HBA assigns the local
exchange IDs. The local ID of a header is OX_ID when F_CTL bit 23 (exchange
context) is 1, since the frame then comes from the responder, and RX_ID
otherwise. The local ID selects the state word as shown below.

============  ==================  ==========================================
Field         Bits of local ID    Use
============  ==================  ==========================================
index         [8:0]               one of 512 exchanges
bank          [1:0]               state and bitmap bank 0 to 3
row           [8:2]               row 0 to 127 in the bank
tag           [15:9]              compared with the tag in the state word
============  ==================  ==========================================

A header matches its exchange when the state word is open, its port equals
``hdr_port`` and its tag equals local ID [15:9]. A frame of a stale or foreign
exchange therefore finds no match. Commands use ``cmd_exchange_id`` and
``cmd_port`` in the same way.


4. State and bitmap words
=========================

Each exchange has one 64-bit state word in its state bank, laid out as below.

=======  ================  ====================================================
Bits     Field             Meaning
=======  ================  ====================================================
63       open              exchange opened by command
62:61    port              port of the exchange
60:54    tag               local ID [15:9]
53       seq_active        a sequence is being tracked
52:45    seq_id            SEQ_ID of that sequence
44:29    base              SEQ_CNT at bit 0 of the bitmap
28:13    high              highest SEQ_CNT received in the sequence
12       count_only        the sequence has left the window
11       gap               some frame below high is missing
10:9     recovery          0 NONE, 1 ABORT_DUE, 2 ABORTED
8        idle_reported     EXCHANGE_IDLE raised, no header-lane write since
7:0      last              tick of the last write
=======  ================  ====================================================

The bitmap word of an exchange is ``SEQ_WINDOW`` bits wide, and bit i is set
when frame base + i has been received. Bitmap banks are not cleared, because a
bitmap word is read only while its state word has an active sequence, and a new
sequence writes it whole.


5. Verdict rules
================

A header is classed by its R_CTL as shown below.

===============  ===============================================================
Class            R_CTL
===============  ===============================================================
BA_ACC           0x84, control where rule 3 does not apply
ELS reply        0x23 (LS_ACC or LS_RJT, which the header does not tell apart),
                 data-like where rule 2 does not apply
Data-like        R_CTL[7:4] = 0x0 (device data) or 0x2 (extended link data)
Control          any other value (other basic link services 0x8x, link
                 control 0xCx and the rest)
===============  ===============================================================

BA_RJT (0x85) belongs to the control class, and only rule 3 names it.

The verdict is decided in S4 by the first rule below that applies.

=====  =========================================  =========  ============  ===================================
Rule   Header                                     Verdict    Reason        Effect
=====  =========================================  =========  ============  ===================================
1      ``hdr_crc_ok`` low                         DROP       CRC_ERROR     none
2      ELS reply with F_CTL[23] = 1 and OX_ID =   DELIVER    CONTROL       entry i from REC_SENT to QUALIFIED
       ELS_ID_BASE + i, for a valid entry i on                             with REC_REPLY_RECEIVED, else none
       the header's port
3      matches a valid qualifier entry (port      DELIVER    CONTROL       entry from ABTS_SENT to REC_DUE,
       and local ID), BA_ACC with the entry in                             BA_ACC_RECEIVED
       ABTS_SENT
3      matches a valid qualifier entry, R_CTL     DELIVER    CONTROL       entry unchanged, BA_RJT_RECEIVED
       0x85 (BA_RJT) with the entry in
       ABTS_SENT
3      matches a valid qualifier entry, any       DROP       ABORTED       none
       other header
4      reset sweep active in S2, or no matching   DELIVER    NOT_TRACKED   none
       exchange
5      exchange with recovery ABORTED             DROP       ABORTED       none
6      control class                              DELIVER    CONTROL       none
7      data-like                                  section 6  section 6     state and bitmap written
=====  =========================================  =========  ============  ===================================

Rules 1 to 6 write no state. Under rule 7 each write sets the last activity
tick and clears ``idle_reported``. A header raises at most one event. An
exchange in ABORT_DUE is still tracked under rule 7, because it is not
committed yet.

A BA_RJT leaves its entry as it is. The entry stays in ABTS_SENT with its
reserved ELS ID and its expiry, no REC is sent, and the entry is freed at
expiry with RECOVERY_DONE outcome 0. Every BA_RJT that finds its entry in
ABTS_SENT is delivered and raises BA_RJT_RECEIVED, a repeated one too, unless
the event staging loses the event (section 11.3). A
BA_RJT on an entry in REC_DUE, REC_SENT or QUALIFIED takes the last row of
rule 3, and one that matches no valid entry takes rules 4 to 6 like any other
control frame.

The qualifier match is made in S3. An entry allocated at the end of an op's S4
is seen by headers whose S3 comes later. An entry advances at the end of the
header's S4 only if it is still valid and in the state that the rule names, and
a free of the same entry in that cycle wins (section 10). The verdict and the
event follow the match seen in S3. A BA_ACC or BA_RJT matched in S3 in the
cycle at whose end QEXPIRE frees its entry is therefore delivered with its
event, while a commit can take the entry in the next cycle (the interface
specification, section 9.7).


6. SEQ_CNT window and count-only fallback
==========================================

The window is the sizing parameter ``SEQ_WINDOW`` (W below). It is 64 as
planned, pending the cell count of the first synthesis. Values from 32 to 128
are accepted, and above 64 each bank needs two bitmap macros and the design is
reviewed again. The count and the choice are recorded at the first synthesis.
Sequences longer than the window fall back to count-only tracking.

Let s be the state word, m the bitmap word, q the SEQ_ID and c the SEQ_CNT of
the header. A new sequence starts when seq_active is 0 or seq_id differs from
q. Otherwise the offset off = (c - base) mod 2\ :sup:`16` is used while
count_only is 0, and the step d = (c - high) mod 2\ :sup:`16` once it is 1.
All comparisons below are unsigned, and 0x8000 or more counts as negative.

=================  ==========================  ================  ==============  ==============================================
Mode               Condition                   Verdict           Reason          Update and event
=================  ==========================  ================  ==============  ==============================================
new sequence       seq_active 0 or seq_id      DELIVER           IN_ORDER        seq_active 1, seq_id q, base and high c,
                   differs                                                       count_only 0, gap 0, m = 1.
                                                                                 SEQUENCE_ABANDONED if the old sequence was
                                                                                 active with gap set
window             off >= 0x8000 (before       DROP              DUPLICATE       no write, DUPLICATE_FRAME
                   base)
window             off < W and m[off] = 1      DROP              DUPLICATE       no write, DUPLICATE_FRAME
window             off < W and m[off] = 0      DELIVER if off    IN_ORDER,       m[off] set, high = c if off > high - base,
                                               is the lowest     else            gap set if m has a zero below high - base
                                               zero bit of m,    OUT_OF_ORDER
                                               else HOLD
window             W <= off < 0x8000           DELIVER if m is   IN_ORDER,       count_only 1, high c, gap kept when
                                               all ones and      else            delivered, else set. WINDOW_FALLBACK
                                               off = W, else     COUNT_ONLY
                                               HOLD
count-only         d = 1                       DELIVER if gap    IN_ORDER,       high c
                                               is 0, else HOLD   else
                                                                 COUNT_ONLY
count-only         d = 0 or d >= 0x8000        HOLD              COUNT_ONLY      last activity only
count-only         2 <= d < 0x8000             HOLD              COUNT_ONLY      high c, gap 1
=================  ==========================  ================  ==============  ==============================================

The window does not slide. Frames of a sequence beyond the first W are counted
only, and a sequence that reached the end of the window without a gap stays in
order.

The first frame received of a sequence sets its base. A frame with a lower
SEQ_CNT that the fabric delivers after it lies before the base, so it is
dropped as DUPLICATE and raises DUPLICATE_FRAME although it was never received
before. No gap is recorded for it, and its loss is left to the upper-level
protocol. This is a known limit of the window rule.


7. Commands
===========

Firmware opens, closes and aborts exchanges through the command port. Commands
run in the second lane (section 8) and wait only for a bank slot, not for the
action or event queues.

=========  =================================================================
Opcode     Effect on the state word of the exchange
=========  =================================================================
0          none, the command is accepted and ignored
1 OPEN     open 1, port and tag from the command, recovery NONE, last
           activity now, all other fields 0. Any earlier word is replaced.
2 CLOSE    cleared to 0 if the exchange matches (open, port and tag), else
           no effect. A qualifier entry of the exchange stays.
3 ABORT    recovery set to ABORT_DUE if the exchange matches and recovery
           is NONE, else no effect. Nothing is pushed.
=========  =================================================================

The command buffer holds one accepted command. ``cmd_ready`` is high when the
core is out of reset, the reset sweep has ended and the buffer is empty. A
command accepted in cycle a issues in the first cycle from a + 1 on in which
the bank rule of section 8 admits it, and that cycle is its S2. It then
takes effect for the headers whose S2 comes later.


8. Second lane
==============

8.1 Ops and priority
--------------------

The commands, the timeout scanner and the qualifier table share a second lane
that issues at most one op per cycle. All second-lane ops run through S2 to S4,
and their pushes come from the S4 results. The second lane reads and writes the
state banks only, not the bitmap banks. Its ops are listed below in order of
priority. In each cycle the first op that its bank rule and its reservations
admit is issued.

========  ==============================  =============================  ===================
Op        Work                            Bank access                    Reserves at issue
========  ==============================  =============================  ===================
CMD_*     waiting OPEN, CLOSE or ABORT    state bank of the exchange     nothing
QEXPIRE   lowest expired qualifier entry  none                           one event entry
QSEND     lowest REC_DUE qualifier entry  none                           one action slot
SCAN      next exchange of the sweep      state bank of the exchange     one action slot and
                                                                         one event entry
========  ==============================  =============================  ===================

SCAN issues at most once every 4 cycles (``SCAN_INTERVAL``). An entry with a
QSEND or QEXPIRE in flight is not picked again until that op's S4. A
reservation that S4 does not use is released.

8.2 Bank rule
-------------

In its S2 cycle a second-lane op that reads a state bank must not use the bank
that the header in S2 reads, since each bank has one read port. It may use that
bank in the cycles before and after, but not for the exchange index of the
header in S1, which reads in the next cycle, or of the header in S3, which read
in the previous cycle. The rule counts any valid header, whatever its class.
Two ops of different lanes on one exchange are therefore at least two cycles
apart, and the S3 merge forwards between them. Writes follow reads by 3 cycles
in both lanes, so the two lanes do not meet on a write port.

8.3 Command wait bound
----------------------

A waiting command is held off in a cycle only when the header in S2 reads its
bank, or the header in S1 or S3 belongs to its exchange. A header of another
exchange in that bank covers one cycle, and a header of the command's own
exchange covers three (its S1, S2 and S3 cycles). Call a burst a run of headers
into the bank that covers every cycle from the first to the last. The wait then
lasts at most the burst from the first to the last header's S2, plus one cycle
at each end for a header of the command's own exchange, plus the issue cycle,
which is the length of the burst plus three cycles. Commands have the first
priority in the second lane, so no other op delays them.

The ports deliver fewer than 460 M headers/s against 850 M cycles/s, so on
average more than 45% of cycles carry no header at all, and a burst lasts only
as long as the receive buffers release back-to-back frames into one bank.
Firmware sees the wait only as ``cmd_ready`` held low. A command is not dropped
and no error is reported.

8.4 Timeout scanner
-------------------

The scanner visits the exchanges in the order row 0 bank 0, row 0 bank 1, row
0 bank 2, row 0 bank 3, row 1 bank 0, and so on. When the bank rule blocks the
next target, the scanner waits for it and skips nothing. A sweep of the 512
exchanges takes at least 2,048 cycles (2.41 us). It takes longer while
headers, commands or qualifier ops hold it off, and it stops while the action
queue has no room, more than two entries of the event staging are occupied or
reserved (section 11.2), or ``CONTROL[0]`` is 0.

A SCAN op acts on the merged state word as follows.

=====================================================  =====================================================
State                                                  Action
=====================================================  =====================================================
not open                                               none
recovery ABORT_DUE, or recovery NONE with              abort commit if a qualifier entry is free (section
seq_active, gap and E_D_TOV expired                    10.3), else recovery ABORT_DUE (written only if it
                                                       changed) and the reservations released
recovery NONE, idle_reported 0 and R_A_TOV expired     idle_reported 1, EXCHANGE_IDLE
=====================================================  =====================================================

An exchange is reported idle once for each quiet period. ``idle_reported`` is
set by the SCAN that raises EXCHANGE_IDLE and cleared only by a state write of
the header lane, which is every rule 7 outcome except a duplicate, or by an OPEN
or CLOSE, which replace the whole word. Control frames, duplicates, CRC errors,
ABORT commands and scans leave it set and do not renew ``last``. EXCHANGE_IDLE
is therefore raised again for an exchange only when R_A_TOV expires after a
later data-like frame that was not a duplicate, or after the exchange was
opened again. An exchange that carries only control frames is reported idle
R_A_TOV after its OPEN or its last tracked data frame, and an exchange whose
recovery has left NONE is not reported idle until it is opened again.


9. Timeouts
===========

Timeouts are specified in time and converted to cycles and ticks in
``recovery_pkg``, so that the RTL, the reference model and the testbench take
their counts from one place and a change of clock needs no other edit. This
follows *Same Design, New Node*, section 4 (counters derived from time). Each
count is rounded up, as that paper's Appendix E does for a minimum wait,
because a timeout must not expire before its time. A latency limit, by
contrast, rounds down.

The package values are derived below.

=============  =========  ========================  ====================
Quantity       Specified  Conversion                Value
=============  =========  ========================  ====================
core period    850 MHz    1 / 850 MHz to 1 ps           1.176 ns
tick           40 ms      ceil(40 ms / 1.176 ns)    34,013,606 cycles
E_D_TOV        2 s        ceil(2 s / tick)          50 ticks
R_A_TOV        10 s       ceil(10 s / tick)         250 ticks
=============  =========  ========================  ====================

The tick as built is 34,013,606 x 1.176 ns = 40.000001 ms, so 50 and 250
ticks are at least 2 s and 10 s. At the 1.0 GHz grade (section 22) the tick is
ceil(40 ms / 1.000 ns) = 40,000,000 cycles, exactly 40 ms, and E_D_TOV and
R_A_TOV keep 50 and 250 ticks. These values are the reset values of the
registers TICK_CYCLES, E_D_TOV and R_A_TOV, which a testbench can lower for
short timeouts. TICK_CYCLES below 1,024 is taken as 1,024.

An 8-bit tick counter advances every TICK_CYCLES cycles. Each state write keeps
the tick in ``last``, and each qualifier transmission keeps it in the entry.
A limit L has expired when (now - last) mod 256 > L. The activity lies within
tick ``last``, so with a tick of T the expiry is seen more than L x T after the
activity and no later than (L + 1) x T plus the wait for the scanner's next
visit. At the reset values an E_D_TOV expiry falls between 2.000 s and 2.040 s
after the last frame, and an R_A_TOV expiry between 10.000 s and 10.040 s after
the last activity, in both cases plus up to one sweep.

The difference is taken modulo 256, so an expiry is visible only while it runs
from L + 1 to 255, which is 255 - L ticks (205 ticks for E_D_TOV and 5 ticks,
or 200 ms, for R_A_TOV at the reset values). If the scanner is held off for
longer, the expiry is seen one wrap of 256 ticks later. A timeout can then
come late but not early. A limit of 255 does not expire. For short timeouts
the span of 255 - L ticks must cover a sweep, which at the shortest tick of
1,024 cycles allows L up to 253 while the scanner is not held off.


10. Recovery
============

10.1 Qualifier table
--------------------

The recovery qualifier table holds 32 aborted exchanges in flops. Each entry
holds a valid bit, a state, the port, the 16-bit local ID of the exchange, the
tick of its last transmission and an in-flight bit. Each header is matched
against it in S3. The entry states are listed below.

===========  ======================================  ==========================================
State        Entered on                              Left on
===========  ======================================  ==========================================
ABTS_SENT    abort commit, ABTS pushed               BA_ACC (to REC_DUE), or expiry
REC_DUE      BA_ACC on the entry                     QSEND (to REC_SENT), or expiry
REC_SENT     QSEND, REC pushed                       ELS reply on the reserved ID (to
                                                     QUALIFIED), or expiry
QUALIFIED    ELS reply on the reserved ID            expiry
===========  ======================================  ==========================================

The transmission tick is the tick at which the ABTS (commit) or the REC (QSEND)
is pushed into the action queue, which the action word also carries. An
entry has expired when (now - tick) mod 256 > R_A_TOV, and QEXPIRE then frees
the lowest expired entry and raises RECOVERY_DONE, with outcome 1 if the entry
had reached QUALIFIED and 0 otherwise. QEXPIRE of an expired entry issues
in the second cycle of the tick in which it expires and frees the entry at the
end of the fourth. It issues later when a command takes the second lane, when
a QSEND or QEXPIRE issued in the cycle before, when a lower-numbered entry is
also expired, or while more than two entries of the event staging are occupied
or reserved. Expired entries are freed in order of entry number, two cycles
apart, and from the third entry of one tick on two or three cycles apart
(interface specification, section 9.7). A BA_RJT does not move an entry, so an entry whose ABTS was
rejected is freed in ABTS_SENT with outcome 0. A CLOSE of the exchange does
not free its entry.
If a header's advance and a QEXPIRE free meet on one entry in one cycle, the
free wins.

10.2 Reserved ELS exchange IDs
------------------------------

The RRQ or REC that an entry starts is an ELS in a new exchange, so its reply
carries the ELS exchange's OX_ID and not the aborted one. Entry i therefore
owns the exchange ID ELS_ID_BASE + i, which the REC action carries, and a reply
with F_CTL[23] = 1 and that OX_ID on the entry's port is matched by rule 2. The
32 IDs from ELS_ID_BASE (reset value 0xFFC0) are reserved and must not be
opened as exchanges.

An entry and its reserved ID are held until R_A_TOV has passed since the last
transmission, counted from the push. R_A_TOV must therefore bound a request and
its reply together, as it does in Fibre Channel, and it must also cover the wait
of the request in the action queue and the frame builder. Counted as the life of
a single frame, it would let an entry expire one R_A_TOV after its ABTS while
the BA_ACC, sent late in that time, is still in the fabric, and a new abort
could then take the entry and its reserved ID. With the round trip inside
R_A_TOV, no reply to a transmission arrives after its entry is freed, and a late
LS_ACC cannot advance the recovery of the next exchange that uses the entry. A
reply that arrives within R_A_TOV of the push is consumed, and one that arrives
after the free is not, in which case RECOVERY_DONE reports outcome 0.

The engine sends no RRQ and does not track one. A local ID under a qualifier
entry becomes free only at the entry's RECOVERY_DONE, whatever RRQ firmware
sends, and an ELS that firmware sends on a reserved ID would have its LS_ACC
taken as the reply to that entry's REC. The rules that follow for firmware and
the frame builder are given in the *Recovery engine integration notes*,
section 8.

10.3 Abort commit
-----------------

An abort is marked due by an ABORT command (recovery ABORT_DUE) or found by the
scanner on a gap whose E_D_TOV has expired. It is committed only by a SCAN op
and only when a qualifier entry is free at that op's S4. The commit allocates
the lowest free entry in ABTS_SENT with the port, the local ID (tag, row and
bank) and the current tick, writes recovery ABORTED, pushes an ABTS action and
raises ABORT_COMMITTED. When no entry is free the abort stays due in the state
word and the exchange is not committed, so its frames are still judged normally
and no ABTS is sent. The scanner tries again at its next visit. No exchange is
committed without an entry, so each late frame of a committed exchange is
matched.

Let C be the S4 cycle of the commit op. The commit cycle is K = C - 3. Headers
of the exchange sampled in cycle K or earlier are judged normally, and those
sampled after K, except a BA_ACC or BA_RJT that rule 3 delivers, are dropped
with reason ABORTED, first by rule 3 and, once the entry is freed, by rule 5.
No header of the exchange is sampled in cycles K - 2 to K, because the commit
op waits for such headers under the bank rule, so the last header judged
normally is sampled in cycle K - 3 or earlier. The verdicts
of the exchange thus change once, at K. While the scanner is enabled and slots
and entries are free, K falls within one sweep of the abort becoming due.

The drop applies until a later OPEN or CLOSE of the exchange takes effect, in S2
order. While the entry is valid, rule 3 still applies to every frame with its
port and local ID, including those of an exchange opened again on that ID. Once
the entry is freed, frames are judged on the word that the OPEN or CLOSE left,
so a reopened exchange is tracked afresh and a closed one gets NOT_TRACKED.


11. Actions and events
======================

11.1 Formats
------------

Actions are 256-bit words for the transmit frame builder, and events are
64-bit words for firmware. Their bit layouts and type codes are given in the
interface specification. The sources of each type are listed below.

===================  ========  =============  ==================================================
Type                 Word      Source         Raised when
===================  ========  =============  ==================================================
ABTS                 action    SCAN           abort commit
REC                  action    QSEND          an entry in REC_DUE is served
ABORT_COMMITTED      event     SCAN           abort commit
EXCHANGE_IDLE        event     SCAN           R_A_TOV expired on an idle exchange
RECOVERY_DONE        event     QEXPIRE        a qualifier entry is freed
BA_ACC_RECEIVED      event     header lane    rule 3, BA_ACC on an entry in ABTS_SENT
REC_REPLY_RECEIVED   event     header lane    rule 2, reply on an entry in REC_SENT
DUPLICATE_FRAME      event     header lane    duplicate or frame before base, while
                                                CONTROL[1] is 0
SEQUENCE_ABANDONED   event     header lane    new sequence while the old one had a gap
WINDOW_FALLBACK      event     header lane    a frame beyond the window
BA_RJT_RECEIVED      event     header lane    rule 3, BA_RJT on an entry in ABTS_SENT
===================  ========  =============  ==================================================

An ABTS carries the SEQ_ID and highest SEQ_CNT of the exchange's last
sequence. A REC carries the entry's reserved ELS exchange ID. The frame builder
forms D_ID, S_ID and the remote exchange ID from its exchange context.
Events from the header lane carry the header's SEQ_ID and SEQ_CNT, and events
from the second lane carry the state word's seq_id and high.

11.2 Queues
-----------

The action queue is a single-port 64 x 256 macro with an output register. Only
the second lane pushes actions, at most one per cycle, and the header lane
records a due action in the state word (ABORT_DUE) or the qualifier entry
(REC_DUE) for the second lane to issue. Push and pop alternate when both are
pending.

Events pass a four-entry staging FIFO that accepts up to two events per cycle,
one from each lane, and then the 128-entry event queue with an output register.
A second-lane op that may push reserves its action slot and its staging entry
when it issues. The push uses the reservation, so a second-lane event or action
is not lost. An op that reserves a staging entry issues only while at most two
entries are occupied or reserved at the start of the cycle, so at most three
are reserved and at most four claimed. A header-lane event takes an entry that
is neither occupied nor reserved at the start of the cycle, or else the entry
that drains in that cycle. When there is neither, the event is lost and counted
in EVENTS_LOST, which saturates. With four entries claimed, at least one is
occupied, and the staging drains one entry a cycle while the event queue has
room, so no header-lane event is lost until the event queue has filled.

11.3 Full queues
----------------

Commands do not push and do not wait on a queue. An ABORT only marks the abort
due, and the scanner pushes its ABTS when a slot is free. The effect of full
queues is listed below.

=======================  ================================================================
Condition                Effect
=======================  ================================================================
action queue full        SCAN and QSEND do not issue. Aborts stay due in the state word
                         and REC_DUE entries wait. Headers and commands go on.
more than two staging    SCAN and QEXPIRE do not issue. Expired entries stay valid,
entries claimed          which is safe, since they are only held longer.
no free unreserved       a header-lane event is lost and EVENTS_LOST counts it. The
staging entry and none   verdict is unaffected. This happens only while the event
draining                 queue is full.
=======================  ================================================================

The event staging fills when the event queue is full and ``event_ready`` stays
low, so a stalled firmware reader stops the scanner and the qualifier expiry,
and then loses header-lane events. A remote port that sends a sequence again,
or a fabric that duplicates frames, raises up to one DUPLICATE_FRAME a cycle,
as fast as the staging drains. Beside the second lane's events it can then keep
three entries claimed and hold the scanner and the qualifier expiry off, and
with the event port stalled it fills the staging on its own. Firmware then
sets CONTROL[1] (duplicate events off), and
a header judged DROP DUPLICATE raises no event, takes no staging entry and is
counted in neither EVENTS nor EVENTS_LOST. Its verdict, its reason and the
DROPPED count do not change. The bit is read in S5 on register outputs (section
23.2).


12. Resets
==========

The core (``clk``) and the register port (``reg_clk``) have separate
active-low resets, ``rst_n`` and ``reg_rst_n``. Each pin passes a
``reset_sync`` of two flops on the domain's clock, which asserts and releases
synchronously. Its output is a flop that changes at the second edge after the
pin, and all logic behind it is reset synchronously from that flop, because no
ASAP7 scan flop has an asynchronous reset. Assertion and release therefore
reach all flops of the domain at the same edge. The clock must run while the
pin is low, and the pin must stay low for at least two cycles of its clock. In
``test_mode`` the raw pin replaces the synchronizer output.

A core reset alone has the effects below. The register domain keeps running.

- ``cmd_ready``, ``verdict_valid``, ``action_valid`` and ``event_valid`` are
  low, and headers are ignored and get no verdict.
- The pipeline, the qualifier table, the queues, the counters and the core
  registers return to their reset values, and pending actions and events are
  discarded.
- After release, the four state banks are cleared by a sweep of 128 cycles on
  all four write ports. During the sweep ``cmd_ready`` is low, the second lane
  is off, and headers are judged as for an exchange that is not open.
- Until the sweep ends, core register accesses wait without acknowledge,
  register-domain addresses are answered, and STATUS[0] reads 1.

A register-domain reset alone keeps ``reg_ack`` low while it lasts. The core
keeps its configuration and its traffic. A core access in flight may complete
in the core or not, and it is not acknowledged. Its address and write data are
held in register-domain flops that are not reset, so a core write takes effect
whole or not at all.


13. Register map
================

The register port has 256 word addresses of 32 bits. The register domain
answers its addresses in one or two ``reg_clk`` cycles, and core addresses
cross to the core through a four-phase handshake. The map is grouped as below,
and each register is specified in the interface specification.

=============  ===============  ======================================================
Addresses      Domain           Contents
=============  ===============  ======================================================
0x00 to 0x01   register         identifier and status
0x10 to 0x16   core             configuration (scanner enable, duplicate events off, tick,
                                E_D_TOV, R_A_TOV, ELS_ID_BASE) and status (tick, qualifier
                                entries)
0x20 to 0x27   core             32-bit counters
others         register         read 0, writes ignored
=============  ===============  ======================================================

Core registers reset with the core and keep their values through a
register-domain reset.


14. Memories
============

The ten macros come from the kit, each behind a wrapper. The kit has no 1R1W
64 x 256 memory, so the action queue uses the single-port macro. The project
writes a behavioural model of each macro, because the kit's models are stubs or
have other ports.

===============================  ========================  ====================  =============  =====  ======================
Use                              Instances                 Macro                 Size (um)      Ports  Wrapper
===============================  ========================  ====================  =============  =====  ======================
sequence state, banks 0 to 3     ``u_state_bank[0..3]``    fakeregfile_128x64    8.36 x 33.60   1R1W   ``sram_state``
SEQ_CNT bitmap, banks 0 to 3     ``u_bitmap_bank[0..3]``   fakeregfile_128x64    8.36 x 33.60   1R1W   ``sram_bitmap``
event queue, 128 x 64            ``u_event_queue``         fakeregfile_128x64    8.36 x 33.60   1R1W   ``sram_event_queue``
action queue, 64 x 256           ``u_action_queue``        fakeram7_64x256       33.25 x 46.80  1RW    ``sram_action_queue``
===============================  ========================  ====================  =============  =====  ======================

A read returns its word about 218 ps after the clock edge and holds it until
the next read, and a read and a write of one address on the same edge return
the old word. The read data is used unregistered within 100 um of the macro.
Each macro clock pin is driven by a separate ``clock_gate``, enabled by that
port's access, because the macro's Liberty charges 1.345 pJ on each clock edge
(2.3 mW per clock pin at 850 MHz when free-running). The macro views are
typical-only, so the figures that rest on them are estimates.

Macro pins lie on the west edge of the macro on M4, and M1 to M4 are blocked
over the whole macro. Macros are therefore placed in R0, MY, MX or R180 only,
so that their pins stay on a vertical edge.


15. Floorplan
=============

The core is 151.092 x 100.710 um at 52% utilization and 1.5:1 east-west
(section 19.1), and the die 155.412 x 105.030 um. The floorplan follows the
data flow from west to east, as listed below.

============  ============================================================================
Region        Contents
============  ============================================================================
west strip    header and command pins, intake and decode in a strip of 20 um west of the
              bank field
centre        four bank pairs, each a state macro (MY, pins east) facing its bitmap macro
              (R0, pins west) across a channel of at least 18 um. Banks 0 and 1 are
              flush with the north edge and banks 2 and 3 with the south edge, with a
              placeable slot of about 20 um between the two pairs of each row. The band
              of 33.5 um between the rows holds the S3 merge, the S4 loops of both
              lanes and the qualifier table.
east edge     verdict output, action builder, the action and event queues near the east
              edge with their pins facing the builder
south edge    register port pins west of the south bank pairs, register logic and
              crossings in the south-west corner, ``clk`` in the middle slot with the
              first clock buffer within 20 um of it
north edge    scan and test pins
============  ============================================================================

The bank channels are 18.15 um wide on the track grid. The row cut keeps a row
beside a macro only where 14 um remain between its end caps after the 2 um
halos, so the channels hold no rows, no cells and no taps (counted in run
r026). They carry the macro pin nets on M2 to M7, since the state macro's and
the bitmap macro's pins both face into the channel, and the repeaters and hold
buffers of those nets stand outside it, beyond its mouth in the centre band.
No cell is therefore far from a tap. Placement keep-outs cover
the macro halos and the mouths of the bank channels. Releases 1.1 to 1.4 keep
this floorplan. At the planned 50,000 cells the qualifier table
was to sit in the west third, because the centre band had no room for it. At
15,448 cells the band has room, and region guides that held the table west
cost up to 90 ps of setup and overflowed routing over the west macros (run
r002), so the table is placed with the lanes.

The RTL is frozen at commit 9033fae, and with it the outline: a core of
151.092 x 100.710 um in a die of 155.412 x 105.030 um (16,322.9 um2). A later
change to the RTL or its tests is made as an ECO, with the frozen design's
RTL and scripts left as they are.


16. Clocking
============

16.1 Clocks
-----------

The block has two clocks, listed below with their SDC names.

============  ========  =====================  ===========  ==========================
SDC name      Port      Functional period      Shift        Relation
============  ========  =====================  ===========  ==========================
core_clk      clk       1.176 ns (850.3 MHz)   10 ns        asynchronous to reg_clk
reg_clk       reg_clk   10 ns                  10 ns        asynchronous to core_clk
============  ========  =====================  ===========  ==========================

Setup uncertainty is 35 ps and hold uncertainty 8 ps on both clocks in every
mode. Crossings are bounded by ``set_max_delay -ignore_clock_latency`` of
1.176 ns with ``set_false_path -hold``, because the handshake holds the
crossing data stable, and not by a clock group. The clock tree has an
insertion delay of at most 350 ps and a slew of at most 45 ps at SS. Above the
leaf level it runs on M6 and M7 only, from a root near the centre. Data nets
are held to a slew of 70 ps at SS and all nets to a fanout of 20. At most 25%
of cells are SLVT, while LVT and RVT are free.

16.2 Modes and derates
----------------------

Timing is signed off in the four modes below. SS is 0.63 V and 100 C, and FF is
0.77 V and 0 C.

=============  ==========  ===================  ==========  =====================================
Mode           SDC         Late derate          Corners     Judges
=============  ==========  ===================  ==========  =====================================
func           functional  aged                 SS, TT, FF  setup at SS, aged hold at FF
func_fresh     functional  fresh                SS, TT, FF  fresh hold at FF
shift          scan shift  aged                 SS, TT, FF  shift setup and aged hold
shift_fresh    scan shift  fresh                SS, TT, FF  fresh shift hold
=============  ==========  ===================  ==========  =====================================

The aging derate of 1.07 multiplies the late OCV derate on all cells, data and
clock. The macro views are typical-only, so their cells carry the 10% derate
required for such views in place of 5%. The derates are listed below.

======================  =====  ==========  ======================
Applies to              Early  Late fresh  Late aged
======================  =====  ==========  ======================
standard cells          0.95   1.05        1.05 x 1.07 = 1.1235
macros (typical-only)   0.90   1.10        1.10 x 1.07 = 1.177
nets                    0.95   1.05        1.05
======================  =====  ==========  ======================

One SDC file per mode family serves both ages through a mode variable.


17. Power grid and IR budget
============================

Signals and clocks route on M2 to M7, and M8 and M9 carry only power. The grid
has M1 and M2 rails, M5 straps that also reach the macros' M4 rails, via stacks
through M6 and M7 that leave their tracks to the clock and the bitmap routes,
and an M8 and M9 mesh.

The block is fed at bump sites on its M9 straps, about 40 um apart in both
directions for each rail, with the VDD and VSS sites offset by half a pitch.
Each power source sits on the strap under a site. At the first outline this is
4 x 3 = 12 sites per rail, and the sign-off power sources repeat the array of
the final outline.

Static IR drop is at most 2% of the supply on each rail. The assumed macro
power is 3.0 mW for the 64 x 256 macro and 1.6 mW for each 128 x 64 macro,
17.4 mW in all. Sign-off adds these figures to the power that the macros'
Liberty gives, so the drop is judged at more than the assumed macro power. The
19 macro clock pins would draw about 44 mW free-running, which is why each is
gated.


18. Test
========

Every flop is on one of 16 scan chains, driven from ``scan_in[15:0]`` and
read on ``scan_out[15:0]``. A chain holds at most 500 flops, stays within one
clock domain and does not end on the first stage of a synchronizer. The
``reg_clk`` flops take one chain and the core flops the other fifteen, which
hold up to 7,500 flops, and the count is checked at the first synthesis. Flops
are swapped to SDFH cells after the floorplan and stitched by location after
the first global placement. The scan outputs are tied low in the RTL until the
chains are stitched.

Clock gates are ICGs behind ``clock_gate``, with ``scan_en`` as the test
enable. ``test_mode`` is static in test and bypasses the reset synchronizers,
so that the resets come straight from ``rst_n`` and ``reg_rst_n``. The macros
are outside the chains. A project script shifts a pattern through each chain in
simulation. Shift runs at 100 MHz, so a full chain loads in 5 us.


19. Sizes and margins
=====================

19.1 Core area
--------------

The plan's first floorplan assumed 50,000 cells. The first synthesis at a
window of 64 gave 15,448 cells (2,232 um2), far below that estimate, because
the qualifier table's 32 short entries and the tracker's word-wide merge per
lane need much less logic than was assumed. The window stays at 64, the
largest that fits one 128 x 64 bitmap macro per bank, and no logic is added
to reach a size. A window of 128 would need a second bitmap macro per bank,
fourteen macros against the specified ten. The planned size is therefore
corrected to about 15,200 cells, and the cell ceiling of the limits is 30,000,
twice that. The outline is sized from the synthesized area and the growth to
routing, as derived below, and was frozen with the RTL. The limits hold the
die area to 16,320 to 16,326 um2.

=========================================================  ===============
Item                                                       Value
=========================================================  ===============
synthesized cells with scan flops                          2,607 um2
growth from synthesis to routing (run r002)                1.49
routed standard cells and taps                             about 3,880 um2
nine 128 x 64 macros, 9 x 8.36 x 33.60 um                  2,528 um2
one 64 x 256 macro, 33.25 x 46.80 um                       1,556 um2
core at 52% utilization                                    15,216 um2
core at 1.5:1 east-west                                    151.092 x 100.710 um
centre band between the macro rows, 100.71 - 2 x 33.60     33.5 um
=========================================================  ===============

Utilization counts cells, taps and macros over the core. It is 52.1% on the
routed database of run r003, and 51.4% on that of run r006, whose ECO stage
adds only the hold buffers that ends under the margin need.

19.2 Pins per edge
------------------

The pin counts per edge of the frozen outline are listed below. Each edge
holds its pins on two layers, on every second track of each (0.096 um on M4
and M5, 0.128 um on M6 and M7), and the share of those slots that is used
gives the room left. The pins are placed near the logic that serves them
rather than spread along the edge.

==========  ==================================================  =====  ==========  ======  ===========  ===========
Edge        Interfaces                                          Pins   Length      Layers  Pin pitch    Slots used
==========  ==================================================  =====  ==========  ======  ===========  ===========
west        headers (208), commands (22)                        230    105.03 um   M4, M6  0.096 um,    12%
                                                                                           0.128 um
east        verdicts (20), actions (258), events (66)           344    105.03 um   M4, M6  0.096 um,    18%
                                                                                           0.128 um
south       register port (75), clocks and resets (4)           79     155.41 um   M5, M7  0.096 um,    3%
                                                                                           0.128 um
north       scan and test (34)                                  34     155.41 um   M5, M7  0.096 um,    1%
                                                                                           0.128 um
==========  ==================================================  =====  ==========  ======  ===========  ===========

19.3 Latency and throughput
---------------------------

The verdict latency is 8 cycles (9.41 ns) against the limit of 10 cycles
(11.76 ns), a margin of 2 cycles. The pipeline takes one header per cycle, so
the throughput is 1.0 header per cycle against an offered rate of below 0.54.

19.4 Cycle budgets at SS aged
-----------------------------

The one-cycle loop and the macro read path are the critical paths. Their budgets
at SS with the aged derates are derived below.

================================================  ===========
Item                                              Value
================================================  ===========
clock period                                      1,176 ps
less setup uncertainty                            35 ps
usable per cycle                                  1,141 ps
same, as fresh SS standard-cell delay (/ 1.1235)  1,016 ps
macro clock to output, 218 ps x 1.177             257 ps
left after the macro read in S3                   884 ps
same, as fresh SS standard-cell delay (/ 1.1235)  787 ps
================================================  ===========

The one-cycle loop runs from the S4 result registers through the window logic
of one exchange and the 2:1 choice back to them, and it must fit its register
overhead and logic in 1,141 ps. The S3 path starts at the macro clock and must
fit the route from the macro, the merge with the older results and the setup of
the S4 input registers in 884 ps.

At the ports the launch clock's insertion delay of up to 350 ps comes out of
the output budgets. The verdict outputs, with 590 ps outside, leave
1,176 - 590 - 35 - 350 = 201 ps for the last register and the route to the pin,
so the verdict registers sit at the east edge. At FF the input hold check sees
the clock latency of the edge registers against an input delay of 0 ps, so the
input paths take hold buffers of about that latency.

19.5 Power
----------

The macros are assumed at 17.4 mW (section 17). With the clocks gated, a
header every cycle clocks four macro ports (state and bitmap, read and write),
about 4 x 2.3 = 9.2 mW of macro clock power, and the real rate of below 0.54
headers per cycle halves this. The core power comes from the activity of the
testbench workload run at sign-off.


20. Protocol models
===================

20.1 Models
-----------

The ordering and replay rules of the tracker were model-checked in Murphi
before the RTL was written. The message model (``messages.m``) follows whole
frames between the engine, its qualifier table and a remote port across a
fabric that delays, reorders, duplicates and loses them, and applies the
verdict rules to each frame as it arrives. The pipeline model
(``pipeline.m``) follows the exchange tracker cycle by cycle with both lanes,
the state banks, every forwarding path of section 2 and the qualifier table.
Its reference applies each op whole at its S4 in S2 order, and the state that
every S4 works on must equal it. Both models are sized at the smallest
configuration in which requests collide, as listed below.

=========  ===============================================  ================================================
Model      Size                                             Checks
=========  ===============================================  ================================================
messages   two exchanges on one port, two qualifier         no data frame delivered or held after the
           entries with reserved IDs, three data frames     commit of its abort, no reserved ID reused while
           per exchange with at most two in the fabric,     a reply to it can arrive, BA_ACC and LS_ACC find
           R_A_TOV of one tick. A second run has one        their own entry, commit only with a free entry,
           entry, so the table fills while an abort is      every entry freed and every due abort committed
           due.                                             (liveness), no deadlock
pipeline   two banks, three exchanges, one qualifier        S4 of both lanes sees the serial state, verdicts
           entry, and a word reduced to open, recovery      equal the serial verdicts, headers after the
           state and a set of two SEQ_CNT values            commit cycle are dropped, one read and one write
                                                            per bank and cycle, commit only with a free
                                                            entry, no deadlock
=========  ===============================================  ================================================

The rules that the models needed are stated in their places: the forwarding of
section 2, the known limit of section 6, the idle reports of section 8.4, the
round trip and RRQ rules of section 10.2 and the commit cycle of section 10.3.
The firmware rules are in the *Recovery engine integration notes*, section 8.
The message model also assumes that firmware does not close an exchange whose
abort is due, which makes its liveness check meaningful. A CLOSE of such an
exchange is safe and cancels the abort.

For release 1.1 a patched copy of the message model (``messages_eco1.m``) adds
the remote's BA_RJT, and the release 1.0 model stays as it is. The remote can
answer an ABTS with BA_RJT, any number of times while the entry is in
ABTS_SENT, and it then goes on sending data frames. The engine delivers each
BA_RJT with its event, leaves the entry unchanged and frees it at R_A_TOV. The
copy also checks that a BA_RJT finds its own entry in ABTS_SENT and that no
entry freed after a BA_RJT reports outcome 1. It needed one more firmware
rule, that BA_RJT_RECEIVED does not permit a CLOSE. Without it, a data frame
that the remote sends after its BA_RJT outlives the entry and, once the entry
is freed, is delivered as not tracked (run messages_eco1_close_on_reject).

20.2 Runs
---------

``make model`` builds each run with rumur, compiles the verifier with
``-O2 -mcx16`` and runs it on two threads. It is not part of CI. The runs are
listed below with the figures measured with rumur 2025.02.02. The runs whose
result is a counterexample remove one rule, and each must fail on its named
check, while the others must report no error and no deadlock. The release 1.1
runs start from the patched copy. The release 1.4 runs start from that copy
patched again for ECO 2, which adds the event staging, DUPLICATE_FRAME and
CONTROL[1], and firmware that closes an aborted exchange only after reading
its BA_ACC_RECEIVED. They hold one qualifier entry, because two gave
14,629,643 states in 681 s. The whole target took about 4.5 minutes in release
1.0, 7 minutes with the release 1.1 runs and 8.6 minutes with the release 1.4
runs.

==============================  =========================================  ==========  ======  =====================
Run                             Change                                     States      Time    Result
==============================  =========================================  ==========  ======  =====================
messages                        none                                       1,915,813   75 s    no error, no deadlock
messages_one_entry              one qualifier entry                          294,690    9 s    no error, no deadlock
pipeline                        none                                       1,259,736   108 s   no error, no deadlock
messages_frame_bound            R_A_TOV counted per frame                      1,186    0 s    counterexample
pipeline_adjacent               second lane kept off the header's bank in     29,718    0 s    counterexample
                                its S2 cycle only
pipeline_write_s6               register between the S4 result and the       515,547   11 s    counterexample
                                write pins
messages_eco1                   release 1.1, none                          3,426,960   149 s   no error, no deadlock
messages_eco1_one_entry         release 1.1, one qualifier entry             400,938   13 s    no error, no deadlock
messages_eco1_close_on_reject   release 1.1, CLOSE permitted after             1,409    0 s    counterexample
                                BA_RJT_RECEIVED
messages_eco2_one_entry         release 1.4, one qualifier entry           1,118,112   40 s    no error, no deadlock
messages_eco2_duplicate_events  release 1.4, one qualifier entry,             10,847    0 s    counterexample
                                CONTROL[1] at 0
==============================  =========================================  ==========  ======  =====================

A failing run counts the states up to its counterexample, which with two
threads can differ from run to run.

20.3 Left out
-------------

The message model leaves out the pipeline, more than one port, tags, CRC
errors, SEQ_ID changes and count-only fallback. E_D_TOV may expire at any time
after a gap appears, and R_A_TOV expiry of an exchange is not modelled. It has
no ABTS retries, no link recovery beyond stopping the remote and discarding its
frames, no duplicated BLS or ELS frames, and no action or event queues, whose
wait R_A_TOV covers. An entry is never freed before R_A_TOV, but how late it
is freed depends on the event queue and is not checked.

The release 1.1 copy leaves out the same. It also has no BA_RJT on an entry
past ABTS_SENT, which needs a remote that answers one ABTS twice, no loss of
BA_RJT_RECEIVED in the event staging, which changes no firmware action because
the event permits none, and no ABTS retry after a BA_RJT. A BA_RJT matched in
the cycle in which its entry is freed is a pipeline case, which section 5 and
the interface specification, section 9.7, give.

The pipeline model leaves out more than one qualifier entry, headers of the
bank 1 exchange, more SEQ_CNT values, QSEND, the action and event pushes and
their reservations, BA_ACC and LS_ACC headers, ports, tags, the reset sweep and
the verdict delay after S4. It has no version counter in the word, because
every write except an OPEN of a fresh word changes the reduced word, and with
one the run grew to 3,950,496 states and 362 s. The scanner order and pacing,
the priority among second-lane ops, the command buffer and ``cmd_ready`` are
replaced by any legal op in any cycle, which includes all of them.

20.4 Counterexamples as directed cases
--------------------------------------

Each counterexample became a directed case in which the wrong outcome is seen
at the ports. Exchange E is open, and cycle 0 is the cycle in which the first
header named is taken. The cases are listed below.

====  ====================  ===========================================  ===========================================
Case  Run                   Stimulus                                     Outcome as specified
====  ====================  ===========================================  ===========================================
11    pipeline_adjacent     scanner off, header E with SEQ_CNT n in      the repeat is DROP DUPLICATE. Without the
                            cycle 0, ABORT E accepted in cycle 2 and     rule the ABORT issues in cycle 3, reads the
                            issued in cycle 4, n again in cycle 8        word before n and writes it back.
12    pipeline_adjacent     scanner off, header E in cycle 0, ABORT E    ABTS and ABORT_COMMITTED, later frames
                            accepted in cycle 0 and issued in cycle 4,   DROP ABORTED. Without the rule the ABORT
                            scanner on after cycle 10                    issues in cycle 1 and the header's write
                                                                         erases ABORT_DUE.
13    pipeline_write_s6     SEQ_CNT n - 1, n, n + 1 and n in cycles      DELIVER IN_ORDER three times, then DROP
                            -6, 0, 4 and 10                              DUPLICATE. Without the rule the header of
                                                                         cycle 4 reads the old word and is held.
14    messages_frame_bound  tick of 1,024 cycles, R_A_TOV of 1 tick,     both replies consumed with their events,
                            BA_ACC and LS_ACC each taken 20 cycles       RECOVERY_DONE with outcome 1. A BA_ACC to a
                            before the tick in which their entry may     second abort after its entry expired is
                            expire                                       DROP ABORTED with no event.
====  ====================  ===========================================  ===========================================

Cases 11 and 12 repeat with the ABORT accepted in every cycle from -3 to 3, and
case 13 repeats with n + 1 at distances of one to five cycles from n.

The counterexample of messages_eco1_close_on_reject changes the firmware, not
the design. At the ports it is a data frame of an aborted exchange whose ABTS
was rejected, taken after the entry has expired. The frame gets DROP ABORTED
while the exchange stays open, and DELIVER NOT_TRACKED once the exchange has
been closed.


21. Release 1.1
===============

Release 1.1 is release 1.0 with ECO 1, which reports a BA_RJT that the remote
port sends in answer to the engine's ABTS. In release 1.0 such a BA_RJT took
the last row of rule 3 (DROP ABORTED, no event, no effect), so firmware never
saw it, and its entry waited for R_A_TOV as it still does. The differences are
listed below.

==================================  ==============================  ==================================  ===============================
Item                                Release 1.0                     Release 1.1                         Specified in
==================================  ==============================  ==================================  ===============================
BA_RJT (0x85) that matches a valid  DROP ABORTED, no event          DELIVER CONTROL, BA_RJT_RECEIVED,   section 5
entry in ABTS_SENT                                                  entry unchanged, every time
event type 9                        not used                        BA_RJT_RECEIVED, laid out as        section 11.1, and the interface
                                                                    BA_ACC_RECEIVED                     specification, section 6
outcome bit of RECOVERY_DONE        defined as a reply received     defined as the entry having         section 10.1, and the interface
                                                                    reached QUALIFIED                   specification, section 6
reply event and commit on one       not stated                      either order, events matched by     the interface specification,
entry in one cycle                                                  port and local ID                   section 9.7
firmware rules                      CLOSE after BA_ACC_RECEIVED     BA_RJT_RECEIVED permits no CLOSE,   *Recovery engine integration
                                    or link recovery                events matched by port and local    notes*, section 8
                                                                    ID
message model                       no BA_RJT                       patched copy with BA_RJT            section 20
==================================  ==============================  ==================================  ===============================

The outcome bit has the same value in both releases, because the logic already
set it only for a QUALIFIED entry, and only its definition is new. The case of
a reply event that names an entry already taken by the next commit exists in
release 1.0 as well, for BA_ACC_RECEIVED and REC_REPLY_RECEIVED. A BA_RJT on
an entry in a later state, or one that matches no valid entry, is judged as in
release 1.0, and BA_RJT stays in the control class. The ports, the register
map, the verdict latency and the other events are unchanged.


22. Speed grades and builds
===========================

The engine is built at two speed grades from one RTL, and at 850 MHz in two
builds. Releases 1.0 and 1.1 run the core at 850 MHz. Release 1.2 is release
1.1's function at 1.0 GHz, for a parent that clocks its receive path at 1 GHz
(section 22.1). Release 1.3 is release 1.1's function at 850 MHz built again
for less standard-cell area and power, and drops into release 1.1's slot
(section 22.2).

22.1 The 1.0 GHz grade
----------------------

The grade sets only
CLOCK_PERIOD_PS in the parameter package, so that every time-based reset value
holds its time. Its outline, pins and pin order are release 1.0's, so it fits
the same slot. The items that differ are listed below.

==============================  ==========================  ==========================
Item                            850 MHz (1.0, 1.1)          1.0 GHz (1.2)
==============================  ==========================  ==========================
core period                     1.176 ns                    1.000 ns
headers in, actions each way    470 ps (40.0%)              400 ps (40.0%)
commands and events each way    530 ps (45.1%)              451 ps (45.1%)
verdicts out                    590 ps (50.2%)              502 ps (50.2%)
crossing and reset-pin bound    1.176 ns                    1.000 ns
CLOCK_PERIOD_PS                 1176                        1000
TICK_CYCLES reset value         34,013,606 (0x020701A6)     40,000,000 (0x02625A00)
tick as built                   40.000001 ms                40.000000 ms
E_D_TOV and R_A_TOV reset       50 and 250 ticks            50 and 250 ticks
verdict latency                 8 cycles, 9.41 ns           8 cycles, 8.00 ns
headers at most                 850 M/s                     1,000 M/s
assumed macro power             3.0 and 1.6 mW              3.53 and 1.89 mW
==============================  ==========================  ==========================

The port budgets keep their share of the core period, and the register port,
scan shift, uncertainty, slews, fanout, layers, IR-drop limit and aging grade
are the same at both grades. The reset value of TICK_CYCLES is
ceil(40 ms / period), and E_D_TOV and R_A_TOV follow from the tick as in
section 9. A header still takes 8 cycles to its verdict, so the receive
buffer's fixed delay follows in cycles and is 8.0 ns at 1.0 GHz.

The grade is verified with release 1.1's bench in a copy of the grade's own,
which differs in three places. The reference model's reset value of
TICK_CYCLES is 40,000,000, and so is the value that case 8 expects after
reset, in the grade's own copy of the cases, which the bench reads through
the plusarg ``cases``. The register clock runs at 10.03 ns, because at
1.0 ns a 10 ns register clock is exactly ten core periods and every crossing
would meet one phase of the core clock. At 10.03 ns the phase moves 30 ps a
register cycle, as it moves 8 ps every two cycles at 1.176 ns. The reset
value is exact at 1.0 ns, so its round-up is tested at 850 MHz alone, by
release 1.1's case 8. Release 1.2.1 is release 1.2's layout signed off with
this bench.

Both grades use LVT and RVT cells and no SLVT, within the limit of 25%. At
850 MHz synthesis weighs the leakage of LVT against its speed. At 1.0 GHz it
weighs no leakage and builds adders from gates, since carries that rippled
through the one-bit full adder from ``event_ready`` and ``action_ready``
missed the faster clock. The final layouts hold the logic cells below, as
the project's SLVT check counts them (macros, taps, ties and fill left out,
run r011).

==========  =================  =================  =====  =======
Release     LVT                RVT                SLVT   All
==========  =================  =================  =====  =======
1.1         1,945 (7.0%)       25,861 (93.0%)     0      27,806
1.2         1,930 (7.1%)       25,228 (92.9%)     0      27,158
==========  =================  =================  =====  =======

22.2 The low-power build
------------------------

The low-power build is release 1.1's RTL, bench and cases (the locked RTL
with ECO 1's patches) with no change, laid out again by the same stage
scripts under the flow variable ``variant`` set to ``low_power``. Its die,
core, pins and pin order are release 1.0's, held by the ``[frozen]`` table of
its sign-off against release 1.0's final DEF, so the abstract is release
1.1's and the build drops into its slot. The 52% utilization fixed the
outline at RTL freeze. This build keeps that outline with fewer cells, so its
floorplan check holds the core and die to release 1.0's and reports the
utilization without judging it.

Its limits are release 1.1's, with two goals, a tenth less standard-cell area
(3,375 um2) and power (34.4 mW at TT in the workload). A census of release
1.1's layout (run r014) counted the cells that layout adds to synthesis by
cause. The changes below follow from it, largest cause first.

==================================  ==============================  ==================================
Cause in release 1.1 (r014)         Release 1.1                     Low-power build
==================================  ==============================  ==================================
repeaters of timing-driven          9,833 cells, 810 um2, 1.73 mW   logic mapped and repaired in LVT
placement, for slew and load                                        cells only, whose drive at SS
                                                                    meets the 70 ps slew limit over
                                                                    longer wires; flops stay RVT
flops sized up to drive wires       420 SDFHx2, 51 SDFHx4           SDFHx3 and SDFHx4 left out; a
                                                                    buffer behind the flop drives
hold cells                          989 cells, 79 um2, at 15 ps     6 ps margin on paths between
                                    margin; 672 keep over 20 ps     standard cells, 15 ps on macro
                                                                    paths, RVT buffers
scan shift hold cells               466                             chains reordered by leaf clock
                                                                    buffer after the clock tree
setup margin                        20 ps                           5 ps between standard cells,
                                                                    20 ps on macro paths
port buffers                        449 cells, 36.5 um2             kept, since sign-off requires a
                                                                    buffer between a port and logic
clock tree slew margin              10% (40.5 ps)                   10% (40.5 ps), kept
==================================  ==============================  ==================================

The margins are derived from the gap between the flow's timing and sign-off's
at the same endpoints of release 1.1 (r014). At endpoints near failing in
sign-off, the flow's setup slack lies 2.3 to 18.7 ps below sign-off's on
placement estimates and 4.3 to 9.2 ps below on its own extraction, and over
all endpoints between standard cells it lies above sign-off's by at most
3.9 ps in 99 of 100, so 5 ps of setup margin covers the flow's optimism. At
endpoints between standard cells near failing, the flow's hold slack lies at
most 5.3 ps above sign-off's, on every model and at both ages, so the hold
margin is 6 ps. A path
that starts or ends at a macro pin keeps 20 ps of setup and 15 ps of hold
margin, because its timing rests on the macros' typical-only views. The
flow adds the difference to the clock uncertainty of the macros' clock pins
and of the registers that capture macro outputs, in its repairing stages
only. The clock tree keeps its 10% slew margin, because the flow's placement
estimate of a clock pin's slew lay up to 5.5 ps (a ratio of 1.25) under
sign-off's, more than the 4.5 ps that the margin holds.

Synthesis maps logic to LVT cells alone, and every repair of layout chooses
among them, while flops, clock gates and the wrappers' named cells stay RVT.
LVT is free under the specification and SLVT stays at none. The cost is
leakage, which the integration notes give at SS beside release 1.1's. The
chains, stitched by place after the first placement as in release 1.0, are
reordered after the clock tree so that the flops of one leaf clock buffer or
clock gate follow each other. A flop that feeds the next one directly (a
synchronizer's first stage or a pipeline step) stays ahead of it, and no
chain ends on a synchronizer's first stage.


23. Release 1.4
===============

Release 1.4 is release 1.1's function with ECO 2, built on a base that carries
spare cells, so that a change found after the base layers are fixed needs new
metal and via masks only. The base (section 23.1) is release 1.1's function
laid out again from synthesis with release 1.1's flow settings and spare
cells. ECO 2 (section 23.2) is made on the base's final database in metal and
vias only. Release 1.4 drops into release 1.1's slot, with the same die, core,
pins and pin order, and with CONTROL[1] at 0 it behaves as release 1.1 but
for the ID and the read-back of CONTROL[1].

23.1 The spare-cell base
------------------------

The base is release 1.1's RTL, bench and cases (the locked RTL with ECO 1's
patches) synthesized again and laid out by the same stage scripts under the
flow variable ``variant`` set to ``spare``, with release 1.1's margins and
settings. Its die, core, pins and pin order are release 1.0's, held by the
``[frozen]`` table of its sign-off against release 1.0's final DEF, so its
utilization is reported and not judged. Spare cells are placed after global
placement, ahead of the scan stitch, on legal sites, and fixed before any
later placement or repair round.

A metal-only change cannot move a new cell beside the net that it taps, so
the reach of both grids is set by the slew of a tap at SS. The figures below
are from the kit's SS Liberty at an input slew of 10 ps.

==========================  =====================  ==============================================
Driver                      Load at 70 ps (rise)   Use
==========================  =====================  ==============================================
SDFHx1 QN                   3.7 fF                 a flop of the smallest drive, the weakest
                                                   driver that a change taps
NOR2x1, AO21x1              4.5 fF                 the islands' gates of the smallest drive
AND2x2                      8.9 fF                 the islands' gates of drive 2
BUFx2                       9.2 fF                 the spare buffers of the grid and the islands
BUFx4                       17.1 fF                the islands' strong buffers
==========================  =====================  ==============================================

M2 adds about 0.184 fF a um (4.6 fF over 25 um). A flop of the smallest drive
already carries about 2 fF of its own loads and scan link, which leaves about
1.7 fF, that is a stub of about 6 um and one buffer input. Every standard cell
therefore lies within 8 um of a spare buffer, and a tap of a weak driver goes
through the spare buffer nearest to the driver. A buffer of drive 2 or a gate
of drive 2 reaches 25 um of M2 with 4.6 fF left for pins, so every standard
cell lies within 25 um of an island, and a gate of the smallest drive drives a
spare buffer beside it. In r009 a 30 um tap on a flop's QN reached 151 ps,
which these radii rule out.

The island mix is derived from the two changes of this design. ECO 1 needed 4
scan flops, 13 gates, 12 repeaters and 4 hold cells (run r009), and ECO 2's
new logic maps to 1 flop and 14 gates: 4 AND2, 3 AO21, 2 INV, 2 NOR2, 1
NAND2, 1 OA21 and 1 OR2 (section 23.2). A change sits in one region of the
floorplan and reaches the three or four islands around it, so each island
holds about a third of such a change in each master, from masters that the
flow already uses. The islands' inputs are tied low, 13 to a tie cell, under
the fanout limit of 20. The mix of one island is listed below.

==============  =====  ===========  ===========================================
Master          Count  Area (um2)   Purpose
==============  =====  ===========  ===========================================
SDFHx1          2      0.729        new registers, already clocked and scanned
INVx1           2      0.087        inversions
NAND2x1         2      0.175        logic
NOR2x1          2      0.175        logic
AND2x2          2      0.175        logic of drive 2
OR2x2           1      0.087        logic of drive 2
AO21x1          1      0.087        a term into a next state
OA21x2          1      0.102        a term into a next state
BUFx2           1      0.073        repeater
BUFx4           1      0.102        repeater for long nets
TIELOx1         2      0.087        ties of the 26 spare inputs
==============  =====  ===========  ===========================================

The islands lie on a square grid of 25.2 um pitch, six by four over the core,
and where a grid point has no row (on a macro, its halo or a bank channel) it
is left out and an island is added at the standard-cell site farthest from
every island until each site lies within 25 um of one. The spare buffers lie
on a checkered grid of 7.0 um pitch, whose Manhattan reach equals the pitch,
each with its own tie cell, and buffers are added in the same way until each
site lies within 8 um of a spare buffer. The spare flops' clock pins join the
core clock when they are placed, their D pins are tied low, and the scan
stitch takes them into the chains like every other flop, so that a flop used
by a change is already scanned. The combinational spares drive nothing and
are ``dont_touch``, and each spare is named by its island or grid point and
its master (``spare_i07_NAND2x1_1``, ``spare_b042_BUFx2``).

The figures of the base's run (r017) are listed below.

============================================  ==============================
Figure                                        Value
============================================  ==============================
islands                                       19
spare cells                                   569 (38 flops, 209 gates,
                                              161 buffers, 123 of them on
                                              the grid, 161 ties)
spare area                                    50.08 um2, 1.32% of the
                                              standard-cell area
farthest standard cell from an island         23.1 um
farthest standard cell from a spare buffer    7.0 um
tie loads                                     1 to 13
scan chains                                   15 core chains of 253 to 258
                                              flops, one register chain of 76
============================================  ==============================

23.2 ECO 2, duplicate events off
--------------------------------

ECO 2 adds CONTROL[1], duplicate events off (section 11.3 and the interface
specification, section 7.2). The differences from release 1.1 are listed
below.

==================================  ==============================  ==================================  ===============================
Item                                Release 1.1                     Release 1.4                         Specified in
==================================  ==============================  ==================================  ===============================
CONTROL[1]                          reads 0, writes ignored         duplicate events off, RW, reset 0   the interface specification,
                                                                    with the core                       section 7.2
DUPLICATE_FRAME                     raised for every DROP           raised only while CONTROL[1] is 0   section 11.3
                                    DUPLICATE
ID                                  0x52450100                      0x52450101, [7:0] counts metal      the interface specification,
                                                                    revisions                           section 7.2
first header that a CONTROL write   not stated                      the header whose cycle 5 starts at  the interface specification,
affects                                                             or after the write's core edge      section 9.8
firmware rules                      read EVENTS_LOST after a flood  set CONTROL[1] by read, modify      *Recovery engine integration
                                                                    and write                           notes*, section 8
==================================  ==============================  ==================================  ===============================

The bit is a core register, so it resets with the core and keeps its value
through a register-domain reset. It is read in S5, on register outputs only.
The header lane registers its event push and event word at the end of S4,
and in S5 the push is taken back when CONTROL[1] is 1 and the registered event
type is DUPLICATE_FRAME, ahead of both the staging's acceptance and the lost
count. S4 holds release 1.1's worst path (``verdict_reason[2]``, 56.2 ps of
setup slack at SS aged), and gates there would miss setup with no repair
allowed in metal only. The read-back of CONTROL[1] joins the core read data,
and the ID's bit 0 the register-domain read data.

The change is written as a few new terms on existing nets. The next state of
each changed register is its release 1.1 next state combined with new logic
whose inputs are register outputs and existing nets, so that only that logic
is mapped to spare cells. The existing nets are those that already select
scanner_enable's next state (the CONTROL write, its complement and the core
reset) and a core read data bit's (the core read enable), and the two halves
of the address decode of CONTROL, each found by query from the register whose
next state it selects. The new logic is one flop and the 14 gates listed
below.

=================================  ==============================================  =====
Register                           New term                                        Gates
=================================  ==============================================  =====
CONTROL[1] (new, a spare flop)     loaded from the held write data's bit 1 by the  3
                                   CONTROL write, cleared by the core reset
event push into the staging        taken back when CONTROL[1] and the registered   5
                                   type is 6
core read data, bit 1              CONTROL[1] at a core read of address 0x10       3
register read data, bit 0          the ID's new bit 0, at a register-domain read   3
                                   of address 0x00
=================================  ==============================================  =====

The change is made on the base's final database with fill, in metal and vias
only. The new logic is mapped onto the spare masters alone, and each gate
takes the free spare of its master nearest to the loads of the register that
it feeds, the event push's gates to the push's loads, since that S5 path has
the least slack. A tap of a base net that lies farther than the buffer radius
from its gate goes through the spare buffer nearest to the net's driver, and
a long new net hops through spare buffers of at most 28 um each, 14 um from a
gate of the smallest drive. The loads of the replaced nets move to the new
outputs, the used spares leave their ties, which stay, and only the changed
nets are routed again.


24. Release 1.5, the portrait derivative
========================================

Release 1.5, ``recovery_engine_portrait``, is release 1.4's function on a
portrait outline, for a chip that places the engine in a column with the
receive buffer's header path to its north and the transmit frame builder and
firmware interface to its south. It is a new base and not a drop-in for
releases 1.0 to 1.4: its outline, pins, floorplan, power grid and clock tree
are its own, while its function, registers and port list are release 1.4's.
Releases 1.0 to 1.4 keep the outline and edges of sections 15 and 19.

24.1 Targets and ID
-------------------

The derivative departs on purpose from the outline of 1.5:1 east-west and
from the edges of sections 15 and 19.2. Its outline and pin edges are its own
requirements, stated here and in its locked limits, and the floorplan check
reads the aspect and the pin edges of each configuration from a table of its
own. Every other target is the specification's and unchanged, the aspect
tolerance of 1% and the utilization of 52% among them.

=====================  ====================================  ====================================
Target                 Releases 1.0 to 1.4                   Release 1.5
=====================  ====================================  ====================================
outline                1.5:1 east-west                       1.5:1 north-south
headers, commands      west edge                             north edge
verdicts, actions,     east edge                             south edge
events
register port, clocks  south edge                            west edge
and resets
scan and test          north edge                            east edge
die area               16,320 to 16,326 um2                  16,323 to 16,329 um2
=====================  ====================================  ====================================

Two bases of one function must be told apart, because a metal fix on either
raises only the low byte of the ID. The derivative's ID read 0x52450200 in
release 1.5 and reads 0x52450202 in release 1.5.2 (section 26): bits 15 to 8
tell the portrait derivative (02) from the landscape engine (01), and bits 7
to 0 count the revisions of its own base. This is the
derivative's only change of function. It is made as an RTL patch of the ID
constant applied after ECO 2's to a copy, and the bench patch applied after
ECO 2's sets the same value in the model, the release probe of test=reg_reset
and the copies of case 8 and of ECO 2's first case.

The derivative's RTL is synthesized afresh at 850 MHz with release 1.1's flow
settings, laid out by the same stage scripts under the flow variable
``variant`` set to ``portrait``, and carries spare islands and the spare
buffer grid of section 23.1, placed by the same script with the same radii,
mix and tie limit. Its port list is held to release 1.4's final netlist by the
``[frozen]`` table of its sign-off.

24.2 Outline
------------

The core keeps release 1.0's area, which 52% utilization of the same cells
gave (section 19.1), turned to 1.5:1 north-south and snapped to sites and
rows.

=========================================================  =====================
Item                                                       Value
=========================================================  =====================
release 1.0's core at 52% utilization                      15,216 um2
width, (15,216 / 1.5) ^ 0.5 = 100.72 um, in sites of       1,864 sites,
0.054 um                                                   100.656 um
height, 1.5 x 100.656 = 150.98 um, in rows of 0.270 um     560 rows, 151.200 um
core                                                       15,219 um2,
                                                           aspect 1.502
die, with release 1.0's margins of 2.16 um                 104.976 x 155.520 um,
                                                           16,325.9 um2
=========================================================  =====================

24.3 Floorplan
--------------

The floorplan follows the data flow from north to south, as listed below.
Macro rows stand on the grid of 2.16 um on which rows and M4 tracks meet, and
each macro's x is set on the site grid so that an M5 track lies just inside
its pins.

==============  ==================================================================================
Region          Contents
==============  ==================================================================================
north strip     header and command pins and input registers, 11.8 um from the core's top to the
                bank field, halo included; the intake's decode runs down the north end of the
                centre band
bank field      four bank pairs as in section 15, each a state macro (MY, pins east) facing its
                bitmap macro (R0, pins west) across a channel of 18.1 um, in two columns: banks 0
                and 1 on the west edge, 2 and 3 on the east edge, bank 0 and 2 above 1 and 3. The
                two pairs of a column are parted by a slot of 20.4 um at the same height in both
                columns, and each channel opens into its column's slot
cross           the centre band of 30.4 um between the columns (26.4 um of rows) and the two
                slots, holding the S3 merge, the S4 loops of both lanes and the qualifier table,
                with the clock tree's first branch near its centre at (52.4, 97.8) um
south region    51.8 um below the bank field. The action queue (R0, pins west) in the south-east
                corner below the east column, the event queue (R0, pins west) west of it across a
                channel of 18 um that leaves the action queue's pins their way out, the action
                builder and verdict output west of the queues, and the register port logic and
                crossings in the south-west corner below the west column, beside the ``reg_`` pins
==============  ==================================================================================

The farthest bank pin lies 85.4 um from the cross's centre, against 86.6 um
from the centre of release 1.0's band, so the one-cycle loop and the macro
read paths see the same wire lengths. Placement keep-outs cover the macro
halos and the mouth of each bank channel on the side of its slot. The bank
channels of 18.15 um on the track grid hold no rows (section 15) and carry the
macro pin nets to the slots, and every buffer of those nets stands outside
them. The channel between
the queues is 18.42 um, which keeps rows of 14 um after the halos with taps
(125 rows in the final layout). The action queue's data and address pins lie in the
lower 40 um of its west edge, so an event queue beside it across the halos
alone would have closed them in.

24.4 Pins by edge
-----------------

Each edge holds its pins on two layers in turn, on every second track or
wider (0.096 um on M4 and M5, 0.128 um on M6 and M7), spread evenly over
the spans that no macro stands behind, with each bus in bit order along its
edge. The pins per edge are listed below with the span over which they are
spread and the share of that span's slots that they use.

=====  =========================================  ====  =======================  ======  ==========
Edge   Interfaces, in order                       Pins  Span                     Layers  Slots used
=====  =========================================  ====  =======================  ======  ==========
north  headers, commands, west to east            230   99.7 um                  M5, M7  12.7%
south  verdicts, events, actions, west to east    344   52.5 um, west of the     M5, M7  36.0%
                                                        event queue (38.1 um)
                                                        and between the queues
                                                        (14.4 um)
west   register port, then rst_n, south to north  78    49.3 um beside the       M4, M6  8.7%
                                                        register corner
west   clk                                        1     at the west slot, M6     M6
east   scan and test, south to north              34    16.4 um, the east slot   M4, M6  11.4%
=====  =========================================  ====  =======================  ======  ==========

The east edge has about 37 um free of macros (the north strip, the east slot
and the strip between the action queue and the east column), of which the
slot serves the scan chains, cut by height (section 24.6). The action pins
lie closest to the action queue and its prefetch register, the event pins
next to them and the verdict pins furthest west, on the way from the cross.

24.5 Power grid
---------------

The grid keeps the layers and pitches of section 17: M1 and M2 rails, M5
straps of 0.12 um every 2.7 um that also reach the macros' M4 rails, M6 and
M7 for the via stacks alone, M8 straps of 0.8 um every 5 um and M9 pairs of
1.6 um under each bump column. The bump sites are 40 um apart for each rail,
VSS half a pitch from VDD both ways. Release 1.0's die places VDD's column a
quarter pitch west of the centre, which sets the columns of both rails evenly
about it. The derivative's die, 105 um wide, holds five columns at the half
pitch of 20 um, and it places VDD's at the centre, so that VDD takes the
centre and both edges and every macro lies within about 15 um of a VDD
column and 30 um of a VSS column. The sites are listed below.

=====  =====================  ==================================  =====
Rail   Columns (x, um)        Rows (y, um)                        Sites
=====  =====================  ==================================  =====
VDD    12.5, 52.5, 92.5       27.8, 67.8, 107.8, 147.8            12
VSS    32.5, 72.5             7.8, 47.8, 87.8, 127.8              8
=====  =====================  ==================================  =====

Release 1.0's die holds 12 sites of each rail. The derivative's columns are
fewer and its macros reach the edges, so the static drop was expected near
0.9% of the supply against release 1.0's 0.62%, under the limit of 2% per
rail. With release 1.0's placement of the columns (VDD at 42.5 and 82.5 um)
the west bank column's state macros lay 32 to 40 um from VDD and read 1.57%
(run r020).

24.6 Clock and scan
-------------------

``clk`` enters on M6 at the west slot. The tree's root buffer stands at the
pin, as in release 1.0, and its trunk runs on M6 through the slot to the
tree's first branch, which the tree builder places near the cross's centre;
the trunks run on M6 and M7 only, as in section 16.1. The farthest sink lies
about 146 um from the cross's centre (128 um from the centre of release 1.0's
band), within the insertion delay of 350 ps.

The scan ports are on the east edge, so each clock domain is cut into strips
by height, and a chain runs west along the south half of its strip and back
east along the north half, and its two ends are wired to its ports in the
east slot.


25. Release 1.6, the 128-frame window derivative
================================================

Release 1.6, ``recovery_engine_w128``, is release 1.4's function with the
window ``SEQ_WINDOW`` at 128, the top of the range of section 6. Storage
arrays move large transfers as sequences of up to 128 frames (256 KB in 2 KB
frames). At the window of 64, every frame beyond the 64th of such a sequence
is counted only, so one lost or reordered frame in its second half holds the
rest of the sequence. It is a new base and not a drop-in for releases 1.0 to
1.5: its port list, pin edges, registers and every other function are release
1.4's, while its outline, pin places, floorplan, power grid and clock tree are
its own. The rule of section 6 does not change, and its W is 128.

25.1 Function and ID
--------------------

The RTL is release 1.4's with an RTL patch applied after ECO 2's to a copy.
``SEQ_WINDOW_LOG2`` is 7. The bitmap read and write data of each bank are
``SEQ_WINDOW`` bits wide, and the state word keeps its 64 bits. A frame at
offset 128 or above of a sequence that is not count-only falls back to
count-only tracking and raises WINDOW_FALLBACK, delivered IN_ORDER only if its
offset is exactly 128 and all 128 bits are set. The one-cycle loop stays one
cycle and the verdict latency stays 8 cycles.

The ID read 0x52450300 in release 1.6 and reads 0x52450302 in release 1.6.2
(section 26). Bits 15 to 8 tell this derivative (03) from the landscape
engine (01) and the portrait derivative (02), and bits 7 to 0 count the
revisions of its own base. The bench patch, written from this
section and section 6 by another author than the RTL patch, sets the window
and the bitmap width of the model, the ID in the model and in the release
probe of test=reg_reset, and every expectation of the bench that depends on
the window. The derivative's bench reads its cases from
``tests/cases/w128/``, which holds every case that it reads, the release's
and ECO 2's, with the window and ID values set.

25.2 Macros
-----------

Each bank holds one state macro and two bitmap macros, fourteen macros in
all, each of a master that the releases already use.

=============================  ==================================  ====================  =====  ==================
Use                            Instances                           Macro                 Count  Wrapper
=============================  ==================================  ====================  =====  ==================
sequence state, banks 0 to 3   ``u_state_bank[0..3]``              fakeregfile_128x64    4      ``sram_state``
bitmap bits 63 to 0            ``u_bitmap_bank[0..3].g_part[0]``   fakeregfile_128x64    4      ``sram_bitmap``
bitmap bits 127 to 64          ``u_bitmap_bank[0..3].g_part[1]``   fakeregfile_128x64    4      ``sram_bitmap``
event queue                    ``u_event_queue``                   fakeregfile_128x64    1      ``sram_event_queue``
action queue                   ``u_action_queue``                  fakeram7_64x256       1      ``sram_action_queue``
=============================  ==================================  ====================  =====  ==================

``sram_bitmap`` holds ``SEQ_WINDOW / 64`` macros that share the bank's read
and write addresses and enables. Each macro has its own read and write clock
gates, so that a clock pin toggles only on its port's access. The macros take
5,207.7 um2 (13 x 8.36 x 33.60 + 33.25 x 46.80 um), and their assumed power
is 23.8 mW (13 x 1.6 + 3.0 mW).

25.3 Window logic in S4
-----------------------

For back-to-back headers of one exchange the S4 input is the previous S4
result, so nothing computed in S3 reaches the window logic on the loop. At
128 bits each of its functions would gain a logic level. The S4 window logic
therefore works in two halves of 64 bits in parallel on the loop's input, and
the loop grows by one 2:1 choice, steered by offset bit 6 and the low half's
all-ones flag:

* frame seen is the addressed bit of the half that offset bit 6 selects;
* all ones is the AND of the halves' all-ones flags;
* the offset is the lowest zero bit if it addresses the low half and equals
  the low half's lowest zero, or addresses the high half, the low half is all
  ones and it equals the high half's lowest zero;
* each half sets its own bit of the offset, and the gap is the OR of the
  halves' gaps, each with its mask of the bits below the new span (below the
  old span or below the offset).

The split is proved equal to the plain 128-bit logic over the whole tracker,
with every register cut free, by ``make w128-window-proof``, which CI runs.
The plain form is kept as a patch back from the split one
(``w128/window_reference.patch``). Each form of the tracker is synthesized
with every register kept by name, and the equivalence tool proves the plain
form and the split form each equal to the split netlist, register by
register (run r026). Two faults planted in the steering, the low half's
all-ones flag inverted in the high half's lowest-zero test and frame seen
read from the other half, each end in a counterexample in the proof's
self-test. Synthesis of the tracker alone estimates that the plain form
misses the 1,176 ps clock by 387 ps and that the split form meets it with
18 ps to spare. The budget of both the loop and the S4 verdict
is that of section 19.4, 1,141 ps of register overhead and logic at SS aged,
and both are judged on the placed design in the flow's class report beside
release 1.4's.

=============================================  ===========  ===========
Worst setup slack at placement, SS aged        Release 1.4  Release 1.6
=============================================  ===========  ===========
header-lane loop (``h5_`` to ``h5_``)          155.5 ps     161.3 ps
S4 verdict (to ``verdict_code``, ``_reason``)  33.9 ps      85.9 ps
whole block                                    33.9 ps      33.1 ps
=============================================  ===========  ===========

25.4 Size
---------

Synthesis gives 16,657 cells, against the plan's estimate of about 17,500
and release 1.4's 15,271, and 4,098 registers against 3,904. The exchange
tracker takes the growth (7,778 cells against 6,332 in release 1.5's
synthesis of release 1.4's RTL, counted by ``make w128-units``): the wider S3
merge and forwarding, the three 128-bit bitmap registers of the header lane
and the window logic of two halves. The locked ceiling of 35,000 cells
stands.

25.5 Outline
------------

The core follows the rule of section 19.1, 52% utilization of cells, taps and
macros at 1.5:1 east-west with release 1.0's margins of 2.16 um, and it is
sized from the derivative's synthesis and routed trial (run r023). The
height moves in steps of eight rows (2.16 um), on which rows, M4 tracks and
the macro rows meet, and the step nearest 52% is taken.

=========================================================  =====================
Item                                                       Value
=========================================================  =====================
synthesized cells with scan flops (trial)                  2,761.4 um2
routed standard cells, taps and spares (trial)             4,186 um2
growth from synthesis to routing                           1.52
fourteen macros                                            5,207.7 um2
core at 52% utilization, (4,186 + 5,207.7) / 0.52          18,065 um2
height, (18,065 / 1.5) ^ 0.5 = 109.7 um, in steps of       405 rows, 109.350 um
eight rows of 0.270 um
width, 1.5 x 109.350 = 164.03 um, in sites of 0.054 um     3,038 sites,
                                                           164.052 um
core                                                       17,939.1 um2,
                                                           aspect 1.5002
die, with margins of 2.16 um                               168.372 x 113.670 um,
                                                           19,138.8 um2
=========================================================  =====================

The next steps, 397 and 413 rows, would give about 54.5% and 50.4%. The
frozen RTL's first full pass fills the core to 52.6% (run r024).

25.6 Floorplan
--------------

The floorplan keeps release 1.0's flow from west to east with two macro rows,
banks 0 and 1 flush with the north edge and banks 2 and 3 with the south
edge. Macro rows stand on the grid of 2.16 um on which rows and M4 tracks
meet, and each macro's x is set on the site grid so that an M5 track lies
just inside its pins. The regions are listed below.

==============  ==================================================================================
Region          Contents
==============  ==================================================================================
macro rows      six bank macros a row, each facing another across one of three channels of 18.4
                um, the two bitmap macros of a bank back to back 4.0 um apart (their halos):
                state 0 (MY) | bitmap 0 low (R0), bitmap 0 high (MY) | bitmap 1 high (R0),
                bitmap 1 low (MY) | state 1 (R0), and the same for banks 2 and 3. A row is 114.1
                um long from the core's west edge, and every channel opens into the centre band
centre band     42.0 um between the rows, holding intake and decode at its west end beside the
                header and command pins, the S3 merge, the S4 loops of both lanes, the qualifier
                table, the register port logic and crossings at the west end above the south row
                (placement puts most of the register domain's 76 flops in the south row's west
                channel, behind the ``reg_`` pins), and the action builder and verdict output at
                the east end
north-east      41.3 um between the north row and the event queue (R0, pins west), which stands
                flush with the north and east edges
south-east      the action queue (R0, pins west) flush with the south and east edges, 16.3 um
                east of the south row
==============  ==================================================================================

The row cut keeps a row beside a macro only where 14 um remain between its
end caps after the halos of 2 um. Release 1.0's channels of 18.0 um (18.15 um
once on the track grid) therefore hold no rows at all, and neither do those of
releases 1.1 to 1.5. The derivative's channels of 18.4 um keep their rows,
with taps, so that the root buffer of ``clk`` can stand at a channel's mouth
and repair cells can stand beside the macro pins. The part of each channel
row that a mouth keep-out covers (6 um deep) is dropped with its end caps, and
a band tap that the tap pattern puts under a keep-out moves along its row to
the keep-out's nearer side, by at most half its width.

The action queue's 512 data pins and 8 control pins lie on its west edge
below the top of the south row, so each of its nets climbs the gap between the
row and the queue on a vertical track. The gap must hold them on M3, M5 and
M7 less the global router's reserve, which the floorplan script computes and
checks.

=============================================================  ============
Item                                                           Value
=============================================================  ============
nets at the action queue's pins                                520
vertical tracks per um: M3 (0.75 / 0.036), M5 and M7 (0.90 /   53.6
0.048 and 0.90 / 0.064)
gap needed, 520 / 53.6, and at least release 1.0's 8.4 um      9.7 um
gap between the south row and the queue                        16.3 um
south row, 114.1 + 16.3 + 33.25 um                             163.7 um of
                                                               164.05 um
=============================================================  ============

25.7 Pins by edge
-----------------

Each interface keeps the edge of section 15. Each edge holds its pins on two
layers in turn, on release 1.0's layers, spread evenly over their span, with
each bus in bit order along its edge. The pins per edge are listed below with
the span over which they are spread and the share of that span's slots
(every second track: 0.096 um on M4 and M5, 0.128 um on M6 and M7) that they
use.

=====  ===========================================  ====  ======================  ======  ==========
Edge   Interfaces, in order                         Pins  Span                    Layers  Slots used
=====  ===========================================  ====  ======================  ======  ==========
west   headers, commands, south to north            230   38.0 um beside the      M4, M6  33.2%
                                                          centre band
east   action data, action handshakes, verdicts,    344   108.3 um, the whole     M4, M6  17.4%
       event handshakes, event data, south to             edge, behind both
       north                                              queues
south  register port, then ``rst_n``, west to east  78    14.6 um, the south      M5, M7  29.3%
                                                          mouth of the west
                                                          channel
south  ``clk``                                      1     the south mouth of the  M7
                                                          middle channel
north  scan and test, each chain's two ports        34    163.1 um, the whole     M5, M7  1.1%
       together, west to east                             edge
=====  ===========================================  ====  ======================  ======  ==========

Only the centre band is free of macros on the west edge, so the header and
command pins take a third of its slots, against 12% on release 1.0's west
edge. The east edge's free span between the queues is about 25 um, which
would give 344 pins 76% of its slots. The data buses therefore stand behind
the queues and are routed above their M1 to M4 obstruction, as release 1.0's
action pins are, and the handshakes and verdicts take the middle of the edge,
nearest the action builder and the verdict output. With ``action_ready``
behind the action queue, its path lost 47 ps at the first placement (run
r023).

25.8 Power grid
---------------

The grid keeps the layers and pitches of section 17: M1 and M2 rails, M5
straps of 0.12 um every 2.7 um that also reach the macros' M4 rails, M6 and
M7 for the via stacks alone, M8 straps of 0.8 um every 5 um and M9 pairs of
1.6 um under each bump column. The bump sites are 40 um apart for each rail,
VSS half a pitch from VDD both ways. The die, 168.4 um wide, holds eight
columns 20 um apart with their straps inside the core, and they stand centred
on it, VSS's westmost at 14.2 um and VDD's eastmost at 154.2 um. The macros at
both edges then lie within about 10 um of one rail and 28 um of the other.
Release 1.0's rule, VDD's column a quarter pitch west of the centre, would
leave the event queue up to 32 um from VSS. Columns set from the east edge
over the queues left the west state macros up to 37 um from VDD, and their
drop read 1.90% (run r024). The sites are listed below.

=====  ==========================  ========================  =====
Rail   Columns (x, um)             Rows (y, um)              Sites
=====  ==========================  ========================  =====
VDD    34.2, 74.2, 114.2, 154.2    6.8, 46.8, 86.8           12
VSS    14.2, 54.2, 94.2, 134.2     26.8, 66.8, 106.8         12
=====  ==========================  ========================  =====

25.9 Clock and scan
-------------------

``clk`` enters on M7 at the south mouth of the south row's middle channel,
and ``reg_clk`` among the register port's pins at the mouth of the west
channel. The tree builder places each root buffer in the centre band, which
left 52 ps of slew on the wire up the channel (run r023, limit 45 ps), so the
flow moves each root buffer beside its pin after the tree is built, and the
root drives the channel wire to the tree's first branch in the band. The
trunks run on M6 and M7 only, within the insertion delay of 350 ps.

The scan ports are on the north edge, each chain's two ports side by side in
chain order from west to east, and the chains are cut into strips by x as in
release 1.0.

25.10 RTL freeze
----------------

The first full pass, from synthesis to GDS and a whole sign-off (run r024),
called for no change of the RTL: placed timing met setup at SS aged with 33
ps, the routed layout with 63.2 ps (run r025), and the loop and the S4
verdict kept more than release 1.4's. It changed the bump columns (run r024)
and gave a port back its buffer (run r025). The derivative's RTL is therefore frozen at commit
b97a8da, its RTL patch, and with it the outline: a core of 164.052 x 109.350
um (3,038 sites by 405 rows) in a die of 168.372 x 113.670 um (19,138.8 um2).
A later change to the RTL or its tests is a patch applied after the frozen
ones, as the mend of section 26 is. The die area has joined the derivative's
locked limits as a goal on ``die_area_um2``, held within 19,136 to 19,142 um2.


26. Releases 1.4.2, 1.5.2 and 1.6.2, the event staging mended
=============================================================

Releases 1.0 to 1.6 refuse a header-lane event while four staging entries are
claimed, also in a cycle in which one of them drains. A cycle that begins with
two reservations and no event can take a second-lane push, a header-lane push
and a new reservation, and end with four entries claimed. The header-lane
event of the next cycle is then lost and counted in EVENTS_LOST while the
event queue is empty. Qualifier entries that expire in one tick, scans that
raise events and duplicates in back-to-back pairs meet in this way with
``event_ready`` high in every cycle. A lost BA_ACC_RECEIVED leaves firmware
unable to close the aborted exchange until a link recovery.

A header-lane event now also takes the entry that drains in its cycle (section
11.2). The second lane reserves while at most two entries are claimed, as
before, so at most four are claimed and every reservation has an entry. The
qualifier expiry and the scanner wait by release 1.4's rule, and so longer than
in release 1.4 only where release 1.4 would have lost an event. The verdict
latency, the header rate, the one-cycle loop and the command wait bound do not
change. The releases that carry the mend are listed below.

=======  ==============================  ==========  ===============================
Release  Base                            ID          Change
=======  ==============================  ==========  ===============================
1.4.2    release 1.4's spare-cell base   0x52450103  ECO 4, metal and vias only
1.5.2    portrait derivative             0x52450202  laid out again from synthesis
1.6.2    128-frame window derivative     0x52450302  laid out again from synthesis
=======  ==============================  ==========  ===============================

Releases 1.0, 1.1, 1.2.1, 1.3, 1.4, 1.5 and 1.6 carry the fault and are no
longer offered as signed off. Their RTL, patches and layouts stay as they
were, so that ``make signoff`` still rebuilds them. Releases 1.4.1, 1.5.1 and
1.6.1 kept every event by letting the second lane reserve only while at most
one entry was claimed, which frees expired entries later than section 10.1
states, and are withdrawn.

26.1 ECO 4 on release 1.4
-------------------------

ECO 4 follows ECO 2 on the same base, on ECO 2's final database with fill, in
metal and vias only. Its RTL patch adds the draining entry to the header-lane
acceptance, and a second patch raises the ID to 0x52450103. In the base's
netlist the acceptance is one AND4 of the header push and three terms that
together hold "fewer than four entries claimed", and the staging drain's
complement is the output of the one gate that reads all three staging-count
flops. Three spares of the island nearest the AND4 (an AND2, an inverter and
an AO21, ``eco/eco4/new_logic.sv``) form the three terms ORed with the drain,
and that output takes the place of the three terms on the AND4, so the path of
the header push through the AND4 is unchanged. ECO 2 set the ID's bit 0 with
one AO21, the next state of bit 0 ORed with that of bit 8 at a register-domain
read, which is a read of the ID. A second AO21 does the same for bit 1. The
configuration ``recovery_engine_eco4`` holds ECO 2's limits and a ``[frozen]``
table against the base's final DEF, so no cell of the base is added, moved,
resized or removed.

26.2 Releases 1.5.2 and 1.6.2
-----------------------------

Each derivative applies the mend's RTL patch after its own, with its ID
raised in the low byte, and is laid out again by the same stage scripts on its
frozen outline, pins and floorplan. Its base layers change, so its views are
new. Only release 1.4's base has a configuration for a metal-only change, so
the derivatives are built again under their own configurations, which keep
their locked limits and ``[frozen]`` port lists.
