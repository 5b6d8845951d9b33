# Recovery engine

`recovery_engine` is the frame-loss recovery engine of a four-port 64GFC Fibre
Channel HBA. It takes one received frame header per core cycle (850 M headers/s)
and returns a deliver, drop or hold verdict for each one exactly 8 cycles later.
It tracks 512 exchanges in four interleaved banks of sequence state and SEQ_CNT
bitmaps, times out sequences and exchanges, drops late frames of aborted
exchanges through a 32-entry recovery qualifier table, and queues ABTS and REC
requests for the transmit frame builder and events for firmware. It is one flat
ASAP7 block at 850 MHz with ten SRAM macros, built for a ten-year aging grade.

![Routed layout](doc/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), integration notes in
[doc/integration.rst](doc/integration.rst) and the review of the plan in
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in
[runs/](runs/README.rst).

## Status

The block is **not signed off**. Open items stand in `signoff/pending` with
their figures, and the table below gives each target against its measured
figure, with the commit and run that produced it.

The figures below are from run r003 (commit c93de97, `make signoff` on a clean
checkout), except where another run is named.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, OCV and 7% aging | 1.176 ns, slack >= 0 | +34.8 ps (func SS) | met |
| Scan shift, setup | 10 ns | +171.5 ps (shift SS) | met |
| Hold at FF, aged and fresh | slack >= 0 | +17.2 ps, +17.2 ps | met |
| Register port clock | 10 ns, asynchronous | crossings bounded to 1.176 ns | met |
| Uncertainty, port budgets, drivers, loads | as specified | sdc check passes in all four modes | met |
| Max transition, data and clock | 70 ps, 45 ps at SS | electrical check passes; clock pins 33.3 ps at SS (r002) | met |
| Max fanout | 20 | electrical check passes | met |
| Clock insertion delay | 350 ps | 182.7 ps (sign-off mean), 212 ps (flow, r002) | met |
| Clock trunk layers | M6 and M7 above the leaf level | 355.6 um M6, 405.8 um M7, 10.0 um pin access on M2 to M5 (r002) | met |
| SLVT share | 25% of cells | 0% | met |
| Outline | rectangle 1.5:1, 52% utilization | 151.092 x 100.710 um core (1.5003:1), 52.1% | met |
| Routing layers | signals to M7, M8 and M9 power | routing check passes, 0 router violations | met |
| Static IR drop | 2% per rail | 0.69% | met |
| Verdict latency | 10 cycles | 8 cycles | met |
| Header rate | 1 per cycle | 1.000 over 21,905 cycles | met |
| DRC | kit deck, no class beyond a stock block's | 268 markers of M6.W.2; 115 cells not drawn as in the library | open |
| LVS | clean | 115 cells not drawn as in the library | open |
| Crossings, structure, gate simulation | clean | fixed after r003, not yet rerun whole | open |
| Cell count | about 50,000 (estimate) | 15,448 synthesized | below the estimate |

## Build and test

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's function checks (lock, design, bench, coverage, mutants), the flow
through placement, the equivalence proof of the placed netlist against the
RTL, the early sign-off of the placed design, and the project's own placed
checks with their self-tests. `make signoff` rebuilds every stage from a clean
checkout to GDS and runs the whole sign-off and the project's own checks.
`make model` runs the Murphi models of the tracker (outside CI).

| Target | Does |
|---|---|
| `make synth` ... `make place` | synthesis, floorplan, scan swap, power grid, placement |
| `make cts`, `make route`, `make finish` | clock tree, routing, final database, DEF, netlist and GDS |
| `make signoff` | every stage, then `signoff run signoff/recovery_engine.toml` and the own checks |
| `make checks` | the project's own checks (`checks/README.rst`) |
| `make model` | the Murphi models (`model/murphi/README.rst`) |

## Tools

The project needs the sign-off command `signoff`, which judges the design;
only its `SIGNOFF PASS` counts as signed off. Synthesis, layout, simulation
and equivalence tools, their versions and which one runs each step are listed
in [tools/README.rst](tools/README.rst); every command that names them stands
in `tools/`. OpenROAD draws the layout pictures and reads the databases for the
project's own checks, KLayout merges the GDS, Verilator builds the bench, and
rumur (Debian package) builds the Murphi models.
