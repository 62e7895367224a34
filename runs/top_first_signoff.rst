First sign-off of the routed top
================================

We ran the full sign-off on the routed top of run ``top-final-1``, the RTL
of d5a64ca with the flow of 56ea837 (``signoff run signoff/hadleigh_lsc.toml
-j 8``). The slices are the routed slice of ``slice-final-2``, read through
its own Liberty views and the top's abstract. The run took 55 minutes, most
of it in DRC. The verdict is FAIL::

  SIGNOFF FAIL hadleigh_lsc (not signed off): 21 passed; failed: mutants,
  gatesim, size, structure, crossings, power, ir, levels, record; not
  applicable: frozen, antenna, rebuilt, faults

Every layout check passed, and so did timing in every mode at all three
corners::

  PASS  placement    4 of 4 items passed
  PASS  grid         7 of 7 items passed
  PASS  macros       15 of 15 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  slack        54 of 54 items passed
  PASS  electrical   19 of 19 items passed
  PASS  clocks       24 of 24 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed

A run of the layout and timing checks on the previous routed top
(``top-final-0``) had failed one slew, at the first buffer of
``scan_in[16]`` (325 ps against 320 ps). The south port nets now run wide on
M7, and electrical passes.

Logic misses
------------

* size: 52,522 cells from synthesis, buffers and ties aside, against at
  most 48,000 (1.5 times the 32,000 planned). Cells inside the slices are
  not counted.
* structure: 43 constant outputs (``lookup_rsp_data[31]`` and 38 more) and
  43 unread inputs (``commit_req_data[42]`` and 38 more), none listed under
  ``[[allow]]``. Both follow from the RTL's latest area cuts of the response
  and commit paths.
* crossings: 1,818 crossings between ``clk`` and ``lite_clk`` in ``func`` and
  ``bist`` have no ``[[crossing]]`` entry, for example::

    fail unlisted/func: 1818 crossings with no [[crossing]] entry: u_bist.bist_done (clk) to u_csr.s_axil_rdata[4] (lite_clk), ...

  The two clocks are synchronous and phase-aligned at the pins, and the
  flow balances the lite_clk tree to the core tree, but the configuration
  did not name them as related clocks. It now does, and a run of the
  crossings check alone on the same layout passes (4 of 4 items).

The bench passes on the RTL, but its build for the final netlist and for the
mutants stops at ``lsc_live_rules``, which it does not find, so gatesim,
mutants, power and IR drop did not run. Those follow from the bench and are
not listed here.

Project checks
--------------

* levels: the slice's own sign-off says FAIL and predates the RTL of this
  run, so the top cannot count it.
* record: ``runs/signoff.csv`` had no row for the top. This run's figures are
  now recorded there.

Timing
------

Sign-off times the top with the slices' Liberty views, after extracting the
top afresh. The flat figures, with the slices' own parasitics, are in the
routing record of the top.

=======  ==========  ==========  ==========  ==========  ==========  ==========
mode     SS setup    SS hold     TT setup    TT hold     FF setup    FF hold
         (ps)        (ps)        (ps)        (ps)        (ps)        (ps)
=======  ==========  ==========  ==========  ==========  ==========  ==========
func     +54.7       +39.0       +202.9      +24.0       +274.8      +14.0
bist     +54.7       +39.0       +202.9      +24.0       +274.8      +14.0
shift    +8,256.5    +39.0       +8,471.1    +24.0       +8,588.1    +14.0
=======  ==========  ==========  ==========  ==========  ==========  ==========

TNS is 0 everywhere. Sign-off's clock figures count the top's own registers
only: 332.5 ps of latency and 17.3 ps of skew, 26.8 ps of clock slew, and
9.3 ps of skew at the port registers. The router left no violation, DRC
found none beyond the stock markers, and the top has 60,713 placed cells,
of which 3.8% are SLVT.

Failed or not checked
---------------------

* IR drop at the bumps was not run, since power needs the workload.
* Flat timing is our own run, not sign-off's.
