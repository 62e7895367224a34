First placement of the top
==========================

Run ``top-place-1`` took ``hadleigh_lsc`` at 0f94879 through ``make
dplace-top``: synthesis with the slices as hardened blocks, the floorplan of
``flow/hadleigh_lsc``, the grid, scan flops and chains, global placement,
design and setup repair, and detailed placement. The slices' abstract and
timing views were written by ``make slice-views`` from the placed slice of
run ``slice-place-qd8``, with an ideal clock, so every figure that crosses a
slice pin is an estimate.

Floorplan
---------

The die came out at 197.208 x 527.580 um, with a 10.152 um channel in each
band and a spine of 186.84 um. The doc note on the top's budgets derives
these. The top has 58,738 cells and 14,770 registers from synthesis, and
9,697 um² of standard cells after placement, far above the plan's 16,000
cells. Detailed placement reports 50.7% of the spine's rows in use.

.. image:: ../doc/img/top_spine_placed.png

Timing
------

==========  ===========  ========  =========
Mode        setup (ps)   TNS (ps)  hold (ps)
==========  ===========  ========  =========
func        +33.0        0         +33.1
bist        +33.0        0         +33.1
shift       +8,235.5     0         +33.1
flow SDC    +33.0        0         +33.1
==========  ===========  ========  =========

Hold is at SS only. The worst path is 20 cells deep, from the append
engine's cleaner stream to the cleaner's descriptor register::

  u_segment.u_append.u_cleaner.rsp_off[1]$_DFFE_PP_/QN    86.4
  u_segment.u_cleaner.desc[56]$_DFFE_PP_/D              1005.8
  library setup time                                     -42.0   slack +33.0

The next ones run inside the scanner (``k_key`` to ``best_q``, +47 ps) and
the cleaner (``copy_tag`` to ``desc``). None crosses a slice pin or a port.

Congestion
----------

A global route of the placed database (M2 to M7, the platform's 0.25
adjustment) overflowed by 34 tracks, 33 on M6, still in the strip under the
west live-table macro, with 0.1% of the die over 100%, and 784,153 um of
wire.

A soft placement blockage over the same strip (run ``top-place-2``, from
the south slices' edge to the live-table macro, 2 um wider than the macro on
each side) kept the placer's cells out of it. The hot spot moved to the foot
of the logic column, under the east macro, and the overflow grew, so we
left the floorplan without it. Both runs are repeatable: the unchanged flow
gave the same figures a second time.

=============  ==========  ====================  ==========================
Run            WNS (ps)    Route overflow        Tightest area (um)
=============  ==========  ====================  ==========================
top-place-1    +33.0       34 (M6 33)            (108.3, 173.3), 108%
top-place-2    +74.4       108 (M6 90)           (134.5, 177.8), 104%
=============  ==========  ====================  ==========================

Slice at depth 16
-----------------

The slice was then placed at ``QUEUE_DEPTH`` = 16, 102.708 um wide, and run
``top-place-3`` took the top through the same flow on its views. The die
grew to 215.784 x 527.580 um, with a 10.368 um channel, and the east strip
beside the staging macros to 30.6 um.

=============  ==========  ===============  ==============  ============
Run            WNS (ps)    Route overflow   Die width (um)  Spine rows
                                                            in use
=============  ==========  ===============  ==============  ============
top-place-1    +33.0       34 (M6 33)       197.208         50.7%
top-place-3    +31.2       44 (M6 43)       215.784         46.4%
=============  ==========  ===============  ==============  ============

The worst path is now an AXI4 input. ``m_axi_arready`` comes in 560 ps
after the clock and runs 16 cells, through an adder, to the cleaner's beat
count, whose registers the placer put 90 um west of the east pins::

  m_axi_arready (in)                                     565.1
  u_segment.u_cleaner.beats_out[5]$_DFF_P_/D            1008.4
  library setup time                                     -41.4   slack +31.2

Early sign-off
--------------

``signoff run signoff/hadleigh_lsc.toml --early build/hadleigh_lsc/3_place_dp.def
--out build/signoff-early-top`` gave SIGNOFF PARTIAL on the DEFs of both
``top-place-1`` and ``top-place-3``, with lock, placement (taps), exceptions,
constrained and sdc passed::

  PASS  exceptions   3 of 3 items passed
  PASS  constrained  26 of 26 items passed
  PASS  sdc          30 of 30 items passed
  figures: timed_endpoints=1.0702e+05 exceptions=6 excepted_endpoints=0

The first of these runs, before the project had its design description,
read a placeholder ``design.json`` that listed ``rtl/files_top.f`` and was
removed afterwards; the later runs read the project's own.

Failed or not checked
---------------------

* The top's scan chains are over the limit of 600. The first stitch put
  1,231 flops in each of the 12 chains and mixed the CSR's ``lite_clk``
  flops into them. The stitch now keeps each chain within one clock (run
  ``top-place-3``): 11 chains of 1,313 flops on ``clk`` and one of 327 on
  ``lite_clk``. The top's 14,770 flops need at least 26 chains, 30 at the
  planned 500 a chain, and the RTL fixes 12. The largest holders are the
  cleaner (2,872), the response merge (2,417), the crossbar (2,224) and the
  commit port (2,213).
* No clock tree, so no insertion, skew or FF hold.
* The spine's IR drop and the slices' timing with a routed slice.
