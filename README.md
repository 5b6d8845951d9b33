# Recovery engine

`recovery_engine` is the frame-loss recovery engine of a four-port 64GFC Fibre
Channel HBA. It takes one received frame header per core cycle and returns a
deliver, drop or hold verdict for each one exactly 8 cycles later. It tracks
512 exchanges in four interleaved banks of sequence state and SEQ_CNT
bitmaps, times out sequences and exchanges, drops late frames of aborted
exchanges through a 32-entry recovery qualifier table, and queues ABTS and REC
requests for the transmit frame builder and events for firmware. It is one
flat ASAP7 block with ten SRAM macros, built for a ten-year aging grade at
850 MHz, with a 1.0 GHz grade and a low-power build of the same function.
Release 1.4 carries spare cells, so that a later change needs metal and via
masks only, and ECO 2 made in metal and vias on them. Release 1.5 is the same
function on a portrait outline, for a chip that places the engine in a
column, with headers entering on the north edge and verdicts, actions and
events leaving on the south edge.

![Release 1.5 layout](doc/layout_1_5.png)

The picture is release 1.5's final layout (placement, macros and clock tree),
drawn by `make portrait-picture` from the layout of run r021.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the integration notes, with each
release's detail, in [doc/integration.rst](doc/integration.rst), and the
review of the plan in [doc/design_review.rst](doc/design_review.rst). Runs are
recorded in [runs/](runs/README.rst). The tools that the flow runs, their
versions and which one runs each step are in [tools/](tools/README.rst). The
project needs the sign-off command `signoff`, and only its `SIGNOFF PASS`
counts as signed off.

## Targets

The specification's targets are listed below against release 1.4, the
signed-off 850 MHz release on the specified outline (run r018 on commit
671870a, repeated by the release run r019 on commit 8b3eb17), and release
1.5, the portrait derivative, from its sign-off in run r021, which the
release run r022 on commit e7b4507 repeated with the same final DEF and
passed under the release bars. Release 1.5's outline and pin edges are its own requirements
(specification, section 24). Paths through the SRAMs, power and IR drop rest
on typical-only macro views and are estimates.

| Target | Limit | Release 1.4 | Release 1.5 | Status |
|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, OCV and 7% aging | 1.176 ns, slack >= 0 | +68.3 ps (func), through ECO 2's spare gates | +52.4 ps (func), from `action_ready` | met |
| Setup, fresh | slack >= 0 | +114.3 ps (func_fresh) | +98.3 ps | met |
| Scan shift, setup | 10 ns | +238.3 ps, +296.4 ps fresh | +251.3 ps, +308.7 ps fresh | met |
| Hold at FF, aged and fresh, both modes | slack >= 0 | +14.8 ps aged, +15.7 ps fresh | +14.7 ps aged, +16.1 ps fresh | met |
| Register port clock, crossings | 10 ns, asynchronous, bounded to 1.176 ns | crossings check passes, 936 crossings | passes, 935 crossings | met |
| Uncertainty, port budgets | 35 and 8 ps; 470, 530, 590 ps; 4 ns | sdc and constrained checks pass in all four modes | the same | met |
| Max transition, fanout | 70 ps data, 45 ps clock at SS, 20 | electrical check passes | passes | met |
| Clock insertion delay, skew | 350 ps | 156.2 to 213.5 ps at SS (own check), 185.3 ps mean arrival (sign-off) | 155.0 to 214.8 ps, 184.6 ps mean arrival | met |
| Clock trunk layers | M6 and M7 above the leaf level | 324.9 um on M6, 364.5 um on M7 (own check) | 557.1 um on M6, 524.3 um on M7 | met |
| SLVT share | 25% of cells | 0% | 0% | met |
| Outline | rectangle 1.5:1, 52% utilization | 1.5003:1 east-west, release 1.0's die, 52.1% | 1.5021:1 north-south, 104.976 x 155.520 um die, 51.4% | met |
| Routing layers | signals to M7, M8 and M9 power | routing check passes, 0 router violations | the same | met |
| Static IR drop | 2% per rail | 0.62% (4.37 mV) | 0.94% (6.58 mV, VSS), 0.67% VDD | met |
| DRC, LVS | kit deck, no class beyond a stock block's | pass | pass | met |
| Verdict latency, header rate | 10 cycles, 1 per cycle | 8 cycles, 1.000 over 21,905 cycles | the same | met |
| Coverage, mutants | 90%; 85% and 70% control | 99.6% lines, 99.6% branches; 93.3%, 100% | the same | met |
| Metal-only change | no cell added, moved, resized or removed | 0, 0, 0, 0; 108 nets rerouted | a new base, none made | met |
| Spare cells | within 25 um of an island, 8 um of a buffer | 23.1 um, 7.0 um; 569 cells, 50.1 um2 (1.32%) | 23.5 um, 7.3 um; 567 cells, 50.0 um2 (1.33%) | met |
| Power at TT, workload | none set | 35.21 mW (27.41 mW macros, assumed power included) | 35.22 mW (27.41 mW macros) | estimate |
| Cell count | about 15,200 planned, 30,000 at most | 15,261 synthesized, 29,244 placed | 15,226 synthesized, 28,399 placed | met |

## Releases

The releases are listed below. Each is rebuilt from this checkout by `make
signoff`, and its detail is in the integration notes and its run record. In
run r022, on commit e7b4507, every one of them was rebuilt and judged again,
the first six to the same final DEFs as in run r019, and each was signed off
but release 1.3, which stays open on its goals. Release 1.5 is a new base on
its own outline and pins, not a drop-in for the earlier releases.

| Release | Commit | Configuration | Status | Run |
|---|---|---|---|---|
| 1.0 | b3929d5 | `signoff/recovery_engine.toml` | signed off | r007 |
| 1.1, ECO 1 | 0be0b6d | `signoff/recovery_engine_eco1.toml` | signed off | r010 |
| 1.2.1, 1.0 GHz grade | 56e4db1 | `signoff/recovery_engine_1ghz.toml` | signed off | r013 |
| 1.3, low-power build | 62f4f27 | `signoff/recovery_engine_lp.toml` | not signed off: area and power goals open in `signoff/pending` | r016 |
| 1.4 base, spare cells | 8b3eb17 | `signoff/recovery_engine_spare.toml` | signed off | r017, r019 |
| 1.4, ECO 2 on the base | 8b3eb17 | `signoff/recovery_engine_eco2.toml` | signed off | r018, r019 |
| 1.5, portrait derivative | e7b4507 | `signoff/recovery_engine_portrait.toml` | signed off | r020, r021, r022 |
| 1.6, 128-frame window derivative | c5c6581 | `signoff/recovery_engine_w128.toml` | in progress, not released: first full pass signed off (r025), RTL and outline frozen; its die area is still to join the locked limits | r023, r024, r025 |

Release 1.2 (09f80cd) was the 1.0 GHz grade before its bench copy was
corrected, and was not signed off; 1.2.1 replaced it.

## Build and test

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's function checks on release 1.0 and on the copies of ECO 1, the
grade, the low-power build, the spare base, ECO 2 and the portrait
derivative, the flow through placement with its equivalence proof, early
sign-off and placed checks, and the same flow for the grade, the low-power
build, the spare base and the derivative. `make signoff` rebuilds every
release from a clean checkout to GDS and runs the sign-off command and the
project's own checks on each layout. `make handoff-1.4` builds release 1.4's
hand-off views, ECO 2's beside the base's, and `make handoff-1.5` release
1.5's, each with its manifest. CI also runs the 128-frame window derivative's function checks and its
flow through placement with the early sign-off and placed checks (`make
w128-signoff` builds and signs it off alone). CI took 969 s alone on a clean
clone of commit 6092597, and the landing's CI of commit 4078c0a 983 s; with
the window derivative's checks it has not yet been timed alone, and nothing
was left out of it for time. `make model` runs the Murphi models (outside CI).
