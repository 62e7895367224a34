Bench time for release 1.4
==========================

Sign-off's bench group builds the top-level testbench with Verilator and
runs its twelve runs, four at a time. At release 1.3 (run
``function-13``) it took 494 to 522 s for the top and 602 s for the slice,
which is tested through the top's bench, against the 40 s that
``signoff help function`` asks of the runs together. Mutants and coverage
build the same bench again, and the test command took 1,215 s.

Measurements
------------

We ran ``signoff run CONFIG --only lock,design,bench -j 4`` alone at each
level, on the bench of 2e8a974 (1.3) and of ed4fc93 (1.4), and read the
build log, the compile times and each run's log. Cycles are the bench's
own count of core clock edges at the end of the run (both tests of a
``+then`` run together), wall time is Verilator's for the run.

.. code-block:: text

   top, hadleigh_lsc                     1.3 (2e8a974)        1.4 (ed4fc93)
   run                           cycles  wall s  cycles/s     wall s  cycles/s
   workload                       30058   0.999    30088       1.145    26252
   bist, then bist_faults        106853   3.626    29469       3.346    31935
   bist_midtraffic                31392   0.846    37106       0.866    36249
   resets                         23274   0.853    27285       0.698    33344
   csr                            16304   0.402    40557       0.359    45415
   index                           9354   0.196    47724       0.162    57741
   space, then capacity           41586   0.959    43364       0.837    49685
   cleaner                        25076   1.243    20174       1.560    16074
   fences                         17808   0.960    18550       0.686    25959
   protocol, then summary_errors 207176   2.264    91509       2.192    94515
   contention                     55446   1.410    39323       0.943    58797
   contention_slow                 3744   0.072    52000       0.045    83200
   all runs                      568071  13.830               12.839
   verilation                             502 s                  14 s
   C++ compile (4 jobs)                    84 s                  46 s
   bench group                            593 s                  67 s

   slice, lsc_index_slice: the same runs, with protocol and space alone
   all runs                      331799  10.287               11.944
   verilation                             512 s                  13 s
   C++ compile (4 jobs)                    86 s                  48 s
   bench group                            602 s                  66 s

Every run simulates exactly the cycles it did at 1.3, and every figure that
the bench prints is unchanged; the wall times move by up to 0.5 s between
runs on this machine. The runs take 10 to 14 s together and about 5 s of
the group's time, since four run at once. The group's time was the build.
The four-state simulator runs all fifteen tests one after the other in 22 s,
its compile included (``make bench``).

Causes
------

- **The compiler's gate pass on one test process.** Verilator's statistics
  (``--stats``) gave 427 of the 480 s of verilation to its gate
  optimisation. The bench called every test from one ``initial`` block,
  through ``run_test``, and called ``run_test`` twice for ``+then``, so all
  fifteen tests with every task they call were inlined twice into one
  block. With ``run_test`` called once verilation took 104 s; with one
  process for each test it took 19 s.
- **The C++ build of the simulation model.** What is left is about 190 CPU
  seconds of C++ compile, spread by sign-off over four jobs: the precompiled
  headers (23 s, ahead of every unit), the simulator's run-time library
  (22 s), one unit with the design's evaluation code and the reference
  model (31 s), and one unit of about 10 s for each of the larger test
  processes, whose helper tasks are inlined at each call. The same design
  with a bench that only resets it and waits 3,000 cycles takes 26 s in the
  group, which is the design's own share.
- **Not causes.** The SRAM models are not: the RTL with both of them
  verilates in 5 s. The runs are not long for their checks: at 16,000 to
  95,000 cycles a second they take 13 s together. The slowest per cycle,
  cleaner and workload, spend their time in the host agent, the AXI4 slave
  and the reference model's answer checks, and take 1.1 to 1.6 s. The
  longest, ``protocol`` then ``summary_errors`` (207,176 cycles), sweeps 36
  trials of victim sizes so that in some of them the failed victim's
  waiting summary beat lies behind a wrapped head of the cleaner's buffer;
  trials 28 and 29 catch the held-summary-beat fault, and the sweep was not
  shortened. There are no fixed waits beyond the runs' own windows. The
  build settings are sign-off's.

Attempts
--------

1. **One process for each test** (commit 0322c35, kept in ed4fc93).
   ``run_test`` starts the test's own process and waits for it to end.
   Verilation went from 502 s to 14 s and the group from 593 s to 67 s at
   the top (602 s to 66 s at the slice). The processes run in the same
   order and on the same edges as before, and every figure is unchanged.
2. **One process for CSR accesses and one for each AXI4-Lite channel**
   (commit 0322c35, taken out in ed4fc93). The handshake loops inlined at
   each of about 330 CSR writes and 235 reads held 2,745 of the model's
   3,298 suspension points. With the accesses handed to their own
   processes the C++ fell from 19.0 to 12.5 MB and the group to 58 to
   77 s. The
   caller then resumed one scheduling pass later than before, which moved
   the contention run's victim trials: mutant 8 of the top
   (``lsc_decrement_queue.sv:73``, ``'3'(i) == head`` stuck at 1, so that
   nothing merges during a pop) survived, where 1.3's trial 23 had caught
   it with ``ERROR.victim_not_empty``. Sweeping the trials' start over 48
   offsets and the victim's kept blocks from 10 to 14 caught it in at most
   one trial of 48 for three of the five counts, so no cheap sweep would
   have caught it reliably, and the change was taken out.
3. **One wait for each AXI4-Lite access and one CSR write call in
   configure**, in the caller's own process, so that the order of events
   stays as before. Suspension points fell from 3,298 to 986 and the C++
   from 19.0 to 14.9 MB, but the compile still took 191 CPU seconds against
   193, and the group 76 s. This was not kept.

The group stays over 40 s. The best figure kept is 67 s at the top
(verilation 14 s, C++ compile 46 s, runs about 5 s) and 66 s at the slice;
on this machine two runs of one bench of attempt 2 took 58 and 77 s, so a
single figure is good to about 10 s. What sets it
is the C++ compile: a test process whose helpers are inlined at every call
compiles as one function of up to 2 MB, and the design's own evaluation
code with the reference model makes one unit of about 31 s. Moving the
tests and helpers into classes, whose methods are compiled once, is the
remaining step and is left for a later release.

Workload spread
---------------

The workload's rates over its 10,000-cycle window, run from the 1.4 bench
with ``+verilator+seed+N`` (sign-off uses seed 1):

.. code-block:: text

   seed            1       2       3       4       5
   lookup_rate     0.9962  0.9934  0.9921  0.9950  0.9943
   commit_rate     0.5002  0.4998  0.5000  0.5000  0.4996

The lookup rate spreads over 0.0041 and stands 0.0062 above its bar of
0.99. The commit rate spreads over 0.0006 and stands 0.0052 above 0.495.
Both margins exceed the spread, so the window was kept at 10,000 cycles.

Checks on the kept bench
------------------------

From ``.ci/run`` on a clean clone of 71b8324 (run ``ci-14``) and the
release run (``make-signoff-6``, ``runs/make_signoff_6.rst``):

- Coverage of the top is 98.4% of lines (2261 of 2297) and 97.0% of
  branches (1063 of 1096), and of the slice 96.9% (370 of 382) and 97.7%
  (167 of 171), as at 1.3.
- Mutants at the default draw: 27 of 30 and 20 of 20 at the top, with the
  same three survivors as at 1.3 (11, 12 and 18), and 29 of 30 and 16 of
  20 at the slice, with the same five (10, 95, 100, 105 and 108).
- The held-summary-beat fault of ``signoff/hadleigh_lsc.toml`` is caught
  by ``protocol`` then ``summary_errors`` (sign-off's faults group in the
  release run).
- An unknown ``+test`` name ends the run with BENCH FAIL.
