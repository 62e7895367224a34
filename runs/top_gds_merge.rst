Top GDS with each cell defined once
===================================

The top's final GDS of release 1.0 drew 19,089 shapes a second time inside
180 of its cells. The flow's stream-out read the kit's GDS and then the
partition's GDS into one layout, and the partition's GDS carries its own copy
of every kit cell that it uses. Cells of the same name were merged, so each
kit cell that the partition uses took the partition's shapes on top of the
kit's. The stream still defined each name once, and the release's checks
passed on it, but a receiving team reads such cells as a merge fault.

The flow now streams the top with ``lsc_index_slice`` left empty (it joins
the SRAMs in ``GDS_ALLOW_EMPTY``), and the top's final stage then merges in
the partition's GDS with ``scripts/gds_merge.py``. Each of the partition's
cells is compared with the definition already in the stream or the kit,
shape for shape on every layer, and then mapped onto it. A cell that is
new to the stream is copied, and any difference stops the stage with the
cell's name. ``lsc_index_slice`` itself is copied from the partition's GDS.
The top's final stamp now covers the partition's GDS and the merge.

Check
-----

``make views-slice`` and ``make views-top`` now count, in each level's GDS
view, the names that the stream's records define more than once and the
shapes repeated within a cell, and fail on either (``LEVEL.cells.txt``).
The kit's own cells already draw some shapes twice (342 repeats in the L
and SL files, 297 in R), so a kit cell counts only the repeats beyond its
definition in the kit. ``make views-bad-gds`` merges the slice's GDS over
the kit's the old way and joins the kit's structures onto the slice's, and
requires the check to refuse both:

.. code-block:: text

   GDS DUPLICATES FAILED: old_merge.gds: 647 cells, 0 defined more than once, 19057 repeated shapes in 171 cells (981 repeats of the kit's own cells left out)
   GDS DUPLICATES FAILED: joined.gds: 336 cells, 58 defined more than once, shapes not counted

On the release GDS and on the new merge:

.. code-block:: text

   GDS FAULT: CKINVDCx20_ASAP7_75t_R repeats 378 shapes
   GDS FAULT: SDFHx3_ASAP7_75t_L repeats 311 shapes
   GDS DUPLICATES FAILED: hadleigh_lsc.gds: 275 cells, 0 defined more than once, 19089 repeated shapes in 180 cells (518 repeats of the kit's own cells left out)

   GDS MERGE: 6_final.gds, 275 cells; of the partition's cells 167 mapped to the kit's, 10 to the top's, 4 copied as the kit's and 1 copied new; lsc_index_slice from lsc_index_slice.gds
   GDS DUPLICATES PASSED: hadleigh_lsc.gds: 275 cells, 0 defined more than once, 0 repeated shapes in 0 cells (518 repeats of the kit's own cells left out)

The 10 cells mapped to the top's are the vias that both levels' DEF
define and ``fakeram_256x64``. The 4 kit cells copied are kit cells that
only the partition uses, and the one new cell is a via of the partition's
own.

Runs
----

The release figures come from the GDS of run ``make-signoff-1``, and the
working build's copy of the same layout gave the same figures. For run
``top-gds-merge-1`` we took a clone of commit 1e3d10a with the merge, the
check and their make rules in their committed form, and a copy of the
clean build of ``make-signoff-1``. ``make final-top`` reran only the top's
final stage (34 s on four threads), and the GDS targets of the views and
``make views-bad-gds`` were run on its result.

=====================================  ======================  ======================
Figure                                 1.0 (make-signoff-1)    new (top-gds-merge-1)
=====================================  ======================  ======================
structures in the stream               275                     275
names defined more than once           0                       0
shapes repeated within a cell, all     19,607 in 203 cells     518 in 65 cells
of these, as drawn in the kit's cell   518                     518
repeated beyond the kit's cell         19,089 in 180 cells     0
boundaries and texts                   163,152 and 4,779       145,423 and 3,419
file size                              121,857,012 bytes       120,609,792 bytes
cell check                             fails                   passes
sign-off LVS                           pass                    pass
sign-off DRC, 238 of 1,188 windows     pass                    pass
unjudged DRC markers                   157,133                 157,133
=====================================  ======================  ======================

Every cell of the new GDS holds the same distinct shapes and the same
instances as in the release GDS (919,906 distinct shapes in 277 cells, the
two SRAMs included), so the merge only removed the repeats. The partition's
own GDS view was clean before and is unchanged (182 cells, none defined
twice, no repeat beyond the kit's cells).

On the new GDS we ran only the LVS (201 s) and DRC (1,933 s) of sign-off
with ``--only``, on four cores, not a whole sign-off. The DRC ran in a first
copy whose GDS matched this run's record for record, dates aside. That
copy paired the release top with the working build's newer partition
abstract, and its LVS failed at the partition's pins, so it is not
counted. The full views of the new GDS were not rebuilt, only its GDS view
and the check. The integration run of the current sources will stream the
top with the new merge for the first time.
