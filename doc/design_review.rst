.. ======================================================================
.. design_review.rst  Faults found in the plan and their fixes
.. ======================================================================

===============================
Recovery engine design review
===============================

1. Results
==========

The plan was reviewed before design work by working concrete cases through
it, recomputing its budgets and reporting only faults that could be shown with
a failing case. Those findings are R1 to R12. A second set of cases, S1 to S6,
was later worked through the corrected plan. Every fault was fixed in the plan
before the RTL was written, and each fix is a rule of the specification. M1 to
M4 are the counterexamples that the protocol models found with one of those
rules removed, each turned into a directed case of the testbench.

The results are listed below, with the testbench run, model or flow check that
covers each case.

+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| No.  | Failing case                                 | Severity | Fix                                      | Covered by                     |
+======+==============================================+==========+==========================================+================================+
| R1   | A scan reads an exchange in bank 0 one cycle | serious  | Ops of different lanes on one exchange   | make model (pipeline model),   |
|      | before a header of that exchange. The        |          | are kept at least two cycles apart, and  | bench run test=lanes           |
|      | header's S4 sees neither the scan's result   |          | the S3 merge forwards between them.      |                                |
|      | nor the written word, so it is delivered     |          |                                          |                                |
|      | after the abort and its write erases the     |          |                                          |                                |
|      | abort. The mirror case erases a SEQ_CNT      |          |                                          |                                |
|      | update.                                      |          |                                          |                                |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| R2   | A register in a bank channel moves the read  | serious  | No pipeline register between the S2      | make model (pipeline model),   |
|      | to S3 or the write to S6. A header four      |          | address logic or the S4 result registers | bench run test=lanes           |
|      | cycles after another of its exchange then    |          | and the macro pins. The channels hold    |                                |
|      | reads on the edge of that write, gets the    |          | repeaters and hold buffers only.         |                                |
|      | old word, reports a false gap and clears a   |          |                                          |                                |
|      | bitmap bit.                                  |          |                                          |                                |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| R3   | The LS_ACC to an RRQ or REC carries the ELS  | serious  | Each qualifier entry owns one reserved   | make model (message model),    |
|      | exchange's OX_ID, not the aborted one, so it |          | ELS exchange ID from ELS_ID_BASE, and    | bench run test=recovery        |
|      | matches no qualifier entry. Entries then     |          | replies are matched by that ID.          |                                |
|      | live until R_A_TOV, and more than 32 aborts  |          |                                          |                                |
|      | in 10 s overflow the table.                  |          |                                          |                                |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| R4   | The header lane asks for a REC in the cycle  | serious  | Only the second lane pushes actions, and | bench run test=queues          |
|      | in which the scanner asks for an ABTS. The   |          | the header lane records the due action.  |                                |
|      | single-port action queue takes one, neither  |          | Events pass a four-entry staging FIFO    |                                |
|      | source can wait, and one request is lost.    |          | that takes two per cycle.                |                                |
|      | The event queue fails in the same way.       |          |                                          |                                |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| R5   | After power-up the scanner reads unknown     | serious  | A 128-cycle sweep clears the state banks | bench run test=core_reset,     |
|      | state words and issues ABTS for exchanges    |          | after each core reset, with cmd_ready    | four-state reset check (make   |
|      | that were never opened. A core reset alone   |          | low, the scanner off and headers judged  | check-reset-x)                 |
|      | leaves 512 state words against a restarted   |          | as not open.                             |                                |
|      | tick.                                        |          |                                          |                                |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| R6   | A register write with rst_n low is           | serious  | Core addresses are not acknowledged      | bench run test=core_reset,     |
|      | acknowledged while the logic behind it is in |          | while the core is in reset or sweeping.  | bench run test=reg_reset       |
|      | reset.                                       |          | Register-domain addresses are answered,  |                                |
|      |                                              |          | and STATUS[0] shows the core reset.      |                                |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| R7   | Rounded down at a tick of 2^20 cycles,       | minor    | Timeout counts round up, expiry needs a  | bench run test=timeouts        |
|      | E_D_TOV of 2 s becomes 1621 ticks and can    |          | tick difference above the limit, and the |                                |
|      | expire at 1.9977 s, dropping a frame that    |          | expiry window is stated.                 |                                |
|      | arrived within E_D_TOV.                      |          |                                          |                                |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| R8   | Bank channels of 14 um leave rows of 10 um   | serious  | Bank channels are at least 18 um wide    | signoff --early (CI),          |
|      | after the halos, too narrow for well taps,   |          | (18.15 um on the track grid). They hold  | floorplan check (CI), run r026 |
|      | so 496 rows hold cells more than 30 um from  |          | no rows at all in releases 1.0 to 1.5,   | (rows and cells in each        |
|      | a tap.                                       |          | since the row cut needs 14 um between    | channel counted)               |
|      |                                              |          | end caps after the halos, so no cell is  |                                |
|      |                                              |          | left without a tap. They carry only the  |                                |
|      |                                              |          | macro pin nets, whose buffers stand      |                                |
|      |                                              |          | outside them. The window derivative's    |                                |
|      |                                              |          | channels of 18.4 um keep rows with taps. |                                |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| R9   | The qualifier table (12,000 cells) and both  | serious  | The qualifier table was to sit in the    | run r002 (density and layout   |
|      | lanes' merge and loops share a centre band   |          | west third. At 15,458 cells the band has | picture), floorplan check (CI) |
|      | of about 3,100 um2 of free area, at 68 to    |          | room for it beside both lanes, and       |                                |
|      | 80% utilization while the thirds sit near    |          | region guides that held it west cost up  |                                |
|      | 20%.                                         |          | to 90 ps and overflowed routing, so it   |                                |
|      |                                              |          | stays in the band with the outline sized |                                |
|      |                                              |          | for 52%.                                 |                                |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| R10  | Each macro clock pin draws 1.345 pJ per      | serious  | Each macro clock is gated by its port's  | full sign-off: power and ir    |
|      | edge, 2.3 mW at 850 MHz. With the assumed    |          | access, and the bump array is derived    |                                |
|      | macro power added, ungated macros give about |          | from the power figure of sign-off.       |                                |
|      | 61 mW and a static drop near 3%.             |          |                                          |                                |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| R11  | With clk between the south macros the first  | minor    | A placeable slot of about 20 um in the   | full sign-off: electrical (45  |
|      | clock buffer is 35.6 um away, and a BUFx2    |          | middle of each macro row, with clk and   | ps clock transition in the     |
|      | driver into 7.5 fF gives 47.8 ps at SS, over |          | the first clock buffer in the south      | SDC), run r002 (33.3 ps at SS) |
|      | the 45 ps clock slew limit.                  |          | slot.                                    |                                |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| R12  | The typical-only macros got the              | minor    | Macros take 0.90 early, 1.10 late fresh  | signoff --early (CI)           |
|      | standard-cell derates (0.95 early, 1.1235    |          | and 1.177 late aged.                     |                                |
|      | late) instead of 10%, so the constraint      |          |                                          |                                |
|      | check fails on all ten macros.               |          |                                          |                                |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| S1   | A header every second cycle into one bank    | serious  | The header lane's bank is excluded only  | bench run test=lanes,          |
|      | excluded that bank from the second lane in   |          | in its S2 cycle, and the cycles before   | make model (pipeline model)    |
|      | every cycle, so a command for it waited as   |          | and after exclude only the same          |                                |
|      | long as the stream lasted.                   |          | exchange. A command waits at most the    |                                |
|      |                                              |          | burst of headers into its bank plus      |                                |
|      |                                              |          | three cycles.                            |                                |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| S2   | An abort committed with all 32 qualifier     | serious  | An abort is committed only in the second | bench run test=abort_race      |
|      | entries in use had no entry to match its     |          | lane with a free entry. Otherwise it     |                                |
|      | late frames, so they were delivered.         |          | stays due in the state word and the      |                                |
|      |                                              |          | exchange is not committed.               |                                |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| S3   | With the synchronizer asserting              | serious  | reset_sync asserts and releases          | bench run test=core_reset,     |
|      | asynchronously, rst_n falling reached the    |          | synchronously, and every flop behind it  | bench run test=reg_reset       |
|      | synchronously reset flops at different       |          | is reset from its output.                |                                |
|      | edges. For one cycle some flops were in      |          |                                          |                                |
|      | reset and others not, so valid bits and      |          |                                          |                                |
|      | queue pointers disagreed.                    |          |                                          |                                |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| S4   | With the transmit side stalled, an ABORT     | serious  | Commands never push. ABORT only marks    | bench run test=queues          |
|      | waited for an action slot and held cmd_ready |          | the abort due, and the scanner pushes    |                                |
|      | low, so firmware could neither open nor      |          | the ABTS when a slot is free.            |                                |
|      | close exchanges. With the event queue full,  |          |                                          |                                |
|      | a reader waiting on a command deadlocked.    |          |                                          |                                |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| S5   | The second lane held off only above          | serious  | A second-lane op reserves its staging    | bench run test=queues          |
|      | half-full staging. Up to three of its ops    |          | entry at issue, and header-lane events   |                                |
|      | were in flight while header-lane events      |          | use only entries that are not reserved.  |                                |
|      | filled the staging, and a second-lane event  |          |                                          |                                |
|      | such as ABORT_COMMITTED was lost.            |          |                                          |                                |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| S6   | An entry freed when the first reply arrived  | serious  | An entry and its reserved ID are held    | bench run test=recovery,       |
|      | was reused by a new abort, and a late reply  |          | until R_A_TOV after the last             | make model (message model)     |
|      | to an earlier transmission on the same       |          | transmission, which bounds the life of   |                                |
|      | reserved ID advanced the new recovery.       |          | any reply to it.                         |                                |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| M1   | Without the issue rule, an ABORT in S2 three | serious  | None needed. The bank rule holds the     | make model                     |
|      | cycles after a header of its exchange reads  |          | ABORT to cycle 4, so the two ops are two | (pipeline_adjacent), bench run |
|      | the word before that header's write of       |          | cycles apart and the S3 merge forwards   | test=directed, case 11         |
|      | SEQ_CNT n and writes it back, so n taken     |          | between them.                            |                                |
|      | again in cycle 8 is delivered (pipeline      |          |                                          |                                |
|      | model).                                      |          |                                          |                                |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| M2   | Without the issue rule, an ABORT in S2 one   | serious  | None needed, as for M1.                  | make model                     |
|      | cycle after a header of its exchange has its |          |                                          | (pipeline_adjacent), bench run |
|      | ABORT_DUE erased by that header's write, so  |          |                                          | test=directed, case 12         |
|      | no ABTS follows (pipeline model).            |          |                                          |                                |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| M3   | With a register before the write pins,       | serious  | None needed. The fix of R2 keeps every   | make model                     |
|      | SEQ_CNT n + 1 taken four cycles after n      |          | register out of the bank channels.       | (pipeline_write_s6), bench run |
|      | reads on the edge of the write of n, is held |          |                                          | test=directed, case 13         |
|      | and clears n, so n taken again in cycle 10   |          |                                          |                                |
|      | is delivered (pipeline model).               |          |                                          |                                |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| M4   | With R_A_TOV counted per frame, an entry     | serious  | R_A_TOV covers a request and its reply,  | make model                     |
|      | expires one R_A_TOV after its ABTS while the |          | counted from the push, and the frame     | (messages_frame_bound), bench  |
|      | BA_ACC, sent late in that time, is still in  |          | builder takes actions well within it.    | run test=directed, case 14     |
|      | the fabric, so a new abort can take the      |          |                                          |                                |
|      | entry and its reserved ID (message model).   |          |                                          |                                |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+

A fault is serious when it loses or corrupts frames, state or requests, or
puts a sign-off limit out of reach. It is minor when it misses a limit or a
check by a small margin.

2. ECO 1
========

ECO 1 (release 1.1) changes the architecture in one place: a BA_RJT that
matches a qualifier entry in ABTS_SENT is delivered with an event, where
release 1.0 dropped it. The change and its ECO plan were reviewed in the same
way before the patches and the ECO script were written. Those findings are E1
to E4, and M5 is the counterexample that the release 1.1 message model found
with one firmware rule removed. They are listed below with what covers each.
The runs and checks named are those of ``signoff/recovery_engine_eco1.toml``
and of the patched bench (test ba_rjt, which test=recovery also runs).

+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| No.  | Failing case                                 | Severity | Fix                                      | Covered by                     |
+======+==============================================+==========+==========================================+================================+
| E1   | The released database is filled, so every    | serious  | The ECO starts from the release's routed | frozen check of the ECO's      |
|      | free site holds a filler. New cells find no  |          | database before fill, names it as the    | sign-off (placement, no cell   |
|      | legal site while every old cell is locked,   |          | start of its frozen check, and fills     | moved or removed), run r009    |
|      | and removing fillers fails the frozen check  |          | again after routing.                     |                                |
|      | of placement.                                |          |                                          |                                |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| E2   | QEXPIRE frees entry e at the end of cycle    | serious  | The event is raised on the S3 match, as  | bench test ba_rjt, case 11,    |
|      | q+2, a BA_RJT of exchange X matched e in its |          | for BA_ACC. The interface specification  | which checks that the cycles   |
|      | S3 in q+2, and a SCAN commits exchange Y     |          | and the firmware rules say that reply    | line up and both events'       |
|      | into e in q+3. BA_RJT_RECEIVED(e, X) and     |          | events are matched by port and local ID, | fields                         |
|      | ABORT_COMMITTED(e, Y) leave in q+3 in either |          | not by entry number.                     |                                |
|      | order. BA_ACC_RECEIVED has the same case.    |          |                                          |                                |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| E3   | SDFH has only QN and chains 0 to 14 have odd | minor    | The four new flops go into chain 0 only, | scan shift check through every |
|      | lengths, so their output is the complement.  |          | after the S1 BA_ACC flag, so chain 0     | chain of the ECO's netlist     |
|      | One new flop in each of two chains flips     |          | grows from 255 to 259 flops and still    | (placed and final), run r009   |
|      | both.                                        |          | inverts. New buffers pad hold on the new |                                |
|      |                                              |          | flops' data and scan pins.               |                                |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| E4   | With 0x85 taken out of the control class, a  | minor    | 0x85 stays in the control class, and     | bench test ba_rjt, case 9      |
|      | late BA_RJT of a reopened exchange with no   |          | only the new rule-3 row names it.        |                                |
|      | entry fits no rule.                          |          |                                          |                                |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| M5   | With a CLOSE permitted after                 | serious  | None in the block. The firmware rules    | make model, run                |
|      | BA_RJT_RECEIVED, a data frame that the       |          | forbid a CLOSE on BA_RJT_RECEIVED, since | messages_eco1_close_on_reject; |
|      | remote sends after its BA_RJT outlives the   |          | the remote port has not aborted.         | bench test ba_rjt, case 12     |
|      | entry and, once the entry is freed, is       |          |                                          |                                |
|      | delivered as not tracked (message model).    |          |                                          |                                |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+


3. The 1.0 GHz grade
====================

The 1.0 GHz grade (release 1.2) builds release 1.1's function again for a
faster clock on the same outline. Its plan was reviewed in the same way before
the grade's patches, settings and configuration were written, above all
against the budgets. Release 1.2's sign-off then showed a finding that the
review had missed (G4), and a review of the plan after release 1.2 added one
on the grade's bench (L4). Both are fixed in release 1.2.1. The findings are
listed below with what covers each. The runs and checks named are those of
``signoff/recovery_engine_1ghz.toml``.

+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| No.  | Failing case                                 | Severity | Fix                                      | Covered by                     |
+======+==============================================+==========+==========================================+================================+
| G1   | With the 850 MHz reset value kept, a tick is | serious  | The grade sets CLOCK_PERIOD_PS to 1000   | bench at 1.0 ns with the       |
|      | 34,013,606 cycles, 34.0 ms at 1.0 GHz. After |          | in the package, so TICK_CYCLES resets to | grade's patches: test=timeouts |
|      | a core reset alone an OPEN is taken before   |          | 40,000,000, and the reference model's    | passes, and the grade's case 8 |
|      | firmware can rewrite TICK_CYCLES, E_D_TOV    |          | reset value follows. The rest of the fix | reads 0x02625A00; runs r011,   |
|      | then aborts after 1.70 s and R_A_TOV frees   |          | is the grade's copy of case 8 (G4).      | r012 and r013                  |
|      | an entry and its ELS ID after 8.50 s.        |          | Firmware converts times with the 1.0 ns  |                                |
|      |                                              |          | period.                                  |                                |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| G2   | The grade draws about 17% more current, so   | serious  | The drop-in is claimed for pins and      | power and ir checks of the     |
|      | the block's drop rises from 0.62% to about   |          | outline only. The integration notes give | grade's sign-off, integration  |
|      | 0.73%, and a parent grid sized for release   |          | the grade's supply current, its drop and | notes section 16, runs r011    |
|      | 1.1's current carries 17% more.              |          | the parent's remaining share of the 2%.  | and r012                       |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| G3   | The closure list was release 1.0's. Release  | minor    | The list is derived from release 1.1's   | worst path of each class at    |
|      | 1.1's worst path, ``verdict_reason[2]``      |          | sign-off: internal paths lose 176 ps,    | 1.0 GHz beside release 1.1's,  |
|      | through the ECO gate (56.2 ps), and the core |          | port paths 176 ps less the cut in their  | run r011                       |
|      | reset tree to the action word (104.6 ps)     |          | outside budget.                          |                                |
|      | fail at 1.0 GHz and were not named; port     |          |                                          |                                |
|      | paths lose less than 176 ps.                 |          |                                          |                                |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| G4   | The fix of G1 missed a locked case. Case 8   | serious  | The grade's bench patch sets that one    | the grade's case 8 in run      |
|      | reads TICK_CYCLES after reset and expects    |          | expected value to 02625a00 in the        | test=directed, seen failing    |
|      | 0x020701A6, the 850 MHz value, so run        |          | grade's own copy of the cases, and the   | with the old value and passing |
|      | test=directed failed on the RTL and both     |          | grade's bench copy reads its cases from  | with the new; bench, coverage, |
|      | netlists (r011: BENCH ERROR ... register 11  |          | that copy (plusarg cases). The project's | mutants and netlist simulation |
|      | reads 02625a00, case expects 020701a6), and  |          | cases stay equal to the lock.            | over all twelve runs, run r013 |
|      | coverage and mutants were not judged         |          |                                          |                                |
|      | (release 1.2).                               |          |                                          |                                |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| L4   | At 1.0 ns the 10 ns register clock is        | minor    | The grade's bench copy runs the register | the grade's bench runs with    |
|      | exactly ten core periods and starts 0.31 ns  |          | clock at 10.03 ns, within 1% of the 10   | the 10.03 ns register clock,   |
|      | late, so every crossing in the bench meets   |          | ns clock, so that the phases sweep. The  | run r013; case 8 of release    |
|      | the same phase, where at 1.176 ns the phase  |          | round-up stays covered by release 1.1's  | 1.1's sign-off for the         |
|      | moves 8 ps every two register cycles. Case   |          | case 8.                                  | round-up                       |
|      | 8's round-up of the reset value is also      |          |                                          |                                |
|      | exact at 1.0 ns.                             |          |                                          |                                |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+

The lesser points were taken into the grade as well. The integration notes
give the port budgets in ps and the clock's mean arrival beside release 1.1's,
the grade is held to one header a cycle, a macro move would change no
obstruction of the abstract (none was made), and the verdict latency of 8
cycles is 8.0 ns at this grade.


4. The low-power build
======================

The low-power build (release 1.3) lays out release 1.1's function again at
850 MHz for less standard-cell area and power, in release 1.1's slot. Its plan
was reviewed in the same way before its settings and configuration were
written, above all against the budgets, and the findings below were taken
into it. The runs and checks named are those of
``signoff/recovery_engine_lp.toml``.

+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| No.  | Failing case                                 | Severity | Fix                                      | Covered by                     |
+======+==============================================+==========+==========================================+================================+
| L1   | The clock slew lever aimed at the limit      | serious  | The clock tree keeps its 10% slew margin | the census gap of r014; the    |
|      | itself. Clock buffers sized to 45 ps at the  |          | (40.5 ps). The gap of clock pin slew     | electrical check of the build  |
|      | clock tree estimate reach about 49 ps at SS  |          | between the flow and sign-off on release | at SS, run r016                |
|      | after routing if the leaf nets come out 10%  |          | 1.1 reached 5.5 ps (a ratio of 1.25) on  |                                |
|      | heavier, and the limit fails.                |          | placement estimates, over the 4.5 ps     |                                |
|      |                                              |          | that the margin holds, so the margin is  |                                |
|      |                                              |          | not reduced.                             |                                |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| L2   | Margins removed where timing is an estimate. | serious  | Margins are derived (5 ps setup, 6 ps    | the worst hold paths at macro  |
|      | The S2 address and S4 result paths to the    |          | hold) only for paths between standard    | pins, aged and fresh, each at  |
|      | macro pins keep 15 ps of hold margin over    |          | cells. Paths that start or end at a      | least 15 ps in the flow, run   |
|      | the 8 ps uncertainty on a typical-only macro |          | macro pin keep 20 and 15 ps, as added    | r016                           |
|      | view; derived to zero they could sign off at |          | clock uncertainty on the macro clock     |                                |
|      | 0 ps and miss at FF in silicon.              |          | pins and the registers that capture      |                                |
|      |                                              |          | macro outputs, in the repairing stages   |                                |
|      |                                              |          | only.                                    |                                |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| L3   | Utilization under the 52% target at the area | minor    | 52% fixed the outline at RTL freeze. The | the floorplan check and the    |
|      | goal: 3,375 um2 of cells and 4,084 um2 of    |          | build keeps release 1.0's core and die,  | frozen check of the build, run |
|      | macros give 49.0% of the frozen core, so the |          | and its floorplan check holds both to    | r016                           |
|      | floorplan check would fail or be loosened.   |          | release 1.0's and reports utilization    |                                |
|      |                                              |          | without judging it, with that reason.    |                                |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| L5   | The scan order lever was already in the      | minor    | Each chain is reordered after the clock  | shift-path hold cells before   |
|      | flow. Chains are stitched by place after the |          | tree by leaf clock buffer or clock gate, | and after in r015 and r016;    |
|      | first placement, so that alone removes no    |          | then by place, keeping its flops, ports, | the scan shift check through   |
|      | hold cell; consecutive flops on different    |          | direct feeds and synchronizer rule.      | every chain of the build, run  |
|      | leaf buffers with 50 ps of unshared clock    |          |                                          | r016                           |
|      | path lose about 8.7 ps at FF to the derates  |          |                                          |                                |
|      | before the uncertainty.                      |          |                                          |                                |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+


5. The spare-cell base and ECO 2
================================

Release 1.4 builds release 1.1's function again on a base with spare cells and
makes ECO 2 (CONTROL[1], duplicate events off) on it in metal and vias only.
Its plan was reviewed in the same way before the base was fixed, and the
findings below were taken into it. The runs and checks named are those of
``signoff/recovery_engine_spare.toml`` and ``signoff/recovery_engine_eco2.toml``.
Release 1.4's documents numbered these rows S1 to S5. They are B1 to B5 here,
so that they are not taken for the second set of cases of section 1 or for
the pipeline stages.

+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| No.  | Failing case                                 | Severity | Fix                                      | Covered by                     |
+======+==============================================+==========+==========================================+================================+
| B1   | The event gate was planned in S4, on release | serious  | CONTROL[1] is read in S5 on register     | ECO 2's setup at SS aged and   |
|      | 1.1's worst path. The S4 logic that drives   |          | outputs: it takes back the registered    | fresh, with the worst path     |
|      | the event push and type holds                |          | push when the registered type is         | through the new gates in run   |
|      | verdict_reason[2] at 56.2 ps (r010); three   |          | DUPLICATE_FRAME, ahead of the staging's  | r018; the bench's write in     |
|      | levels of spare gates up to 25 um apart lose |          | acceptance and the lost count, in the    | mid-traffic                    |
|      | 130 to 150 ps at SS aged, and a metal-only   |          | RTL patch and the netlist alike.         |                                |
|      | change can neither size nor add cells to     |          |                                          |                                |
|      | repair it. Moving the gate later in the      |          |                                          |                                |
|      | netlist alone fails the register-by-register |          |                                          |                                |
|      | equivalence.                                 |          |                                          |                                |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| B2   | ECO 1's method cannot fit the spares.        | serious  | ECO 2's RTL is a few new terms on        | ECO 2's frozen check (base     |
|      | Copying each changed register's whole fan-in |          | existing nets: each changed register's   | layers, pins, pin order,       |
|      | cone brings the S4 decision (hundreds of     |          | old next state combined with new logic   | outline) and equivalence       |
|      | gates) and a select of 15 sources, while the |          | of register outputs and existing nets,   | against the patched RTL; the   |
|      | islands hold 38 of each gate master, and the |          | 14 gates and one flop, counted against   | list of spares used in run     |
|      | old cones cannot be swept, since a removed   |          | the island mix before the base was       | r018                           |
|      | cell breaks the base layers.                 |          | fixed. Only that logic is mapped to      |                                |
|      |                                              |          | spares, and the old nets' loads move to  |                                |
|      |                                              |          | the new outputs.                         |                                |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| B3   | A 25 um island radius repeats ECO 1's        | serious  | Both radii are derived from the slew of  | the base's spare report        |
|      | failing tap. In r009 a 30 um tap on a flop's |          | a tap at SS (specification, section      | (farthest cell 7.0 um from a   |
|      | QN reached 151 ps against the 70 ps limit    |          | 23.1): a buffer grid puts a spare buffer | buffer, seen failing on a bad  |
|      | and cost 39 ps of setup. SDFHx1's QN reaches |          | within 8 um of every standard cell, a    | input); ECO 2's electrical     |
|      | 97 ps at 5.76 fF at SS, and 25 um of M2 adds |          | tap of a base net farther than that goes | check at SS and the taps of    |
|      | about 4.6 fF; ECO 1's cure, a new cell       |          | through the spare buffer nearest to its  | run r018                       |
|      | beside the tapped net, is barred in metal    |          | driver, and every tap's length and slew  |                                |
|      | only.                                        |          | are reported.                            |                                |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| B4   | New case files in the locked folder break    | serious  | ECO 2's cases are in tests/cases/eco2/,  | make signoff on every          |
|      | four releases. The locked bench reads        |          | which only ECO 2's bench copy reads,     | configuration with the earlier |
|      | tests/cases/case_NN.txt from 1 until a file  |          | through a plusarg; the project's         | benches unchanged; ECO 2's     |
|      | is missing, so a case_15.txt that writes     |          | tests/cases stay equal to the lock.      | bench                          |
|      | CONTROL 0x3 and reads it back fails on       |          |                                          |                                |
|      | releases 1.0, 1.1, the low-power build and   |          |                                          |                                |
|      | the grade's copy.                            |          |                                          |                                |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| B5   | The ID is fixed in the locked bench and      | serious  | ECO 2's bench patch sets the ID in the   | ECO 2's bench, test=reg_reset, |
|      | model, not only in a case. The release probe |          | model, in the release probe and in its   | seen failing with the model's  |
|      | of test=reg_reset expects exactly 0x52450100 |          | copy of case 8.                          | ID left unchanged (run r018)   |
|      | and the model's ID_VALUE is the same, so ECO |          |                                          |                                |
|      | 2's RTL would fail with 'returned 52450101,  |          |                                          |                                |
|      | expected 52450100', as in G4.                |          |                                          |                                |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+


6. The portrait derivative
==========================

The portrait derivative (``recovery_engine_portrait``, release 1.5) is release
1.4's function on a portrait outline of 1.5:1 north-south, for a chip that
places the engine in a column. Headers and commands enter on the north edge,
and verdicts, actions and events leave on the south edge. Its plan was
reviewed in the same way before its layout was begun, and the findings below
were taken into it. The runs and checks named are those of
``signoff/recovery_engine_portrait.toml``.

+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| No.  | Failing case                                 | Severity | Fix                                      | Covered by                     |
+======+==============================================+==========+==========================================+================================+
| P1   | The specification fixes a 1.5:1 east-west    | serious  | The derivative's outline and pin edges   | the floorplan check (CI) on    |
|      | outline and the edge of every interface. The |          | are its own requirements, stated in its  | every configuration (the       |
|      | floorplan check held an aspect of 1.5 within |          | locked limits and in the specification's | derivative's judged            |
|      | 1% and one table of pin edges, so the        |          | section 24. The floorplan check reads    | north-south, the others        |
|      | planned core (100.656 by 151.200 um, an      |          | the aspect and the pin edges             | east-west); its self-test,     |
|      | aspect of 0.666) failed it and all 687 pins  |          | of each configuration. Releases 1.0 to   | which applies the derivative's |
|      | stood on the wrong edge. The locked limits   |          | 1.4 keep the specification's, and every  | table to release 1.0's layout  |
|      | of release 1.1, on which the derivative's    |          | other target is unchanged, the 1%        | and fails                      |
|      | are based, also state 1.5:1 east-west. The   |          | tolerance and 52% utilization among      |                                |
|      | derivative could pass only by editing the    |          | them.                                    |                                |
|      | check or the specification's targets.        |          |                                          |                                |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| P2   | A die window of 16,270 to 16,380 um2 does    | minor    | The outline is fixed at 1,864 sites by   | the goal on ``die_area_um2``;  |
|      | not fix the outline. It passes the landscape |          | 560 rows, a core of 100.656 x 151.200 um | the floorplan check's core and |
|      | die (16,322.9 um2), a core one row taller    |          | in a die of 104.976 x 155.520 um         | die; runs r020 and r021        |
|      | (16,354.2) or one row shorter (16,297.5),    |          | (16,325.9 um2). The locked window is     |                                |
|      | and six more site columns (16,376.3).        |          | 16,323 to 16,329 um2, as narrow as       |                                |
|      |                                              |          | release 1.0's.                           |                                |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| P3   | Pin density does not carry over on the south | minor    | The specification gives each edge's      | the floorplan check's pin      |
|      | and east edges. The action queue (33.25 um)  |          | usable span and slot use. Pins stand     | sides; the routing check of    |
|      | and the event queue stand on the south edge, |          | beside the queues, not under them.       | run r021;                      |
|      | and no pin may lie behind a macro, so its    |          |                                          | the pin map by edge in the     |
|      | 344 pins share about 53 to 65 um, 28 to 36%  |          |                                          | integration notes              |
|      | of the slots against 18% released. On the    |          |                                          |                                |
|      | east edge about 37 um of 155.5 um is free    |          |                                          |                                |
|      | for the 34 scan and test pins.               |          |                                          |                                |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| P4   | Release 1.4 and the derivative would both    | minor    | The derivative reads 0x52450200. Its     | the derivative's bench,        |
|      | read 0x52450101. A first metal fix on either |          | second byte (02) marks the portrait      | test=reg_reset, seen failing   |
|      | makes it 0x52450102, and firmware cannot     |          | derivative and its low byte counts the   | with release 1.4's ID (the     |
|      | tell which base it runs on.                  |          | metal revisions of its own base. An RTL  | bench run of run r021)         |
|      |                                              |          | patch of the ID constant is applied      |                                |
|      |                                              |          | after ECO 2's, and a bench patch written |                                |
|      |                                              |          | from the interface specification sets    |                                |
|      |                                              |          | the ID in the model, the release probe   |                                |
|      |                                              |          | and the copies of the cases that read    |                                |
|      |                                              |          | it.                                      |                                |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+

The other budgets of the derivative held when they were recomputed. The
farthest bank pin lies 85.7 um from the centre of the cross of slots and
centre band, against 86.6 um from the released centre band, so the loop and
the macro read paths keep their wire lengths. The farthest clock sink lies
146 um from the cross's centre, against 128 um released, and the static IR
drop rises to about 0.9%. The north strip and the tracks through the slots
and the centre band also held.


7. The 128-frame window derivative
==================================

The 128-frame window derivative (``recovery_engine_w128``, release 1.6) is
release 1.4's function with the window ``SEQ_WINDOW`` at 128, the top of the
specified range, for storage arrays that send sequences of up to 128 frames.
Each bank then holds two bitmap macros, fourteen macros in all, on a larger
landscape outline. Its plan was reviewed in the same way before its RTL was
written, and the findings below were taken into it. The runs and checks named
are those of ``signoff/recovery_engine_w128.toml``.

+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| No.  | Failing case                                 | Severity | Fix                                      | Covered by                     |
+======+==============================================+==========+==========================================+================================+
| W1   | The planned timing fix could not reach the   | serious  | The S4 window logic works in two 64-bit  | the class report at trial      |
|      | paths that grow. For back-to-back headers of |          | halves in parallel on the loop's input,  | placement (loop and S4 verdict |
|      | one exchange the S4 input is the previous S4 |          | steered by offset bit 6 and the low      | from the ``h5_`` and ``h4_``   |
|      | result, so summaries computed in S3 reach    |          | half's all-ones flag, so that the loop   | registers at SS aged, beside   |
|      | only the other leg of the 2:1 choice. The    |          | grows by one 2:1 choice (specification,  | release 1.4's, run r023); the  |
|      | lowest zero, frame seen, all ones, below     |          | section 25.3)                            | bench's back-to-back run       |
|      | span and gap each gain a level at 128 bits,  |          |                                          | across bits 63 and 64 in every |
|      | about 25 ps at SS aged, on a loop that keeps |          |                                          | bank                           |
|      | 94 ps of its 1,176 ps                        |          |                                          |                                |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| W2   | The bench patch missed expectations that     | serious  | Every expectation that depends on the    | the derivative's window and    |
|      | depend on the window. The window run expects |          | window derives from it, and the          | directed runs, each seen       |
|      | HOLD COUNT_ONLY at offsets 80 and 81, and    |          | derivative's case folder                 | failing with the release's     |
|      | case 4 expects COUNT_ONLY at offsets 64 to   |          | ``tests/cases/w128/`` holds every case   | values before passing (run     |
|      | 67 with two events; at 128 both lie in the   |          | that its bench reads, the release's and  | r024)                          |
|      | window. The locked bench reads one folder    |          | ECO 2's, with window and ID values set.  |                                |
|      | from ``case_01`` until a file is missing and |          | The release's folders stay unchanged     |                                |
|      | then ECO 2's, so a folder of the changed     |          |                                          |                                |
|      | cases alone either runs the release's case 4 |          |                                          |                                |
|      | or stops at a missing ``case_01``            |          |                                          |                                |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| W3   | The south row closed in the action queue's   | serious  | The gap to the queue is derived from its | the floorplan script's gap     |
|      | pins. Its data pins lie on its west edge     |          | 520 nets against the vertical tracks     | check; global route with no    |
|      | from 0.05 to 31.78 um, below the top of the  |          | (at least 9.7 um, and never less than    | overflow at the queue (runs    |
|      | south row, so a row that runs up to the      |          | release 1.0's 8.4 um) and checked by the | r023 and r024)                 |
|      | queue leaves them no channel. With release   |          | floorplan script. The register port's    |                                |
|      | 1.0's register corner of 20 um the row needs |          | logic moves to the band's west end, its  |                                |
|      | about 172 um against a core of 166 to 172 um |          | pins to the south mouth of the row's     |                                |
|      |                                              |          | west channel, and ``clk`` enters at the  |                                |
|      |                                              |          | middle channel's south mouth with the    |                                |
|      |                                              |          | root buffer beside it                    |                                |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| W4   | With both queues flush with the east edge    | minor    | The specification derives the east       | the floorplan check's pin      |
|      | and no pin behind them, 344 pins would share |          | edge's span and slot use. The pins stand | sides, the pin map in the      |
|      | about 26 to 30 um, 63 to 73% of the slots    |          | along the whole edge, the data buses     | specification, and global      |
|      |                                              |          | behind the queues on layers above their  | route at the east edge (runs   |
|      |                                              |          | M1 to M4 obstruction                     | r023 and r024)                 |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| W5   | The floorplan check fixed one arrangement of | minor    | The check reads the macros, their        | the check on the derivative,   |
|      | state and bitmap macros, one bitmap macro    |          | orientations and the channels from a     | seen failing with the          |
|      | east of each state macro, so six macros a    |          | table of each configuration, as it reads | landscape table (its           |
|      | row in three channels failed the placed      |          | outlines and pin edges                   | self-test, in CI)              |
|      | check in CI                                  |          |                                          |                                |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+

The review found these budgets holding: 5,207.7 um2 of macros and an assumed
macro power of 23.8 mW; a centre band of 43 to 47 um between the rows; about
292 nets against about 1,150 vertical tracks in a channel; the farthest
low-half read pin about 91 um from the merge; and the farthest clock sink
about 140 um from the band's centre. ``clk`` on the south edge behind a full
macro row would have left its first buffer at least 35.6 um away, the case of
R11, so it enters at a channel's mouth.


8. The event staging, after release 1.6
=======================================

The fix of R4 let the second lane reserve staging entries while at most two
were claimed and refused a header-lane event while four were claimed. A case
of events of both lanes with the event port ready in every cycle, worked
through the released RTL after release 1.6, showed that this loses
header-lane events with the event queue empty (specification, section 26). A
second case, worked through the first mend, showed that its tighter bound
frees expired entries later than the interface specification states. The
mend of both is in releases 1.4.2, 1.5.2 and 1.6.2. The runs and checks named
are those of ``signoff/recovery_engine_eco4.toml``,
``signoff/recovery_engine_portrait.toml`` and
``signoff/recovery_engine_w128.toml``.

+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| No.  | Failing case                                 | Severity | Fix                                      | Covered by                     |
+======+==============================================+==========+==========================================+================================+
| Q1   | A cycle begins with an empty staging and two | serious  | A header-lane event also takes the entry | the bench's queues run (30     |
|      | reservations. A second-lane push, a          |          | that drains in its cycle, so no          | entries expiring in one tick,  |
|      | header-lane push and a new reservation leave |          | header-lane event is lost while the      | idle scans and duplicates in   |
|      | four entries claimed with none drained, and  |          | event queue has room (specification,     | back-to-back pairs), seen      |
|      | the next cycle's DUPLICATE_FRAME is lost and |          | section 11.2); ECO 4 in metal on release | failing on the RTL of releases |
|      | counted in EVENTS_LOST while the event queue |          | 1.4, and the derivatives laid out again  | 1.4, 1.5 and 1.6 with 8        |
|      | is empty. Any header-lane event can be the   |          |                                          | events lost                    |
|      | one lost, BA_ACC_RECEIVED among them         |          |                                          |                                |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| Q2   | A mend of Q1 that lets the second lane       | serious  | The second lane keeps the bound of two,  | the BA_RJT trials at expiry in |
|      | reserve only while at most one entry is      |          | and Q1 is mended at the header-lane      | the bench's queues run, seen   |
|      | claimed: entries 0 and 1 expire in one tick  |          | acceptance instead, so the first two     | failing on the RTL of release  |
|      | from cycle f, a SCAN with nothing due issues |          | entries that expire in one tick are      | 1.4.1 (6 errors). They catch   |
|      | in f and the QEXPIRE of entry 0 in f + 1.    |          | freed two cycles apart (interface        | that RTL only where scans hold |
|      | Two reservations then hold the QEXPIRE of    |          | specification, section 9.7)              | the free off, which the bench  |
|      | entry 1 off in f + 3, so entry 1 is freed at |          |                                          | cannot place (listed miss)     |
|      | the end of f + 6, and a BA_RJT taken in      |          |                                          |                                |
|      | f + 3 is delivered with reason CONTROL where |          |                                          |                                |
|      | the free at the end of f + 5 gives DROP      |          |                                          |                                |
|      | ABORTED. SCANs are not seen at the ports     |          |                                          |                                |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------+