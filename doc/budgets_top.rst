Top-level floorplan and budgets
===============================

The top level ``hadleigh_lsc`` holds the four hardened slices in two bands
and the spine between them, which carries the top logic and the four top
SRAMs. This note derives the outline, the channels, the pin rows, the supply
bumps and the clock budgets from the figures of our runs, which are listed
in the run table. The outline, pins and clock figures are those of run
``top-final-1``, which read the routed slice of ``slice-final-2`` through its
own timing views and the top's abstract of it. The spine's content is
still that of run ``top-place-3``.

Outline
-------

The flow reads the slice's size from its abstract and the spine's SRAM
height from the live-table macro, and derives the rest:

==================  =================================  ===================
Figure              Arithmetic                         top-final-1 (um)
==================  =================================  ===================
slice               from its abstract                  102.546 x 170.640
channel             10 um, grown by whole sites until  10.260
                    the mirrored slices' M5 pins are
                    on track
spine height        166.6 + 2 x 12, rounded up to      190.620
                    whole rows (706 x 0.27)
die width           2 x 102.546 + 10.260               215.352
die height          2 x 170.640 + 190.620              531.900
==================  =================================  ===================

The die is 114,546 um², against the plan's estimate of 190 x 546 um. The
core is the whole die. Rows are cut 2 um beside and 1 um above and below
every macro, and a row piece narrower than 14 um is dropped, because it
would get no tap. This clears both channels of rows, so they carry only
wires, and it keeps the 20 um column between the live-table macros.

The channel starts at 10 um rounded up to whole sites (186 sites, 10.044 um)
and grows one site at a time. The east slices are mirrored, so a pin that
sits on the slice's own M5 track lands on the top's track only if the die
width less twice the track offset (12 nm) is a whole number of M5 pitches
(48 nm). For a 102.546 um slice this takes four more sites. The flow stops if
the channel would pass 12 um, or if any slice pin lies off track.

Margins of 6.5 um above and below the live-table macros overflowed the
global route on M6 under the west macro, where the south nets reach the
spine beside the buses of the south slices (runs ``top-dev-2`` and
``top-dev-3``). With 10 um the top still overflowed there by a few tracks
once routed against the routed slice. We took 12 um, and with the settings
of the top's routing record the global route is clean. The spine is then
15 um taller than the plan's 176 um.

Spine
-----

The SRAMs stand where the flow puts them, and the placer sets the logic
around them. The units below are placed at the mean position of their
registers in run top-place-3:

===============  ==========================================================
x (um)           Content in run top-place-3
===============  ==========================================================
0 to 105.8       commit port (x 26), lookup port (45), response merge
                 (61), crossbar (68), decrement queue (75), append engine
                 (84)
105.8 to 126.2   west live-table macro, MY, pins facing east
126.2 to 146.2   live-table logic column, 20 um, with the cleaner (124),
                 the live-table pipeline (128) and the CSR block (135)
146.2 to 166.5   east live-table macro, R0, pins facing west
168.5 to 185.2   two staging macros stacked about the spine's middle, MY,
                 pins facing east, with the summary staging logic (166)
                 and the scanner (175)
185.2 to 215.8   AXI4 master (196) and descriptor port (206), 30.6 um of
                 rows
===============  ==========================================================

The column's middle is placed halfway between the spine's centre and the
pin groups of the east slices (0.75 times the die width less 0.25 times the
slice width, 136.16 um). The staging macros stand against the blank side of
the east live-table macro, so no row piece is left between them. The flow
stops if fewer than 16 um of rows remain east of the staging macros. The
fakeram macros block M1 to M4 only, so the buses of the east slices cross
them on M5 to M7.

Pins
----

West and east pins have a slot of 0.192 um (four M4 tracks), south pins one
of 0.384 um (six M7 tracks).

======  =====  =========================================  =====  ========
Edge    Pins   Ports                                      Layer  Span
======  =====  =========================================  =====  ========
west    328    lookup 163, commit 163, clk, rst_n         M4     63 um
east    492    AXI4 master 394, copy descriptors 98       M4     94.5 um
south   281    AXI4-Lite 114, lite_clk, lite_rst_n,       M7     182 um
               test 165
======  =====  =========================================  =====  ========

West and east pins are centred on the spine's mid-height (y = 265.93 um),
with ``clk`` exactly there and ``rst_n`` below it. The slices own M1 to M6
in their bands, so these rows must fit the spine's 190.62 um, which they do
with room to spare. The south row is centred on the channel's mouth
(x = 107.68 um) with ``lite_clk`` at its middle. It is far wider than the
10.3 um mouth, so its nets run north on M7 over the south slices, about
172 um, where the slices leave them no other layer. A south pin must
therefore not stand in a routing cell that an M7 supply strap crosses, nor
within 2 um of a slice edge, and the row skips those slots. Its nets are
drawn at twice the M7 width and spacing, which keeps the slew at their first
buffer in the spine under the 320 ps limit.

Port budgets
------------

The specification's budgets stand as written, counted from the mean clock
arrival at the top's registers. The ports that it leaves open take these:

=====================  ========  =========  ================================
Ports                  In (ps)   Out (ps)   Reason
=====================  ========  =========  ================================
rst_n                  500       none       the host ports' budget
lite_rst_n             1,000     none       the AXI4-Lite budget
test ports             by mode   by mode    derived below
other ports, shift     at least  at least   the 10 ns clock leaves far more
                       222       222
=====================  ========  =========  ================================

Test port budgets by mode
-------------------------

The test ports stand on the south edge, and their nets run north on M7 over
the south slices into the spine. What lies behind a pin sets its budget:

* ``scan_in[79:32]`` and ``scan_out[79:32]`` carry the slices' chains and
  reach the slices' pins through buffers alone.
* ``scan_in[31:0]`` and ``scan_out[31:0]`` carry the top's own chains, whose
  first and last flops stand in the spine.
* ``scan_enable`` and ``test_mode`` reach all four slices and the top's scan
  flops and SRAM enables.
* ``bist_enable`` feeds two registers of the reset pipeline, and
  ``bist_done`` and ``bist_fail`` leave the BIST status registers.

Every delay counts from the mean arrival of ``clk`` at the top's registers,
and every minimum is 0. We measured the route across the top on the routed
top of run ``top-final-1`` at SS with the late derate, from the port to the
slice pin or register pin, and from the slice pin or register output to the
port:

==========================================  ===========  ===================
Path                                        Longest      Worst case
                                            route (ps)
==========================================  ===========  ===================
``scan_in`` to a slice pin                  482          ``scan_in[51]``,
                                                         ``u_slice1``
slice pin to ``scan_out``                   397          ``u_slice0``,
                                                         ``scan_out[32]``
``scan_enable`` to a slice pin              289          ``u_slice3``
``test_mode`` to a slice pin                315          ``u_slice1``
``scan_enable`` to a top register           522          summary staging
                                                         logic
``scan_in`` to a top chain's first flop     301          ``scan_in[28]``
top chain's last flop to ``scan_out``       320          ``scan_out[4]``
``bist_enable`` to the reset pipeline       144
BIST status register to the port            175          ``bist_fail``
==========================================  ===========  ===================

Shift
~~~~~

In shift the slices leave 4,000 ps outside their pins. A slice's scan input
has to fit the tester's share, the top's route and the skew between the
levels into that, and we allow the flat skew limit of 100 ps. With 3,000 ps
for the tester, the longest input takes 3,000 + 482 + 100 = 3,582 ps and
the longest output 3,000 + 397 + 100 = 3,497 ps. At least 418 ps remain
for a longer route in a later layout. ``scan_enable`` takes
3,000 + 289 + 100 = 3,389 ps at the slices.

A tester at 100 MHz then drives each input within 3 ns of the clock edge at
the pins and strobes each output in the last 3 ns of the cycle, which is an
easy edge placement. The top's own chains and the BIST ports take the same
figure, because the tester handles them beside the others. Inside the top
their paths leave more than 6 ns.

Functional and BIST modes
~~~~~~~~~~~~~~~~~~~~~~~~~

The scan data ports stay timed at the core clock with 222 ps outside, a
fifth of the period, although ``scan_enable`` is held low at both levels and
no chain captures there. The slices give these pins 444 ps outside, but the
route to ``u_slice1`` alone takes 482 ps, and no top budget can leave that
share whole. The paths still meet, with 201 ps at SS, because the slices'
own logic behind the scan pins is short. The fifth dates from run
``top-dev-3``, where 444 ps at the ports made ``scan_enable`` miss the
slice's setup time by 108 ps at the core clock.

``bist_done`` and ``bist_fail`` are read by the chip's test controller at
the core clock. Each leaves a register through wire and buffers alone, as
the slices' ports do, and takes the slices' 40% outside (444 ps) for the
controller's wire, the skew and its setup time. The top keeps 366 ps of
slack behind them at SS.

The controls are held by case analysis except where they switch:

================  =========  =========  =================================
Port              func       bist       shift
================  =========  =========  =================================
``test_mode``     held 0     held 0     held 1
``scan_enable``   held 0     held 0     timed, shift and capture
``bist_enable``   held 0     held 1     timed into the reset pipeline
================  =========  =========  =================================

This matches the slices' modes, where ``test_mode`` is held in every mode
and ``scan_enable`` is timed only in shift. The slices never see the
``bist_enable`` port itself, only the reset pipeline's registered copy.
Earlier, the top's bist mode held
``bist_enable`` alone, which timed ``test_mode`` and ``scan_enable`` at the
core clock although the slices' bist mode holds both low. Its shift mode
held ``scan_enable`` high and left the enable's own paths untimed at the
test clock.

==============================  ==========  =========  =======  =======  ===========================
Ports                           Mode        Clock      In (ps)  Out      Arithmetic
                                                                (ps)
==============================  ==========  =========  =======  =======  ===========================
scan ports, slices' chains      shift       clk 10 ns  3,000    3,000    4,000 less 482 of route
                                                                         and 100 of skew, rounded
                                                                         down
scan ports, top's chains        shift       clk 10 ns  3,000    3,000    as the slices' chains
``scan_enable``, ``test_mode``  shift       clk 10 ns  3,000             4,000 less 315 and 100,
                                                                         rounded down
BIST ports                      shift       clk 10 ns  3,000    3,000    as the scan ports
scan ports                      func, bist  clk 1.111  222      222      20% of the period
``scan_enable``, ``test_mode``  func, bist  clk 1.111  222               held
``bist_enable``                 func, bist  clk 1.111  444               held
``bist_done``, ``bist_fail``    func, bist  clk 1.111           444      40% of the period, as
                                                                         the slices' ports
==============================  ==========  =========  =======  =======  ===========================

The same figures stand in the mode files of the top's constraints and as
``[[timing.port]]`` entries of its sign-off configuration.

Clock budgets
-------------

``clk`` enters on the west at (0, 265.93) and the slices' clock pins sit at
the middle of their spine-facing edges:

===================  ===================  ==============================
Slice clock pin      Position (um)        Manhattan distance from clk
===================  ===================  ==============================
u_slice0, u_slice2   (51.28, 361.30),     147 um
                     (51.28, 170.60)
u_slice1, u_slice3   (164.08, 361.30),    260 um
                     (164.08, 170.60)
===================  ===================  ==============================

=========================================  ========
Segment                                    Budget
=========================================  ========
clk pin to a slice's clock pin             200 ps
slice clock pin to the slice's sinks       250 ps
top sinks, flops and SRAMs                 balanced to the slices' sinks
insertion to any sink, cap                 600 ps
skew over both levels, flat                100 ps
=========================================  ========

The longest arm is 260 um, so 200 ps allows about 0.77 ps an um of buffered
clock wire. The SRAMs' clock pins hang on the register tree. ``lite_clk``
enters at the middle of the south row and feeds only the CSR block, and its
tree is delayed by buffers at its root until its mean arrival equals that of
the top's core registers. In run ``top-final-1`` at SS:

===========================================  ==============  ============
Figure                                       Measured        Budget
===========================================  ==============  ============
clk pin to a slice's clock pin, late         185 to 192 ps   200 ps
slice clock pin to its sinks (its views)     140 to 176 ps   250 ps
latest sink of both levels, flat             365.6 ps        600 ps
spread of the late arrivals, flat            34.9 ps         100 ps
top's own sinks, late                        335.8 to 351.6
lite_clk sinks, late                         347.3 to 353.9
===========================================  ==============  ============

The slices' clock-pin figures are the flow's estimate on the routed top;
the flat ones link both levels' extracted parasitics.

Bumps and IR drop
-----------------

Each rail's bumps stand on a 50 um grid, the two grids offset by 25 um in
both directions, and the combined pattern is centred on the die with every
16 um pad inside it. Sign-off takes each bump as source points every 2 um
along the M9 straps of its own net under its pad. The M9 straps are 1.6 um
wide, one of each net every 8 um, so every pad covers two straps of its net.

================================  ==========================
Figure                            top-final-1 floorplan
================================  ==========================
VDD bumps, source points          44, 792
VSS bumps, source points          40, 720
M7 straps                         0.544 um, 10.688 um pitch
M8 straps                         1.6 um, 10 um pitch
M9 straps                         1.6 um, 8 um pitch
================================  ==========================

The 3% limit is shared as 0.5% inside a slice and 2.5% at the top, which is
17.5 mV at 0.7 V. The macro power is 3.5 mW a 256x64 macro and 6 mW a
2048x39 macro, 19 mW for the spine's four. The top's drop has not been run,
because it needs a routed top and the workload's activity.

What is not measured
--------------------

* Static IR drop at the top. It needs the workload's activity, which the
  bench does not yet give on the final netlist.
* The slices' clock-pin arrivals from extracted parasitics alone; the flat
  figures include them only as part of each sink's arrival.
