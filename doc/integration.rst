.. ======================================================================
.. integration.rst  Recovery engine integration notes
.. ======================================================================

===================================
Recovery engine integration notes
===================================

1. Block
========

The recovery engine (``recovery_engine``) is delivered as one flat hard block
for the receive path of the HBA. Its first floorplan gives a core of about
179 x 119 um, wider east-west, which is recomputed at the first synthesis and
fixed at RTL freeze. Signals use M2 to M7, and M8 and M9 carry only power. The
block has 687 signal pins and two rails, VDD and VSS.


2. Clocks
=========

The block takes the two clocks below. Neither is divided or generated inside
the block, and they are asynchronous to each other.

=========  ========  ====================  ==========  =================================
Port       SDC name  Functional            Scan shift  Notes
=========  ========  ====================  ==========  =================================
clk        core_clk  1.176 ns (850.3 MHz)  10 ns       insertion delay at most 350 ps
reg_clk    reg_clk   10 ns (100 MHz)       10 ns       register port only
=========  ========  ====================  ==========  =================================

Both clocks enter on the south edge. ``clk`` sits in the middle slot of the
south macro row with the first clock buffer within 20 um. The chip's clock
tree must account for the block's own insertion delay when it balances
``clk`` against the registers that drive and take the block's ports.


3. Resets
=========

``rst_n`` and ``reg_rst_n`` are active low and may be asserted and released
asynchronously. Each is synchronized inside the block on its own clock with
synchronous assertion and release, so its clock must run while the pin is low,
and the pin must stay low for at least two cycles of that clock. The effect of
each reset alone is listed below.

==============  =====================================================================
Reset           Effect while the other domain keeps running
==============  =====================================================================
``rst_n``       Headers are ignored and get no verdict. ``cmd_ready`` and the valid
                outputs are low, queued actions and events are discarded, and the
                qualifier table, counters and configuration return to their reset
                values. After release the state banks are swept for 128 cycles, and
                ``cmd_ready`` rises when the sweep ends. The register port answers
                its own addresses and holds core accesses until the sweep ends.
``reg_rst_n``   ``reg_ack`` is low. The core keeps its traffic and its
                configuration. A core access in flight may take effect or not and is
                not acknowledged.
==============  =====================================================================

The receive buffer must expect no verdict for headers presented during a core
reset or within 8 cycles before it. In ``test_mode`` the reset pins act on the
logic directly.


4. Port timing
==============

The external delays below are the chip's share of each port path, from the
clock edge at the block's clock pin. The block is signed off against them in
the functional modes.

==============  ==================================  =========  ==============  ==========
Interface       Ports                               Direction  External delay  Clock
==============  ==================================  =========  ==============  ==========
headers         ``hdr_*``                           in         470 ps          clk
commands        ``cmd_*``                           in, out    530 ps          clk
verdicts        ``verdict_*``                       out        590 ps          clk
actions         ``action_*``                        in, out    470 ps          clk
events          ``event_*``                         in, out    530 ps          clk
register port   ``reg_*``                           in, out    4 ns            reg_clk
scan            all ports in scan shift             in, out    4 ns            100 MHz
==============  ==================================  =========  ==============  ==========

The minimum external delay is 0 ps on every port. Every input is timed as
driven by a ``BUFx2_ASAP7_75t_L``, and every output carries 5 fF, in every
mode. A stronger load or a weaker driver needs the block's timing checked
again with the Liberty view.


5. Pin edges
============

The pins are placed on the edges below.

=======  =================================================================
Edge     Pins
=======  =================================================================
west     headers and commands
east     verdicts, actions and events
south    register port, ``clk``, ``reg_clk``, ``rst_n``, ``reg_rst_n``
north    ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
=======  =================================================================

The headers come from the receive ports and the verdicts go to the receive
buffer, so the block is best placed between them with its west edge toward the
ports. The action port faces the transmit frame builder.


6. Power and IR drop
====================

The block is fed at bump sites on its M9 straps, about 40 um apart in both
directions for each rail, with VDD and VSS sites offset by half a pitch. Its
static IR drop, measured from those sites, is held to 2% of the supply on each
rail, with the macros assumed at 3.0 mW for the 64 x 256 macro and 1.6 mW for
each 128 x 64 macro. In a hierarchy the drops of the levels add, so the chip's
limit is shared between the levels. The grid above the block must keep its
own drop to the sites within what is left of the chip's limit after the
block's 2%.


7. Hand-off views
=================

``make handoff`` builds the views below from the routed block into
``build/flow/handoff``. Each Liberty view is written in a session with only
its corner loaded, from the functional SDC without its input drivers, so that
the view holds neither another corner's delays nor the driver's.

=========  ===================================================================
View       Contents
=========  ===================================================================
GDS        merged layout of the block
LEF        abstract with outline, pins and routing blockages over the block
Liberty    timing of the ports at SS, TT and FF, one file a corner
netlist    routed netlist in Verilog
SPEF       extracted parasitics of the routed block
SDC        resolved constraints of each mode (``func``, ``func_fresh``, ``shift``,
           ``shift_fresh``), every value a number, read back alone in the flow
=========  ===================================================================

The SRAM views are typical-only, so the timing and power figures that rest on
them are estimates.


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
  ceil(t / (TICK_CYCLES x 1.176 ns)) ticks, so that the timeout does not
  expire early. A limit of 255 ticks does not expire.
- After a core reset the configuration holds its reset values (a tick of
  40 ms, E_D_TOV of 2 s and R_A_TOV of 10 s), and no exchange is open.
  Firmware reprograms the block once STATUS[0] reads 0.
- Events must be read steadily. While the event queue is full, header-lane
  events are lost and counted in EVENTS_LOST, and the scanner stops.
- A command can wait with ``cmd_ready`` low while headers stream into its bank.
  The wait is bounded and needs no timeout.
