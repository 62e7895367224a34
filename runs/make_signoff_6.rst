Release 1.4: make signoff from an empty build
=============================================

Release 1.4 changes the testbench's structure and CI and nothing else:
each bench test runs in a process of its own (``runs/bench_time.rst``),
and CI runs its function checks beside its layout steps. ``rtl/``, the
constraints and the layout scripts are those of release 1.3. This run is
the release run: one ``make signoff SIGNOFF_FLAGS=--release THREADS=8``
from a fresh clone of commit 71b8324, with ``build/`` linked to an empty
cache folder. It rebuilt both levels from synthesis, wrote the hand-off
views, ran the sign-off command with the release bars on the slice and
the top, and ran the own checks.

Verdicts
--------

From ``build/signoff/summary.txt`` (run ``make-signoff-6``):

.. code-block:: text

   lsc_index_slice: SIGNOFF PASS lsc_index_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (2250 s)
   scan-slice: PASS (1 s)
   scan-top: PASS (3 s)
   xcheck: PASS (0 s)
   targets-slice: PASS (17 s)
   targets-top: PASS (33 s)
   flat-timing: PASS (66 s)
   netlist-tests: PASS (311 s)
   reset-order: PASS (31 s)
   reset-order-bad: PASS (40 s)
   reset-order-bad-rtl: PASS (3 s)
   equiv-final-top: PASS (24 s)
   equiv-bad-top: PASS (238 s)
   hadleigh_lsc: SIGNOFF PASS hadleigh_lsc: 31 passed; not applicable: frozen, antenna, rebuilt (3544 s)

Both sign-off runs had ``--release``, so nothing was open. The top's
``levels`` group read the slice's run of the same make, ``faults`` (the
held-summary-beat distance put back) was caught by ``protocol`` then
``summary_errors``, and ``record`` passed 33 of 33 figures. Every bad-input
check refused its input. The logs name them:

.. code-block:: text

   netlist_bist_fail_swapped.tcl refused
   netlist_awvalid_unreset.tcl refused
   scan_chain_cut.tcl refused on the slice
   scan_chain_cut.tcl refused on the top
   netlist_awvalid_unreset.tcl refused
   netlist_bist_fast_clock.f refused
   the top without the core-reset fix refused
   first core-reset fix refused
   netlist_accepted_or.tcl refused
   the routed top against the RTL with core_reset_lite_removed.patch refused

The first ``netlist_awvalid_unreset.tcl`` line is the bench's resets run
on that netlist, which ended in BENCH FAIL, and the second the four-state
reset check on it. The whole run took 99 minutes (05:09 to
06:48 UTC) and ``make`` ended with 0.

Same layout as 1.3
------------------

Both levels' ``6_final.def`` and ``6_final.v`` have the SHA-256 sums of
release 1.3's build (``make-signoff-5``). The ``6_final.gds`` files differ
only in the dates of their library and cell records: with those fields set
to zero, the records of each level hash the same. Every figure of both
reports equals 1.3's but ``rtl_simulation_s``, the runs' own time (slice
10.5 to 12.2 s, top 13.1 to 13.5 s). ``runs/signoff.csv`` therefore needed
no renewal, and the targets table of the README stands as at 1.3: setup
+115.7 ps at the slice and +67.3 ps at the top, hold +9.5 and +11.6 ps,
flat +64.7 ps at SS and +10.3 ps at FF, skew 76.2 ps, IR 1.15% VDD and
1.00% VSS, power 287.24 mW, BIST 20,488 cycles on the final netlists.

Before and after
----------------

1.3 is run ``make-signoff-5`` with runs ``bench-13`` and ``function-13``;
1.4 is this run with runs ``bench-14`` and ``ci-14``. Times in the release
runs are sign-off's group times, in which every group waits for its share
of the jobs beside all the others.

==========================================  =============  =============
Figure                                      1.3            1.4
==========================================  =============  =============
bench group alone, top / slice              593 / 602 s    67 / 66 s
 verilation, top                            502 s          14 s
 C++ compile, top                           84 s           46 s
 all runs together, top / slice             13.8 / 10.3 s  12.8 / 11.9 s
run workload                                1.00 s         1.15 s
run bist, then bist_faults                  3.63 s         3.35 s
run bist_midtraffic                         0.85 s         0.87 s
run resets                                  0.85 s         0.70 s
run csr                                     0.40 s         0.36 s
run index                                   0.20 s         0.16 s
run space, then capacity                    0.96 s         0.84 s
run cleaner                                 1.24 s         1.56 s
run fences                                  0.96 s         0.69 s
run protocol, then summary_errors           2.26 s         2.19 s
run contention                              1.41 s         0.94 s
run contention_slow                         0.07 s         0.05 s
bench group in the release, top / slice     1144 / 2439 s  827 / 1617 s
coverage in the release, top / slice        1227 / 2325 s  891 / 1238 s
mutants in the release, top / slice         2960 / 2870 s  3036 / 2209 s
gatesim in the release, top / slice         2158 / 2735 s  2153 / 2020 s
coverage, top (lines / branches)            98.4 / 97.0%   98.4 / 97.0%
coverage, slice (lines / branches)          96.9 / 97.7%   96.9 / 97.7%
mutants, top (all / control)                27/30, 20/20   27/30, 20/20
mutants, slice (all / control)              29/30, 16/20   29/30, 16/20
netlist tests (make netlist-tests)          404 s          311 s
sign-off run, slice / top                   2916 / 4739 s  2250 / 3544 s
.ci/run with an empty HOME                  1,215 s        757 s
make signoff --release                      130 min        99 min
==========================================  =============  =============

The runs' wall times are from ``bench-13`` and ``bench-14`` (top), with the
same cycles in every run. The survivors are the same mutants as at 1.3:
11, 12 and 18 at the top, 10, 95, 100, 105 and 108 at the slice.

The top's mutants took as long as before in the release (3036 s against
2960 s). That group builds its own bench from the mutated netlist, which
verilated in 66 s at 1.3 and 19 s now, but most of its time is the
equivalence proofs that set mutants aside and the mutant runs, each of
which repeats the runs until one fails; those are as long as at 1.3. The
gate-level simulations of gatesim likewise spend their time on the two
netlists, whose build did not change.

Not run or not checked
----------------------

The ECO trial was not run again; its base layout is unchanged. The bench
group stays over the 40 s of sign-off's guidance (``runs/bench_time.rst``,
Attempts). The DRC deck ran on sampled windows, as in every release.
