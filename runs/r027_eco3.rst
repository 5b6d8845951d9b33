.. =============================================================================
.. r027_eco3.rst  ECO 3 in metal and vias only, release 1.4.1
.. =============================================================================

=================================================
r027: ECO 3, the event staging mended, in metal
=================================================

Releases 1.0 to 1.6 let the second lane reserve an event staging entry while
at most two entries were claimed (specification, section 26). A cycle that
began with an empty staging and two reservations could take a second-lane
push, a header-lane push and a third reservation, and the header-lane event of
the next cycle was lost and counted in EVENTS_LOST with the event queue empty.
ECO 3 makes the second lane reserve only while at most one entry is claimed,
on release 1.4's base after ECO 2, in metal and vias only, and raises the ID
to 0x52450102. The sign-off of ``signoff/recovery_engine_eco3.toml`` with
``--record`` ended as below, and the project's own checks passed on the same
layout, each self-test failing on its bad input.

.. code-block:: text

   SIGNOFF PASS recovery_engine_eco3: 30 passed; not applicable: antenna, levels, faults, record

1. The test first
=================

The bench patch ``eco/eco3/bench.patch`` adds a phase to the queues run. With
the event port taking a word in every cycle it opens 290 quiet exchanges and
30 that it aborts, so that the sweep commits the aborts in one stretch and the
30 qualifier entries expire in one tick, while duplicates of one exchange
arrive in back-to-back pairs, about one pair in five cycles. It checks that
every event arrives, one DUPLICATE_FRAME for each duplicate, and that
EVENTS_LOST reads 0. The checker also names a header-lane event that is
missing while the event queue has room and goes on with the copies of the
model that skip it.

On ECO 2's RTL (release 1.4) the run failed, and it failed the same way on
the RTL of releases 1.5 and 1.6:

.. code-block:: text

   header-lane event lost while the event queue had room: type 6 port 2 id 9a05 ... seq_cnt 7cd0 ...
   846 DUPLICATE_FRAME of 9a05 seen for 854 duplicates sent
   EVENTS_LOST reads 8 with the event port taking a word every cycle, expected 0
   BENCH FAIL

All eight losses fell in one burst of expiries of about 90 cycles, each with
the event queue empty. With the mend the run passes in 11,803 cycles, and all
twelve runs pass on the RTL of ECO 3 and of both derivatives. The ID patch
was seen the same way: ``test=reg_reset`` and ``test=directed`` fail with ECO
3's RTL and ECO 2's ID in the bench ("register 00 read 52450102, expected
52450101") and pass with ``eco/eco3/id_bench.patch``.

2. The change in metal
======================

The flag ``event_slot_free`` is registered from the staging count and the
reservation count of the next cycle. Its new next state, ``count + reserved
< 2``, is computed from the D nets of the two 3-bit counters, which hold their
next states with the reset applied, so the flag's reset value of 1 is kept.
Synthesis onto the spare masters gave four gates (AO21, two NOR2, AND2),
which the script takes from island i12 beside the flag's flop, with three
taps of the reservation count through spare buffers. The flag's old next
state is left with no load. ECO 2 set the ID's bit 0 with an AO21 that ORs
bit 8's next state at a register-domain read, which is a read of the ID, into
bit 0's next state; ECO 3 moves that gate's output to bit 1's flop and its
third input to bit 1's next state, and joins bit 0's flop to its own next
state again, so the ID changes without a new gate.

.. code-block:: text

   spare                      master                 island       x_um      y_um  role
   spare_i12_AO21x1_0         AO21x1_ASAP7_75t_R     i12        115.99     65.47  new logic _04_
   spare_b119_BUFx2           BUFx2_ASAP7_75t_R      grid       110.19     66.83  tap of _14750_ (event_reserved_next[0])
   spare_i12_BUFx2_0          BUFx2_ASAP7_75t_R      i12        116.67     65.47  tap of _13642_ (event_reserved_next[2])
   spare_i12_NOR2x1_0         NOR2x1_ASAP7_75t_R     i12        114.37     65.47  new logic _05_
   spare_i12_NOR2x1_1         NOR2x1_ASAP7_75t_R     i12        114.70     65.47  new logic _06_
   spare_b090_BUFx2           BUFx2_ASAP7_75t_R      grid       101.76     66.83  tap of _14752_ (event_reserved_next[1])
   spare_i12_AND2x2_0         AND2x2_ASAP7_75t_R     i12        115.02     65.47  new logic _07_
   spare_i01_AO21x1_0         AO21x1_ASAP7_75t_R     i01         15.28     15.26  ID bit 1, moved from bit 0

The 17 changed nets are at most 14.7 um long, and their worst slew at SS aged
is 49.8 ps (``_13642_``, 25.6 ps before). The path through the new gates to
the flag keeps 89.0 ps of setup in the flow's extraction. The ``frozen``
check against the base's final DEF passed on base layers, pins, pin order and
outline, with 0 cells added, removed, resized or moved, and ``equiv`` proved
the final netlist equal to the synthesized patched RTL.

3. Figures
==========

Release 1.4's figures are those of run r019 on ECO 2's layout.

=========================================  ==============  ==============
Figure                                     release 1.4     release 1.4.1
=========================================  ==============  ==============
setup, func at SS aged (ps)                68.3            70.4
setup, func_fresh at SS (ps)               114.3           115.3
setup, shift at SS aged (ps)               238.3           238.3
hold, func at FF aged / fresh (ps)         14.8 / 15.7     14.8 / 15.7
static IR drop                             0.62%           0.62% (4.37 mV)
power at TT, workload (mW)                 35.21           35.21
routed wire (um)                           223,349         223,420
nets rerouted since the base               108             126
spares used since the base                 53              60
=========================================  ==============  ==============

Release 1.4's worst setup path ran from ECO 2's spare gates to the flag at
68.3 ps. The flag's next state now comes from ECO 3's gates, and the worst
path is the ``action_ready`` port to the action queue's count, at 70.4 ps, as
on the base. The power and IR drop are estimates on the macros' typical-only
views.

4. Not checked
==============

Sign-off measured the mutant score on ECO 3's RTL (93.3%, and 100% in
control). Whether any of its mutants changed the reservation bound was not
looked at.
The bench's model does not know when the second lane may reserve, so a design
that reserved more freely would be caught only through a lost header-lane
event, and one that reserved less freely only through the commit and expiry
deadlines (listed in the bench's known misses).
