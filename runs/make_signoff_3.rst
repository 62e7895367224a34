Release 1.2 candidate: make signoff with the metal-only ECO
===========================================================

Release 1.2 carries the reset fix of ``eco/core_reset_lite.patch`` onto the
routed 1.1 top by metal alone. ``make signoff`` now builds both levels from
synthesis, runs the ECO stage on the routed top, writes the top's views
from the ECO's result, and runs the sign-off command on the slice, the top
and the ECO's configuration (``signoff/hadleigh_lsc_eco.toml``), with the
own checks on the ECO's netlist. This record covers the runs made for it.
Release 1.2 is not signed off yet: the slice and the ECO's configuration
pass with ``--release`` at the candidate commit, but the top's
configuration has no complete run there (see below).

Runs
----

We cloned commit 943beaa into a fresh folder with ``build/`` linked to an
empty cache folder and ran ``make signoff SIGNOFF_FLAGS=--release
THREADS=8``. It stopped after ten minutes on two faults of the Makefile:

- Under the ``-j 2`` that puts the slice's sign-off beside the top's build,
  the layout flow's stage targets ran in parallel, and placement's pin step
  started before the first placement step had written its database
  (``ORD-0007 ... 3_1_place_gp_skip_io.odb does not exist``). The flow's
  stage targets now take one job (a0fd898).
- The three sign-off runs were a pattern rule on phony targets, which make
  never applies, so the slice's run was skipped with "Nothing to be done".
  They are a static pattern rule now (d56d5b1).

The second run (``make-signoff-3``, commit d56d5b1, the same folder) rebuilt
every stage of both levels from synthesis, since the flow's include had
changed; no result of the first attempt was used. Its verdicts, from
``build/signoff/summary.txt``:

.. code-block:: text

   lsc_index_slice: SIGNOFF PASS lsc_index_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (2467 s)
   scan-slice: PASS (2 s)
   scan-top: PASS (4 s)
   xcheck: PASS (0 s)
   targets-slice: PASS (22 s)
   targets-top: PASS (42 s)
   flat-timing: PASS (62 s)
   netlist-tests: PASS (327 s)
   reset-order: PASS (28 s)
   reset-order-bad: PASS (40 s)
   reset-order-bad-rtl: PASS (3 s)
   eco-equiv: PASS (35 s)
   equiv-bad-top: PASS (220 s)
   hadleigh_lsc: SIGNOFF FAIL hadleigh_lsc (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults (3560 s)

The top failed only ``record``: the capacity run's fifteen bench figures
were not yet in ``runs/signoff.csv``. We stopped the run during the ECO
configuration's sign-off to record them, since that run would have failed
the same way.

At commit 20b41ac (the bench's summary_errors run chained after protocol,
its fault case, and the recorded figures) we ran each configuration again
with ``--release`` in the same checkout and build, whose layouts the
changed files do not reach (``signoff run signoff/NAME.toml --release``,
each with its own ``--out``, side by side):

.. code-block:: text

   SIGNOFF PASS lsc_index_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults  (3430 s, -j 3)
   hadleigh_lsc: killed by the kernel's out-of-memory handler after 2154 s (-j 6), with no verdict
   SIGNOFF PASS hadleigh_lsc_eco: 31 passed; not applicable: antenna, rebuilt, faults  (5165 s, -j 6)

The three runs together needed more memory than the machine's 47 GB; the
top's run was killed with 17 groups ended, every one passing (among them
equiv, slack, routing, bench with the summary_errors chain, power and
coverage); mutants, faults, ir, gatesim, drc and record had not ended. It was not run again in this session, so
the top has no sign-off verdict at the candidate commit. ``make
netlist-tests`` on the ECO's netlist at 20b41ac passed (327 s).

The ECO stage
-------------

From the routed 1.1 top, rebuilt in this run:

.. code-block:: text

   ECO gate core_to_lite: nand spare_g3_nand0 at (94.554 175.770) um, 2.7 um from the middle of its 4 pins
   ECO gate core_to_csr: nand spare_g3_nand1 at (94.392 176.040) um, 1.4 um from the middle of its 4 pins
   ECO: 8 nets changed, 6 torn up
   ECO router violations: 0
   COMPONENTS base 184115, result 184115: 0 added, 0 removed, 0 changed

The GDS XOR against the base is empty on every layer below V1 and on the
cells' own layers; the changed wiring lies within (92.9, 173.1) to
(99.2, 182.5) um on M1 to M5 and their vias. The project's equivalence
recipe proves the ECO's netlist equal to the patched RTL (``eco-equiv``,
35 s) and refuses a netlist with one gate changed and the top without the
fix (``equiv-bad-top``). The top's hand-off views come from the ECO's
result, and its spare list names the two used NAND2 cells and lists 3,658
free ones.

Figures
-------

==================================  ===================  ===================
Figure                              1.1 top              1.2 ECO result
==================================  ===================  ===================
setup, SS (sign-off)                +76.8 ps             +76.8 ps
hold, FF (sign-off)                 +13.8 ps             +11.9 ps
flat setup SS / hold FF             +69.0 / +12.9 ps     +69.0 / +12.9 ps
own skew, derated, slices in        99.95 ps             100.0 ps printed
IR drop VDD / VSS                   2.27 / 2.49%         2.27 / 2.49%
spares used                         none                 spare_g3_nand0, spare_g3_nand1
==================================  ===================  ===================

The ECO's IR figures come from its configuration's ``ir`` group at
20b41ac, which passed with its goal of ``ir_drop_pct`` at most 2.4912%
(the VSS log reads ``Worstcase IR drop: 1.74e-02 V``, ``Percentage drop :
2.49 %``). The 1.1 column is this run's base top (the same figures as release 1.1).
The ECO's hold figure is the new path from ``u_reset.bist_status_rst`` to
``u_reset.csr_rst`` at FF; its ``record`` check at 20b41ac passed 33 of 33
figures against ``runs/signoff.csv`` (hold 0.011929 ns, setup 0.076801 ns),
and its ``frozen`` check passed 7 of 7 against the base. The own skew check prints one decimal, so it
reads 100.0 ps against the limit of 100 ps both before and after the ECO;
the clock tree is not touched by it, and the check passes. Flat timing and
the own checks ran on the ECO's netlist.

Not checked
-----------

- The top's configuration at the candidate commit (killed, see above).
- A single ``make signoff`` from an empty ``build/`` that ends in three
  SIGNOFF PASS verdicts: the first attempt stopped on the two Makefile
  faults, and the second was stopped for the recording.
- The bad-input target of the used-spare rule (``make targets-bad-slice``)
  was run on this build's slice and refused its case.
