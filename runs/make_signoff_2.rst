Release 1.1: make signoff from a clean checkout
===============================================

We cloned commit fd059a4 into a fresh folder, pointed ``build/`` at an empty
cache folder and ran ``make signoff`` with the default eight threads. It
rebuilt both levels from synthesis to GDS with the spare cells (the ECO
stage found nothing to repair at either level), wrote the hand-off views,
ran the sign-off command on the partition and then on the top, and ran every
own check. It ended with exit 0 after 3,772 s on this machine, which was
also running the CI test command and an ECO trial for part of that time
(release 1.0 took 2,958 s on the same machine with less beside it).

Verdicts, from ``build/signoff/summary.txt``:

.. code-block:: text

   lsc_index_slice: SIGNOFF PASS lsc_index_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (1019 s)
   hadleigh_lsc: SIGNOFF PASS hadleigh_lsc: 30 passed; not applicable: frozen, antenna, rebuilt, faults (2276 s)
   scan-slice: PASS (1 s)
   scan-top: PASS (2 s)
   xcheck: PASS (0 s)
   targets-slice: PASS (10 s)
   targets-top: PASS (19 s)
   flat-timing: PASS (34 s)
   netlist-tests: PASS (154 s)

A run of the same sources one commit earlier (run ``make-signoff-2-pre``,
commit 03834ca with the fix of ae741f0) gave the same figures, to every
digit of both reports; its only failures were ``record``, since
``runs/signoff.csv`` still held the 1.0 figures, and ``levels`` at the top,
which follows from the partition's failed run. The figures were then
recorded (commit 1e2acad) and this run's ``record`` found every main figure
within 2% of them.

Figures against release 1.0
---------------------------

=================================  ======================  ======================
Figure                             ``lsc_index_slice``     ``hadleigh_lsc``
                                   1.0 / 1.1               1.0 / 1.1
=================================  ======================  ======================
setup, SS                          +141.4 / +115.7 ps      +45.1 / +76.8 ps
hold, FF                           +9.4 / +9.5 ps          +13.5 / +13.8 ps
flat setup SS / hold FF            (inside the top's)      +46.5 / +69.0 ps,
                                                           +12.3 / +12.9 ps
clock skew at registers            14.1 / 13.4 ps          17.4 / 26.0 ps
own skew, derated, slices in       55 / 46.1 ps            84.4 / 99.95 ps
cells from synthesis               20,398 / 20,398         51,210 / 51,187
spare groups, cells                none / 74, 1,110        none / 244, 3,660
placed cells                       22,345 / 23,439         59,857 / 63,551
cell area                          3,728.5 / 3,875.5 um2   9,363.4 / 9,895.9 um2
utilization (own check)            55.2 / 56.1%            channels 10.26 um
die area                           17,498 um2 both         114,546 um2 both
power, workload                    58.2 / 58.4 mW          285.6 / 287.3 mW
IR drop VDD / VSS                  0.196 / 0.181%, both    2.26 / 2.48%,
                                                           2.27 / 2.49%
SLVT share                         0.3 / 1.1%              1.7 / 4.3%
lines, branches                    96.9%, 97.7%, both      98.4%, 96.8%, both
mutants, all and control           29 of 30, 16 of 20      27 of 30, 20 of 20
shapes repeated beyond the kit     0 / 0                   19,089 / 0
=================================  ======================  ======================

The own skew figure is the spread from the earliest early arrival to the
latest late arrival over every register of the level, the slices' registers
included through their own latencies, with the 5% derates on. At the top it
rose from 84.4 to 99.95 ps: the earliest register is now a crossbar flop at
281.8 ps (early) and the latest a register inside ``u_slice3`` at 381.7 ps
(late); the limit is 100 ps. The spare flops add 488 sinks to the top's tree
and 148 to each slice's. Sign-off's own clock check and the flat spread
(36.2 ps) keep more room. The top's VSS drop rose by 0.01 points and stays
within its 2.5% share by 0.01 points. Neither was worked on in this
release; both are in the README's list of thin margins.

The top's setup margin grew by 31.7 ps. The slice's fell by 25.7 ps, as the
spare groups take about 1% of the slice's rows among the logic, and keeps
115.7 ps.

Not part of this run: the protocol models (``make model``), the views' and
own checks' bad-input targets (``make views-bad-slice``,
``make views-bad-gds``, ``make targets-bad-slice``), each run when it was
written, and the metal-only ECO trial (``runs/metal_eco_trial.rst``).

Release runs
------------

In the same checkout and build, right after ``make signoff``, we ran the
release bars of each level side by side (``signoff run signoff/LEVEL.toml
--release``, ``-j 6`` and ``-j 8``, each with its own ``--out``, so that the
top's ``levels`` check read the partition's run of ``make signoff``):

.. code-block:: text

   SIGNOFF PASS lsc_index_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hadleigh_lsc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Nothing was open, and every figure equalled that of ``make signoff``.
Commit fd059a4 carries the tag ``v1.1``. Later commits change only
documents, run records, the help text, and the metal-only ECO trial's
change lists, rules, configuration and record, none of which the release
builds.
