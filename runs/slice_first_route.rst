Clock tree and routing of the index slice
=========================================

We took the depth-16 slice from detailed placement to a routed database, a
GDS and its views (``make cts-slice route-slice final-slice views-slice``,
8 threads). The stage figures below are the flow's own, at placement or
global-route parasitics and at both corners. Sign-off's extracted figures
are in the sign-off record of the slice. The SRAM has a typical view only,
so its paths are estimates.

Clock tree
----------

The tree builder gave the 5,549 flops one tree of 215 LVT buffers in three
levels. The SRAM clock pins were off the net while it ran, so it built no
separate macro tree::

  [INFO CTS-0901]  Latency 184.3 - 188.5 ps, skew 4.3 ps, largest slew at a register 37.5 ps, wire 6213 um

Each SRAM then took a copy of the leaf buffer nearest its clock pin, on
the same branch as that leaf. At SS with the derates the SRAM pins are
clocked 20 to 40 ps after the flops, because the copy drives the SRAM's
25 fF pin. The constraints were sourced again with the tree marked built,
so that port delays count from the mean arrival, and repair ran at both
corners with a hold margin of 15 ps. It added 188 hold buffers and
global-route repair 89 more. Of the 277, about half end at scan inputs of
the chains, a quarter at functional flop inputs, and only five at SRAM
pins (write and chip enables).

Global route
------------

Global routing left no overflow after its first extra round. M5, the
busiest layer, is 18.8% used, and the tightest gcell reaches 92% of what
detailed routing can fill. With setup at +108 ps and hold met at both
corners, we went on to detailed routing.

==================  =========  ========  =========  ========
stage (ps)          SS setup   SS hold   FF setup   FF hold
==================  =========  ========  =========  ========
tree, unrepaired    +57.3      -16.3     +391.4     -19.2
tree, repaired      +119.2     +34.1     +390.4     +15.0
global route        +108.0     +36.5     +401.7     +15.0
==================  =========  ========  =========  ========

SRAM spacing
------------

The first detailed route ended with six violations that the router could
not clear, one at each place where two SRAMs of a column abut::

  violation type: Metal Spacing
        srcs: net:_05614_ inst:u_sram_b0_w0.u_ram
        bbox = (17.7760, 43.1040) - (17.8000, 43.1520) on Layer M4

The lowest pin of the upper SRAM (``rd_out[0]``) lies 48 nm above its edge,
and M4 wants 72 nm between a wide shape and any other, so the wire into
that pin breaks spacing to the obstruction of the SRAM below. With one M4
track (48 nm) between the SRAMs the pins were clear, but the two
obstructions then broke the same rule. Two tracks (96 nm) between them
route clean. The three gaps cost the core one row, and the width follows
from the utilization target.

======================  ==================  ==================
SRAM gap                core (um)           router violations
======================  ==================  ==================
none (abutting)         100.55 x 168.21     6
one M4 track, 48 nm     100.55 x 168.21     6
two M4 tracks, 96 nm    100.39 x 168.48     0
======================  ==================  ==================

The partition outline is now 102.546 x 170.640 um, against 102.708 x
170.370 um before, so the top's floorplan must be taken again from the new
abstract.

Not checked
-----------

The flow's final report times the design from one SPEF at both corners, so
its slacks are not sign-off's. The abstract closes M1 to M6 over the whole
outline, with the pins on its south edge.
