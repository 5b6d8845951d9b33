.. =============================================================================
.. r015_low_power_attempts.rst  Attempts at the low-power build's goals
.. =============================================================================

======================================================
r015: attempts at the low-power build's area and power
======================================================

The low-power build has two goals, 3,375 um2 of standard cells and 34.4 mW
at TT in the workload, a tenth under release 1.1's 3,749.7 um2 and
35.21 mW. The census of r014 named the causes. Each idea below was built
from synthesis in a build folder of its own at 4 to 8 threads, and judged
after the clock tree stage by the standard-cell area (taps, end caps and fill
left out) and by the flow's power at TT (``flow/power.tcl`` with the
workload's activity of release 1.1's sign-off). The flow's power of release
1.1's own clock tree checkpoint reads 7.86 mW against sign-off's 7.80 mW.
The ideas fall into three attempts, each from another cause, and the build
that release 1.3 takes is the third.

1. Attempt 1: margins and ports
===============================

The first attempt took the causes that the census found padded beyond need:
hold cells at 15 ps of margin, setup repair at 20 ps and a buffer on every
port. Paths between standard cells were repaired to 6 ps of hold and 5 ps of
setup margin, macro paths kept 15 and 20 ps by clock uncertainty on their
clock pins, and no port got a buffer of its own.

======================================  ==========  ==========  ===========  ==========
Build                                   Area after  Hold cells  Power after  Final area
                                        tree (um2)              tree (mW)    (um2)
======================================  ==========  ==========  ===========  ==========
release 1.1 (r010)                      3,738.3     858         7.86         3,749.7
derived margins, no port buffers        3,704.9     428         7.97
the same, setup repair spending slack   3,657.6     429         7.88
margins with macro paths kept, no port  3,700.6     513                      3,726.8
buffers (routed, ``build/lp``)
======================================  ==========  ==========  ===========  ==========

Hold cells halved, and shift-path hold cells fell from 456 to 42, but the
area moved by 0.6% after routing. Without port buffers, the buffering of
timing-driven placement took their place (7,827 against 7,812 um2 of design
area after placement), and in the first sign-off of the routed build (r016)
the electrical check failed on 67 inputs that met logic with no buffer, so
every build keeps its port buffers. Setup repair with ``-spend_slack`` gave back slack
(20 ps worst setup after the tree, against 67 ps) but left slew violations
behind it when macro paths kept their margins, and was dropped.

2. Attempt 2: placement's repair and the netlist
================================================

The second attempt took the largest cause at its source, the buffering of
timing-driven placement, and the netlist that it buffers.

=============================================  ==============  ==========  ===========
Build                                          Area after      Area after  Power after
                                               placement       tree (um2)  tree (mW)
=============================================  ==============  ==========  ===========
release 1.1 (r010)                             3,680.8         3,738.3     7.86
placement without its own repair               3,233.3         3,687.2     8.30
the same, slew margin 0 in place of 10%        3,226.8
placement density 0.72, 0.82, 0.90 (0.62)      3,648 to 3,683
synthesis without the one-bit full adder       3,722.1
synthesis for power, for area, high effort     3,670 to 3,733
synthesis with the xp33 drives                 3,821.8         3,883.3
=============================================  ==============  ==========  ===========

Clock gating inferred from groups of 4 and 2 bits in place of 8 gated 1,464
and 1,516 flops, against 1,468.

Without its own repair, placement left 3,239 nets over the slew limit, and the
repair that followed added 6,279 buffers (597 um2), most of them behind INVx1,
AO32x1, the full adder and SDFHx1 on wires of 20 to 30 um; setup then failed
by 201 ps and its repair took back most of the gain. A slew margin of 0 saved
7 um2. No setting of placement or synthesis took a tenth off, and the clock
gating is fixed by the RTL's enables, which a build may not change.

3. Attempt 3: thresholds
========================

The third attempt took the drive of the cells that the slew limit buffers.
LVT is free under the specification, and its cells drive the same wire
faster at SS.

=============================================  ==========  ==========  ==========  ===========
Build                                          Area after  Area after  Hold cells  Power after
                                               placement   tree (um2)              tree (mW)
=============================================  ==========  ==========  ==========  ===========
every cell LVT, flops too                      3,388.9     3,618.2     2,362       7.76
LVT logic, then RVT back by power recovery     3,470.4     3,668.8     960
LVT logic, RVT flops                           3,470.4     3,610.0     1,602       7.90
the same, chains reordered by leaf buffer                  3,628.8     1,313       8.00
the same, hold padded with RVT buffers                     3,614.2     1,138
the same, without SDFHx3 and SDFHx4            3,470.7     3,591.1     987         7.88
=============================================  ==========  ==========  ==========  ===========

LVT logic cut placement's buffering by a fifth (rebuffer cells 784 um2
against 945 um2 at the same point), but made short paths faster at FF, so
hold cells rose. Swapping logic back to RVT where slack allowed brought the
slew buffers back. RVT flops keep the shift paths slow, the reordered chains
cut shift-path hold cells from 196 to 38, RVT hold buffers pad with fewer
cells, and without the two largest scan flops repair drives long flop
outputs with a buffer in place of a flop 0.087 um2 larger. The last build,
routed without port buffers, ended at 3,614.2 um2 and 35.146 mW and failed
the electrical check on 67 inputs (attempt 1); with the port buffers back it
ends at 3,601.6 um2 (3.9% under release 1.1) and 35.14 mW, which release
1.3 takes (r016).

4. What limits the goals
========================

Of release 1.1's 3,749.7 um2, the scan flops and the logic of synthesis take
about 2,540 um2, and the census's causes other than the slew buffering of
placement take about 400 um2 together, so the goal of 3,375 um2 needs the
810 um2 of placement's buffering to fall by half. It serves the 70 ps slew
limit at 0.63 V over the floorplan's wires, and the best attempt cut it by a
fifth. Of the 7.80 mW of power, 3.12 mW is the flops and 1.80 mW the clock
network, set by 3,903 flops of which 2,395 run on the free clock; the goal
needs 0.81 mW, and the attempts moved the flow's estimate by under 0.1 mW.

The figures after the tree are the flow's, from its placement estimate;
sign-off's figures of the routed build are in run r016.
