First sign-off of the routed index slice
========================================

We ran the full sign-off on the routed slice of ``slice-final-2``
(``signoff run signoff/lsc_index_slice.toml -j 8``, with ``--record`` to
write its figures to ``runs/signoff.csv``). The verdict is FAIL. Every
layout, timing and logic check passed, and what failed is the testbench's
workload run and the checks that need it::

  FAIL  bench        0 of 1 items passed, 225 s
  ERROR coverage     1 of 2 items passed, 177 s
  ERROR mutants      0 of 1 items passed
  FAIL  gatesim      0 of 2 items passed, 728 s
  ERROR power        0 of 1 items passed
          error run: the workload test=workload fails on the final netlist: BENCH FAIL 9 errors, ...
  ERROR ir           0 of 1 items passed
  SIGNOFF FAIL lsc_index_slice (not signed off): 21 passed; failed: bench, coverage, mutants, gatesim, power, ir

The bench fails on the RTL too, with the same first error, so the layout
is not its cause. Power and IR drop were therefore not measured. Our own
estimate of the drop is in the supply grid record.

Timing
------

Sign-off extracts the routed database afresh and times each mode at each
corner with 5% derates. The SRAM has a typical view only, so paths that
touch it are estimates.

=======  ==========  ==========  ==========  ==========  ==========  ==========
mode     SS setup    SS hold     TT setup    TT hold     FF setup    FF hold
         (ps)        (ps)        (ps)        (ps)        (ps)        (ps)
=======  ==========  ==========  ==========  ==========  ==========  ==========
func     +141.4      +30.9       +425.0      +18.6       +521.9      +9.4
bist     +141.4      +30.9       +425.0      +18.6       +521.9      +9.4
shift    +5,569.3    +30.9       +5,691.1    +18.6       +5,754.0    +9.4
=======  ==========  ==========  ==========  ==========  ==========  ==========

TNS is 0 everywhere. The worst setup path runs from the S2 word register
through the entry select to the response data, 15 cells deep::

  s2_words[26]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)           0.2879
  _22737_/Y (OR2x6_ASAP7_75t_SL)   fanout 57             0.8593
  u_response.rsp_data[31]$_DFFE_PP_/D                    1.0740
                                                         0.1414   slack (MET)

The worst hold ends are the request inputs at FF, from a zero minimum input
delay at the mean clock arrival to the first register (``req_data[78]`` to
``u_issue.in_data[78]``, +9.4 ps). The flow repairs hold to 15 ps, and the
sign-off reads a few ps less because its reference register's arrival moved
after the tree.

Clock and layout
----------------

=========================  ==================================
figure                     value
=========================  ==================================
mean clock arrival         175 ps SS, 127 ps TT, 100 ps FF
clock skew                 14 ps
port register skew         8 ps
clock slew at registers    27 ps (TT)
router violations          0
DRC markers judged         0 (24,826 in the stock rules)
cells                      22,345 placed, 3,728 um2
SLVT share                 0.3% of cells
=========================  ==================================

The SRAM pins are clocked on the register tree, up to 214 ps at SS with the
late derate on the extracted wires, inside the 250 ps that the plan gives
the partition. The earliest flop is clocked at 159 ps with the early
derate, so the spread over flops and SRAMs together is 55 ps. LVS
traced the GDS's metal and vias to the cells' pins only, since the kit has
no LVS deck, and the SRAMs were taken as their LEF pins.

Not checked
-----------

Power, IR drop and the gate-level runs wait for the workload to pass. The
DRC deck ran on 40 of the die's 198 windows.
