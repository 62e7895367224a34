Spare cells at both levels
==========================

Release 1.1 adds groups of spare cells to the partition and the top, so
that a late fix can go in by metal alone. A new layout stage, ``2_spares``,
places them between the floorplan and global placement
(``flow/common/spares.tcl``); the plan's "Spare cells" section gives the
group, the reach and the lattice. This record keeps what the first builds
with spares showed and what was changed because of it.

Lattice and count
-----------------

The first version of the stage put a lattice over the core area at the
reach itself, dropped every point that was not on a row, and then added a
group at each row point still out of reach. On the slice it placed 51
groups from the lattice and 88 more in the last pass (139 groups, 2,085
cells). The added groups lay in columns along the edges of the logic
between the SRAM columns and down its middle::

   FILL 18.846 13.095   FILL 18.846 29.025   FILL 18.846 44.955 ...

A group's centre never sits exactly on its lattice point (site grid, taps,
the group's own width), and the diamonds of a lattice with no allowance
then no longer meet, and lattice points inside an SRAM column left the
edge beside it uncovered. The stage now spaces the lattice at the reach
less a 2 um allowance, and a point off the rows takes a group where a free
slot lies within a pitch. Every group of the slice then comes from the
lattice.

==========================================  ========  ========  =========
Stage version                               Groups    Cells     Area um2
==========================================  ========  ========  =========
slice, lattice at the reach, no allowance   139       2,085     283.7
slice, 2 um allowance, edge points kept     74        1,110     151.0
top, same                                   244       3,660     498.1
==========================================  ========  ========  =========

The first version used a reach of 10 um to the group's centre; the plan's
derivation then gave 12 um, which the last two rows use.

Global route of the top
-----------------------

The first top with spares overflowed by two tracks at global route, over
the south-west slice, where the slice's abstract leaves no horizontal
track::

   violation type: Horizontal congestion
     srcs: net:s_axil_wready
     comment: capacity:0 usage:1 congestion:1
     bbox = (79.2300, 42.1800) - (79.8000, 42.7500) on Layer -

Group ``spare_g3`` stood on the spine's first two rows at x 74.9 to 79.2 um,
where the AXI4-Lite port buffers stand over their pins' M7 tracks. The
buffers were pushed 1 um east, and two of the nets had to cross each other
on the way up. The stage now keeps groups out of the first 4 um of rows
above the south pins, across the pins' span, and the last pass covers those
rows from above. The next global route had no overflow.

Port buffer taken out by repair
-------------------------------

The first sign-off of the top with spares failed one electrical item::

   FAIL  electrical   18 of 19 items passed
     fail port_buffers: 1 ports meet logic with no buffer or pad between: s_axil_wdata[27]

The port's buffer was still there after global placement (``rebuffer1036``)
and gone after the setup repair that runs before detailed placement, which
removed 881 buffers. The repair hook now buffers again every port that meets
logic directly and marks that buffer dont_touch (``place_repair.tcl``). In
the next build it restored one port, ``s_axil_wdata[27]``, and sign-off's
electrical check passed.

Timing model of the top
-----------------------

The same first build failed the views' model check at SS::

   VIEWS FAULT: hadleigh_lsc slow setup m_axi_arready: 5.83 ps off (allowed 2.00)
   VIEWS FAULT: hadleigh_lsc typical setup m_axi_rlast: 2.82 ps off (allowed 2.00)

The model gave m_axi_arready a setup of 96.81 ps where the top's own timing
needs 102.64 ps. The worst register on that input's paths,
``u_segment.u_cleaner.s_beats_out[2][3]``, has a setup of 33.35 ps on the
input's path, whose D slew is 26.4 ps, and 27.9 ps on its own worst
register path. The model writer took the second. The views now time each
model against its level once more and raise an input's setup arcs by any
shortfall beyond the tables' rounding (``scripts/views_margin.py``); the
model as written stays in ``views/raw``. In the next build the shortfall
did not occur at any corner and no arc was raised.

Results
-------

See ``runs/make_signoff_2.rst`` for the figures of both levels with spares,
against those of release 1.0.

Not checked here: the spares were not used by any fix in these runs; the
metal-only ECO trial (``runs/metal_eco_trial.rst``) uses them.
