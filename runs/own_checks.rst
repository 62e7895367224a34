Scan shift, reset and target checks
===================================

Sign-off does not trace scan chains, does not simulate the design from an
unknown state, and does not measure several of the block's targets. We wrote
three checks of our own for these. Each reads the newest database of a level
that the layout left in ``build/``, never rebuilds one, runs on four threads
and keeps its files in ``build/checks``. Each was also run on bad inputs from
``tests/cases`` and refused them.

The runs below were made at ebe3d56 on the slice's ``4_cts.odb`` (its clock
tree rerun after ``5_route.odb``, which the routing layers were read from)
and on the top's ``3_place_dp.odb`` and ``4_cts.odb``. The top's databases
were being rebuilt while we ran, so the scan trace read the detailed
placement and the target checks read the tree.

Scan shift
----------

``make scan-slice`` and ``make scan-top`` trace every chain in the layout
database, from each ``scan_in`` bit through buffers and inverters to a scan
flop's SI, on from its QN, and at last to a ``scan_out`` bit. The trace
counts the flops and the inversions on the way, so each chain's polarity
comes from the netlist. At the top a chain that enters a slice continues
with the slice's own traced chain. The trace fails a chain that forks,
stops, loops or ends at another bit's ``scan_out``, a scan flop on no chain,
an own chain count other than the package's (``SLICE_CHAINS``,
``TOP_CHAINS``) and a chain over 600 flops, and notes one over the planned
500.

The trace then writes the netlist (``write_verilog``), a wrapper that runs
both clocks together and holds the resets off and every functional input
low, and a package with each chain's shift length and inversion. The
four-state simulator runs that netlist, with the slices' own netlists under
the top, on the kit's cell models (LVT and SLVT copies are made at run time
in ``build/checks/cells``). With ``scan_enable`` and ``test_mode`` high it
shifts random bits into every chain at 100 MHz for the longest chain's
length plus 96 cycles. Each ``scan_out[k]`` must then repeat ``scan_in[k]``
exactly its chain's length later, inverted where the trace says so, for 96
bits. A failing output is reported with the input, length and polarity that
it does follow, if any.

=================  =========================  =================================
Check              Database                   Result
=================  =========================  =================================
scan-slice         slice 4_cts                pass: 12 chains, 5549 of 5549
                                              flops, longest 463 (6 inverted)
scan-top           top 3_place_dp, slices     fail: 60 scan ports, 12 own
                   4_cts                      chains of up to 1313 flops; the
                                              shift passed on all 60 chains
=================  =========================  =================================

The top's database was synthesized before the RTL gave it 32 chains
(52e20a3), so it still has 60 scan ports and 12 own chains::

  note: 60 chains at the ports, 12 of them the level's own (TOP_CHAINS = 32)
  FAULT: 12 own chains, not TOP_CHAINS = 32
  FAULT: scan_in[0] has 1313 flops, over 600
  SCAN SHIFT PASSED: 60 chains, the longest 1313 cycles, 96 bits each

The top must be synthesized again from the current RTL. Its scan check fails
until then.

Reset from unknown
------------------

``make xcheck`` runs the RTL top with the SRAM models in the four-state
simulator, with every register and memory starting unknown. Both clocks run
(900 and 450 MHz, rising together), both resets are low for 8 core cycles,
and every host, AXI4, copy and AXI4-Lite input is idle with the ready inputs
low. From the first cycle after the resets end, 17 control outputs are
sampled at every falling edge of ``clk`` for 2,200 cycles, past the live
table's 2,048 cycles of initialisation: both request readies, both answer
valids, the AXI4 valids and readies, ``copy_valid``, the AXI4-Lite readies
and valids, ``bist_done`` and ``bist_fail``. Any unknown value fails.

The committed RTL of ebe3d56 passed, and passed again with the bench of
3a47466, which connects the top by name::

  XCHECK PASSED: 17 control outputs known in each of 2200 cycles after reset

Targets
-------

``make targets-slice`` and ``make targets-top`` hold the layouts to the
targets that sign-off does not measure.

- Utilization, macros, keep-outs, slice pin side and the slice's chains are
  left to the floorplan check, which now runs on the slice's detailed
  placement too. It holds 54% to within 3 points. The core is sized from the
  synthesized area at ``TARGET_UTILIZATION`` 54, and placement then adds
  taps, port buffers and repair buffers, so the placed figure lies a little
  above 54. Outside the band the core was sized from another netlist.
- SLVT share of the standard cells, taps, fillers and decaps left out, at
  most 32%. The top also counts its four slices.
- Channels at the top: between the two north and the two south slices, and
  from each slice's spine edge to the nearest row or macro of the spine,
  each at most 12 um.
- Top port sides as the interface specification gives them (Ports), with
  ``clk`` and ``rst_n`` within 1 um of the spine's middle, and every slice
  pin on the slice's spine edge.
- Routing layers on the newest routed database: signal wires and vias up to
  M6 in the slice and M7 at the top, supply up to M6 in the slice, and
  supply on M8 and M9 at the top. A level without a routed database fails.
- Clock insertion delay at most 600 ps and skew at most 100 ps at every
  register and macro clock pin, in the func, shift and bist modes at SS and
  FF, with propagated clocks and each mode's SDC. The early and late derates
  stay on. The slice's timing view carries no tree, so at the top each slice
  pin gets the slice's own earliest and latest latency added. A database
  without a tree fails as N/A.

=================  ===================================  ======================================
Item               Slice                                Top
=================  ===================================  ======================================
utilization        55.2% of 16,913 um2 (3_place_dp)     not a target
SLVT               71 of 22,256 cells, 0.3%             1,794 of 65,282, 2.7%; 1.3% with the
                                                        slices
channels           not a target                         10.260 um north and south; 1.080 um
                                                        from each slice to the spine rows
pins               south edge (floorplan check)         all 1,061 on their edges; clk 0.000
                                                        and rst_n -0.192 um from the middle
routing layers     M1 to M6, 22,959 nets (5_route)      fail: not routed; supply on M8 and M9
clock SS           228.6 ps, skew 61.1 ps               clk 420.6 ps, skew 95.0 ps; lite_clk
                                                        377.9 ps, skew 47.5 ps
clock FF           134.3 ps, skew 42.1 ps               clk 254.4 ps, skew 63.8 ps; lite_clk
                                                        221.2 ps, skew 29.3 ps
=================  ===================================  ======================================

Clock figures are the same in all three modes. Those of ``4_cts`` rest on
the placement estimate of the wires and are estimates. The slice's earlier
``6_final`` with its extracted parasitics gave 214.0 ps and 54.7 ps at SS. The
top's latest clock pin lies inside a slice, and its skew of 95.0 ps runs
from a cleaner register to ``u_slice3``'s registers, close to the limit.

Failing cases
-------------

====================  ================================  =============================================
Target                Case                              Refused with
====================  ================================  =============================================
scan-bad-slice        scan_chain_cut: one flop's SI     trace stops after 275 flops, 187 flops on no
                      left open                         chain; scan_out[1] unknown in all 560 cycles
scan-bad-slice        scan_flops_swapped: the west and  scan_in[0] reaches scan_out[11] (744 flops);
                      east end flops trade SI           scan_out[0] follows scan_in[11]
scan-bad-slice        scan_enable_open: one flop's SE   trace passes; scan_out[0] unknown in all
                      left open                         560 cycles
xcheck-bad            xcheck_awvalid_unreset.patch      m_axi_awvalid unknown from the second cycle
targets-bad-slice     targets_slvt_slice: 2 cells in 5  SLVT share 40.2%
                      to SLVT
targets-bad-slice     the slice's detailed placement    clock tree N/A in every mode and corner
targets-bad-top       targets_pins_top: clk 20 um up,   north channel 12.260 um; clk 20.000 um from
                      u_slice0 2 um west                the spine's middle
====================  ================================  =============================================

The open shift enable shows why the simulation is needed: the chain traces
whole, and only the shift sees the flop take its functional input.

Not checked
-----------

- Capture cycles and falling-edge scan flops, of which there are none. The
  trace would allow for a falling-edge flop that hands on to a rising one.
- Routing layers at the top, which is not yet routed, and clock figures with
  extracted parasitics on the current trees.
- Flat clock figures rest on the slice's own latest tree, not on the
  placement from which the top's views were written.
- The reset check covers the control outputs only, with the host idle. Data
  outputs and the behaviour of a reset in traffic are the testbench's.
