Release 1.5: clock gating, make signoff from an empty build
===========================================================

Release 1.5 gates the clocks of the SRAMs and of the register banks that
load on an enable (``runs/power_15.rst`` holds release 1.4's power by unit
and the causes). This run is the release run: one ``make signoff
SIGNOFF_FLAGS=--release THREADS=8`` from a fresh clone of commit e066c16,
with ``build/`` linked to an empty cache folder. It rebuilt both levels
from synthesis, wrote the hand-off views, ran the sign-off command with the
release bars on the slice and the top, and ran the own checks. The
testbench is locked as at 7caca7e. Every bench figure of the four-state
simulator is 1.4's; sign-off's simulator gives some slightly different
ones (Bench figures, below).

What changed
------------

RTL (commit c5313af, and 2abb921 for the pseudo-LRU bank):

- ``rtl/lsc_clock_gate.sv`` wraps the kit's ICGx1 with its test enable on
  ``scan_enable``. Each SRAM is clocked through a gate opened by its chip
  enable, BIST's included, since the macro's clock pin draws the same
  energy on every edge whether ``ce_in`` is high or not.
- 54 gates a slice (8 SRAMs, 16 request and 16 response queue slots, the
  pseudo-LRU bank, 8 read-word registers, 4 victim entries, the response
  data) and 174 at the top (crossbar lookup queues, landing buffers,
  cleaner batch and tables, summary stage, append engine, scanner,
  decrement queue, live table, input and answer registers). Where a gate
  is the whole load condition, the hold mux is gone. No gate opens on a
  port of the engine.

The gated banks are held in packed arrays (commit 99cc1ce). As unpacked
arrays with one gate an entry, each had a write port on every gated clock,
and sign-off's RTL reader left 54 of them as unmapped memories, so its rtl
check failed on the top.

Layout (commits 4a86cf5, da4e2be, 486bffa, 0e8be12):

- Each SRAM's gate leaves the clock net while the tree is built, then
  moves to its macro's clock pin at ICGx8DC and joins the leaf branch that
  clocks the macro nearest the registers' mean arrival. The tree builder
  alone left the macros 70 to 100 ps early.
- The slice's core is sized for its placed content (11% over the
  synthesized cells).
- The top's register tree is delayed to line its earliest registers up
  with the slices' earliest sinks, and a delay buffer that overshoots its
  aim comes out again.
- The routed ECO sizes the four slice pins' own trunk buffers to their
  mean extracted arrival (180.7 to 189.9 ps before, 183.1 to 185.9 ps
  after).
- Setup is repaired to 50 ps in the tree stage, and after routing to 55 ps
  wherever it reads under 45 ps.
- The south M7 pins stand eight tracks apart. At six, a clean build left
  two scan outputs over the south-east slice crossing on the closed M6
  (global route overflow 2).

Own checks (commits e781108, a19df1d): the four-state RTL runs of
``xcheck``, ``reset-order``, ``reset-order-bad-rtl`` and the netlist tests'
reset check now read the kit's cell models, which the gate wrapper needs;
they had stopped at compile. ``reset-order-bad`` read its logs through
``cat | grep -q`` under ``pipefail`` and could fail by SIGPIPE although
every log showed the fault; it now greps the files.

Recorded figures (commit e066c16): the layout, timing, power and bench
figures moved, so ``runs/signoff.csv`` was renewed before the release with
``--only ... --record`` runs on the same layout (the flow repeats it
exactly), the top's power with a whole run of the slice beside it, since
the top counts each slice at its own passing run's power.

Verdicts
--------

From ``build/signoff/summary.txt`` (run ``make-signoff-7``):

.. code-block:: text

   lsc_index_slice: SIGNOFF PASS lsc_index_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (2225 s)
   scan-slice: PASS (2 s)
   scan-top: PASS (3 s)
   xcheck: PASS (1 s)
   targets-slice: PASS (16 s)
   targets-top: PASS (27 s)
   flat-timing: PASS (73 s)
   netlist-tests: PASS (600 s)
   reset-order: PASS (61 s)
   reset-order-bad: PASS (166 s)
   reset-order-bad-rtl: PASS (12 s)
   equiv-final-top: PASS (32 s)
   equiv-bad-top: FAIL (1 s)
   hadleigh_lsc: SIGNOFF PASS hadleigh_lsc: 31 passed; not applicable: frozen, antenna, rebuilt (4455 s)

Both sign-off runs had ``--release``, so nothing was open, and the top's
``levels``, ``faults`` and ``record`` (33 of 33 figures) passed. The whole
run took 113 minutes (19:45 to 21:38 UTC; 1.4: 99 minutes), and ``make``
ended with 1 because of ``equiv-bad-top``.

``equiv-bad-top`` failed on its own bad case, not on the design: the case
edits the AND2 at the D input of ``u_lookup.accepted`` into an OR2, and in
the gated top four hold buffers stand between that gate and D, so the case
stopped with "the D input of u_lookup.accepted is not driven by an AND2"
before any proof ran. Commit e5e62ee lets the case walk back through
buffers. ``make equiv-bad-top EQUIV_TOP_BASE=`` the release's top folder
then changed ``_67575_`` to an OR2, and the equivalence refused both the
changed gate and the RTL without the core-reset fix (4.5 min). That run
is after the release; the release run itself keeps the failure, so the
bar that every own check passes in the release is not met.

Both levels' final DEF and netlists have the same SHA-256 sums as the
layout of commit 99cc1ce on which the figures were recorded and the ECO
trial ran.

Before and after
----------------

1.4 is run ``make-signoff-6``; 1.5 is this run. Power is sign-off's, mode
func at TT, on the workload's activity (``test=workload``), in mW. The
top's ``power_mw`` counts each slice at its own run's power; "top's own"
leaves the slices out.

============================  ============  ============  ============  =============
Figure                        slice 1.4     slice 1.5     top 1.4       top 1.5
============================  ============  ============  ============  =============
power_mw (top: engine)        58.443        36.136        287.241       183.006
clock                         2.603         0.948         6.339         4.431
sequential                    6.375         1.616         14.839        7.939
clock + sequential            8.978         2.564 (-71%)  21.178        12.370 (-42%)
combinational                 0.917         0.768         3.038         2.919
macro (top: own SRAMs)        48.548        32.805        29.2          23.174
leakage                       1.040         1.039         0.555         0.573
top's own power                                           53.471        38.463
synthesized cells             20,398        15,774        51,329        40,466
registers                     5,549         5,557         13,318        13,318
placed cells                  23,439        21,020        62,964        64,064
cell area (um2)               3,875.5       3,631.3       9,837.6       9,810.5
utilization, spares included  56.1%         54.0%
wire length (um)              181,006       161,814       564,640       557,389
setup, SS (ps)                +115.7        +122.0        +67.3         +53.1
hold, FF (ps)                 +9.5          +14.0         +11.6         +14.9
own derated skew, SS (ps)     46.1          61.7          76.2          95.3
insertion, SS (ps)            203.1         263.9         378.9         482.3
IR drop, worst rail           0.20%         0.15%         1.15%         0.72%
coverage lines / branches     96.9 / 97.7   96.9 / 97.6   98.4 / 97.0   98.4 / 96.8
mutants all / control         29/30, 16/20  28/30, 16/20  27/30, 20/20  26/30, 19/20
============================  ============  ============  ============  =============

The top's 1.4 macro figure of 263.0 mW counted the four slices; 29.2 mW is
its own SRAMs' share (263.026 less 4 x 58.443). Flops behind a gate: the
slice's SRAM and bank gates cover the request and response queues, the
pseudo-LRU bank, the read words, the victims and the response data; at the
top, every bank named above. The hold-mux flops that remain are counted
in ``runs/power_15.rst`` for 1.4 only.

Bench figures
-------------

Every run in the four-state simulator gives exactly the figures and cycles
of release 1.4's build in that simulator (15 logs compared line by line;
lookup rate 0.9957, commit rate 0.5000 in both). Sign-off's simulator gives
lookup rate 0.9958 against 0.9962 and commit rate 0.5000 against 0.5002,
BIST 20,488 cycles and latency 8 as before, and some of the capacity
figures move (overload freed gross 4.00 against 3.75). A trace comparison made while the gates were added
(``runs/power_15.rst``, Changes and results) found the ports equal cycle
for cycle until the bench's own random draws part. That simulator draws the bench's random numbers
from one generator shared by every process, so any change of the design's
evaluation order hands the draws to other transactions; the four-state
simulator keeps them per process. This is the likely cause, but it was not
proven, so the bar that every bench figure equals 1.4's is not met in
sign-off's simulator and stays open.

Worst paths
-----------

From sign-off's setup report at SS (mode func) of the same layout (the
``--record`` run of commit 99cc1ce, whose final files equal this run's):

- Top, +53.1 ps: ``m_axi_arready`` to the cleaner's
  ``s_beats_out[1][4]``, then ``copy_ready`` to the copy port's
  ``spare_desc`` (+55.0 ps) and ``m_axi_awready`` to the AXI master's
  ``bq_stream`` (+56.2 ps). The port budgets set them.
- Slice, +122.0 ps: the read words ``s2_words`` to the response data
  ``rsp_data``.
- Clock-gating checks: the worst of the top's 174 gate enables is the
  scanner's key gate ``g_candidate[3].u_key_gate`` at +133.7 ps, from the
  scanner's result register through its compare chain (an own timing run
  on the final database at SS with its parasitics, ``report_checks -to``
  every ICG enable; not sign-off's figure).

Not met or not run
------------------

- The top's own derated skew, 95.3 ps at SS, is over the 90 ps bar. On the
  layout of 0e8be12, before the packed arrays, it read 87.9 ps. The latest
  sink is the live-table SRAM ``g_ram[0]`` (482.3 ps) and the earliest the
  cleaner's ``rsp_data[3]``.
- Bench figures of sign-off's simulator differ slightly from 1.4's (above).
- The top's mutants stand at the bar, 26 of 30 and 19 of 20. The
  survivors are 10 (a constant bit in the slice's ``clear_last_valid`` reset
  branch), 11 (``seals_outstanding == 0`` stuck at 1 in the commit port's
  idle), 18 (a crossbar pending bit inverted), 23 (the lookup reset stuck
  at 0 for ``answer_out_valid``) and control 97 (``aw_free`` stuck at 1).
  23 and 97 are new with the gates. Why the locked bench misses them was
  not established; neither was analysed beyond sign-off's note.
- The slice's mutants are 28 of 30 and 16 of 20; survivor 13 is new
  (``bist_ce`` stuck at 1 in a read-word gate's enable, which only loads a
  register with the macro's held output).
- ``.ci/run`` with an empty HOME passed in 871 s on a clean clone of 9b044bc
  (1.4: 757 s), with CI's function checks on 11 jobs; on 7 jobs it took
  949 s, over the 15 minutes. The top's mutants set it (868 s).
- The own clock check uses the slice's inside window (202 to 264 ps), so a
  slice whose own insertion changes moves the top's skew with it.

