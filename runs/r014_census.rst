.. =============================================================================
.. r014_census.rst  Census of release 1.1's layout and the timing gap
.. =============================================================================

===================================================================
r014: census of release 1.1's layout, and the flow to sign-off gap
===================================================================

Release 1.1 ends with 28,576 standard cells against 15,188 from synthesis
(15,258 in the ECO's patched netlist), and 3,749.7 um2 of them against
2,307.5 um2 in synthesis's own masters. Before the low-power build, the
cells that layout adds were counted by cause, and the flow's timing was
compared with sign-off's at every endpoint, so that the build's repair margins
could be derived rather than carried over.

``make census-1.1`` ran the project's own scripts on release 1.1's database:
``flow/census.py`` on the synthesized netlist and the checkpoint of every
stage (release 1.0's scan swap, placement, clock tree, routing and ECO stage,
then ECO 1 and fill), with sign-off's power of every instance,
``flow/census_timing.tcl`` in the place-and-route tool on the final database,
and ``flow/census_gap.py``. The sign-off figures are those of run r013
(``/var/cache/rel121/build/signoff/recovery_engine_eco1``), whose release 1.1
final DEF equals r010's byte for byte. The run took 38 s. The scripts are
those of the commit that adds them, and were not tuned on another layout.

1. Cells added by cause
=======================

Each added cell is counted at the checkpoint where it first appears, in its
final master, and the power is sign-off's total at TT in the workload. The
counts reconcile: 15,188 synthesized, 1,097 removed and 14,485 added give the
28,576 final standard cells.

==========================================  ======  ==========  ==========  =========
Cause                                       Cells   Area (um2)  Power (mW)  Share (%)
==========================================  ======  ==========  ==========  =========
synthesized cells kept                      14,091  2,543.7     4.021       51.5
port buffers                                449     36.5        0.038       0.5
tie cells                                   770     33.7        0.000       0.0
repeaters for slew, capacitance and fanout  321     32.0        0.059       0.8
timing-driven placement buffering           9,833   810.4       1.728       22.1
setup repair, inserted buffers              971     80.3        0.139       1.8
setup repair, rebuilt logic                 900     91.0        0.053       0.7
hold, scan shift                            466     34.6        0.017       0.2
hold, register port                         36      2.6         0.000       0.0
hold, macro pins                            254     21.7        0.006       0.1
hold, functional                            233     19.8        0.053       0.7
clock tree buffers                          229     40.3        1.684       21.6
ECO 1 logic                                 23      3.0         0.005       0.1
all added cells                             14,485  1,206.0     3.780       48.5
final standard cells                        28,576  3,749.7     7.801       100.0
==========================================  ======  ==========  ==========  =========

The kept synthesized cells grew by 324.1 um2 through changes of master, of
which the swap to scan flops took 284.2 um2. By group, the clock network
(tree buffers and clock gates) takes 1.803 mW, the flops 3.124 mW and the
combinational cells 2.874 mW, which are the groups of the integration notes,
section 11. Release 1.1 is 92.5% RVT and 7.5% LVT by cell count.

The largest cause is the buffering of timing-driven placement, 810 um2 and a
fifth of the cells' power. A placement without it (the experiments of r015)
showed what it serves: on the synthesized netlist, placed without repair,
3,239 nets broke the 70 ps slew limit at SS, most with weak drivers (INVx1,
AO32x1, the one-bit full adder, SDFHx1) on wires of 20 to 30 um, and repair
of slew alone then added 6,279 buffers. The buffers therefore serve the slew
limit at 0.63 V over the distances of the floorplan, more than timing.

2. Hold cells
=============

Each hold cell was followed forward to the endpoints behind it and given the
class of its worst one in sign-off's hold at FF. The slacks below are of that
endpoint, in ps, and the last column counts the cells whose endpoint keeps
more than 20 ps at both ages.

=============  =====  ==========  ========  ===========  =========  ============  ==========
Class          Cells  Area (um2)  Aged min  Aged median  Fresh min  Fresh median  Over 20 ps
=============  =====  ==========  ========  ===========  =========  ============  ==========
scan shift     466    34.6        14.2      23.4         18.7       26.3          363
register port  36     2.6         17.6      19.7         19.8       22.0          16
macro pins     254    21.7        17.3      28.2         19.4       31.6          247
functional     233    19.8        14.0      17.9         21.4       25.2          46
=============  =====  ==========  ========  ===========  =========  ============  ==========

Two thirds of the hold cells (672 of 989) serve endpoints that end with more
than 20 ps at both ages, against the 8 ps of uncertainty that sign-off
already counts. The 15 ps hold margin of the flow, on top of that
uncertainty, is their cause.

3. Timing gap
=============

The gap is the flow's slack less sign-off's at the same endpoint, mode and
age, in ps, so a positive gap means that the flow is optimistic. Every
endpoint was matched (8,235 between standard cells and 984 at macro pins in
``func_ss``). Near failing means a sign-off slack under 100 ps in setup or
30 ps in hold. The figures of the aged functional mode are listed below; the
fresh and shift modes differ by at most 1 ps.

============================================  =========  ==============  ==========
Check and paths                               Placement  Global route    Extraction
                                              estimate   estimate        (flow's)
============================================  =========  ==============  ==========
setup near failing, standard cells, max       -2.3       -4.3            -4.3
setup near failing, standard cells, mean      -18.7      -18.1           -9.2
setup all, standard cells, 99th percentile    3.9        2.2             0.1
setup all, macro paths, 99th percentile       17.5       8.2             -0.6
hold near failing, standard cells, max        5.3        4.3             1.6
hold near failing, macro paths, max           3.8        6.4             2.4
hold all, standard cells, 99th percentile     4.9        4.1             3.0
clock pin slew at SS, largest difference      5.5        1.8             0.5
clock pin slew, largest ratio                 1.250      1.085           1.021
============================================  =========  ==============  ==========

Near failing, the flow reads setup lower than sign-off on every model, so a
setup margin protects nothing there; over all endpoints it reads up to
3.9 ps higher in 99 of 100. Its hold slack is at most 5.3 ps higher near
failing. The low-power build therefore repairs paths between standard cells
to 5 ps of setup and 6 ps of hold margin (specification, section 22.2).
Macro paths keep 20 and 15 ps, since the macro views are typical-only, and
their setup gap on estimates reaches 17.5 ps. The worst clock pin slew was
34.0 ps in the flow and 33.4 ps in sign-off, but one pin's estimate lay
5.5 ps under sign-off's after placement, more than the 4.5 ps that the
clock tree's 10% slew margin holds, so that margin stays.

4. Not checked
==============

The census can only tell the repairs of one stage apart by the names of the
cells that they add, so a cell that a stage both added and removed does not
appear, and a master change of the clock tree stage mixes slew, setup and
hold repair. The global-route estimate was taken by routing the final
database again, not at the route stage before its repair.
