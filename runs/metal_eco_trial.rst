Metal-only ECO trial on the top
===============================

The metal-only ECO stage was tried on a copy of the routed top with spare
cells (244 groups, release 1.0's RTL, sign-off slack +76.8 ps setup and
+13.8 ps hold as in make-signoff-2), with ``make eco-trial`` and ``make eco-trial-bad`` at commit f50d004 on
four threads. Sign-off's RTL check joined the trial at commit 60c6b9e and
ran on the same result (``make eco-trial-rtl-check``). The trial is not
released and changes nothing in ``build/hadleigh_lsc``.

Change
------

A fence that times out has lost a write response from memory, so software
that watches only the AXI error bit of the ERROR register misses it. The
trial's patch (``eco/fence_axi_error.patch``) has a fence timeout set the
AXI error bit as well as its own:

.. code-block:: text

   assign error_set = {ev_axi_error || ev_fence_timeout, ev_victim_not_empty, ev_fence_timeout, ev_live_parity,
                       ev_index_parity};

In the routed netlist, ``u_control.error[4]`` takes its next value from an
AO331 (``_075949_``, the control reset on its C input) through an inverter
and one hold buffer. The fence register ``u_segment.u_cleaner.ev_fence_timeout``
gives its value inverted. One OAI22 forms the new next value, not (Y and
(fence_n or reset)), and takes over the inverter's load:

.. code-block:: text

   net eco_error_axi_next
   gate fence_to_axi oai A1=pin:u_segment.u_cleaner.ev_fence_timeout$_DFF_P_/QN A2=pin:_075949_/C B1=pin:_075949_/Y Y=eco_error_axi_next
   loads pin:_075962_/Y eco_error_axi_next

The first change list used a NAND2 of the AO331's output and the fence
register's, which left the reset out: a fence timeout during the control
reset would set the bit. Its layout passed every layout proof and all
timing, and sign-off's equiv check refused it:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 243 s
           fail registers: 1 of 13318 registers' next states differ from the synthesised netlist: u_control.error[4]

The OAI22 above replaced it.

==============================  ==========================================
Item                            Result
==============================  ==========================================
spare used                      ``spare_g4_oai0`` (OAI22x1), placed at
                                (115.074, 176.040) um, 2.1 um from the
                                middle of its four pins; B2 stays on
                                ``spare_g4_tie``
free spares before              488 each of inv, nand, nor, buf, flop; 244
                                each of aoi, oai, ao, xor
nets changed and routed again   6: ``_013199_`` (fence), ``_037843_``
                                (AO331 output), ``net2524`` (control
                                reset, 21 loads), ``_037856_`` (the
                                inverter's, now without loads),
                                ``eco_error_axi_next``, ``spare_g4_tie``
router violations               0 (detailed route 2 s)
stage, final steps and proofs   about 6 minutes, 4 of them the XOR
==============================  ==========================================

Layout proofs
-------------

The DEF COMPONENTS of start and result agree on all 184,115 instances:

.. code-block:: text

   COMPONENTS base 184115, result 184115: 0 added, 0 removed, 0 changed
   COMPONENTS PASS

The GDS XOR found every fixed layer equal, labels included. The free layers
changed only between x = 80 and 119 um and y = 175.6 and 181.6 um, along
the control reset's route:

============  ===================  ==========================
GDS layer     Kit layer            Result
============  ===================  ==========================
1/0, 1/251    well                 equal
2/0           fin                  equal
3/251         P_SUB pin            equal
7/0           gate                 equal
10/0          gate cut             equal
11/0          active               equal
12/0, 13/0    N and P select       equal
16/0, 17/0    LIG, LISD            equal
18/0          V0                   equal
19/0          M1                   equal
19/2          M1 labels            equal
19/251        M1 pins              equal
88/0          SDT                  equal
97/0, 98/0    SLVT, LVT            equal
100/0         cell boundary        equal
235/0         die area             equal
8, 99, 110    dummy gate, SRAM     empty in both
21/0          V1                   44 polygons changed
20/0          M2                   170 polygons changed
25/0, 30/0    V2, M3               93, 183 polygons changed
35/0, 40/0    V3, M4               30, 72 polygons changed
45/0, 50/0    V4, M5               14, 60 polygons changed
55/0, 60/0    V5, M6               15, 30 polygons changed
65/0, 70/0    V6, M7               3, 5 polygons changed
75/0 up       V7 to M9             equal
============  ===================  ==========================

Sign-off's frozen check passed all seven kept items (placement, base
layers, ports, pins, pin order, outline, clock tree).

Function
--------

Three checks compared the result's netlist with the change:

=====================================  ============  ======================
Check                                  Time          Result
=====================================  ============  ======================
sign-off's equiv, against the          216 s         pass, 6 of 6 items
synthesis of the patched RTL (50,952
cells, 13,318 registers)
sign-off's rtl, against the patched    334 s         pass, 7 of 7 items
RTL
equivalence (``equiv_run``), both      3,600 s       inconclusive: the wall
clocks, from both resets                             budget ran out
=====================================  ============  ======================

Sign-off's rtl check notes that 2 of its 41,166 compare points
(``u_commit.reply_data[0]``, ``u_segment.u_live_table.ev_live_parity``)
rest on 20,000 random cycles rather than a proof. Neither lies in the
changed logic.

The project's equivalence recipe does not reach the top at present, with
or without the change. On unchanged routed tops (release 1.0's, and an
earlier build with spares from the same RTL) it ended as follows:

====================================  ========  ========  ===================================
Job                                   Netlist   Time      Verdict
====================================  ========  ========  ===================================
``clk`` alone, as for the slice       1.0       706 s     inconclusive: no relation between
                                                          the registers found
``clk`` and ``lite_clk``              1.0       12 min    inconclusive: the same
``clk`` and ``lite_clk``              spares    11 min    inconclusive: the same, 9,627 of
                                                          the reference's registers unknown
both clocks, from both resets, mode   spares    3,600 s   inconclusive: the wall budget ran
replace (the trial's job)                                 out
both clocks, from both resets, mode   spares    3,600 s   inconclusive: the wall budget ran
reset                                                     out
====================================  ========  ========  ===================================

The slice's job passes in under a minute. The top's 488 spare flops have
no partner in the reference, as expected, but the jobs on the release 1.0
netlist, which has no spares, ended the same way. ``make eco-trial`` therefore
ends with ``METAL ECO FAIL: the netlist is not equal to the changed RTL``
after every other proof has passed, and the change is proved by sign-off's
two checks only.

Timing
------

Sign-off timed the copy before the change (``--only slack``) and the
result (``--only timing,frozen,equiv``) with extracted parasitics. Every
timing check passed on the result (slack, clocks, electrical, sdc,
constrained, exceptions, parasitics, corners), and frozen counted 0 cells
added, removed, resized or moved and 7 nets rerouted: the six above and
the tie net of group 26, whose wire the router moved aside.

======  ======  ==============  ==============  ==============  ==============
Mode    Corner  Setup before    Setup after     Hold before     Hold after
======  ======  ==============  ==============  ==============  ==============
func    SS      +76.8 ps        +77.0 ps        +35.9 ps        +36.2 ps
func    FF      +267.7 ps       +267.7 ps       +13.8 ps        +13.8 ps
shift   SS      +6,315.2 ps     +6,315.5 ps     +35.9 ps        +36.2 ps
shift   FF      +6,584.2 ps     +6,584.2 ps     +13.8 ps        +13.8 ps
bist    SS      +76.8 ps        +77.0 ps        +35.9 ps        +36.2 ps
bist    FF      +267.7 ps       +267.7 ps       +13.8 ps        +13.8 ps
======  ======  ==============  ==============  ==============  ==============

The worst paths are the same before and after. The new path from the fence
register through the OAI22 and the hold buffer to ``u_control.error[4]``
has +851.5 ps of setup slack at SS and +56.2 ps of hold at FF, by the
layout tool's own timing of the result with its SPEF. At that register's D
the worst setup slack went from +482.3 to +457.2 ps at SS and the worst
hold from +42.6 to +49.2 ps at FF.

The timing group took 29 minutes, and the slack check alone 8.

Refusal of a bad change list
----------------------------

``make eco-trial-bad`` runs the same change with the chosen spare turned
over in its place (``place spare_g4_oai0 115.074 176.040 MY``) and an
inverter added over a fill cell (``add eco_extra_inv INVx2_ASAP7_75t_L
112.752 174.960``). The stage refused it on all three layout proofs:

.. code-block:: text

   ECO router violations: 4
   COMPONENTS base 184115, result 184116: 1 added, 0 removed, 1 changed
     added    eco_extra_inv INVx2_ASAP7_75t_L PLACED (112752 174960) N
     changed  spare_g4_oai0 OAI22x1_ASAP7_75t_L FIXED (115074 176040) N -> OAI22x1_ASAP7_75t_L FIXED (115074 176040) FN
   COMPONENTS FAIL
   XOR 10/0 DIFFERS: 2 polygons, 0.004752 um2 in the XOR, 0 labels differ (9.6 s), within (115.074 176.153) (115.614 176.197) um
   XOR 11/0 DIFFERS: 2 polygons, 0.008748 um2 in the XOR, 0 labels differ (9.7 s), within (112.798 174.987) (112.922 175.203) um
   XOR 19/0 DIFFERS: 25 polygons, 0.022032 um2 in the XOR, 0 labels differ (29.7 s), within (112.770 174.987) (115.596 176.283) um
   XOR FAIL on 1/251 3/251 10/0 11/0 16/0 17/0 18/0 19/0 19/251 88/0 98/0
   METAL ECO FAIL: the result is not a metal-only change of hadleigh_lsc

Left unchecked
--------------

* The project's equivalence of the top, as above. A longer budget or a
  job by unit was not tried.
* No bench ran on the patched RTL, and the patch holds no test change. The
  fences case clears only the fence bit after a dropped fence, and every
  run expects ERROR to read 0 at its end, so that case would need to clear
  the AXI bit too.
* Sign-off's drc, lvs, antenna, routing, ir and power checks did not run on
  the result. The router reported no violation, and the XOR shows the
  layers below V1 unchanged.
* Flat timing with the slices (``make flat-timing``) was not run on the
  result. The change lies in the spine, away from the slices' pins.
* The change list names two synthesized cells (``_075949_``,
  ``_075962_``). It holds for any layout of the same synthesis, and has to
  be written again after a new synthesis.

Release 1.3
-----------

For release 1.3 the top was synthesized again with the core-reset fix in
the RTL and routed from the files of commit 06f7212, with the new power
grid and clock tree (51,337 cells from synthesis, 183,257 instances with
244 spare groups). The 1.1 change lists named two synthesis gates
that no longer exist in that form, so both were written again for the new
netlist. We ran ``make eco-trial`` and then ``make eco-trial-bad`` on four
threads, with the stage as it stands since release 1.2 (the top's
equivalence has a 15-minute budget and proves in two steps). This time the
trial passed end to end, since that equivalence now reaches its verdict on
the top:

.. code-block:: text

   METAL ECO PASS: build/eco-trial

The whole of ``make eco-trial`` took 3,941 s. A full sign-off run of the
top shared the machine for most of it, so the times below are not those
of an idle machine.

Change in the new netlist
~~~~~~~~~~~~~~~~~~~~~~~~~

The next value of ``u_control.error[4]`` now comes from an OA331
(``_075986_``), whose output is the inverse of the old next value, through
an inverter (``_075987_``) and two hold buffers (``hold10386``,
``hold10699``) to D. The control reset no longer reaches that OA331 on an
input of its own, since its C1 input mixes the reset with the error event
and the bit's own value. We take the reset
from the B input of the AO21 ``_075968_``, a leaf of the reset's buffer
tree (``net2727``, 25 loads, driven by ``rebuffer2727``). The fence
register still gives its value inverted. One OAI22 forms the same function
as in 1.1, not (Y and (fence_n or reset)), and takes over the inverter's
load:

.. code-block:: text

   net eco_error_axi_next
   gate fence_to_axi oai A1=pin:u_segment.u_cleaner.ev_fence_timeout$_DFF_P_/QN A2=pin:_075968_/B B1=pin:_075986_/Y Y=eco_error_axi_next
   loads pin:_075987_/Y eco_error_axi_next

The first attempt passed, so no other change list was tried.

==============================  ==========================================
Item                            Result
==============================  ==========================================
spare used                      ``spare_g26_oai0`` (OAI22x1), placed at
                                (115.074, 181.170) um, 2.7 um from the
                                middle of its four pins; B2 stays on
                                ``spare_g26_tie``
free spares before              488 each of inv, nand, nor, buf, flop; 244
                                each of aoi, oai, ao, xor
nets changed and routed again   6: ``_013199_`` (fence, 4 loads before),
                                ``_037743_`` (OA331 output), ``net2727``
                                (control reset), ``_037744_`` (the
                                inverter's, now without loads),
                                ``eco_error_axi_next``, ``spare_g26_tie``
router violations               0 (detailed route 2.7 s)
stage and final steps           1 minute
XOR                             12 minutes
==============================  ==========================================

Layout proofs
~~~~~~~~~~~~~

.. code-block:: text

   COMPONENTS base 183257, result 183257: 0 added, 0 removed, 0 changed
   COMPONENTS PASS
   XOR PASS: every fixed layer equal

Every fixed layer was equal, labels included, and layers 8, 99 and 110
were empty in both. The free layers changed only between x = 102.0 and
128.1 um and y = 179.3 and 182.7 um:

============  ==========  ===================
GDS layer     Kit layer   Polygons changed
============  ==========  ===================
20/0          M2          88
21/0          V1          23
25/0          V2          50
30/0          M3          91
35/0          V3          15
40/0          M4          35
45/0          V4          11
50/0          M5          26
55/0          V5          4
60/0          M6          5
65/0 up       V6 to M9    equal
============  ==========  ===================

Function
~~~~~~~~

=====================================  ============  ======================
Check                                  Time          Result
=====================================  ============  ======================
equivalence (``equiv_run``), both      37 s          pass
clocks, from both resets
sign-off's equiv, against the          293 s         pass, 6 of 6 items
synthesis of the patched RTL (51,768
cells, 13,318 registers)
sign-off's rtl, against the patched    264 s         pass, 6 of 6 items
RTL
=====================================  ============  ======================

The equivalence first proves the layout equal to the synthesis of the
patched RTL register by register, then that synthesis equal to the patched
RTL from both resets with registers free. Both sign-off checks proved all 13,318
registers' next states, 560 outputs and 652 macro inputs with
``scan_enable`` at 0.

Timing
~~~~~~

Sign-off timed the copy before the change (``--only slack``) and the
result (``--only timing,frozen,equiv``):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 184 s
   PASS  equiv        6 of 6 items passed, 293 s
   PASS  parasitics   3 of 3 items passed, 724 s
   PASS  electrical   19 of 19 items passed, 724 s
   PASS  slack        54 of 54 items passed, 731 s
   PASS  corners      14 of 14 items passed, 731 s
   PASS  exceptions   3 of 3 items passed, 2415 s
   PASS  constrained  26 of 26 items passed, 2416 s
   PASS  clocks       24 of 24 items passed, 2417 s
   PASS  sdc          30 of 30 items passed, 2419 s

The frozen check counted no cell added, removed, resized or moved and 6
nets rerouted, exactly the six above. Every worst slack in sign-off's
figures is the same before and after, TT included:

======  ======  ==============  ==============  ==============  ==============
Mode    Corner  Setup before    Setup after     Hold before     Hold after
======  ======  ==============  ==============  ==============  ==============
func    SS      +67.3 ps        +67.3 ps        +35.2 ps        +35.2 ps
func    FF      +275.0 ps       +275.0 ps       +11.6 ps        +11.6 ps
shift   SS      +6,298.8 ps     +6,298.8 ps     +35.2 ps        +35.2 ps
shift   FF      +6,574.9 ps     +6,574.9 ps     +11.6 ps        +11.6 ps
bist    SS      +67.3 ps        +67.3 ps        +35.2 ps        +35.2 ps
bist    FF      +275.0 ps       +275.0 ps       +11.6 ps        +11.6 ps
======  ======  ==============  ==============  ==============  ==============

By the layout tool's own timing with each database's SPEF, the new path
from the fence register through the OAI22 and both hold buffers to
``u_control.error[4]`` has +833.0 ps of setup slack at SS and +73.6 ps of
hold at FF. At that register's D the worst setup slack went from +400.1 to
+367.2 ps at SS and the worst hold from +45.8 to +54.3 ps at FF.

The timing group took 40 minutes and the slack check on the copy 12.

Refusal of the bad change list
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bad change list turns the chosen spare over in its place
(``place spare_g26_oai0 115.074 181.170 R180``) and adds an inverter over
two fill cells beside the group's tie cell (``add eco_extra_inv
INVx2_ASAP7_75t_L 112.698 180.900``). Its first run named the orientation
as DEF writes it (``S``), and the stage stopped before routing, since it
hands the orientation to the database, which takes only its own names:

.. code-block:: text

   Error: metal_eco.tcl, 346 ValueError Unknown orientation

With ``R180`` the stage routed the change without violations, and the
components and the XOR refused it (790 s):

.. code-block:: text

   ECO router violations: 0
   COMPONENTS base 183257, result 183258: 1 added, 0 removed, 1 changed
     added    eco_extra_inv INVx2_ASAP7_75t_L PLACED (112698 180900) N
     changed  spare_g26_oai0 OAI22x1_ASAP7_75t_L FIXED (115074 181170) FS -> OAI22x1_ASAP7_75t_L FIXED (115074 181170) S
   COMPONENTS FAIL
   XOR FAIL on 1/251 3/251 10/0 11/0 16/0 17/0 18/0 19/0 19/251 88/0 98/0
   METAL ECO FAIL: the result is not a metal-only change of hadleigh_lsc
   the stage refused the bad change list

Unlike 1.1, the router reported no violation, so the refusal rests on the
components and the XOR.

Left unchecked in 1.3
~~~~~~~~~~~~~~~~~~~~~

* No bench ran on the patched RTL, as in 1.1.
* Sign-off's drc, lvs, antenna, routing, ir and power checks did not run
  on the result, and neither did flat timing with the slices.
* The change list names three gates of this synthesis (``_075968_``,
  ``_075986_``, ``_075987_``) and has to be written again after the next
  one.

Release 1.5
-----------

The clock-gated top (commit 99cc1ce, gated banks in packed arrays) was
synthesized again, so both change lists were written again for its
netlist. The next value of ``u_control.error[4]`` now comes from the OA331
``_57294_`` through the inverter ``_57295_`` and three hold buffers to D.
The control reset is taken at the A input of ``_49394_``, an inverter on
the reset's net behind ``u_reset.control_rst``. The function is that of
1.1 and 1.3, not (Y and (fence_n or reset)), on one OAI22:

.. code-block:: text

   gate fence_to_axi oai A1=pin:u_segment.u_cleaner.ev_fence_timeout$_DFF_P_/QN A2=pin:_49394_/A B1=pin:_57294_/Y Y=eco_error_axi_next
   loads pin:_57295_/Y eco_error_axi_next

``make eco-trial`` on four threads (81 min, with other runs on the
machine) ended in ``METAL ECO PASS: build/eco-trial``:

==============================  ==========================================
Item                            Result
==============================  ==========================================
spare used                      ``spare_g25_oai0`` at (95.040, 186.840) um,
                                5.7 um from the middle of its four pins
nets routed again               6 changed, 5 torn up, 0 router violations
components                      181,006 in start and result, none added,
                                removed or changed
GDS XOR                         every fixed layer equal; free layers
                                changed within (88.0, 180.2) to
                                (106.8, 187.0) um
equivalence with patched RTL    pass in 38 s
sign-off on the result          rtl, frozen, equiv, slack, clocks,
                                electrical, parasitics, corners,
                                exceptions, constrained, sdc: all pass
slack, start / result           setup +53.1 / +52.9 ps, hold +14.9 /
                                +14.9 ps
==============================  ==========================================

The bad list at first turned the chosen spare by 180 degrees, as at 1.3.
On an N row that swaps the cell's rails, and the final steps stopped on
the supply connectivity check before the proofs ran, so the target failed
for want of the components' and the XOR's verdicts. The bad list now
mirrors the spare (``MY``, DEF ``FN``), which keeps the rails, and adds an
inverter over two fill cells. ``make eco-trial-bad`` then refused it
(14 min):

.. code-block:: text

   COMPONENTS base 181006, result 181007: 1 added, 0 removed, 1 changed
     added    eco_extra_inv INVx2_ASAP7_75t_L PLACED (93420 186300) N
     changed  spare_g25_oai0 OAI22x1_ASAP7_75t_L FIXED (95040 186840) N -> OAI22x1_ASAP7_75t_L FIXED (95040 186840) FN
   COMPONENTS FAIL
   XOR FAIL on 1/251 3/251 10/0 11/0 16/0 17/0 18/0 19/0 19/251 88/0 98/0
   the stage refused the bad change list

Left unchecked in 1.5: no bench ran on the patched RTL; sign-off's drc,
lvs, routing, ir and power did not run on the result. The trial ran on the
top built from the files of commit 99cc1ce, whose layout files the
release rebuilds unchanged.
