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

The design is **signed off** at release 1.6: one `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of commit 7559136 with an
empty `build/` rebuilt both levels from synthesis and gave SIGNOFF PASS with
the release bars for `lsc_index_slice` and `hadleigh_lsc`, and every own
check passed (`runs/make_signoff_8.rst`). Release 1.6 mends four faults of
the RTL, each with a bench case that failed before the mend: commits taken
just before a disable were never answered, an early end of BIST left SRAM
row 0 with March data, a timed-out fence's late write could complete a later
batch that reused its number, and a copy could start for a victim that had
just failed. Its layout feeds each SRAM's clock gate through a buffer of its
own, which brings the top's own derated skew to 86.4 ps, under the 90 ps
bar. The clocks are gated as from release 1.5 (54 gates in each slice, 174
at the top, and each SRAM clocked only in the cycles that access it); the
engine draws 182.8 mW on the workload (estimates on the SRAMs'
typical-only models). `signoff/pending` is empty.

Releases
--------

| release | commit | what changed | figures from |
|---|---|---|---|
| 1.0 | 1e3d10a | first release: both levels signed off, hand-off views, tests on the final netlists | `make-signoff-1` (`runs/make_signoff_1.rst`) |
| 1.1 | fd059a4 | spare-cell groups at both levels for fixes by metal alone; a metal-only ECO stage with its own proofs, tried on the top but not released; the top's GDS defines each cell once; timing models raised where the level's own timing reads an input's setup worse | `make-signoff-2` (`runs/make_signoff_2.rst`) |
| 1.2 | a0a8503 | the core reset also resets the lite domain and the CSRs, carried onto the routed 1.1 top by two spare NAND2 cells; reset-order, capacity and summary-error tests; the top's equivalence in two proofs | `make-signoff-4` (`runs/make_signoff_4.rst`) |
| 1.3 | d952bbd | new base with the core-reset fix in `rtl/`; top power grid with an M7 pair over each slice's middle, dense M8 and M9 and both rails' bumps in common rows; the top's register tree delayed to the slices' sinks; the ECO trial written again and passed on the new top | `make-signoff-5` (`runs/make_signoff_5.rst`) |
| 1.4 | 71b8324 | one process for each bench test, so that the bench builds in about a minute instead of ten; CI's function checks beside its layout steps; layout and figures as at 1.3 | `make-signoff-6` (`runs/make_signoff_6.rst`) |
| 1.5 | e066c16 | clock gates on the SRAMs and the register banks that load on an enable, held in packed arrays; layout with the gates in both trees, the top's register tree lined up with the slices' earliest sinks, the slice pins' trunk buffers sized after routing, south pins eight M7 tracks apart; recorded figures renewed; testbench locked | `make-signoff-7` (`runs/make_signoff_7.rst`) |
| 1.6 | 7559136 | four RTL faults mended (commits lost at disable, SRAM row 0 after an early end of BIST, a late fence completing a later batch, a copy for a failed victim) with a bench case each; fence numbers of timed-out fences held until read back (the protocol model follows in d5df2b7); each SRAM clock gate fed through a buffer of its own; the routed ECO keeps the slice pins' trunk sizes only where they narrow the spread; recorded figures renewed | `make-signoff-8` (`runs/make_signoff_8.rst`) |

Each release is rebuilt from its own commit with `make signoff
SIGNOFF_FLAGS=--release` on a clean checkout; release 1.2's ECO
configuration (`signoff/hadleigh_lsc_eco.toml`) and `make eco` exist only
at a0a8503, and the metal-only ECO trial's change list (`eco/`, `make
eco-trial`) was made for the 1.5 netlist and runs at e066c16; it stays in
the tree outside the build and CI. The RTL changed after its freeze four
times: for the SEAL fault at 16dcd9e (before 1.0), for the core reset at
13cc698 (release 1.3), for the clock gates at c5313af, 2abb921 and 99cc1ce
(release 1.5) and for four function faults at d9b0732 (release 1.6).

Targets and results
-------------------

Figures come from `make signoff SIGNOFF_FLAGS=--release` run from a clean
checkout of commit 7559136 with an empty `build/` (run `make-signoff-8`,
record in `runs/make_signoff_8.rst`, which sets each figure beside release
1.5's; table `runs/runs.csv`). SRAM timing rests on the kit's typical-only
SRAM views, so every path through an SRAM is an estimate. The clock-gating
checks count in the slack figures.

| target | limit | partition `lsc_index_slice` | top `hadleigh_lsc` | source |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps | >= 0 (release bar +40 ps) | +82.0 ps | +67.0 ps alone, +43.7 ps flat (mode bist) | sign-off slack; `make flat-timing` |
| hold at SS and FF, 8 ps | >= 0 (release bar +5 ps at FF) | +12.4 ps (FF) | +8.0 ps alone, +8.1 ps flat, slice copies included (FF) | same |
| clock insertion, every flop and macro, every mode | <= 600 ps | 258 ps most (SS) | 355 to 461 ps, slices included (SS) | `make targets-slice`, `make targets-top`; `make flat-timing` |
| clock skew | <= 100 ps (release bar 90 ps) | 16.5 ps (sign-off), 54.8 ps with the SRAMs and derates (SS; 1.5: 61.7 ps) | 86.4 ps between the latest late and the earliest early arrival with 5% derates, slices included (1.5: 95.3 ps); 56.4 ps at FF; 55.4 ps flat spread (SS) | sign-off clocks; `make targets-slice`, `make targets-top`; `make flat-timing` |
| lookup rate, sustained | >= 0.99 a cycle | 0.9958 | 0.9958 | bench `workload` in each level's sign-off; 0.9957 in the four-state simulator; 1.4's 0.9962 in sign-off's simulator differs by that simulator's shared random generator (`runs/bench_rng.rst`) |
| commit rate, sustained | >= 0.495 a cycle | 0.5000 | 0.5000 | same |
| lookup latency without contention | <= 9 cycles | 8 | 8 | same |
| memory BIST, March C- on all 36 SRAMs | <= 25,000 cycles | 20,488 | 20,488 (RTL), 20,488 (final netlists, SS delays) | bench `bist`; `make netlist-tests` |
| longest scan chain | <= 600 flops | 464 (12 chains) | 464 (80 chains in all) | `make scan-slice`, `make scan-top` |
| partition utilization | 54% | 53.9% with the spares | | `make targets-slice` (54 +- 3 held) |
| top channels | <= 12 um | | 10.37 um | `make targets-top` |
| die area (goal) | <= 17,700 / 116,000 um2 | 17,342 um2 | 113,627 um2 | sign-off goals |
| spare cells | every cell within 12 um of a group's centre | 74 groups, 1,110 cells; farthest 11.07 um | 219 groups, 3,285 cells, none used; farthest 11.58 um | `make targets-slice`, `make targets-top` |
| SLVT share of cells | <= 32% | 0.2% | 5.8% (2.5% with the slices) | `make targets-slice`, `make targets-top` |
| routing layers | M1-M6 / M1-M7, supply M8-M9 | met | met | sign-off routing, `make targets-top` |
| static IR drop (3% shared out) | 0.5% partition, 2.5% top (release bar 2.25%) | 0.15% VDD, 0.14% VSS | 0.72% VDD, 0.62% VSS | sign-off ir |
| size (first estimate about 112,000 for the engine) | 40,800 / 105,400 cells, twice each level's size at RTL freeze | 15,679 | 40,769 | sign-off size, spares aside: the engine is 4 x 15,679 + 40,769 = 103,485 cells; `doc/plan.rst`, Size |
| power, workload activity | engine <= 230 mW (release 1.5 bar) | 36.1 mW (1.4: 58.4) | 182.8 mW, slices included (1.4: 287.2) | sign-off power |
| DRC, LVS | clean | pass | pass | sign-off drc (sampled windows), lvs (metal traced, no deck) |
| coverage | 90% lines and branches | 96.9% lines, 97.6% branches | 98.7% lines, 97.4% branches | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 16 of 20 | 26 of 30, 19 of 20 | sign-off mutants |

Power by group, in mW, from sign-off's power check (mode func, TT, the
workload's activity) of `make-signoff-7` (1.5) and `make-signoff-8` (1.6).
The top's `power_mw` counts each slice at its own run's power; its macro
row is the top's own four SRAMs. Release 1.4 drew 287.2 mW (58.4 mW a
slice) before the clock gates. SRAM power is an estimate on typical-only
models.

| group | slice 1.5 | slice 1.6 | top 1.5 | top 1.6 |
|---|---|---|---|---|
| power_mw | 36.14 | 36.13 | 183.01 (engine) | 182.83 (engine) |
| clock | 0.95 | 0.95 | 4.43 | 4.19 |
| sequential | 1.62 | 1.61 | 7.94 | 8.01 |
| combinational | 0.77 | 0.76 | 2.92 | 2.94 |
| macro | 32.80 | 32.81 | 23.17 | 23.17 |
| leakage | 1.04 | 1.04 | 0.57 | 0.58 |
| top's own total | | | 38.46 | 38.32 |

Status
------

| item | state |
|---|---|
| specification, interface, integration notes, review table | `doc/plan.rst`, `doc/interface.rst`, `doc/integration.rst`, `doc/design_review.rst` |
| protocol models | `make model`: the adopted runs pass, and each rule switched back gives its named counterexample, the wrapping fence numbers included (19 runs, `doc/protocol_models.rst`) |
| RTL, reference model, testbench | 15 runs pass on the RTL (sign-off runs them as 12, with `bist_faults` behind `bist`, `capacity` behind `space` and `summary_errors` behind `protocol`); RTL frozen at d5a64ca, changed since for the SEAL fault that the `contention_slow` run showed (commit 16dcd9e), for the core reset that the reset-order test showed on 1.1 (commit 13cc698, release 1.3), for the clock gates (commits c5313af, 2abb921, 99cc1ce, release 1.5) and for four function faults (commit d9b0732, release 1.6, with the cases of commit 25f3071) (`doc/testplan.rst`) |
| partition `lsc_index_slice` | SIGNOFF PASS in `make signoff` with `--release`; 54 clock gates, its SRAMs clocked only when accessed, core sized for its placed content |
| top `hadleigh_lsc` | SIGNOFF PASS in `make signoff` with `--release`, with `levels`, the summary-beat distance fault (`faults`) and `record` passing; 174 clock gates |
| spare cells | both levels, placed before global placement and kept through every later stage (`doc/plan.rst`, Spare cells; `runs/spare_cells.rst`) |
| metal-only ECO | `make eco-trial` carries a change list onto the top's spares and proves the result (`doc/plan.rst`, Metal-only ECO). On the 1.5 top (`runs/metal_eco_trial.rst`, section "Release 1.5") a fence timeout also sets the AXI error bit, on the OAI22 spare `spare_g25_oai0`: six nets routed again with no router violation, every instance and every GDS layer below V1 unchanged, the project's equivalence with the patched RTL in 38 s, and sign-off's rtl, equiv, frozen and timing checks passing (setup +53.1 to +52.9 ps, hold +14.9 ps); `make eco-trial-bad` refused a change list that mirrors a spare and adds a cell. The trial is not released, and it runs at commit e066c16 only: its change list names the 1.5 netlist |
| flat timing across both levels | `make flat-timing`: met in every mode at SS and FF |
| own checks | scan shift through all 80 chains on the final netlists, four-state reset check on the RTL and the final netlists, every release order of the two resets on the RTL and the final netlists, utilization, channels, SLVT, pin sides, layers, insertion and skew, spare groups and their reach, the routed top's equivalence with the RTL: all pass in the release run; each refuses its bad input (`reset-order-bad` synthesizes the top without the core-reset fix, `equiv-bad-top` proves a changed gate and the RTL without the fix against the routed top) |
| tests on the final netlists | `make netlist-tests`: March C- with SS delays, a fault map with one stuck SRAM a level, the reset and BIST bench runs, scan and reset checks |
| hand-off views | `make views`: GDS with each cell defined once, LEF, Liberty at SS, TT and FF (checked against each level's own timing within 2 ps), netlists with and without supplies, SPEF, standalone SDC by mode, the spare cells (`doc/integration.rst`, "Hand-off views"), all from the 1.6 layout |
| open items | `signoff/pending` is empty; what stays open is listed below |

Known limits of what was checked: the DRC deck runs on sampled windows, LVS
traces metal to the cells' pins since ASAP7 has no LVS deck, the SRAMs'
timing is typical-only and their GDS cells have no layout, and the timed netlist
simulation covers the SS maximum delays only (FF hold is left to timing
analysis). Sign-off draws each slice's current at the middle of its supply
straps, and the top's grid is designed to that model; the power figures of
the SRAMs are the configuration's estimates.

Release 1.6 meets every bar of release 1.5, the 90 ps skew bar
included. Sign-off's simulator gives the bench figures of 1.5, which are
slightly off 1.4's (lookup rate 0.9958 against 0.9962); port traces and
replays showed both releases cycle-equivalent at the ports, and the shift
comes from that simulator's one random generator for all processes
(`runs/bench_rng.rst`). The mutants of both levels keep their survivors
(top 26 of 30, at the bar; slice 28 of 30), and none got a new test in
1.6. A timed-out fence whose late write lands while no poll reads the word
keeps its number held until a core reset; after 63 such writes the cleaner
stops (`doc/integration.rst`, copy engine). The victim-failure case fails
on the old RTL at only 2 of its 12 delays (`doc/testplan.rst`, Not
covered).

What stays open from before: the fence wish's three-bit distance only
delays a fence by an amount that the interface specification does not
bound, so no test shows it (`doc/testplan.rst`, Not covered). The top's
equivalence recipe matches the RTL's unknown values as don't-care
(`runs/top_equivalence.rst`). The four-state reset-order test runs the
netlists without delays. The ECO trial's patched RTL has no bench run.
Sign-off's bench group stays over the 40 s that sign-off's guidance gives
(`runs/bench_time.rst`). The top's mutant 8 (the decrement queue's merge
during a pop) is caught by a single trial of the contention run, at one
alignment of the cleaner's decrements with the queue's pops, so a later
change of the bench's event order can lose it. The own checks' simulator
logs show only lines that begin with FAULT or an error word, so a compile
error of the form `file:line: error:` is not echoed (the check still
fails on it).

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
(lock, design, bench, coverage, mutants) on 14 jobs, and beside them on 8
cores the partition's flow through global placement with equivalence
against the RTL, the early sign-off and the floorplan check (which must
also refuse a bad floorplan), then the early sign-off of the top on its
synthesized netlist. Through `.ci/run` with an empty HOME it passed in
920 s on a clean checkout of commit 7a2b7b0 with 11 jobs (top mutants
914 s); the raise to 14 jobs that followed was not timed before this
commit.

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
| `make eco-trial`, `make eco-trial-bad` | the metal-only ECO stage on a copy of the routed top with the change list in `eco/`, and its proofs; the bad list must be refused (outside `make signoff`) |
| `make reset-order`, `make reset-order-rtl` | every release order of the two resets from an unknown start, on the RTL and the final netlists, or on the RTL alone |
| `make reset-order-bad`, `make reset-order-bad-rtl` | the top synthesized without the core-reset fix, and the RTL of the first fix, which the test must refuse |
| `make equiv-final-top`, `make equiv-bad-top` | the routed top against the RTL, and a changed gate and the RTL without the core-reset fix, which it must refuse |
| `make bumps-top` | the bumps' source points for sign-off, from the top's floorplan |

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
