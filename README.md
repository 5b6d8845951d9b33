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
masks only. Release 1.5 is the same function on a portrait outline, for a
chip that places the engine in a column, and release 1.6 widens the SEQ_CNT
window from 64 to 128 frames, with fourteen macros on a larger landscape
outline.

Releases 1.0 to 1.6 can lose a header-lane event while the event queue is
empty, when events of both lanes meet in the event staging (specification,
section 26). Releases 1.4.2, 1.5.2 and 1.6.2 carry the mend: ECO 4 in metal
and vias on release 1.4, and both derivatives laid out again. They are the
releases offered now. Releases 1.4.1, 1.5.1 and 1.6.1 mended the loss in a way
that frees expired qualifier entries later than the interface specification
states, and are withdrawn.

![Release 1.6.2 layout](doc/layout_1_6_2.png)

The picture is release 1.6.2's final layout (placement, macros and clock
tree), drawn by `make w128-picture` from the layout of run r033.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the integration notes, with each
release's detail, in [doc/integration.rst](doc/integration.rst), and the
review of the plan in [doc/design_review.rst](doc/design_review.rst). Runs are
recorded in [runs/](runs/README.rst). The tools that the flow runs, their
versions and which one runs each step are in [tools/](tools/README.rst). The
project needs the sign-off command `signoff`, and only its `SIGNOFF PASS`
counts as signed off.

## Targets

The specification's targets are listed below against release 1.4.2, ECO 4 on
release 1.4's base, the 850 MHz release on the specified outline (run r031),
and release 1.6.2, the 128-frame window derivative (run r033), both on commit
6081c78. Release 1.6.2's outline is its own, fixed at its RTL freeze
(specification, section 25), and its cell ceiling is 35,000. Paths through
the SRAMs, power and IR drop rest on typical-only macro views and are
estimates.

| Target | Limit | Release 1.4.2 | Release 1.6.2 | Status |
|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, OCV and 7% aging | 1.176 ns, slack >= 0 | +68.1 ps (func), the registered event type through the staging's acceptance to its slot flag | +66.1 ps (func), `event_ready` to the event queue's read pointer | met |
| Setup, fresh | slack >= 0 | +115.3 ps (func_fresh) | +108.4 ps | met |
| Scan shift, setup | 10 ns | +238.4 ps, +296.5 ps fresh | +227.5 ps, +287.0 ps fresh | met |
| Hold at FF, aged and fresh, both modes | slack >= 0 | +14.8 ps aged, +15.7 ps fresh | +14.2 ps aged, +16.1 ps fresh | met |
| Register port clock, crossings | 10 ns, asynchronous, bounded to 1.176 ns | crossings check passes, 937 crossings | passes, 935 crossings | met |
| Uncertainty, port budgets | 35 and 8 ps; 470, 530, 590 ps; 4 ns | sdc and constrained checks pass in all four modes | the same | met |
| Max transition, fanout | 70 ps data, 45 ps clock at SS, 20 | electrical check passes | passes | met |
| Clock insertion delay, skew | 350 ps | 156.2 to 213.5 ps at SS (own check), 185.3 ps mean arrival (sign-off) | 164.4 to 227.2 ps, 194.4 ps mean arrival | met |
| Clock trunk layers | M6 and M7 above the leaf level | 324.9 um on M6, 364.5 um on M7 (own check) | 422.8 um on M6, 498.8 um on M7 | met |
| SLVT share | 25% of cells | 0% (7.3% LVT) | 0% (5.8% LVT) | met |
| Outline | rectangle 1.5:1, 52% utilization | 1.5003:1 east-west, release 1.0's die, 52.1% | 1.5002:1 east-west, 168.372 x 113.670 um die (19,138.8 um2, goal 19,136 to 19,142), 52.0% | met |
| Routing layers | signals to M7, M8 and M9 power | routing check passes, 0 router violations | the same | met |
| Static IR drop | 2% per rail | 0.62% (4.37 mV) | 1.43% VDD (10.0 mV), 0.73% VSS | met |
| DRC, LVS | kit deck, no class beyond a stock block's | pass | pass | met |
| Verdict latency, header rate | 10 cycles, 1 per cycle | 8 cycles, 1.000 over 21,905 cycles | the same | met |
| Header-lane events lost with the event port ready | none while the event queue has room | 0 in the queues run (8 on release 1.4's RTL) | 0 (8 on release 1.6's RTL) | met |
| Free of two qualifier entries that expire in one tick | two cycles apart (interface specification, section 9.7) | BA_RJT trials at expiry pass (6 errors on release 1.4.1's RTL) | pass | met |
| Coverage, mutants | 90%; 85% and 70% control | 99.6% lines, 99.6% branches; 93.3%, 100% | the same | met |
| Metal-only change | no cell added, moved, resized or removed | 0, 0, 0, 0; 138 nets rerouted since the base | a new layout, none made | met |
| Spare cells | within 25 um of an island, 8 um of a buffer | 23.1 um, 7.0 um; 569 cells, 67 in use | 22.0 um, 7.6 um; 792 cells, 71.1 um2 (1.71%) | met |
| Power at TT, workload | none set | 35.21 mW (27.41 mW macros, assumed power included) | 47.26 mW (38.22 mW macros) | estimate |
| Cell count | about 15,200 planned, 30,000 at most (1.6.2: 17,500 and 35,000) | 15,245 synthesized, 29,244 placed | 16,762 synthesized, 32,276 placed | met |

## Releases

The releases are listed below, and the detail of each is in the integration
notes and its run record. Releases 1.4.2, 1.5.2 and 1.6.2 were each signed off
alone on commit 6081c78 (runs r031 to r033). The release run r030, on commit
6137579, rebuilt every other configuration from a clean checkout to the final
DEFs that this checkout still builds, and judged each under the release bars:
all passed but the low-power build, which stays open on its goals. No whole
`make signoff` has been run on the current commit. Releases 1.5.2 and 1.6.2
are new bases on their own outlines and pins, not drop-ins for the landscape
releases, and each drops into the slot of release 1.5 or 1.6 with the same
abstract. Release 1.4.2 drops into release 1.4's slot.

| Release | Commit | Configuration | Status | Run |
|---|---|---|---|---|
| 1.4.2, ECO 4 on release 1.4 | 6081c78 | `signoff/recovery_engine_eco4.toml` | signed off | r031 |
| 1.5.2, portrait derivative | 6081c78 | `signoff/recovery_engine_portrait.toml` | signed off | r032 |
| 1.6.2, 128-frame window derivative | 6081c78 | `signoff/recovery_engine_w128.toml` | signed off | r033 |
| 1.4.1, ECO 3 on release 1.4 | 6137579 | `signoff/recovery_engine_eco3.toml`, not built at this commit | withdrawn: frees expired entries late | r027, r030 |
| 1.5.1, portrait derivative | 6137579 | (built again as 1.5.2) | withdrawn: frees expired entries late | r028, r030 |
| 1.6.1, 128-frame window derivative | 6137579 | (built again as 1.6.2) | withdrawn: frees expired entries late | r029, r030 |
| 1.0 | b3929d5 | `signoff/recovery_engine.toml` | no longer offered: carries the event staging fault | r007 |
| 1.1, ECO 1 | 0be0b6d | `signoff/recovery_engine_eco1.toml` | no longer offered: carries the fault | r010 |
| 1.2.1, 1.0 GHz grade | 56e4db1 | `signoff/recovery_engine_1ghz.toml` | no longer offered: carries the fault | r013 |
| 1.3, low-power build | 62f4f27 | `signoff/recovery_engine_lp.toml` | not signed off: area and power goals open in `signoff/pending`; carries the fault | r016 |
| 1.4 base, spare cells | 8b3eb17 | `signoff/recovery_engine_spare.toml` | base layers of releases 1.4 and 1.4.2; carries the fault without ECO 4 | r017, r019 |
| 1.4, ECO 2 on the base | 8b3eb17 | `signoff/recovery_engine_eco2.toml` | no longer offered: carries the fault; the start of ECO 4 | r018, r019 |
| 1.5, portrait derivative | e7b4507 | (built again as 1.5.2) | withdrawn: carries the fault | r020, r021, r022 |
| 1.6, 128-frame window derivative | 65ea2c8 | (built again as 1.6.2) | withdrawn: carries the fault | r023 to r026 |

The configurations of the releases that carry the fault still build and pass
sign-off, because their frozen benches have no test of the fault. ECO 3's
files (`eco/eco3/`, `flow/eco3.tcl`, `signoff/recovery_engine_eco3.toml`) stay
in the tree outside the build and CI, and run at commit af1c822. Releases 1.5,
1.6, 1.5.1 and 1.6.1 are rebuilt by checking out their commits. Release 1.2
(09f80cd) was the 1.0 GHz grade before its bench copy was corrected, and was
not signed off; 1.2.1 replaced it.

Open or listed: the low-power build's two goals; the benches of releases 1.0
to 1.5 take a scan's abort commit just ahead of an OPEN or CLOSE of the same
exchange for a miss (the window derivative's bench checks both orders); the
bench does not model when the second lane may reserve a staging entry; the
BA_RJT trials at expiry catch release 1.4.1's RTL only where scans hold the
free off, which the bench cannot place, and see entry 0's free only through
entry 1's; sweeps of the window derivative's random run over seeds 1 to 120
showed five weaknesses of the checker and of the run's draw, each traced to
the bench and listed in run r029 (sign-off runs seeds 1 and 2, which pass);
run r023's release 1.4 column of cells by unit is not reproducible.

## Build and test

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's function checks on release 1.0 and on the copies of ECO 1, the
grade, the low-power build, the spare base, ECO 2, ECO 4 and both
derivatives, the flow through placement with its equivalence proof, early
sign-off and placed checks, the same flow for the grade, the low-power build,
the spare base and both derivatives, and the window derivative's split window
proof with its self-test. `make signoff` rebuilds every release from a clean
checkout to GDS, ECOs included, and runs the sign-off command and the
project's own checks on each layout; `make signoff SIGNOFF_FLAGS=--release`
applies the release bars to all but the low-power build. `make
handoff-1.4.2`, `make handoff-1.5.2` and `make handoff-1.6.2` build the
hand-off views of the releases offered, each with its manifest. CI took 541 s
alone on a clean clone of commit 629b017, with ECO 4's function checks;
nothing was left out of it for time. `make model` runs the Murphi models (outside CI).
