Power by unit at release 1.4
============================

Release 1.4 clocks every register and every SRAM macro on every cycle.
Before the RTL change that adds clock gating, we split the sign-off power
of run ``make-signoff-6`` (built from commit 71b8324) by unit at both
levels, and counted the registers that load on an enable. All power
figures are sign-off's own, in mode func at corner TT, with the routed
parasitics and the activity of the run ``test=workload`` (clk at 1.112 ns).
That activity comes from a simulation without cell delays, so glitch power
is left out. Every RTL file of 71b8324 has the SHA-256 sum that both
reports list among their inputs, and the counts below were made on those
files, not on the working tree.

Sign-off figures
----------------

From each level's ``report.json`` of ``make-signoff-6``, in mW:

======================  ========  ========
Figure                  Slice     Top
======================  ========  ========
power_mw                  58.443   287.241
clock_power_mw             2.603     6.339
sequential_power_mw        6.375    14.839
combinational_power_mw     0.917     3.038
macro_power_mw            48.548   263.026
internal_power_mw         26.693    27.174
switching_power_mw         2.709     6.742
leakage_power_mw           1.040     0.555
workload_ns              33424.5   33740.3
workload_energy_nj        1953.4    9691.6
======================  ========  ========

The top's power check reads:

.. code-block:: text

   total: 287.2 mW on the run test=workload, mode func, corner TT
   note: each lsc_index_slice counts with the 58.44 mW of its own run
   note: the power of fakeram7_2048x39, fakeram_256x64 is only what Liberty
         and power.macro_mw state, if anything, so power and IR drop are estimates

The internal, switching and leakage figures cover only the rows of
``power/instances.tsv``. The macro figure also holds the fixed
``macro_mw`` of the [power] settings, which sign-off adds to each macro
instance (3.5 mW for each fakeram_256x64 and 6.0 mW for each
fakeram7_2048x39), and at the top the slices' own runs:

======================  ================  ==========================
Part of macro_power_mw  Slice             Top
======================  ================  ==========================
SRAM Liberty power      20.548            10.255
macro_mw                28.000 (8 x 3.5)  19.000 (2 x 3.5 + 2 x 6.0)
slices' own runs                          233.770 (4 x 58.443)
Sum                     48.548            263.026
======================  ================  ==========================

So macro_mw is 57.7% of the slice's macro figure and 7.2% of the top's.
Over the whole chip (the top and its four slices) the 287.241 mW is made
up as follows:

===================  ======  ========  ===========
Kind                 Slice   Top own   Chip
===================  ======  ========  ===========
registers             6.375    14.839       40.338
clock tree            2.603     6.339       16.749
combinational         0.917     3.038        6.706
SRAM Liberty power   20.548    10.255       92.448
SRAM macro_mw        28.000    19.000      131.000
Sum                  58.443    53.471      287.241
===================  ======  ========  ===========

Power by unit
-------------

``runs/power/units.py`` sums ``power/instances.tsv`` by the prefix of the
instance name and splits each group by cell. Register is every DFF*, SDF*
and ICG* cell (here only SDFHx1 to SDFHx3). Clock is the clock tree, whose
buffers CTS names ``clkbuf_*``, with the buffer in front of each SRAM
clock pin (``sram_clock_buffer_*``) and, at the top, the tree delay cells
``lite_clk_delay*`` and ``register_tree_delay*``. These are exactly the 159
and 567 instances that sign-off's ``power/clocks.log`` puts in its clock
group. Macro is the SRAMs and Comb. every other library cell. Filler,
tap and decap cells draw 0 W and are left out.

Synthesis flattened both levels and named only the flops after their
registers, so every logic gate is unnamed (``_NNNNN_``, and the
``rebuffer*``, ``hold*``, ``load_slew*``, ``remap*``, ``input*`` and
``output*`` cells of placement and repair) and a unit's row holds its
register power only. The last three columns redistribute the rest through
the final netlist: +Leaves shares each clock leaf buffer among the flops
and macros it clocks, and +Logic gives each unnamed gate to the nearest
flop or macro input that it feeds. Logic that feeds only scan inputs or
ports stays in the unnamed row, and the trunk of the tree stays in the
clock tree row. Shared logic goes to whichever sink the search reached
first, so the split of the SRAM address multiplexers among the four
macros of a bank is rough. Sign-off has no figure for these columns.

Slice (``lsc_index_slice``), in mW:

=============  =====  ========  =====  =====  ======  ======  =======  ======  =======
Group          Flops  Register  Clock  Comb.  Macro   Total   +Leaves  +Logic  Netlist
=============  =====  ========  =====  =====  ======  ======  =======  ======  =======
SRAM b0_w0         0     0.000  0.000  0.000   2.575   2.575    0.016   0.058    2.649
SRAM b0_w1         0     0.000  0.000  0.000   2.558   2.558    0.016   0.004    2.579
SRAM b0_w2         0     0.000  0.000  0.000   2.566   2.566    0.016   0.053    2.636
SRAM b0_w3         0     0.000  0.000  0.000   2.563   2.563    0.016   0.001    2.581
SRAM b1_w0         0     0.000  0.000  0.000   2.572   2.572    0.015   0.018    2.605
SRAM b1_w1         0     0.000  0.000  0.000   2.574   2.574    0.017   0.005    2.596
SRAM b1_w2         0     0.000  0.000  0.000   2.567   2.567    0.015   0.011    2.592
SRAM b1_w3         0     0.000  0.000  0.000   2.572   2.572    0.017   0.002    2.591
request queue   1302     1.342  0.000  0.000   0.000   1.342    0.510   0.080    1.932
issue             87     0.126  0.000  0.000   0.000   0.126    0.034   0.034    0.194
response        1660     1.769  0.000  0.000   0.000   1.769    0.646   0.189    2.604
pseudo-LRU      1536     1.666  0.000  0.000   0.000   1.666    0.624   0.060    2.350
BIST              41     0.045  0.000  0.000   0.000   0.045    0.016   0.047    0.108
clock tree         0     0.000  2.603  0.000   0.000   2.603   -2.407   0.000    0.195
spare cells      148     0.168  0.000  0.001   0.000   0.169    0.087   0.000    0.255
own registers    923     1.259  0.000  0.000   0.000   1.259    0.362   0.328    1.950
unnamed cells      0     0.000  0.000  0.916   0.000   0.916    0.000  -0.889    0.027
-------------  -----  --------  -----  -----  ------  ------  -------  ------  -------
Sum             5697     6.375  2.603  0.917  20.548  30.443    0.000   0.000   30.443
=============  =====  ========  =====  =====  ======  ======  =======  ======  =======

The request queue is ``u_issue.u_queue`` and issue the rest of
``u_issue``. Response holds ``u_response`` with its queue. Own registers
are the pipeline registers of ``lsc_index_slice`` itself (``s1_*``,
``s2_*`` of which ``s2_words`` is 512 flops, ``store_*``, ``victims``, the
cleared-way and pseudo-LRU forwarding registers, reset and initialisation).
``u_resolve`` holds no register, so it has no row. Its gates are in the
unnamed row, and the netlist gives them to the registers they feed.

Top (``hadleigh_lsc``), in mW:

===================  =====  ========  =====  =====  ======  ======  =======  ======  =======
Group                Flops  Register  Clock  Comb.  Macro   Total   +Leaves  +Logic  Netlist
===================  =====  ========  =====  =====  ======  ======  =======  ======  =======
slice 0                  0     0.000  0.000  0.000   0.000   0.000    0.011   0.066    0.077
slice 1                  0     0.000  0.000  0.000   0.000   0.000    0.011   0.120    0.131
slice 2                  0     0.000  0.000  0.000   0.000   0.000    0.011   0.099    0.111
slice 3                  0     0.000  0.000  0.000   0.000   0.000    0.011   0.178    0.189
SRAM, live table         0     0.000  0.000  0.000   5.133   5.133    0.031   0.074    5.237
SRAM, summary stage      0     0.000  0.000  0.000   5.122   5.122    0.029   0.107    5.259
crossbar lane 0        556     0.621  0.000  0.000   0.000   0.621    0.216   0.212    1.050
crossbar lane 1        556     0.618  0.000  0.000   0.000   0.618    0.216   0.077    0.911
crossbar lane 2        556     0.619  0.000  0.000   0.000   0.619    0.217   0.074    0.910
crossbar lane 3        556     0.614  0.000  0.000   0.000   0.614    0.217   0.083    0.914
commit table           967     1.013  0.000  0.000   0.000   1.013    0.385   0.042    1.440
commit port            699     0.809  0.000  0.000   0.000   0.809    0.281   0.435    1.525
lookup port            181     0.239  0.000  0.000   0.000   0.239    0.072   0.125    0.436
landing buffers       1472     1.585  0.000  0.000   0.000   1.585    0.591   0.246    2.422
response merge          37     0.045  0.000  0.000   0.000   0.045    0.015   0.035    0.095
cleaner               2874     3.010  0.000  0.000   0.000   3.010    1.166   0.254    4.429
live table             398     0.487  0.000  0.000   0.000   0.487    0.160   0.186    0.834
decrement queue        210     0.225  0.000  0.000   0.000   0.225    0.083   0.030    0.337
scanner                715     0.775  0.000  0.000   0.000   0.775    0.283   0.084    1.142
append                 848     0.911  0.000  0.000   0.000   0.911    0.338   0.090    1.339
summary stage         1377     1.467  0.000  0.000   0.000   1.467    0.556   0.168    2.191
AXI master             367     0.393  0.000  0.000   0.000   0.393    0.151   0.073    0.617
copy port              195     0.210  0.000  0.000   0.000   0.210    0.082   0.002    0.294
segment manager         54     0.057  0.000  0.000   0.000   0.057    0.022   0.020    0.099
CSR                    315     0.171  0.000  0.000   0.000   0.171    0.068   0.002    0.240
core control           325     0.353  0.000  0.000   0.000   0.353    0.134   0.011    0.498
BIST status             39     0.042  0.000  0.000   0.000   0.042    0.016   0.000    0.058
reset control           21     0.022  0.000  0.000   0.000   0.022    0.008   0.000    0.030
clock tree               0     0.000  6.339  0.000   0.000   6.339   -5.622   0.000    0.716
spare cells            488     0.552  0.000  0.003   0.000   0.555    0.243   0.000    0.798
unnamed cells            0     0.000  0.000  3.035   0.000   3.035    0.000  -2.892    0.143
-------------------  -----  --------  -----  -----  ------  ------  -------  ------  -------
Sum                  13806    14.839  6.339  3.038  10.255  34.471    0.000   0.000   34.471
===================  =====  ========  =====  =====  ======  ======  =======  ======  =======

The commit port row is ``u_commit`` without ``u_commit.u_table``, the
response merge row ``u_merge`` without the landing buffers, and the
segment manager row the registers of ``u_segment`` outside its units. The
slices' rows are zero in the top's file, since their power comes in
through the macro figure, and take only the top's logic and leaf buffers
in front of their pins. The crossbar has no cells outside its four lanes.

Both tables balance against ``power_mw``:

.. code-block:: text

   slice  30.443 (instances.tsv) + 28.000 (macro_mw)                      = 58.443, left over 0.000
   top    34.471 (instances.tsv) + 19.000 (macro_mw) + 233.770 (slices)   = 287.241, left over 0.000

The register, clock, comb. and macro sums equal sign-off's
sequential, clock, combinational and macro figures (the last without
macro_mw and the slices). The spare flops (148 at the slice, 488 at the
top) are on the clock tree too and draw 0.168 and 0.552 mW.

Flops and enable muxes
----------------------

Three counts, by unit:

- RTL bits and Enabled come from Yosys 0.69 on the RTL of 71b8324: the
  files of ``rtl/files_slice.f`` and ``rtl/files_top.f`` read with
  ``read_slang --keep-hierarchy --allow-use-before-declare``, with blackbox
  stubs for the two SRAM macros and, at the top, for ``lsc_index_slice``,
  then ``proc; opt; memory; opt; opt_dff``. RTL bits counts the bits of
  every flop cell and Enabled those of ``$dffe``, ``$sdffe`` and
  ``$sdffce``. Each module is counted once and multiplied over its
  instances. Read without ``--keep-hierarchy``, which flattens the design,
  Yosys finds 5326 bits with 4333 enabled at the slice and 13501 with
  11776 at the top.
- Flops and Enable name come from the final netlists of
  ``make-signoff-6`` (``6_final.v``, whose instances are exactly the
  non-filler rows of ``instances.tsv``): every SDFH cell but the spares,
  and those that synthesis named with a ``$_DFFE_PP_`` or ``$_SDFFE_*``
  suffix.
- Hold mux, from the same netlists, counts the flops whose D pin (back
  through buffers and inverters) is driven by a gate that reads the
  flop's own QN (forward through buffers and inverters). Their mW is the
  register power of those flops.

Slice:

=============  ========  =======  =====  ===========  ========  ========
Unit           RTL bits  Enabled  Flops  Enable name  Hold mux  Their mW
=============  ========  =======  =====  ===========  ========  ========
request queue      1306     1302   1302         1302      1292     1.328
issue                87        0     87            0         0     0.000
response           1665     1646   1660         1645      1644     1.748
pseudo-LRU         1536     1536   1536         1536      1536     1.666
BIST                 41       24     41           25        24     0.026
own registers       913       56    923           57        55     0.058
-------------  --------  -------  -----  -----------  --------  --------
Sum                5548     4564   5549         4565      4551     4.827
=============  ========  =======  =====  ===========  ========  ========

Top:

===============  ========  =======  =====  ===========  ========  ========
Unit             RTL bits  Enabled  Flops  Enable name  Hold mux  Their mW
===============  ========  =======  =====  ===========  ========  ========
crossbar lane 0       559      463    556          467       461     0.486
crossbar lane 1       559      463    556          467       461     0.482
crossbar lane 2       559      463    556          467       465     0.485
crossbar lane 3       559      463    556          467       460     0.479
commit table          967      928    967          928       928     0.970
commit port           741      622    699          584       531     0.595
lookup port           181      168    181          168       156     0.205
landing buffers      1484     1456   1472         1456      1453     1.561
response merge         79       77     37           35        35     0.042
cleaner              2960     2730   2874         2718      2699     2.815
live table            398      169    398          171       169     0.200
decrement queue       213      198    210          206       149     0.159
scanner               729      401    715          409       407     0.432
append                877      808    848          788       761     0.810
summary stage        1383     1272   1377         1269      1268     1.325
AXI master            375      345    367          347       341     0.364
copy port             195      194    195          194       153     0.165
segment manager        54       52     54           52        52     0.055
CSR                   315      310    315          310       277     0.150
core control          325      184    325          184       209     0.225
BIST status            39       36     39           36        36     0.039
reset control          15        0     21            0         0     0.000
---------------  --------  -------  -----  -----------  --------  --------
Sum                 13566    11802  13318        11723     11471    12.045
===============  ========  =======  =====  ===========  ========  ========

The hold-feedback gates are mostly AO32x1 (3348 at the slice, 8474 at
the top) and OAI22x1 (914 and 1991). Only 1182 and 2314 of them read QN
directly. The others read it through an inverter or a buffer, since
SDFHx1 has no Q output. The netlist count misses enabled flops whose hold
path passes two gates, which is most of the gap in the decrement queue,
copy port, commit port and CSR. It also takes in a few registers whose
next value depends on their own without an enable, such as the event
counters of ``u_control`` (209 against 184 enables). The gates themselves
draw little: 0.012 mW for the slice's 4551 and 0.101 mW for the top's
11471.

Causes
------

- There is no clock gating in ``rtl/`` at 71b8324, so every register is
  clocked on every cycle. ASAP7 has no enable flop (its sequential cells
  are DFFHQN, DFFHQ, DFFLQN, DFFLQ, DFFASRHQN, the scan flops SDFH and
  SDFL, latches and ICGs), so each enabled register is built as a flop
  with a hold mux in front of it: 4551 of the slice's 5549 flops and 11471
  of the top's 13318. The Makefile's dont-use list holds ``ICG*``, so
  synthesis cannot map any logic to an ICG cell.
- A flop draws most of its power at its clock pin, whether or not it
  loads. ``u_plru.bits[172][2]`` draws 1.087 uW of internal power and no
  switching power, since its value never changed in the workload. The
  hold-mux flops draw 4.827 mW of the slice's 6.375 mW of register power
  and 12.045 mW of the top's 14.839 mW, which is 31.4 mW over the chip
  before their share of the clock leaves.
- The SRAM clock pins draw the same energy on every cycle whether
  ``ce_in`` is high or low. The platform's fakeram_256x64 Liberty
  (``platforms/asap7/lib/NLDM/fakeram_256x64.lib`` of the flow, which
  sign-off copied to ``power/macro0.lib``) gives the clk pin one energy
  for every edge with no ``when`` condition:

  .. code-block:: text

     pin(clk)   {
         direction : input;
         capacitance : 0.025;
         clock : true;
         min_period           : 0.157 ;
         internal_power(){
             rise_power(fakeram_256x64_energy_template_clkslew) {
                 index_1 ("0.009, 0.227");
                 values ("1.345, 1.345")
             }
             fall_power(fakeram_256x64_energy_template_clkslew) {
                 index_1 ("0.009, 0.227");
                 values ("1.345, 1.345")

  The energy is 1.345 pJ on each edge at every slew. Of the macro's pins
  only ``wd_in`` has a ``when`` condition (on ``we_in``). At the
  workload's 1.799e9 clock edges a second the clk pin draws 2.419 mW in
  each macro, 94% of the 2.57 mW that Liberty gives it, while ``ce_in`` is
  high in 18 to 22% of the cycles at the slice's SRAMs, 23% at the summary
  stage's and 53 to 55% at the live table's. fakeram7_2048x39 has the same
  clk figure. Over the chip's 36 macros this is 87.1 mW.
- The SRAM model is typical only. The platform has one Liberty file for
  each macro (operating conditions ``tt_1.0_25.0``), and sign-off notes
  that the macros' power is only what Liberty and macro_mw state. The
  SRAM figures are therefore estimates, and the 131 mW of fixed macro_mw
  will not move with any RTL change.

Not checked
-----------

- Sign-off was not run again. Every power figure here is that of
  ``make-signoff-6``.
- The +Leaves and +Logic columns follow the netlist's connections and are
  not a sign-off figure.
- The RTL counts and the netlist counts differ where synthesis merged or
  removed registers (the response merge has 79 RTL bits and 37 flops).
  Neither count was compared with the synthesis log.
- The scripts that parse the netlists and run Yosys were scratch work and
  are not in the repository.

Changes and results
-------------------

The RTL change is in commit c5313af and the layout changes in 4a86cf5 and
da4e2be. Release 1.5 was not run: the figures below come from runs of
``signoff --only`` on intermediate layouts of this work, named in each
row, and are not a release's.

What changed:

- ``rtl/lsc_clock_gate.sv`` wraps the kit's ICGx1 cell, with its test
  enable on ``scan_enable``. Each SRAM wrapper clocks its macro through a
  gate opened by the macro's chip enable (functional or BIST, held off by
  ``test_mode``).
- The slice has 54 gates: 8 SRAMs, 16 request and 16 response queue
  slots, the pseudo-LRU bank, 8 read-word registers (loaded in the cycle
  after their macro was clocked), 4 victim entries and the response data
  register. The top has 174, on the crossbar's lookup queues, the landing
  buffers, the cleaner's batch and tables, the summary stage, the append
  engine, the scanner, the decrement queue, the live table, the input and
  answer registers. Where the gate is the whole load condition, the hold
  mux is gone.
- No gate opens on a port of the engine. Registers that load on
  ``copy_ready`` or an AXI4 ready keep the free clock, and the cleaner's
  beat buffers and the input skid registers have a gate opened by
  registers alone, with the port's valid kept in front of the flops.
- The commit table and the crossbar's stream queues keep their hold muxes.
  With their entries gated, every run in the four-state simulator was as
  at 1.4, but sign-off's simulator gave other bench figures (lookup rate
  0.9951, commit rate 0.4997) while the ports matched cycle for cycle until
  the bench's own random draws parted. The cause was narrowed to those two
  units by taking them out in turn, and was not found.
- The pseudo-LRU bank has one gate. A gate a bucket made the bench five
  times slower in sign-off's simulator (runs 61 s against 11.9 s), and a
  gate for eight buckets left five mutants in one group's gate logic that
  no run reaches, since the runs fill few of the 512 buckets.
- Layout: each SRAM's gate leaves the clock net for the tree, moves to
  its macro's clock pin at the strongest size (ICGx8DC, 72 ps into the
  25 fF pin where ICGx4 took 93) and joins the input net of the nearby
  leaf buffer that clocks the macro nearest to the mean register arrival.
  The tree builder alone left the macros 70 to 100 ps early. The slice's
  tree is built within 15 ps of skew, the top's within 20. The slice's
  core is sized for its placed content (11% over the synthesized cells).
  The top's south pins now follow the M7 pairs as the grid lays them.

Before and after, in mW, at the workload's activity:

=========================  ========  ===========================  =========================================
Figure                     1.4       with clock gates             Run
=========================  ========  ===========================  =========================================
slice power_mw             58.443    35.891                       ``--only power`` on the slice of 4a86cf5's
                                                                  flow before the pseudo-LRU bank gate
slice clock + sequential   8.978     2.245 (-75%)                 same
slice macro (Liberty)      20.548    4.851                        same
top's own power_mw         53.471    37.781                       ``--only power`` on the top of c5313af
                                                                  with the slices of the first slice layout
top clock + sequential     21.178    11.844 (-44%)                same
top macro (Liberty)        10.255    4.174                        same
engine (top + 4 slices)    287.241   181.3 (estimate)             sum of the two rows above
=========================  ========  ===========================  =========================================

The engine figure is the sum of two runs on different intermediate
layouts, not a sign-off figure, and the SRAM figures rest on the
typical-only Liberty of the macros and on the fixed 131 mW of macro_mw,
so they are estimates.

Other figures of this work:

- Every bench run gives 1.4's figures in sign-off's simulator (lookup rate
  0.9962, commit rate 0.5002, latency 8, BIST 20,488 cycles and every
  capacity figure), and every run in the four-state simulator has 1.4's
  cycles and figures.
- Coverage: slice 96.89% lines, 97.58% branches (1.4: 96.86, 97.66), top
  98.45% and 96.75% (98.43, 96.99). Mutants: slice 28 of 30 and 16 of 20
  (new survivor: ``bist_ce`` stuck at 1 in a read-word gate's enable,
  which only loads a register with the macro's held output, but the proof
  cuts the macro out), top 26 of 30 and 19 of 20 (new survivors: the
  lookup reset stuck at 0 for ``answer_out_valid``, and ``aw_free`` stuck
  at 1 in the AXI4 master's completion-word write).
- Slice layout (flow of da4e2be): utilization 53.9%, setup +104 ps at
  global route by the flow's estimate, own clock check 263.9 ps insertion
  and 61.7 ps skew at SS; about 2,400 hold buffers against 212 at 1.4,
  since a gated slot's data comes straight from a register with no mux.
- Top layout (flow of da4e2be): sign-off slack +35.6 ps setup at SS and
  +9.7 ps hold at FF, both under the 40 ps setup aim; the own clock check
  gives 447.6 ps insertion and 103.4 ps of derated skew at SS, over the
  100 ps limit. The top's registers sit 383 to 418 ps from the port, the
  slices' sinks up to 264 ps behind their pins.

Not done or not met:

- No ``make signoff`` of this work was run, so nothing here is signed off.
- Top setup slack (+35.6 ps) is below the 40 ps aim, and the top's derated
  skew (103.4 ps) is over the limit. The worst setup paths run from
  the cleaner's slot totals to its registered summary-read choice
  (``read_want_q``, ``burst_q``) and from ``m_axi_awready`` and
  ``m_axi_arready`` (``--only slack,clocks`` on the top of da4e2be's flow).
- Flat timing, the own equivalence of the routed top, the netlist tests,
  the scan check of the top, IR and the metal-only ECO trial were not run
  on the gated design. The slice's scan check passed (5,557 flops on 12
  chains, longest 464) on an earlier layout.

Release 1.5 (run ``make-signoff-7``, ``runs/make_signoff_7.rst``) measures
the gated design on its final layout: engine 183.0 mW, slice 36.1 mW, clock
and sequential power 2.56 mW in the slice (-71%) and 12.37 mW at the top
(-42%). Those figures replace the intermediate ones above.
