Spine margins, setup repair and test port budgets of the top
============================================================

The first placements of ``hadleigh_lsc`` decided three settings of the
top's flow: the margin above and below the live-table SRAMs, a setup repair
before detailed placement, and the budget of the test ports. All three runs
placed the top RTL of 23382d3 with the slices instantiated without their
``QUEUE_DEPTH`` override, in a scratch copy, because a hardened block takes
no parameter. Timing is at SS with ideal clocks and placement parasitics.

Setup repair
------------

Run ``top-dev-1`` had only the stock design repair after global placement,
and 125 endpoints missed. The worst ran 28 cells deep inside the cleaner::

  u_segment.u_cleaner.s_total[3][7]$_DFFE_PP_/QN   125.8
  _078282_/Y (OA21x2_ASAP7_75t_L)   fanout 14      524.5
  u_segment.u_cleaner.s_rows_req[3][7]/D          1164.6   slack -125.3

We added ``repair_timing -setup`` before detailed placement (run
``top-dev-2``). Its first try used the platform's barred ``xp`` cells,
because the hook had not read the list of cells not to use; with the list
set, TNS fell from -4.63 to -0.76 ns. What was left was RTL depth, about 30
cells from ``u_scanner.k_key`` to ``u_scanner.best_q`` and ``worst_q``, which
the RTL has since cut.

Spine margins
-------------

The global route of ``top-dev-2`` overflowed by 243 tracks, 208 of them on
M6, in the 6.5 um strip under the west live-table macro::

  [INFO GRT-9011] Tightest area (108.3, 173.3) (110.6, 175.6) um: 107% of
  what detailed routing can fill

That strip takes the south pins' nets, which come up over ``u_slice2`` and
``u_slice3`` on M7, and the buses of the two south slices. With 10 um
margins (run ``top-dev-3``, with the slice's 93.5 um abstract from
``slice-place-qd8``) the overflow fell to 145, and the spine grew from
179.82 to 186.84 um.

Test port budgets
-----------------

With the test ports at 444 ps outside the top, the flow's SDC (test
controls free) missed by 108 ps at ``scan_enable`` into ``u_slice1``: the
slice's view asks for 432 ps of setup at its own pin, because the slice
keeps 40% of the period outside it. We set the test ports to 222 ps, half
of the slices' outside share, and the path met in ``top-place-1``.

=============  ==========  =========  ================  ============
Run            WNS (ns)    TNS (ns)   Global route      Margins (um)
                                      overflow
=============  ==========  =========  ================  ============
top-dev-1      -0.125      -4.625     not run           6.5
top-dev-2      -0.116      -0.757     243               6.5
top-dev-3      -0.018      -0.044     145               10
=============  ==========  =========  ================  ============

Not checked: hold at FF, and any routing beyond the global route.
