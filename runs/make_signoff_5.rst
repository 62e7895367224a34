Release 1.3: make signoff from an empty build
=============================================

Release 1.3 is a new base. The core-reset fix that release 1.2 carried onto
the routed 1.1 top by metal alone is in ``rtl/`` and ``tb/`` (commit
13cc698), the top's power grid was rebuilt at the cause of its drop
(``runs/top_power_grid.rst``) and its register tree delayed to the slices'
sinks (``runs/top_clock_skew.rst``). This run is the release run: one
``make signoff SIGNOFF_FLAGS=--release THREADS=8`` from a fresh clone of
commit d952bbd, with ``build/`` linked to an empty cache folder. It rebuilt
both levels from synthesis, wrote both levels' hand-off views, ran the
sign-off command with the release bars on the slice and the top, and ran
the own checks on both levels' final files and on ``rtl/``. There is no ECO
in it.

Verdicts
--------

From ``build/signoff/summary.txt`` (run ``make-signoff-5``):

.. code-block:: text

   lsc_index_slice: SIGNOFF PASS lsc_index_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (2916 s)
   scan-slice: PASS (1 s)
   scan-top: PASS (4 s)
   xcheck: PASS (0 s)
   targets-slice: PASS (20 s)
   targets-top: PASS (35 s)
   flat-timing: PASS (69 s)
   netlist-tests: PASS (404 s)
   reset-order: PASS (39 s)
   reset-order-bad: PASS (42 s)
   reset-order-bad-rtl: PASS (3 s)
   equiv-final-top: PASS (27 s)
   equiv-bad-top: PASS (224 s)
   hadleigh_lsc: SIGNOFF PASS hadleigh_lsc: 31 passed; not applicable: frozen, antenna, rebuilt (4739 s)

Each sign-off run had ``--release``, so nothing was open in either. The
top's ``levels`` group read the slice's run of the same make, its
``faults`` group (the held-summary-beat distance put back, caught by
summary_errors) passed, and its ``record`` group passed 33 of 33 figures (power 287.24 mW against 287.29 recorded). The
whole run took 2 hours 10 minutes (23:59 to 02:10 UTC); the top built from synthesis to GDS in about six minutes on this machine.

The top's layout is the same as that of run ``top-13-grid`` (commit
06f7212): its final DEF and netlist have the same SHA-256 sums, so the ECO
trial of that build (``runs/metal_eco_trial.rst``, section "Release 1.3")
and the cause analyses stand for this release.

Recorded figures
----------------

``runs/signoff.csv`` was renewed before this run from a ``--record`` run on
the top of ``top-13-grid`` (commit c20b307). The figures that moved:

==================  ===========  ===========
Figure              1.2          1.3
==================  ===========  ===========
setup_slack_ns      0.076801     0.067251
hold_slack_ns       0.013849     0.011646
cell_area_um2       9895.87      9837.56
synth_cells         51187        51329
wire_length_um      571450       564640
==================  ===========  ===========

All of them moved by less than the record check's 2%. The ``--record`` run
found no slice run of its own to count, since the 1.2 slice run's inputs
include the top's bench sources, which changed; its power figure was
therefore the top alone (53.5 mW) and was not kept, and ``power_mw`` stayed
at 287.292. This run measured 287.24 mW, within 2% of it. The slice's
figures did not move.

Before and after
----------------

1.2 is run ``make-signoff-4`` (the ECO's result for the top), 1.3 this run.
Sign-off's figures unless marked; own-check figures come from the same
runs.

==========================================  =====================  =====================
Figure                                      1.2                    1.3
==========================================  =====================  =====================
top IR drop, VDD / VSS (limit 2.5%)         2.27% / 2.49%          1.15% / 1.00%
slice IR drop, VDD / VSS (limit 0.5%)       0.20% / 0.18%          0.20% / 0.18%
own derated skew at SS, every mode          100.0 ps               76.2 ps
own derated skew at FF                      64.8 ps                53.6 ps
insertion at the latest sink (SS)           381.7 ps               378.9 ps
insertion at the earliest sink (SS)         281.8 ps               302.7 ps
top setup / hold alone                      +76.8 / +11.9 ps       +67.3 / +11.6 ps
top base setup / hold (1.1 layout)          +76.8 / +13.8 ps
slice setup / hold                          +115.7 / +9.5 ps       +115.7 / +9.5 ps
flat setup (SS) / hold (FF)                 +69.0 / +12.9 ps       +64.7 / +10.3 ps
top cells from synthesis                    51,187                 51,329
top placed cells                            63,551                 62,964
top cell area                               9,895.9 um2            9,837.6 um2
die area                                    114,546 um2            114,546 um2
slice utilization with the spares           56.1%                  56.1%
top SLVT share (with the slices)            4.3% (2.3%)            2.6% (1.7%)
power, slices included                      287.3 mW               287.2 mW
==========================================  =====================  =====================

No figure of the 1.2 targets table got worse by more than 10 ps or 1% of
its limit. Top setup fell by 9.5 ps: the worst path is now the AXI4 input
``m_axi_awready`` into the write-burst count of the AXI master (below),
where 1.2's was the lookup port's valid into its skid buffer, and both are
port paths whose budget counts from the mean register arrival. Flat hold
fell by 2.6 ps. The slice utilization of 56.1% with its 1,110 spare cells
stands against the 54% target within the 3 points that the floorplan check
holds.

Worst paths
-----------

- Slice setup, +115.7 ps at SS: ``s2_expected_offset[0]`` to
  ``u_response.rsp_data[42]``. The S2 hit and offset compare into the
  response register sets it, behind the SRAM read of the cycle before.
- Slice hold, +9.5 ps at FF: the port ``req_data[25]`` to
  ``u_issue.in_data[25]``. The input's zero minimum delay meets the slice's
  own insertion, and hold repair stops at its margin.
- Top setup, +67.3 ps at SS: the port ``m_axi_awready`` to
  ``u_segment.u_axi_master.wj_count[2]``. The AXI4 input budget of 560 ps
  leaves the burst-count logic the rest of the cycle.
- Top hold, +11.6 ps at FF: ``u_crossbar.g_lane[0].u_lane.request_inverted[37]``
  to the scan input of ``u_crossbar.g_lane[1].u_lane.request_inverted[0]``,
  a shift path between neighbouring crossbar flops. Hold repair stops at
  its margin.

The same paths are worst in func and bist; shift's worst setup is
``scan_enable`` into ``u_slice2`` with 6.3 ns to spare.

Own checks and hand-off
-----------------------

Every own check passed (summary above). ``make targets-top`` printed:

.. code-block:: text

   CLOCK func SS clk insertion 378.9 ps (limit 600) at u_slice3/clk (inside), skew 76.2 ps (limit 100) from spare_g142_flop1/CLK, 6_final.spef
   CLOCK func FF clk insertion 228.3 ps (limit 600) at u_slice3/clk (inside), skew 53.6 ps (limit 100) from u_lookup.outstanding[5]$_DFF_P_/CLK, 6_final.spef
   note: slvt: 1645 of 62964 cells, 2.6% (limit 32%)
   note: spares: 244 groups, 3660 cells, 498.1 um2; farthest cell 11.07 um from a group's centre (reach 12.0)

``make flat-timing`` gave +64.7 ps setup at SS and +10.3 ps hold at FF in
every mode, with 36.1 ps of flat spread at SS. The netlist BIST ran March
C- on all 36 SRAMs in 20,488 cycles with SS delays. ``make scan-top``
shifted all 80 chains (longest 463 flops). ``make reset-order`` passed all
eight release orders on ``rtl/`` and on the final netlists, and
``reset-order-bad`` refused the top synthesized without the fix.

The hand-off views of both levels come from this base; the top's spare
list names 3,660 free cells and none used. ``doc/integration.rst`` gives
the new bump rows and grid.

IR maps
-------

Sign-off's ir check read 1.15% on VDD (8.06 mV at ``u_slice2``) and 1.00%
on VSS (7.02 mV at ``u_slice1``), against 2.27% and 2.49% at release 1.2.
``doc/img/ir_vss_1_2.png`` (VSS of 1.2, the worse rail then) and
``doc/img/ir_vdd_1_3.png`` (VDD of 1.3, the worse rail now, beside ``doc/img/ir_vss_1_3.png``) are drawn
by ``scripts/ir_map.py`` from the ir checks of ``make-signoff-4`` and this
run, on one scale from 0 to the top's 17.5 mV share.

Not run or not checked
----------------------

The ECO trial was run on the identical layout of ``top-13-grid`` and not
again on this build. The trial's patched RTL has no bench run. The DRC deck
ran on sampled windows, as in every release.
