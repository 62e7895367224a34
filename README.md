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

The design is **not signed off**: the partition's whole sign-off run passed every check but mutants (24 of 30 caught, 26 needed), which the bench now catches (29 of 30 and 16 of 20 in a run of design, bench and mutants alone; a whole run to confirm is the next step), and the top misses its size bar (52,522 cells against 48,000) and cannot count the partition until the partition passes. `signoff/pending` lists every open item with its figure.

Targets and results
-------------------

Figures come from the RTL frozen at commit d5a64ca, laid out by the flow of commit 7eaa05b, and the runs named (records in `runs/`,
table `runs/runs.csv`). SRAM timing rests on the kit's typical-only SRAM
views, so every path through an SRAM is an estimate.

| target | limit | partition `lsc_index_slice` | top `hadleigh_lsc` | run |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps | >= 0 | +141.4 ps | +54.7 ps alone, +52.7 ps flat | sign-off `slice-final-2`, `top-final-1`, flat timing |
| hold at SS and FF, 8 ps | >= 0 | +9.4 ps (FF) | +14.0 ps alone, +13.5 ps flat (FF) | same |
| clock insertion, every flop and macro, every mode | <= 600 ps | 175 ps mean, 214 ps most (SS) | 288 to 366 ps flat (SS) | `slice-final-2`, flat timing `top-final-1` |
| clock skew | <= 100 ps | 14 ps (registers), 55 ps with SRAMs | 34.9 ps flat (SS), 32.7 ps (FF) | same |
| lookup rate, sustained | >= 0.99 a cycle | | 0.9925 | bench `workload` in sign-off |
| commit rate, sustained | >= 0.495 a cycle | | 0.500 | same |
| lookup latency without contention | <= 9 cycles | | 8 | same |
| memory BIST, March C- on all 36 SRAMs | <= 25,000 cycles | | 20,488 | bench `bist` |
| longest scan chain | <= 600 flops | 463 (12 chains) | 463 (80 chains in all) | `make scan-slice`, `make scan-top` |
| partition utilization | 54% | 55.3% | | `make targets-slice` (54 +- 3 held) |
| top channels | <= 12 um | | 10.26 um | `make targets-top` |
| SLVT share of cells | <= 32% | 0.3% | 3.8% | `make targets-slice`, `top-final-1` |
| routing layers | M1-M6 / M1-M7, supply M8-M9 | met | met | sign-off routing, `make targets-top` |
| static IR drop | 0.5% partition, 2.5% top | 0.196% VDD, 0.181% VSS | 0.96% VDD, 0.99% VSS at the bumps | sign-off ir |
| cells | 24,000 a slice, 16,000 top (estimates) | 20,398 at `QUEUE_DEPTH` 16 | 52,670 | synthesis |
| DRC, LVS | clean | pass | pass | sign-off drc (40 of 198 windows), lvs (traced, no deck) |
| coverage | 90% lines and branches | | 98.3% lines, 96.6% branches | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 16 of 20 | 26 of 30, 20 of 20 | sign-off mutants (partition: design, bench and mutants alone) |

Status
------

RTL is frozen at commit d5a64ca: later RTL changes need a reason from a
report, a review or a failing test. Both levels are routed to GDS, with
their views (`make views`), and the sign-off command has been run on each in
every mode (`func`, `shift`, `bist`) at SS, TT and FF.

| item | state |
|---|---|
| specification, interface, integration notes, review table | `doc/plan.rst`, `doc/interface.rst`, `doc/integration.rst`, `doc/design_review.rst` |
| protocol models | `make model`: six runs pass, and each rule switched back gives its named counterexample (`doc/protocol_models.rst`) |
| RTL, reference model, testbench | twelve runs pass on the RTL and on the final netlists; coverage 98.3% of lines, 96.6% of branches |
| partition `lsc_index_slice` | routed and clean; the whole sign-off run passed every check but mutants, which now pass alone (29 of 30, 16 of 20) |
| top `hadleigh_lsc` | routed and clean; sign-off passes timing, layout, DRC, LVS, gatesim, power, IR, coverage, mutants, equivalence and the RTL check; open are size and levels |
| flat timing across both levels | `make flat-timing`: met in every mode at SS and FF |
| own checks | scan shift through all 80 chains, four-state reset check, utilization, channels, SLVT, pin sides, layers, insertion and skew: all pass |
| open design fault | a second SEAL of a just-sealed segment can be answered OK when summary writes are slow (`make bench-open-fault`, `doc/testplan.rst`) |
| open items | `signoff/pending` lists every sign-off miss with its figure |

Not run this session: `make signoff` end to end from a clean checkout (its
stages were each run, and CI rebuilds the partition through GDS from a
clean checkout). The DRC deck runs on a sample of windows (40 of 198 on the
partition), and LVS traces metal to the cells' pins, since ASAP7 has no LVS
deck.

Building and testing
--------------------

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's function checks on the RTL and the testbench
(lock, design, bench, coverage, mutants), the partition's flow through global
placement with equivalence against the RTL, the early sign-off and the
floorplan check (which must also refuse a bad floorplan), then the early
sign-off of the top on its synthesized netlist.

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
