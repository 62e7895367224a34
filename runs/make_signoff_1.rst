make signoff from a clean checkout
==================================

We cloned commit 1e3d10a into a fresh folder, pointed ``build/`` at an empty
cache folder and ran ``make signoff`` with the default eight threads. It
rebuilt both levels from synthesis to GDS (the ECO stage found nothing to
repair at either level), wrote the hand-off views, ran the sign-off command
on the partition and then on the top, and ran every own check. It ended
with exit 0 after 2,958 s.

Verdicts, from ``build/signoff/summary.txt``:

.. code-block:: text

   lsc_index_slice: SIGNOFF PASS lsc_index_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (628 s)
   hadleigh_lsc: SIGNOFF PASS hadleigh_lsc: 30 passed; not applicable: frozen, antenna, rebuilt, faults (2003 s)
   scan-slice: PASS (1 s)
   scan-top: PASS (2 s)
   xcheck: PASS (0 s)
   targets-slice: PASS (7 s)
   targets-top: PASS (13 s)
   flat-timing: PASS (25 s)
   netlist-tests: PASS (75 s)

The short times of the own checks are the simulator's and the router's
timing sessions on these sizes; each log ends in its verdict line (for
example ``SCAN SHIFT PASSED: 80 chains, the longest 463 cycles, 96 bits
each``). The top's ``levels`` check passed on the partition's run of the
same build, and ``record`` found every main figure within 2% of
``runs/signoff.csv``.

=============================  =====================  =====================
Figure                         ``lsc_index_slice``    ``hadleigh_lsc``
=============================  =====================  =====================
setup, SS                      +141.4 ps              +45.1 ps
hold, FF                       +9.4 ps                +13.5 ps
flat setup, SS / hold, FF      (inside the top's)     +46.5 ps / +12.3 ps
clock skew                     14.1 ps                17.4 ps
cells from synthesis           20,398                 51,210
die area                       17,498 um2             114,546 um2
power, workload                58.2 mW                285.6 mW
IR drop, worse rail            0.196%                 2.48%
lines, branches                96.9%, 97.7%           98.4%, 96.8%
mutants, all and control       29 of 30, 16 of 20     27 of 30, 20 of 20
=============================  =====================  =====================

The layout, timing, power and IR figures equal those of the runs
``so-slice-4`` and ``so-top-5`` on the working build, so the layout repeats
exactly from a clean build with the thread count pinned. The top's control
mutants rose from 19 to 20 of 20 with the resets run's new case. Nothing failed. Not part of this
run: the protocol models (``make model``), the views' bad-input cases
(``make views-bad-slice``) and the own checks' other bad-input targets,
each of which was run while it was written.

Release runs
------------

In the same checkout and build, right after ``make signoff``, we ran the
release bars of each level (``signoff run signoff/LEVEL.toml --release``,
with ``-j 6`` and ``-j 8`` side by side):

.. code-block:: text

   SIGNOFF PASS lsc_index_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hadleigh_lsc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Nothing was open. Commit 1e3d10a carries the tag ``v1.0``.
