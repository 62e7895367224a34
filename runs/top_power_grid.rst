Top power grid for release 1.3
==============================

Release 1.2 met the top's IR-drop share with almost nothing left: sign-off's
ir check in run ``make-signoff-4`` read 2.49% on VSS (17.4 mV) and 2.27% on
VDD against 2.5%. We read both rails' voltage and current files of that
run (``ir/VSS.voltage.csv``, ``ir/VSS.current.csv`` and the VDD pair) to
find what set the worst drop, then tried grids on the 1.2 layout before
building one.

Cause
-----

The worst nodes of both rails are the four slices, and nothing else comes
close:

.. code-block:: text

   VSS  u_slice1 (164.079, 446.553) 17.4 mV   u_slice3 17.3   u_slice0 15.6   u_slice2 15.5
        u_summary_stage SRAMs 7.1 mV, the top's own cells at most 5.0 mV, mean 1.6 mV
   VDD  u_slice0 (51.273, 446.937) 15.9 mV    u_slice2 15.8   u_slice1 14.0   u_slice3 13.9

Sign-off takes a slice as one current, its own run's 58.4 mW, and the
solver draws it at the middle of each of the slice's M6 supply straps
(x = 51.273 um in the west slices, 164.079 um in the east ones). The current
file shows the way it takes in ``u_slice1``: from each strap's middle
about 2.7 mA runs 1.76 um along 0.288 um of M6 to the nearest VSS M7 strap
at x = 162.32 um, up one via of six V6 cuts, and along 0.544 um of M7 to
an M8 strap up to 5 um away.

.. code-block:: text

   M6  162.320 -> 164.079 at y 362.853   2.78 mA
   V6  162.320, 362.853                  2.33 mA
   M7  162.320, 362.39 -> 362.78         2.18 mA

That is 2.3 ohm of M6 and 1.4 ohm of V6 before the current reaches M7. The
M7 straps stood at a pitch of 10.688 um that had no relation to the
slices' middles, so in the west slices the nearest VSS strap was 3.8 um away
and in the east ones the nearest VDD strap was 3.6 um away. The rest is the
way to the bumps: the VSS bump columns stand 6 um from the west slices'
middle and 19 um from the east ones', the VDD columns the other way round,
which is why each rail's worst slice is on the side away from its columns.
VSS had 40 bumps against VDD's 44, since the two rails' grids were offset
in y too and only VDD's fitted 11 rows.

Trials
------

Each trial took the routed 1.2 top, replaced its supply wiring with the
trial grid (pdngen and ``flow/hadleigh_lsc/pdn_trim.tcl``), and solved the
rail with OpenROAD's analyze_power_grid, which sign-off runs, with the
bumps' source points as ``flow/hadleigh_lsc/bumps.tcl`` places them and the
instance powers that sign-off's ir check of ``make-signoff-4`` used. The
trials' scripts were scratch work and are not in the repository. On the 1.2
grid the trial solve read 2.48% on VSS against sign-off's 2.49%.

========  ===========================================================  ==========  ==========
Trial     Grid                                                         VSS         VDD
========  ===========================================================  ==========  ==========
1.2       M7 0.544 um at 10.688, M8 at 10, M9 at 8, six V6 cuts        2.48%
A         V6 cuts 80 nm apart both ways (21 cuts)                      2.35%
B         M7 pitch halved to 5.344                                     2.21%
C         M7 1.088 um wide                                             2.27%
E         M7 pair centred on the slices' middles, pitch 10.2551, A     1.95%
F         E with M7 1.088 um wide                                      1.90%
G         F, M8 at 5.0 (0.9 um apart)                                  1.24%
H         G, M9 at 4.0 (0.4 um apart)                                  1.02%
I         H, bumps of both rails in the same rows (44 each)            0.98%       0.85%
J         E, M8 and M9 1.6 um straps 1.0 um apart (5.2 pitch), rows    1.00%       1.15%
K         E, M8 as J, M9 0.96 um at 2.92, rows                         1.09%       1.09%
L         E, M8 and M9 0.96 um at 2.92, rows                           1.02%       1.04%
========  ===========================================================  ==========  ==========

E moved only the slices whose middles had been far from a strap: ``u_slice0``
fell from 15.6 to 6.7 mV and ``u_slice1`` from 17.4 to 13.7 mV, the rest
being the way through M7, M8 and M9 to the bump columns, which G and H
took. G to I broke the technology's spacing table, which asks 1 um between
straps over 1 um wide on M8 and M9; the first top built with them had 317
router violations, all Metal Spacing between VDD and VSS on M8 (211) and M9
(106). J, K and L keep the table; we took J, whose wide M9 straps give each
pad fewer but lower source points, and whose via count is no higher than
L's.

Fix
---

``flow/hadleigh_lsc/pdn.tcl`` finds the slices' middles by query and sets
the M7 pitch to the distance between the west and east middles divided
into the steps nearest 10.7 um (11 steps of 10.2551 um), with the first
pair centred on the west middle; M6 to M7 cuts stand 80 nm apart; M8 and M9
straps are 1.6 um wide and 1.0 um apart. ``flow/hadleigh_lsc/bumps.tcl``
offsets the VSS bumps along x only. The first layout with it
(``top-13-grid``, commit 06f7212) routed with no router violation and its
trial solve read 1.00% on VSS and 1.15% on VDD. The slices' own grid is
unchanged, so their drop stays at make-signoff-4's 0.20% and 0.18%.

Sign-off's ir check of the release run read the same figures: 1.15% on
VDD (8.1 mV at ``u_slice2``) and 1.00% on VSS (7.0 mV at ``u_slice1``), run
``make-signoff-5`` (``runs/make_signoff_5.rst``). The worst nodes are still
the slices' strap middles, now within 8.1 mV of the bumps, and the top's
SRAMs and cells follow at 5 mV.

Pictures
--------

``doc/img/ir_vss_1_2.png`` is the VSS drop of release 1.2 from the ir check
of ``make-signoff-4``, and ``doc/img/ir_vdd_1_3.png`` and
``doc/img/ir_vss_1_3.png`` those of release 1.3, all drawn by
``scripts/ir_map.py`` at 1 um a pixel on one scale, 0 mV (blue) to the
top's 17.5 mV share (red); the slices are drawn as their single node.
