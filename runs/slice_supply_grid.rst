Supply grid of the index slice
==============================

The slice's supplies are fed over its M6 straps, which are its block pins
and where the top joins them, and it may drop 0.5% of the supply of its
own. Sign-off could not judge the drop on the first routed slice, because
its power check needs the activity of the workload run, and that run fails
on the final netlist. We estimated the drop instead in a layout session on
the final database: TT libraries, the flow's extraction, 20% activity on
every net, 3.5 mW on each SRAM, and both nets fed at their block pins. The
figures are estimates.

The first grid had M5 straps every 5.4 um. The drop came out at 0.47% on
VDD and 0.46% on VSS, with the worst cells in the rows beside the west SRAM
column::

  sram_clock_buffer_0,VDD,M1,19.3860,42.9300,0.696643
  sram_clock_buffer_1,VDD,M1,19.3860,85.0500,0.696646
  PHY_EDGE_ROW_154_3_Left_777,VDD,M1,18.9000,42.9300,0.696768

Those rows begin at x = 18.8 um, next to the SRAMs' halo, and the nearest
M5 strap with vias to them stood at 22.98 um, so their M1 and M2 rails ran
4.2 um to it. The SRAMs' clock buffers, the busiest cells of the row, sit
there. The strap over the SRAM edge at 17.58 um takes no vias to the rows.

We rebuilt the grid in that session, once on the placed cells and once on
the final ones, which add the hold and clock buffers. Halving the M5 pitch
helped most, at the cost of M5 tracks (11.6% of them, from 5.8%).

=====================  ==================  ==================
grid                   placed cells,       final cells,
                       VDD / VSS (%)       VDD / VSS (%)
=====================  ==================  ==================
M5 and M6 at 5.4 um    0.29 / 0.28         0.47 / 0.46
M6 at 2.7 um           0.24 / 0.24         not run
M5 at 2.7 um           0.14 / 0.15         0.19 / 0.20
both at 2.7 um         0.12 / 0.12         not run
=====================  ==================  ==================

With the M5 pitch at 2.7 um the rebuilt slice reads 0.18% on VDD and 0.17%
on VSS. M5 use at global route is 18.8%, detailed routing stayed clean, and
setup at SS moved from +156 to +141 ps at sign-off. The flow's own report,
with its default sources and the SS supply, fell from 0.88% to 0.64%.

Not checked
-----------

Sign-off's ir and power checks stay open until the workload passes on the
final netlist. Current density is not judged.
