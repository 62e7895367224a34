First placement of the index slice
==================================

We synthesized the slice RTL at three queue depths, then laid out the default
depth (8) through detailed placement with scan flops, chains, pins and the
supply grid. Figures are at SS with the 5% derates and 30 ps of uncertainty,
with ideal clocks and placement parasitics. The SRAM has a typical view only,
with 10% derates, so its paths are estimates.

Size
----

================  ======  =========  =============  ==================
QUEUE_DEPTH       cells   registers  area (um2)     cells per chain
================  ======  =========  =============  ==================
4                 13,301  3,421      7,499.6        286
8                 16,142  4,133      7,881.5        345
16                20,406  5,549      8,611.0        463
================  ======  =========  =============  ==================

Areas include the eight SRAMs (5,504 um2 by their Liberty). A queue entry
costs about 600 cells. The accepted depth nearest the plan's 24,000 cells is
16, whose 5,549 flops still fit the 12 chains under the planned 500.

Floorplan
---------

The core came out at 91.4 x 168.2 um (15,369 um2) for 2,679 um2 of cells,
scan flops included, and 5,618 um2 of SRAMs at 54%. The plan's estimate was
90 x 185 um; the height is four SRAMs and nothing more. After design repair
the placed utilization is 55.0%.

Timing
------

==========  ===========  ========  =========
mode        setup (ps)   TNS (ps)  hold (ps)
==========  ===========  ========  =========
func        +88.1        0         +18.9
bist        +88.1        0         +18.9
shift       +5,513.6     0         +18.9
==========  ===========  ========  =========

The worst paths all run from ``s2_bucket`` to ``u_response.rsp_data``, 23
cells deep, with 955 ps of arrival against 1,043 ps required::

  s2_bucket[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)          70.8
  rebuffer1251/Y (INVx2_ASAP7_75t_L)   fanout 21       563.0
  _18175_/Y (OA332x1_ASAP7_75t_L)      fanout 9        811.7
  u_response.rsp_data[18]$_DFFE_PP_/D                  955.4
                                                        88.1 slack (MET)

This is the decision stage: the bucket selects the pseudo-LRU bits and the
victim, which select the evicted location that the response carries. It is
logic, not wire. The SRAM read paths to the hit-and-way register keep about
500 ps, and the farthest SRAM's enable 267 ps.

Layout
------

The placer packs the logic at 62% density towards the pins at the south edge,
which leaves the channel beside the northmost SRAMs empty (picture in
``doc/img/lsc_index_slice_placed.png``). The routing estimate has its top 1%
of tiles at 0.92 of the target. Of the 17,285 placed cells (taps aside),
0.9% are SLVT, 3.1% LVT and the rest RVT.

At depth 16 the core grows to 100.6 x 168.2 um, the longest chain holds 463
flops, and placed setup holds +80.8 ps, the worst path now from
``s2_expected_offset`` to ``store_entry``. The depth costs area, not speed.

Not checked
-----------

Clock tree, hold repair, routing and extracted timing were not run. The 88 ps
must also pay for the clock skew of the tree.
