Top clock skew for release 1.3
==============================

The own clock check (``make targets-top``, ``scripts/check_clock_tree.tcl``)
prints the skew as the latest late arrival at any sink, the slices' own
registers and SRAMs included through their own check's figures, less the
earliest early arrival, with the 5% derates on. Release 1.2 printed 100.0 ps
at SS in every mode against the limit of 100 ps (run ``make-signoff-4``).
The script is unchanged for 1.3.

Cause
-----

We read each sink's early and late arrival in the 1.2 top (the ECO's
result, func at SS with its SPEF) with the same setup as the check:

.. code-block:: text

   sinks             count   early (ps)       late (ps)
   top registers     13225   281.8 - 303.3    323.1 - 347.2
   spare flops         585   283.3 - 301.1    324.2 - 346.4
   top SRAMs             4   299.9 - 303.2    341.1 - 345.8
   slice clock pins      4   154.3 - 158.3    174.1 - 178.6
   inside the slices         +157.1           +203.1      (the slice's own check)

   latest late    u_slice3, inside        381.7
   earliest early u_crossbar.g_lane[1].u_lane.u_commit_queue.entry[1][13]  281.8

The slices' sinks span 311.4 to 381.7 ps, the top's 281.8 to 347.2 ps: the
top's window, 65 ps wide with the derates, would fit inside the slices'
70 ps, but stands about 30 ps ahead of it. The tree builder balances the
top's registers against the slices' clock pins plus the clock tree path of
the slices' timing views, and that path leaves out each slice's SRAMs,
which its own check clocks up to 46 ps after its registers. The spare flops
are not the cause: the earliest comes 1.5 ps after the earliest functional
flop, and they span the same window.

The tree splits at ``clkbuf_1_0_0_clk`` near the die's centre into the
branch of the top's registers and the two branches to the north and south
slice pairs. Speeding the slices' branches up by 30 ps would take out two
of their four buffers, so we delay the registers' branch instead; the
latest sink, inside ``u_slice3``, keeps its insertion.

Fix
---

``flow/hadleigh_lsc/cts_finish.tcl`` now finds the slices' trunk (the nets
and buffers from the clk port to the four slice clock pins) after the tree
is built, and puts BUFx4 buffers ahead of every branch that leaves it, one
at a time, until the mean late arrival at the top's registers stands
``SLICE_INSIDE_LATENCY`` past the mean late arrival at the slice pins. The
190 ps come from ``make-signoff-4``: the middle of the slices' window stands
170 ps past the pins' late arrival, and the top's late mean 20 ps past the
middle of its own window. The lite_clk tree is balanced to the core tree
after this, as before.

Results
-------

The first layout with the delay (``top-13-clock``) put one buffer on each of
two branches and printed 84.6 ps; its latest sink was a top SRAM
(``u_summary_stage.g_ram[0]``, 393.4 ps late, 19 ps after the next sink). The
layout with the new grid too (``top-13-grid``, commit 06f7212) put one
buffer on its single branch:

.. code-block:: text

   FLW-0974 Mean arrival before delay: registers 348.8 ps, slice pins 190.6 ps, aim 380.6 ps; 1 branches off the slices' trunk.
   FLW-0975 Mean arrival after 1 delay buffers a branch: registers 375.0 ps, slice pins 190.0 ps.

   CLOCK func SS clk insertion 378.9 ps (limit 600) at u_slice3/clk (inside), skew 76.2 ps (limit 100) from spare_g142_flop1/CLK
   CLOCK func FF clk insertion 228.3 ps (limit 600) at u_slice3/clk (inside), skew 53.6 ps (limit 100) from u_lookup.outstanding[5]$_DFF_P_/CLK

=========================  ===============  ===============
Figure (SS, every mode)    1.2              top-13-grid
=========================  ===============  ===============
derated skew               100.0 ps         76.2 ps
insertion, latest sink     381.7 ps         378.9 ps
top registers, early       281.8 - 303.3    303.8 - 324.0
top registers, late        323.1 - 347.2    346.5 - 370.5
skew at FF                 64.8 ps          53.6 ps
=========================  ===============  ===============

The earliest sink is now a spare flop again, by 1.1 ps, and the slices' own
window of 70 ps sets most of the figure; the top's registers still start
7 ps before the slices' earliest sink, since one buffer is the finest step
of the delay. Sign-off's figures for release 1.3 are in
``runs/make_signoff_5.rst``.
