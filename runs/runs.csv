run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit,note
slice-synth-qd4,2026-12-21,lsc_index_slice,synth,0.006,0.000,,,,7499.6,559f434,QUEUE_DEPTH 4: 13301 cells and 3421 registers; timing is the synthesis estimate
slice-synth-qd8,2026-12-21,lsc_index_slice,synth,0.001,0.000,,,,7881.5,559f434,QUEUE_DEPTH 8: 16142 cells and 4133 registers; timing is the synthesis estimate
slice-synth-qd16,2026-12-21,lsc_index_slice,synth,0.000,0.000,,,,8611.0,559f434,QUEUE_DEPTH 16: 20406 cells and 5549 registers; timing is the synthesis estimate
slice-place-qd8,2026-12-21,lsc_index_slice,detailed placement,0.088,0.000,0.019,0.100,,8453.0,559f434,SS with scan flops; ideal clocks; 5% OCV; 30 ps uncertainty; worst path s2_bucket to u_response.rsp_data (23 levels); SRAM view typical only (estimate)
slice-place-qd16,2026-12-21,lsc_index_slice,detailed placement,0.081,0.000,0.018,0.100,,,f9b1747,QUEUE_DEPTH 16 trial: core 100.6 x 168.2 um; worst path s2_expected_offset to store_entry; SRAM view typical only (estimate)
top-dev-1,2026-12-21,hadleigh_lsc,detailed placement,-0.125,-4.625,0.033,0.099,,,e9559f5,SS ideal clocks; top RTL of 23382d3 with the slices' parameter override removed in a scratch copy; slice abstract 90.2 um from its stub placement; 6.5 um spine margins; no setup repair; worst u_cleaner.s_total to s_rows_req (28 levels)
top-dev-2,2026-12-21,hadleigh_lsc,detailed placement,-0.116,-0.757,0.034,0.099,,,e9559f5,as top-dev-1 with setup repair before detailed placement (flow of 3d75817); global route overflow 243 (M6 208) under the west live-table macro; worst u_scanner.k_key to best_q (about 30 levels)
top-dev-3,2026-12-21,hadleigh_lsc,detailed placement,-0.018,-0.044,0.033,0.099,,,3d75817,10 um spine margins; slice abstract 93.5 um (slice-place-qd8); global route overflow 145; flow SDC -0.108 at scan_enable into the slices with 444 ps test budgets
top-place-1,2026-12-21,hadleigh_lsc,detailed placement,0.033,0.000,0.033,0.100,,9697,0f94879,make dplace-top; SS ideal clocks in func and bist; die 197.208 x 527.580 um; std cells only in area; global route overflow 34 (M6 33); worst u_append.u_cleaner.rsp_off to u_cleaner.desc (20 levels); early sign-off PARTIAL with 5 of 5 checks passed; slice views from slice-place-qd8 (estimate)
top-place-2,2026-12-21,hadleigh_lsc,detailed placement,0.074,0.000,0.034,0.100,,,2fd1233,trial: soft placement blockage under the west live-table macro's south margin; global route overflow 108 (M6 90) against 34 without it; hot spot moved under the east macro; not kept
top-place-3,2026-12-21,hadleigh_lsc,detailed placement,0.031,0.000,0.033,0.099,,9708,81237c4,slice views from its placement at QUEUE_DEPTH 16 (102.708 um; estimate); die 215.784 x 527.580 um with a 10.368 um channel; global route overflow 44 (M6 43); worst m_axi_arready to u_cleaner.beats_out (16 levels after the 560 ps input delay); top scan chains kept within one clock: 11 of 1313 flops on clk and one of 327 on lite_clk (limit 600)
slice-route-abut,2026-12-21,lsc_index_slice,detailed route,0.093,0.000,0.015,0,6,,f6283f3,SRAMs of a column abutting (macros.tcl before fb35508); figures at global route from the flow; 6 M4 spacing violations at rd_out[0] of each upper SRAM; 204 hold buffers at the tree
slice-route-gap1,2026-12-21,lsc_index_slice,detailed route,0.085,0.000,0.015,0,6,,f6283f3,SRAMs one M4 track (48 nm) apart; figures at global route from the flow; 6 M4 spacing violations between the SRAM obstructions
slice-final-1,2026-12-21,lsc_index_slice,final,0.156,0.000,0.012,0,0,9348.1,f6283f3,SRAMs two M4 tracks apart; core 100.39 x 168.48 um; sign-off SS setup and FF hold with extracted parasitics; clock 165 ps mean at SS and 22 ps skew; IR not run (bench fails); flow estimate 0.47% at TT with 20% activity
slice-final-2,2026-12-21,lsc_index_slice,final,0.141,0.000,0.009,0,0,9346.4,ea57bd4,M5 straps at 2.7 um; sign-off FAIL on bench coverage mutants gatesim power ir only; clock 175 ps mean at SS and 14 ps skew; 277 hold buffers; SLVT 0.3% of cells; IR not run; flow estimate 0.18% VDD and 0.17% VSS
own-scan-slice-1,2026-12-21,lsc_index_slice,clock tree,,,,,,,ebe3d56,make scan-slice on 4_cts.odb: PASS; 12 chains (SLICE_CHAINS 12); 5549 of 5549 scan flops on chains; longest 463 flops (limit 600; planned 500); 6 chains inverted; 96 random bits matched at every scan_out at its traced length and polarity
own-scan-top-1,2026-12-21,hadleigh_lsc,detailed placement,,,,,,,ebe3d56,make scan-top on 3_place_dp.odb with the slices' 4_cts netlists: FAIL; 60 scan ports and 12 own chains against TOP_CHAINS 32; longest 1313 flops over 600; shift passed on all 60 chains; database synthesized before 52e20a3
own-scan-bad-1,2026-12-21,lsc_index_slice,clock tree,,,,,,,ebe3d56,make scan-bad-slice: all three cases refused; cut SI (trace stops after 275 flops; scan_out[1] unknown); swapped SI (scan_in[0] reaches scan_out[11] with 744 flops); open SE (trace passes; scan_out[0] unknown)
own-xcheck-1,2026-12-21,hadleigh_lsc,RTL,,,,,,,ebe3d56,make xcheck on the committed RTL: PASS; 17 control outputs known in each of 2200 cycles after 8 cycles of both resets from X
own-xcheck-bad-1,2026-12-21,hadleigh_lsc,RTL,,,,,,,ebe3d56,make xcheck-bad: refused; m_axi_awvalid without its reset unknown in 2199 of 2200 cycles
own-targets-slice-1,2026-12-21,lsc_index_slice,clock tree,,,,,,,ebe3d56,make targets-slice: PASS; utilization 55.2% on 3_place_dp (54 +- 3); SLVT 71 of 22256 cells (0.3%); signal M1 to M6 and supply to M6 on 5_route; insertion 228.6 ps SS and 134.3 ps FF with skew 61.1 and 42.1 ps in func shift and bist (4_cts; placement estimate)
own-targets-top-1,2026-12-21,hadleigh_lsc,clock tree,,,,,,,ebe3d56,make targets-top on 4_cts.odb: FAIL on routing layers (not routed); SLVT 2.7% (1.3% with the slices); channels 10.260 um; 1.080 um to the spine rows; every port on its edge; clk insertion 420.6 ps and skew 95.0 ps at SS with the slices' own latency; lite_clk 377.9 and 47.5 ps (placement estimate)
own-targets-bad-slice-1,2026-12-21,lsc_index_slice,clock tree,,,,,,,ebe3d56,make targets-bad-slice: refused; SLVT case 40.2%; clock tree of 3_place_dp N/A in all three modes at SS and FF
own-targets-bad-top-1,2026-12-21,hadleigh_lsc,clock tree,,,,,,,ebe3d56,make targets-bad-top: refused; north channel 12.260 um; clk 20.000 um from the spine's middle
top-grt-1,2026-12-21,hadleigh_lsc,global route,0.041,0.000,0.036,95,,,c342162,trial on the synthesis of 14:16 with the routed slice's own abstract; figures at the clock tree; overflow M6 77 M4 17; nine in ten crowded cells in the south pin row over the south slices (pins 0.192 um apart; some under M7 straps)
top-grt-2,2026-12-21,hadleigh_lsc,global route,,,,6,,,f2c01b6,south pins 0.384 um apart and clear of the M7 straps and slice edges; spine margins 12 um; M4 and M6 at 0.15; 100 rounds; all six at the pin row; seeds and layer settings on the same placement never cleared it with the slice's own abstract
top-route-1,2026-12-21,hadleigh_lsc,detailed route,0.029,0.000,0.037,0,76,,6159ffe,top's abstract with the slice's empty outer strip open; every track counted and no critical nets first; 76 V6 cut spacing violations on VSS from supply pieces laid in the opened strip; taken out at the supply step (57 shapes) and then 0
top-final-0,2026-12-21,hadleigh_lsc,final,0.051,0.000,0.006,0,0,,6159ffe,synthesis of 14:16 (before the area commits); flat SS setup and FF hold; sign-off of layout and timing groups FAIL on one slew only (scan_in[16] into load_slew6359/A 0.3253 ns against 0.32); insertion 368.2 ps and spread 36.0 ps flat at SS
top-final-1,2026-12-21,hadleigh_lsc,final,0.053,0.000,0.014,0,0,,56ea837,"RTL of d5a64ca; 52670 cells from synthesis; flat SS setup +52.7 ps and FF hold +13.5 ps (SS hold +39.6); insertion 365.6 ps and spread 34.9 ps flat at SS (32.7 at FF); south port nets wide on M7; SLVT 3.8% of cells; die 215.352 x 531.900 um; sign-off FAIL on size, structure, crossings (since mended by naming the clocks related), levels and record and on the bench-fed checks, with every layout and timing check passed (SS setup +54.7 ps, FF hold +14.0 ps by the slice views)"
own-scan-top-2,2026-12-21,hadleigh_lsc,final,,,,,,,aabbdad,make scan-top on the rebuilt top: PASS; 80 chains at the ports (32 own); 13318 of 13318 scan flops on chains; longest 463 flops (a slice chain); shift passed on every chain
own-targets-top-2,2026-12-21,hadleigh_lsc,final,,,,,,,aabbdad,make targets-top on 6_final.odb: PASS; channels 10.26 um; ports on their edges; signals within M7 and supply M8 M9; clk 388.2 ps insertion and 94.3 ps skew at SS with the slices' view latency added (flat timing gives 365.6 ps and 34.9 ps on every sink)
eco-trial-top,2026-12-21,hadleigh_lsc,eco,0.053,0.000,0.028,,0,,3e9a8ae,ECO stage on the route of top-final-1 with the hold floor raised on purpose to 100 ps and a 25 ps margin: 10879 hold buffers; flow extraction before setup +53.5 ps hold +14.4 ps after +53.4 and +27.8; no router violation; not signed off (runs/eco_stage_trial.rst)
so-slice-3,2026-12-21,lsc_index_slice,signoff,0.141,0.000,0.009,0,0,17498.4,6ddb7cb,whole sign-off run of the slice (RTL of d5a64ca with the bench of 62b8244; layout of slice-final-2): SIGNOFF PASS in 914 s on 8 jobs; mutants 29 of 30 (one equivalent) and 16 of 20; power 58.2 mW
so-slice-4,2026-12-21,lsc_index_slice,signoff,0.141,0.000,0.009,0,0,17498.4,16dcd9e,whole sign-off run with --record on the mended RTL and the 13-run bench (slice layout rebuilt from synthesis with the ECO stage passing it unchanged; figures equal to so-slice-3): SIGNOFF PASS; mutants 29 of 30 and 16 of 20
top-final-2,2026-12-21,hadleigh_lsc,final,0.045,0.000,0.013,0,0,,16dcd9e,mended RTL and the top's test port budgets by mode; 51218 cells from synthesis; CTS slow setup +35.4 hold +35.9 fast hold +15.0 ps; global route overflow 0; router violations 0; ECO stage before setup +46.5 hold +12.7 ps (flow extraction): nothing to repair
so-top-5,2026-12-21,hadleigh_lsc,signoff,0.045,0.000,0.013,0,0,114546,16dcd9e,"whole sign-off run with --record of top-final-2: every check passed (drc 2597 s) but size and levels, which failed only because their pending rows had nothing left under them (rows since removed); mutants 27 of 30 and 19 of 20; power 285.6 mW; goals 5 of 5 (lookup 0.9962 commit 0.5002 latency 8 BIST 20488 die 114546 um2)"
own-checks-5,2026-12-21,both,final,,,,,,,16dcd9e,scan-slice scan-top xcheck targets-slice targets-top flat-timing netlist-tests on top-final-2 with the slice of so-slice-4: all pass and every bad case refused; flat SS setup +46.5 ps FF hold +12.3 ps; flat clk insertion 284.9 to 372.6 ps spread 45.4 ps at SS; netlist BIST 20488 cycles with SS delays
so-slice-rel,2026-12-21,lsc_index_slice,release,0.141,0.000,0.009,0,0,17498.4,16dcd9e,signoff --release on the partition: SIGNOFF PASS
make-signoff-1,2026-12-21,both,signoff,0.045,0.000,0.013,0,0,114546,1e3d10a,make signoff from a clean checkout with an empty build (2958 s on 8 threads): lsc_index_slice SIGNOFF PASS (628 s) and hadleigh_lsc SIGNOFF PASS (2003 s) with levels passing; scan-slice scan-top xcheck targets-slice targets-top flat-timing netlist-tests all PASS; partition setup +141.4 hold +9.4 ps; top setup +45.1 hold +13.5 ps; flat +46.5 and +12.3 ps (runs/make_signoff_1.rst)
release-1,2026-12-21,both,release,0.045,0.000,0.013,0,0,114546,1e3d10a,signoff --release of both levels in the clean checkout and build of make-signoff-1: lsc_index_slice SIGNOFF PASS and hadleigh_lsc SIGNOFF PASS; nothing open; tagged v1.0
top-gds-merge-1,2026-12-22,hadleigh_lsc,final,,,,,0,,dc463a4,final stage of the make-signoff-1 top rerun with the new GDS merge in a clone of 1e3d10a with the merge and check (34 s on 4 threads): 275 cells; none defined twice; 0 shapes repeated beyond the kit's cells against 19089 in 180 cells in the 1.0 GDS (19607 in 203 cells with the kit's own 518); same distinct shapes and instances as the 1.0 GDS; sign-off lvs and drc PASS with --only; no whole sign-off (runs/top_gds_merge.rst)
spares-top-grt-1,2026-12-22,hadleigh_lsc,grt,,,,2,,,819c817,first top with spare groups: global route overflow 2 over the south-west slice (s_axil_wready and s_axil_wdata[0] crossing where no horizontal track is free); a spare group on the port landing rows had moved the AXI4-Lite buffers (runs/spare_cells.rst)
make-signoff-2-pre,2026-12-22,both,signoff,0.077,0.000,0.014,0,0,114546,03834ca,make signoff from a clean checkout with spares (ae741f0 fix applied): every figure as make-signoff-2; failed only record (1.0 figures still recorded) and levels following from it; own checks all PASS
make-signoff-2,2026-12-22,both,signoff,0.077,0.000,0.014,0,0,114546,fd059a4,make signoff from a clean checkout with an empty build (3772 s on 8 threads on a loaded machine): lsc_index_slice SIGNOFF PASS (1019 s) and hadleigh_lsc SIGNOFF PASS (2276 s) with levels passing; own checks all PASS; partition setup +115.7 hold +9.5 ps; top setup +76.8 hold +13.8 ps; flat +69.0 and +12.9 ps; IR top 2.27% VDD and 2.49% VSS; spares 74 and 244 groups (runs/make_signoff_2.rst)
metal-eco-trial-1,2026-12-22,hadleigh_lsc,metal eco,0.077,0.000,0.014,,0,114546,f50d004,metal-only ECO on a copy of the routed top with spares: a fence timeout also sets the AXI error bit on spare_g4_oai0 (OAI22x1 at 115.074 176.040 um); 6 nets routed again with 0 router violations; COMPONENTS PASS on 184115 instances; XOR equal on every layer below V1; sign-off frozen 7 of 7 and timing all PASS; sign-off equiv and rtl PASS on the patched RTL; equiv_run inconclusive after 3600 s as on the unchanged top; slack before +76.8 ps setup +13.8 ps hold and after +77.0 and +13.8 ps; the bad change list refused by route and components and XOR (runs/metal_eco_trial.rst)
release-2,2026-12-22,both,release,0.077,0.000,0.014,0,0,114546,fd059a4,signoff --release of both levels in the clean checkout and build of make-signoff-2: lsc_index_slice SIGNOFF PASS and hadleigh_lsc SIGNOFF PASS; nothing open; tagged v1.1
make-signoff-3-first,2026-12-22,both,signoff,,,,,,,943beaa,"make signoff --release from a clean checkout with an empty build: stopped after ten minutes, the top's placement pin step ran before its first step had written its database under make -j 2, and the slice's sign-off was skipped as a phony pattern rule (runs/make_signoff_3.rst)"
make-signoff-3,2026-12-22,both,signoff,0.077,0.000,0.014,0,0,114546,d56d5b1,"make signoff --release in the same folder, every stage rebuilt: lsc_index_slice SIGNOFF PASS (2467 s); hadleigh_lsc 29 passed and failed only record (capacity figures not recorded); own checks all PASS on the ECO's netlist (scan 80 chains, reset-order, flat +69.0 and +12.9 ps, targets with spare_g3_nand0 and spare_g3_nand1 used); ECO 8 nets changed, 0 router violations, components equal, XOR empty below V1; stopped during the ECO configuration's run (runs/make_signoff_3.rst)"
release-3-candidate,2026-12-22,both,release,,,,,,,20b41ac,"signoff --release of each configuration side by side on the make-signoff-3 build: lsc_index_slice SIGNOFF PASS (3430 s); hadleigh_lsc killed for memory after 2154 s with no verdict; hadleigh_lsc_eco SIGNOFF PASS (5165 s) with frozen 7 of 7 and record 33 of 33; not tagged"
bench-capacity-2,2026-12-22,hadleigh_lsc,bench,,,,,,,a0a8503,"signoff --only bench on the 1.1 RTL: 16 of 16 PASS in 460 s; capacity 2.17 gross and 1.65 net at the plan's net rate with 0 NO_SPACE; overload 3.75 gross (499 NO_SPACE); backlog 3.99 gross; the case alone gives 3.87 and 3.74 to 3.99 by seed (runs/capacity.rst)"
make-signoff-4,2026-12-22,both,signoff,0.077,0.000,0.012,0,0,114546,a0a8503,"make signoff --release from a clean checkout with an empty build, every stage rebuilt: lsc_index_slice SIGNOFF PASS (2516 s); hadleigh_lsc SIGNOFF PASS (4630 s); hadleigh_lsc_eco SIGNOFF PASS (3477 s) with frozen 7 of 7 and record 33 of 33; own checks all PASS on the ECO netlist (flat +69.0 and +12.9 ps, scan 80 chains, reset-order, eco-equiv 25 s); ECO 8 nets changed on spare_g3_nand0 and spare_g3_nand1 with 0 router violations; IR 2.27% VDD and 2.49% VSS; tagged v1.2 (runs/make_signoff_4.rst)"
function-13,2026-12-22,hadleigh_lsc,function,,,,,,,13cc698,"signoff --only lock,design,bench,coverage,mutants -j 4 on the RTL and bench with the core-reset fix: SIGNOFF PARTIAL, 5 passed; bench 12 runs pass (16 of 16 items, 494 s); coverage 98.4% lines (2261 of 2297) and 97.0% branches (1063 of 1096) (344 s); mutants 27 of 30 and 20 of 20, the same three survivors (963 s); 963 s in all"
function-slice-13,2026-12-22,lsc_index_slice,function,,,,,,,13cc698,"signoff --only lock,design,bench -j 4 on the slice, tested through the top's bench with the core-reset fix: SIGNOFF PARTIAL, 3 passed; bench 15 of 15 items (602 s)"
reset-order-13,2026-12-22,hadleigh_lsc,RTL,,,,,,,4d07430,"make reset-order-rtl: all eight scenarios pass on the RTL with the fix (4 s); make reset-order-bad: the top synthesized without the fix (51195 cells, 18 s) fails 3/pass/pass/25/30/30/30/30 with the five outputs unknown, refused (48 s); make reset-order-bad-rtl: the first fix fails 7 in three width scenarios, refused (3 s); no routed 1.3 top, so the netlist half of reset-order was not run (runs/reset_order.rst)"
top-13-clock,2026-12-22,hadleigh_lsc,final,0.081,0.000,0.014,0,317,,7786063,"RTL of 13cc698 with the register-tree delay (one BUFx4 on each of two branches) and a first dense grid (M8 at 5.0 um 0.9 um apart, M9 at 4.0 um 0.4 um apart): 317 router violations, Metal Spacing VDD to VSS on M8 (211) and M9 (106), since straps over 1 um wide need 1 um; own derated skew 84.6 ps at SS (latest a top SRAM at 393.4 ps), 53.9 ps at FF; not kept (runs/top_power_grid.rst, runs/top_clock_skew.rst)"
top-13-grid,2026-12-22,hadleigh_lsc,final,0.063,0.000,0.013,0,0,,06f7212,"M7 pairs over the slices' middles at 10.2551 um, 80 nm V6 cuts, M8 and M9 1.6 um at 5.2 um, bumps in common rows (44 each); 51337 cells from synthesis; global route overflow 0; router violations 0; ECO stage before setup +63.1 ps hold +12.5 ps (flow extraction): nothing to repair; own skew 76.2 ps SS and 53.6 ps FF, insertion 378.9 ps; trial IR solve 1.00% VSS and 1.15% VDD; flat setup +64.7 ps SS and hold +10.3 ps FF; scan, targets, reset-order, equiv-final-top and equiv-bad-top pass (runs/top_power_grid.rst, runs/top_clock_skew.rst)"
metal-eco-trial-13,2026-12-22,hadleigh_lsc,metal eco,0.067,0.000,0.012,,0,114546,06f7212,"metal-only ECO trial on a copy of the 1.3 top (top-13-grid), change lists written again for its netlist: a fence timeout also sets the AXI error bit on spare_g26_oai0 (OAI22x1 at 115.074 181.170 um); 6 nets routed again with 0 router violations; COMPONENTS PASS on 183257 instances; XOR equal on every layer below V1; equiv_run PASS in 37 s; sign-off rtl (264 s) and equiv (293 s) PASS on the patched RTL; frozen 7 of 7 with 6 nets rerouted; timing all PASS; slack before and after +67.3 ps setup +11.6 ps hold; METAL ECO PASS in 3941 s; the bad change list refused by components and XOR (runs/metal_eco_trial.rst)"
signoff-record-13,2026-12-22,hadleigh_lsc,signoff,0.067,0.000,0.012,0,0,114546,bcd9a08,"signoff run --record on the top of top-13-grid: SIGNOFF FAIL on levels alone (the slice run in build/signoff was 1.2's, whose inputs include the changed bench sources), 29 passed; record N/A with 31 figures written; since no slice run of its own was found, power (53.5 mW) and IR (0.71% VDD, 0.69% VSS) left the slices out and power_mw was not kept; top setup +67.3 ps (m_axi_awready to wj_count[2]) and hold +11.6 ps (74 min)"
make-signoff-5,2026-12-23,both,signoff,0.067,0.000,0.012,0,0,114546,d952bbd,"make signoff --release from a clean checkout with an empty build, every stage rebuilt: lsc_index_slice SIGNOFF PASS (2916 s); hadleigh_lsc SIGNOFF PASS (4739 s) with levels, faults and record 33 of 33; own checks all PASS (flat +64.7 and +10.3 ps, scan 80 chains longest 463, reset-order on rtl/ and the final netlists, equiv-final-top 27 s, equiv-bad-top 224 s); IR 1.15% VDD and 1.00% VSS; own skew 76.2 ps SS and 53.6 ps FF, insertion 378.9 ps; power 287.2 mW; top layout identical to top-13-grid; 130 min (runs/make_signoff_5.rst)"
bench-13,2026-12-23,both,function,,,,,,,2e8a974,"signoff --only lock,design,bench -j 4 at each level on the 1.3 bench, both levels at once (runs/bench_time.rst): top bench group 593 s (verilation 502 s, of which Verilator's gate pass 427 s in a run with --stats; C++ compile 84 s; runs 13.8 s together), slice 602 s (verilation 512 s); function-13 style run with coverage and mutants: bench 522 s, coverage 396 s, mutants 987 s, 16 min 28 s in all"
bench-14-access,2026-12-23,hadleigh_lsc,function,,,,,,,0322c35,"one process for each test and processes for CSR and AXI4-Lite accesses: verilation 7.5 s, C++ 12.5 MB, bench group 58 to 77 s alone; capacity figures moved (freed_net 1.65 to 1.64, overload_commit_rate 0.0466 to 0.0469); with coverage and mutants -j 4: mutants 26 of 30 and 20 of 20, mutant 8 (lsc_decrement_queue.sv:73, caught by contention at 1.3) survived; access processes taken out"
bench-14-phases,2026-12-23,hadleigh_lsc,function,,,,,,,ed4fc93,"trial on top of ed4fc93, not kept: one wait for each AXI4-Lite access and one CSR write call in configure, order of events as before (figures equal to 1.3); suspension points 3,298 to 986 and C++ 19.0 to 14.9 MB, but compile 191 CPU s against 193 and bench group 76 s"
bench-14,2026-12-23,both,function,,,,,,,ed4fc93,"one process for each test, kept: every run's cycles and every figure equal to 1.3; top bench group 67 s alone (verilation 14 s, C++ compile 46 s, runs 12.8 s together), slice 66 s (verilation 13 s, compile 48 s, runs 11.9 s); workload rates over seeds 1 to 5: lookup 0.9921 to 0.9962, commit 0.4996 to 0.5002"
ci-14,2026-12-23,both,ci,,,,,,,71b8324,".ci/run with an empty HOME on a clean clone, function checks beside the layout steps: passed in 757 s (12 min 37 s); bench group 146 s, coverage 144 s (98.4% lines, 97.0% branches), mutants 755 s (27 of 30 and 20 of 20, survivors 11, 12 and 18 as at 1.3); layout part done in about 7 min"
make-signoff-6,2026-12-23,both,signoff,0.067,0.000,0.012,0,0,114546,71b8324,"make signoff --release from a clean checkout with an empty build, every stage rebuilt: lsc_index_slice SIGNOFF PASS (2250 s); hadleigh_lsc SIGNOFF PASS (3544 s) with levels, faults and record 33 of 33; own checks all PASS; both levels' final DEF and netlist with 1.3's SHA-256 sums, GDS equal but for record dates; every figure equal to make-signoff-5 but rtl_simulation_s; 99 min in all (1.3: 130 min) (runs/make_signoff_6.rst)"
slice-15-power,2026-12-23,lsc_index_slice,signoff-power,0.156,0.000,0.011,0,,,4a86cf5,"clock gates, pseudo-LRU gated in groups of eight (later one bank gate): signoff --only power,slack,clocks,electrical; power 35.891 mW (1.4: 58.443), clock 0.818, sequential 1.427, macro 32.851; all four checks pass (runs/power_15.rst)"
top-15-power,2026-12-23,hadleigh_lsc,signoff-power,0.026,0.000,0.014,0,,,c5313af,"clock gates, top of c5313af with the first gated slice layout: signoff --only slack,clocks,electrical,power; top's own power 37.781 mW (1.4: 53.471), clock 3.924, sequential 7.920; slack passes at +26 ps setup (copy_ready and m_axi_wready paths); engine about 181.3 mW with four slices of slice-15-power (estimate)"
top-15-route,2026-12-23,hadleigh_lsc,final,0.036,0.000,0.010,0,0,,da4e2be,"M7 pin clearance from the grid's own pattern (global route overflow 2 before, 0 after); top tree within 20 ps; sign-off slack +35.6 ps setup SS, +9.7 ps hold FF; own clock check 447.6 ps insertion and 103.4 ps derated skew at SS (limit 100), slice 263.9 ps and 61.7 ps"
top-15-skew,2026-12-23,hadleigh_lsc,final,0.093,0.000,0.010,0,0,,486bffa,"register tree aimed 254 ps past the slice pins, setup repaired to 50 ps: sign-off slack +92.6 ps setup SS, +9.6 ps hold FF (signoff --only slack,clocks, both pass); own clock check 446.1 ps insertion, 87.9 ps derated skew at SS; a clean rebuild of the same commit gave global route overflow 2 (south M7 pins)"
top-15-pins,2026-12-23,hadleigh_lsc,final,0.093,0.000,0.015,0,0,,0e8be12,"south M7 pins eight tracks apart (overflow 0), delay buffer taken out on overshoot, routed ECO sizes the slice pins' trunk buffers (180.7-189.9 ps to 183.1-185.9 ps): flow setup +92.9 ps, hold +15.4 ps; own clock check 449.8 ps, 87.9 ps skew at SS"
top-15-packed,2026-12-23,hadleigh_lsc,final,0.053,0.000,0.015,0,0,9810.5,99cc1ce,"gated banks in packed arrays (sign-off's rtl check had left 54 arrays unmapped): new synthesis 40,466 cells; flow ECO setup 38.5 to 53.3 ps; own clock check 482.3 ps insertion, 95.3 ps skew at SS (over the 90 ps bar); flat timing +64.2 ps SS, +13.4 ps FF"
record-15,2026-12-23,both,signoff-record,0.053,0.000,0.015,0,,,99cc1ce,"signoff --only size,placement,routing,slack,exceptions,constrained,power,bench,goals --record on the layout of 99cc1ce at both levels, then a whole slice run and the top's power again so that it counts the slices; runs/signoff.csv renewed before the release"
make-signoff-7,2026-12-23,both,signoff,0.053,0.000,0.015,0,0,113397,e066c16,"release 1.5, make signoff --release from a clean checkout with an empty build: lsc_index_slice SIGNOFF PASS (2225 s), hadleigh_lsc SIGNOFF PASS (4455 s) with levels, faults and record 33 of 33; own checks PASS but equiv-bad-top (its case found no AND2 behind the new hold buffers; mended in e5e62ee and refused both bad inputs afterwards on the release files); engine 183.0 mW, slice 36.1 mW; top own skew 95.3 ps (90 ps bar not met); 113 min (runs/make_signoff_7.rst)"
ci-15,2026-12-23,both,ci,,,,,,,9b044bc,".ci/run with an empty HOME on a clean clone: pass in 871 s (function checks on 11 jobs, top mutants 868 s; on 7 jobs 949 s at 99cc1ce's RTL)"
slice-16-rtl,2026-12-24,lsc_index_slice,final,0.121,0.000,0.013,0,0,,d9b0732,"RTL with the four function mends, flow as at 1.5: flow ECO setup +121.3 ps, hold +13.0 ps; own clock check 279.9 ps insertion, 72.5 ps derated skew at SS (latest u_sram_b0_w3 at 279.9 ps, SRAMs 271 to 280 ps against registers 246 to 266 ps)"
top-16-rtl,2026-12-24,hadleigh_lsc,final,0.095,0.000,0.015,0,0,,d9b0732,"top on slice-16-rtl: flow ECO setup +94.7 ps, hold +15.1 ps; own clock check 102.2 ps derated skew at SS, over the 100 ps limit (slice window 72.5 ps, pins 195.4 to 212.8 ps after the ECO's trunk sizes)"
slice-16-upper4,2026-12-24,lsc_index_slice,grt,0.129,0.000,0.015,1,,,,"trial: SRAM gates may also take the input net one level above the four nearest leaf buffers (ICGx8DC); gates at 248 to 283 ps by the placement estimate; global route overflow 1 on M3 stopped the layout"
slice-16-upper8,2026-12-24,lsc_index_slice,final,0.091,0.000,0.014,0,0,,,"trial: as slice-16-upper4 over the eight nearest leaves; four gates on one upper net slowed its registers: spare flops latest at 283.4 ps, derated window 74.9 ps at SS (own script on the routed SPEF); reverted"
slice-16-upper1,2026-12-24,lsc_index_slice,final,0.079,0.000,0.013,0,0,,,"trial: one gate per upper net, there at ICGx4 to ICGx6p67DC; two gates found no free upper net and stayed at 298 and 304 ps by the estimate; not measured routed; reverted"
slice-16-feed,2026-12-24,lsc_index_slice,final,0.070,0.000,0.013,0,0,3661.6,9b4f4c4,"each SRAM gate through a feed buffer of its own at a near leaf net's driver, fed from one level up (BUFx6f to BUFx12, all 8 gates): own clock check 258.2 ps insertion, 54.8 ps derated skew at SS (72.5 before)"
top-16-feed,2026-12-24,hadleigh_lsc,final,0.062,0.000,0.014,0,0,,,"top on slice-16-feed with the routed ECO's trunk sizes: pins 195.4 to 212.8 ps (8.6 ps spread before the sizes, 17.4 after: u_slice3's trunk input net rerouted at 3.6 kOhm against 2.7); own clock check 93.7 ps skew at SS"
top-16-ecopass,2026-12-24,hadleigh_lsc,final,0.065,0.000,0.008,0,0,9483.0,9b4f4c4,"the ECO keeps the trunk sizes only if the extracted spread narrows (left out here): own clock check 461.3 ps insertion, 86.4 ps derated skew at SS, 56.4 ps at FF; flat timing setup +69.6 ps func, +43.7 ps bist, hold +8.1 ps FF; every own check passed on this build"
record-16,2026-12-24,both,signoff-record,0.067,0.000,0.008,0,,,7559136,"whole slice sign-off run with --record (SIGNOFF PASS, 2034 s) and the top's bench, size, placement, routing, slack, exceptions and power with --record (1466 s), on a clean checkout built with 8 threads at 4dd182d (the top run with the testbench of 77c6d52); same DEFs as top-16-ecopass"
make-signoff-8,2026-12-24,both,signoff,0.067,0.000,0.008,0,0,113627,7559136,"release 1.6, make signoff --release from a clean checkout with an empty build: lsc_index_slice SIGNOFF PASS (2173 s), hadleigh_lsc SIGNOFF PASS (4367 s) with levels, faults and record 33 of 33; every own check PASS; engine 182.8 mW; top own skew 86.4 ps at SS; 112 min (runs/make_signoff_8.rst)"
