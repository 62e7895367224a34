Clock tree, routing and flat timing of the top
==============================================

We took ``hadleigh_lsc`` from detailed placement to a routed database, a
GDS and its parasitics (``make cts-top grt-top route-top final-top``,
8 threads), read against the routed slice of ``slice-final-2``. The top now
reads the slice's own Liberty views, one corner a session from an SDC
without driving cells, and an abstract of its own that is the slice's LEF
with one strip opened (see below). The routed slice is 102.546 x 170.640 um,
so the floorplan was taken again: the channel is 10.260 um and the die
215.352 x 531.900 um. Flat timing links both levels' final netlists and
parasitics (``make flat-timing``).

Clock tree
----------

The tree builder took the four slices as sinks with the insertion delay of
their views, so it drives their clock pins about 180 ps early, and the
slices' own 175 ps bring their sinks level with the top's registers. The
four spine SRAMs hang on copies of their nearest leaf buffers, as in the
slice. The lite_clk tree came out 172 ps ahead of the core tree, so the
finishing step puts buffers in front of it until the CSR registers' mean
arrival is level with that of the core registers::

  [INFO CTS-0901]  Latency 176.4 - 352.6 ps, skew 176.2 ps, largest slew at a register 37.4 ps, wire 17640 um
  [INFO FLW-0972] Mean arrival before balance: clk 365.2 ps, lite_clk 193.2 ps.
  [INFO FLW-0973] Mean arrival after 7 lite_clk buffers: clk 365.2 ps, lite_clk 373.2 ps.

The first figure's spread counts the slices' clock pins, whose own 175 ps
come on top. Repair at both corners then added 732 hold buffers and global
route repair 997 more, most of them on scan paths at FF.

Global route
------------

The first global route overflowed by 95 tracks (M6 77, M4 17). Nine in ten
of the crowded cells lay in the two rows along the south edge, over the
south slices, where the AXI4-Lite and test pins stand::

  srcs: net:s_axil_awaddr[7] net:s_axil_awaddr[8]
  comment: capacity:0 usage:2 congestion:2
  bbox = (96.9000, 0.0000) - (97.4700, 0.5700)

The slice's abstract closes M1 to M6 over the whole outline, so a south pin
has only its own M7 track, and the pins stood 0.192 um apart, some under the
M7 supply straps. We moved them clear of the straps and of the slice edges
and spread them to 0.384 um, raised the spine's margins under the
live-table SRAMs from 10 to 12 um, and gave the router more tracks on M4
and M6. The overflow fell to 6, all still at the pin row. Trials on the
same placement with four random seeds and three layer settings never
cleared the pin row with the slice's own abstract.

The routed slice holds no metal between its last row and its outer edge
(its highest wire is at 169.583 um, the edge at 170.640 um). The top's
abstract now opens M1 to M6 from 169.800 um to the edge, and the flow
stops if a rebuilt slice ever puts metal there. With that strip, every
track counted by the global route, and the critical nets routed like the
rest, the overflow is 0.

===========================================  ========  =================
Run                                          Overflow  Where
===========================================  ========  =================
slice's abstract, pins 0.192 um apart        95        pin row, spine
pins clear of the straps, 12 um margins      6         pin row
outer strip open, 95% of the tracks          5         under west SRAM
and no critical nets first                   1         under west SRAM
all tracks counted                           0
===========================================  ========  =================

Detailed route
--------------

The first detailed route ended with 76 cut-spacing violations on VSS at the
die's south edge. The grid generator had laid pieces of the spine's M6
straps into the newly opened strip, with vias to M7 that break V6 spacing.
The supply step now takes those pieces out (57 shapes), and the route is
clean. The routed top has 563 mm of signal wire.

A first sign-off of the layout and timing groups then failed on one slew::

  fail slew/func/SS: 1 pins over; worst load_slew6359/A 0.3253 ns (at most 0.32)

``scan_in[16]`` reaches its first buffer over 172 um of M7 across a slice,
where no row can hold a buffer. The south port nets now run at twice the M7
width and spacing.

Timing
------

Figures of the final run on the RTL of d5a64ca. The flow's figures time the
slices by their views; the flat ones link both levels with their SPEF.

======  ======  ==========  =========  ==========  =========
mode    corner  setup WNS   setup TNS  hold WNS    hold TNS
                (ps)        (ps)       (ps)        (ps)
======  ======  ==========  =========  ==========  =========
func    SS      +52.7       0          +39.6       0
bist    SS      +52.7       0          +39.6       0
shift   SS      +8,246.7    0          +39.6       0
func    FF      +269.0      0          +13.5       0
bist    FF      +269.0      0          +13.5       0
shift   FF      +8,584.5    0          +13.5       0
======  ======  ==========  =========  ==========  =========

At the flow's global route the top alone read +37.4 ps of setup and
+39.6 ps of hold at SS, and +15.0 ps of hold at FF.

Flat clock arrival at every flop and SRAM of both levels, late at each
corner:

==========  ======  ==============  ==============  ========
clock       corner  sinks           insertion (ps)  spread
==========  ======  ==============  ==============  ========
clk         SS      35,231          287.7 to 365.6  34.9
clk         FF      35,231          170.5 to 226.8  32.7
lite_clk    SS      319             306.4 to 353.9  6.6
lite_clk    FF      319             174.1 to 204.1  7.7
==========  ======  ==============  ==============  ========

The insertion range runs from the earliest early arrival to the latest late
one; the spread is that of the late arrivals. The top's own sinks lie
within 16 ps of each other at both corners, inside the range of the slices'
sinks (335.8 to 351.6 ps late at SS, against 330.7 to 365.6 ps for the
slices). The latest sinks are the slices' SRAMs.

Failed or not checked
---------------------

* Sign-off's results are in the sign-off record of the top.
* The GDS merge, DRC and LVS of the top are sign-off's.
* The strip in the top's abstract is checked against the slice's DEF only,
  not its GDS.
