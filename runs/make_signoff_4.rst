Release 1.2: make signoff from an empty build
=============================================

Release 1.2 carries the reset fix of ``eco/core_reset_lite.patch`` onto the
routed 1.1 top by metal alone (``runs/make_signoff_3.rst`` describes the
stage and its first runs). This run is the release run: one ``make signoff
SIGNOFF_FLAGS=--release THREADS=8`` from a fresh clone of commit a0a8503,
with ``build/`` linked to an empty cache folder. It rebuilt both levels from
synthesis, ran the ECO stage on the routed top, wrote the top's hand-off
views from the ECO's result, ran the sign-off command with the release bars
on the slice, the top and the ECO's configuration, and ran the own checks
on the ECO's netlist.

Verdicts
--------

From ``build/signoff/summary.txt`` (run ``make-signoff-4``):

.. code-block:: text

   scan-slice: PASS (1 s)
   scan-top: PASS (3 s)
   xcheck: PASS (0 s)
   targets-slice: PASS (12 s)
   targets-top: PASS (25 s)
   flat-timing: PASS (50 s)
   netlist-tests: PASS (301 s)
   reset-order: PASS (33 s)
   reset-order-bad: PASS (34 s)
   reset-order-bad-rtl: PASS (3 s)
   eco-equiv: PASS (25 s)
   equiv-bad-top: PASS (265 s)
   lsc_index_slice: SIGNOFF PASS lsc_index_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (2516 s)
   hadleigh_lsc: SIGNOFF PASS hadleigh_lsc: 31 passed; not applicable: frozen, antenna, rebuilt (4630 s)
   hadleigh_lsc_eco: SIGNOFF PASS hadleigh_lsc_eco: 31 passed; not applicable: antenna, rebuilt, faults (3477 s)

Each sign-off run had ``--release``, so nothing was open in any of them.
The top's ``faults`` group (the held-summary-beat distance put back, caught
by summary_errors) and its ``record`` group (33 of 33 figures, the capacity
figures included) passed. Both layouts took about twelve minutes from
synthesis to the ECO's GDS on this machine, and the whole run 3 hours
19 minutes (17:07 to 20:26 UTC). The ECO configuration's ``frozen`` group
found 0 changes to placement, the layers below V1, ports, pins, pin order,
outline and clock tree against the base, and its ``record`` group passed
33 of 33 figures.

The ECO stage
-------------

.. code-block:: text

   ECO: 8 nets changed, 6 torn up
   ECO router violations: 0
   COMPONENTS base 184115, result 184115: 0 added, 0 removed, 0 changed
   COMPONENTS PASS
   VIEWS spares: 244 groups, 3658 free cells, 2 used

The two spare NAND2 cells ``spare_g3_nand0`` (drives ``eco_lite_reset``)
and ``spare_g3_nand1`` (drives ``eco_csr_reset``) are used. The top's
hand-off views come from the ECO's database, and their spare list names
the two used cells apart from the 3,658 free ones.

Figures
-------

==================================  ===================  ===================
Figure                              1.1 base top         1.2 ECO result
==================================  ===================  ===================
setup, SS (sign-off)                +76.8 ps             +76.8 ps
hold, FF (sign-off)                 +13.8 ps             +11.9 ps
flat setup SS / hold FF             +69.0 / +12.9 ps *   +69.0 / +12.9 ps
own skew, derated, slices in        99.95 ps *           100.0 ps printed
IR drop VDD / VSS                   2.27 / 2.49%         2.27 / 2.49%
spares used                         none                 spare_g3_nand0, spare_g3_nand1
==================================  ===================  ===================

The base top's column is this run's ``hadleigh_lsc`` sign-off, except the
figures marked *, which come from ``make-signoff-2`` (release 1.1), since
the own checks of this run read the ECO's result only.

The slice gave setup +115.7 ps at SS, hold +9.5 ps at FF, and 0.20% VDD
and 0.18% VSS of IR drop. Flat timing ran on the ECO's netlist with both
levels' parasitics; its clock ``clk`` reached 36,311 sinks with 281.8 to
359.3 ps of insertion at SS. The own clock check read 381.7 ps of
insertion at most (limit 600) and the derated skew, printed to one decimal,
as 100.0 ps (limit 100) at SS in each mode, as at 1.1; the ECO does not
touch the clock tree. The VSS drop of the top stays at 2.49% of its 2.5%
share. Both thin margins come from the 1.1 base and are left to the next
new base.

Not checked
-----------

- The DRC deck runs on sampled windows and LVS traces metal to the cells'
  pins, as at every release.
- The timed netlist simulation covers SS maximum delays only.
