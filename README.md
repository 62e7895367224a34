Hadleigh-LSC
============

Hadleigh-LSC is the compressed-block cache index and segment cleaner of a
storage DPU. Compressed 16 KiB blocks are appended to 64 KiB segments in DRAM;
the engine keeps the map from block address to segment, offset and length in
a four-way hashed index, counts the live bytes of every segment, and cleans
the emptiest segments by copying their live blocks and relocating them in the
index. It is built in ASAP7 at 900 MHz as four instances of the hardened
partition `lsc_index_slice` (eight 256x64 SRAMs each) and the top
`hadleigh_lsc` (host ports, crossbar, append engine, live-byte table,
cleaner, AXI4 and AXI4-Lite), 36 SRAMs in all.

![Routed top level: four partitions above and below the spine](doc/img/hadleigh_lsc_routed.png)

The design is **signed off** at release 1.2: one `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of commit a0a8503 with an
empty `build/` rebuilt both levels and the metal-only ECO, gave SIGNOFF PASS
with the release bars for `lsc_index_slice`, for the 1.1 base top
`hadleigh_lsc` and for the ECO's result (`signoff/hadleigh_lsc_eco.toml`),
and every own check passed on the ECO's netlist (`runs/make_signoff_4.rst`).
Release 1.2 fixes the reset-order fault of 1.1 by two spare NAND2 cells on
the routed 1.1 top; its hand-off views of the top come from the ECO's
result. `signoff/pending` is empty.

Releases
--------

| release | commit | tag | what changed | figures from |
|---|---|---|---|---|
| 1.0 | 1e3d10a | `v1.0` | first release: both levels signed off, hand-off views, tests on the final netlists | `make-signoff-1` (`runs/make_signoff_1.rst`) |
| 1.1 | fd059a4 | `v1.1` | spare-cell groups at both levels for fixes by metal alone; a metal-only ECO stage with its own proofs, tried on the top but not released; the top's GDS defines each cell once; timing models raised where the level's own timing reads an input's setup worse | `make-signoff-2` (`runs/make_signoff_2.rst`) |
| 1.2 | a0a8503 | `v1.2` | the core reset also resets the lite domain and the CSRs, carried onto the routed 1.1 top by two spare NAND2 cells; reset-order, capacity and summary-error tests; the top's equivalence in two proofs | `make-signoff-4` (`runs/make_signoff_4.rst`) |

The RTL is the same in releases 1.0 and 1.1, and release 1.0 is kept
unchanged at its tag. Release 1.2 keeps `rtl/` as frozen and applies
`eco/core_reset_lite.patch` to a copy of it.

Targets and results
-------------------

Figures come from `make signoff SIGNOFF_FLAGS=--release` run from a clean
checkout of commit a0a8503 with an empty `build/` (run `make-signoff-4`,
record in `runs/make_signoff_4.rst`; table `runs/runs.csv`). The top's
column is the release 1.2 top, the ECO's result, as its own configuration
and the own checks measured it; where the 1.1 base differs, its figure from
the same run follows. SRAM timing rests on the
kit's typical-only SRAM views, so every path through an SRAM is an
estimate.

| target | limit | partition `lsc_index_slice` | top `hadleigh_lsc` | source |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps | >= 0 | +115.7 ps | +76.8 ps alone (base the same), +69.0 ps flat | sign-off slack; `make flat-timing` |
| hold at SS and FF, 8 ps | >= 0 | +9.5 ps (FF) | +11.9 ps alone (base +13.8 ps), +12.9 ps flat, slice copies included (FF) | same |
| clock insertion, every flop and macro, every mode | <= 600 ps | 203 ps most (SS) | 282 to 382 ps, slices included (SS) | `make targets-slice`, `make targets-top`; `make flat-timing` |
| clock skew | <= 100 ps | 13 ps at registers, 46 ps with the SRAMs and derates (SS) | 26 ps at registers alone; 100.0 ps printed (limit 100) between the latest late and the earliest early arrival with 5% derates, slices included, 99.95 ps at 1.1 with the same tree; 36 ps flat spread (SS) | sign-off clocks; `make targets-slice`, `make targets-top`; `make flat-timing` |
| lookup rate, sustained | >= 0.99 a cycle | 0.9962 | 0.9962 | bench `workload` in each level's sign-off |
| commit rate, sustained | >= 0.495 a cycle | 0.5002 | 0.5002 | same |
| lookup latency without contention | <= 9 cycles | 8 | 8 | same |
| memory BIST, March C- on all 36 SRAMs | <= 25,000 cycles | 20,488 | 20,488 (RTL), 20,488 (final netlists, SS delays) | bench `bist`; `make netlist-tests` |
| longest scan chain | <= 600 flops | 463 (12 chains) | 463 (80 chains in all) | `make scan-slice`, `make scan-top` |
| partition utilization | 54% | 56.1% with the spares (55.2% at 1.0) | | `make targets-slice` (54 +- 3 held) |
| top channels | <= 12 um | | 10.26 um | `make targets-top` |
| die area (goal) | <= 17,700 / 116,000 um2 | 17,498 um2 | 114,546 um2 | sign-off goals |
| spare cells | every cell within 12 um of a group's centre | 74 groups, 1,110 cells; farthest 11.07 um | 244 groups, 3,660 cells, 2 used by the 1.2 ECO; farthest 11.07 um | `make targets-slice`, `make targets-top` |
| SLVT share of cells | <= 32% | 1.1% | 4.3% (2.3% with the slices) | `make targets-slice`, `make targets-top` |
| routing layers | M1-M6 / M1-M7, supply M8-M9 | met | met | sign-off routing, `make targets-top` |
| static IR drop (3% shared out) | 0.5% partition, 2.5% top | 0.20% VDD, 0.18% VSS | 2.27% VDD, 2.49% VSS (base the same) | sign-off ir |
| size (first estimate about 112,000 for the engine) | 40,800 / 105,400 cells, twice each level's size at RTL freeze | 20,398 | 51,187 | sign-off size, spares aside: the engine is 4 x 20,398 + 51,187 = 132,779 cells; `doc/plan.rst`, Size |
| power, workload activity | | 58.4 mW | 287.3 mW, slices included | sign-off power |
| DRC, LVS | clean | pass | pass | sign-off drc (sampled windows), lvs (metal traced, no deck) |
| coverage | 90% lines and branches | 96.9% lines, 97.7% branches | 98.4% lines, 97.0% branches on the patched RTL (base 96.9%) | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 16 of 20 | 27 of 30, 20 of 20 | sign-off mutants |

Status
------

| item | state |
|---|---|
| specification, interface, integration notes, review table | `doc/plan.rst`, `doc/interface.rst`, `doc/integration.rst`, `doc/design_review.rst` |
| protocol models | `make model`: six runs pass, and each rule switched back gives its named counterexample (`doc/protocol_models.rst`) |
| RTL, reference model, testbench | 13 runs pass on the RTL (sign-off runs them as 12, with `bist_faults` behind `bist`); RTL frozen at d5a64ca, changed once since for the SEAL fault that the `contention_slow` run showed (commit 16dcd9e, `doc/testplan.rst`); unchanged in release 1.1 |
| partition `lsc_index_slice` | SIGNOFF PASS in `make signoff` and with `--release` |
| top `hadleigh_lsc` (1.1 base) | SIGNOFF PASS in `make signoff` with `--release`, with `levels` and the summary-beat distance fault (`faults`) passing |
| release 1.2 top `hadleigh_lsc_eco` | SIGNOFF PASS with `--release` in the same run, with `frozen` 7 of 7 against the base |
| spare cells | both levels, placed before global placement and kept through every later stage (`doc/plan.rst`, Spare cells; `runs/spare_cells.rst`) |
| metal-only ECO | `make eco-trial` carries a change list onto the top's spares and proves the result (`doc/plan.rst`, Metal-only ECO). Tried once on a copy of the routed 1.1 top, not released (`runs/metal_eco_trial.rst`): a fence timeout also sets the AXI error bit, on one OAI22 spare; six nets routed again with no router violation; every instance and every GDS layer below V1 unchanged; sign-off's frozen, equiv and rtl checks pass against the patched RTL and its timing in every mode at SS and FF (setup +77.0 ps, hold +13.8 ps). The project's own equivalence recipe gives no verdict on the top within its hour, on the unchanged top as well, so `make eco-trial` ends in a failure at that step (a listed miss); a bad change list was refused |
| flat timing across both levels | `make flat-timing`: met in every mode at SS and FF |
| own checks | scan shift through all 80 chains on the final netlists, four-state reset check on the RTL and the final netlists, utilization, channels, SLVT, pin sides, layers, insertion and skew, spare groups and their reach: all pass; each was seen to refuse its bad input when it was written |
| tests on the final netlists | `make netlist-tests`: March C- with SS delays, a fault map with one stuck SRAM a level, the reset and BIST bench runs, scan and reset checks |
| hand-off views | `make views`: GDS with each cell defined once, LEF, Liberty at SS, TT and FF (checked against each level's own timing within 2 ps), netlists with and without supplies, SPEF, standalone SDC by mode, the spare cells (`doc/integration.rst`, "Hand-off views") |
| release 1.2 ECO | `make eco` carries `eco/core_reset_lite.eco` onto the routed 1.1 top (spare_g3_nand0 and spare_g3_nand1, 8 nets changed, 0 router violations, components equal, GDS XOR empty below V1) and patches a copy of `rtl/` and `tb/`; `make eco-equiv` proves the result equal to the patched RTL in 35 s, and `make equiv-bad-top` sees a changed gate and the unfixed top refused; the reset-order test passes all eight release orders on the patched RTL and the ECO's netlist and fails on the 1.1 netlist (`runs/reset_order.rst`) |
| open items | `signoff/pending` is empty |

Known limits of what was checked: the DRC deck runs on sampled windows, LVS
traces metal to the cells' pins since ASAP7 has no LVS deck, the SRAMs'
timing is typical-only and their GDS cells have no layout, and the timed netlist
simulation covers the SS maximum delays only (FF hold is left to timing
analysis). Two margins are thin at releases 1.1 and 1.2: the top's VSS drop leaves
0.01% of its 2.5% share, and the own skew figure with derates is printed as
100.0 ps against the 100 ps limit (99.95 ps at 1.1). Metal alone cannot
mend either on this base, and the ECO makes neither worse; a later new base
takes them.

Misses and gaps of release 1.1: the 1.1 top's final netlist turns five
control outputs unknown when released core-first without a lite reset (the
fault that release 1.2 fixes); the ECO trial's patched RTL (fence timeout
on the AXI error bit, unreleased) has no bench run, and the bench's fences
case would read the new error bit as a failure. The equivalence recipe of
`tools/` now reaches a verdict on the top in under half a minute.

Release 1.2 and what stays open: the capacity run of review item DR6 is measured
(`runs/capacity.rst`). The held-summary-beat distance fault is shown by
summary_errors; the fence wish's only delays a fence by an amount that the
interface specification does not bound, so no test shows it
(`doc/testplan.rst`, Not covered). The ECO adds a hold path at FF with
+11.9 ps (1.1: +13.8 ps). The top's equivalence recipe matches
the RTL's unknown values as don't-care (`runs/top_equivalence.rst`).
The four-state reset-order test runs the netlists without delays. Sign-off's
bench group takes 460 s on this machine against the 40 s that its guidance
asks for all bench runs together, and no run was shortened for it.

`make views` builds the hand-off views of each level in `build/LEVEL/views`:
the merged GDS, in which each cell is defined once, the LEF abstract with its
supply pins, Liberty models at SS, TT and FF, the final netlist with and
without supply ports (the scan-inserted netlist that the scan and BIST
simulations read), SPEF, standalone SDC for `func`, `shift` and `bist`, and
the list of spare cells. The manifest is in `doc/integration.rst`,
"Hand-off views", and the spares and how the chip should treat them under
"Spare cells".

Building and testing
--------------------

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's function checks on the RTL and the testbench
(lock, design, bench, coverage, mutants), the partition's flow through global
placement with equivalence against the RTL, the early sign-off and the
floorplan check (which must also refuse a bad floorplan), then the early
sign-off of the top on its synthesized netlist. Through `.ci/run` with an
empty HOME it passed in 1,260 s on a clean checkout of commit 9ac640c on
this machine with nothing beside it; mutants (782 s) and the bench
(522 s) take most of it.

Other targets (`make help` lists them all):

| target | what it does |
|---|---|
| `make bench`, `make bench-verilator` | every testbench run in the four-state simulator or in Verilator |
| `make model` | the two protocol models (outside CI; needs Debian's `rumur`) |
| `make final-slice`, `make final-top` | a level from synthesis to its final database, netlist, parasitics and GDS |
| `make views` | hand-off views of both levels in `build/LEVEL/views` |
| `make signoff` | both levels to GDS, the sign-off command on each, the own checks and flat timing (outside CI) |
| `make flat-timing` | both levels timed flat with extracted parasitics, every mode at SS and FF |
| `make scan-slice`, `make scan-top`, `make xcheck`, `make targets-slice`, `make targets-top` | the project's own checks of what sign-off does not measure |
| `make netlist-tests` | BIST with SS delays, the BIST fault map, bench runs, scan and reset checks on the final netlists |
| `make eco-trial` | the metal-only ECO stage on a copy of the routed top with the change list in `eco/`, and its proofs (outside `make signoff`) |
| `make eco`, `make eco-equiv` | the release 1.2 ECO on the routed top and the patched copy of `rtl/`, and the ECO's equivalence (inside `make signoff`) |
| `make reset-order` | every release order of the two resets from an unknown start, on the RTL and the netlists |

Tools needed: the machine's `signoff` command (the project's sign-off; only
its SIGNOFF PASS is signed off), the synthesis, layout, simulation and
equivalence tools named in `tools/` (see `tools/README.rst` for versions and
which tool runs each step), OpenROAD-flow-scripts with its ASAP7 platform in
`$FLOW_HOME`, OpenROAD, Verilator and KLayout. `build/` may be a link to a
cache folder; every result is rebuilt from committed files.

Repository
----------

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; file lists `rtl/files_*.f` |
| `tb/` | reference model, testbench, SRAM models |
| `model/` | protocol models (Murphi) |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, scan, clock tree, routing and view scripts by level |
| `scripts/`, `tests/` | own checks and their failing cases |
| `signoff/` | sign-off configurations, locked limits, open items |
| `doc/` | plan, interface specification, integration notes, review, test plan |
| `runs/` | run table and records |
| `tools/` | everything that names a particular tool |
