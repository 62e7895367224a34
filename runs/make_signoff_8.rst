Release 1.6: four function faults mended, make signoff from an empty build
==========================================================================

Release 1.6 mends four faults of the RTL and relays both levels. This run
is the release run: one ``make signoff SIGNOFF_FLAGS=--release THREADS=8``
from a fresh clone of commit 7559136, with ``build/`` linked to an empty
cache folder. It rebuilt both levels from synthesis, wrote the hand-off
views, ran the sign-off command with the release bars on the slice and the
top, and ran the own checks.

What changed
------------

RTL (commit d9b0732), each fault with the bench case that failed before
the mend (commit 25f3071):

- CTRL.enable = 0 stranded a WRITE or SEAL that the commit port had
  already taken: the append engine gated its allocation and SEAL
  handshakes with the enable, the port never went idle and the next enable
  was never applied. The handshakes no longer wait for the enable. Case:
  ``resets``, disable sweeps ("WRITE 0 offered at D+3 and accepted at D+3
  never answered").
- An early end of BIST left SRAM row 0 with March data: the core reset
  fell on the edge on which BIST ended, and the march released the SRAM
  collars one edge later, so the collar took the initialisation's write of
  row 0. The slice's core reset and the top's segment-unit reset now end
  one cycle later. Case: ``bist``, BIST cut short (a lookup of row 0
  answered a HIT, segment 0 read 0x7F_FFFF_FFFF).
- A timed-out fence's late write completed the later batch that reused its
  number. A timed-out fence's number is now held until a poll reads it
  back, and no fence takes a held number. Case: ``fences``, held fence
  ("fence 1 sent while the earlier fence with that number is not
  complete", and a HIT on a place whose copy was queued). The protocol
  model shows the old rule failing (run ``reused_fence_number``).
- A copy could start on a live tag of a victim that failed in the same
  cycle, so allocation, descriptor and RELOCATE described different blocks.
  Failed victims' tags are no longer picked. Case: ``summary_errors``,
  victim failure sweep (overlapping copies and a wrong summary entry at
  delays 15 and 21).

Layout (commits 9b4f4c4, 4dd182d). On the new RTL with 1.5's flow the
slice's derated window of sinks was 72.5 ps at SS, its latest sink an SRAM
at 279.9 ps, and the top's own check read 102.2 ps, over the 100 ps limit
(runs ``slice-16-rtl``, ``top-16-rtl``). The SRAM gates, clocked from a
leaf buffer's input net, put their macros 20 to 30 ps behind the
registers. Three trials hung them one level up instead; they loaded those
nets and slowed their registers (window 74.9 ps) or found no free net for
every gate, and one left a global route overflow (``runs/runs.csv``). Each
gate may now take a feed buffer of its own at a near leaf net's driver,
fed from one level up, in the size that brings its macro nearest the
registers' mean; all 36 gates took one, and the slice's window fell to
54.8 ps. The routed ECO then sized the slice pins' trunk buffers, which
widened the pins' spread from 8.6 to 17.4 ps, because the router joined
one resized buffer's input net again with a third more resistance (2.7 to
3.6 kOhm). The ECO now tries those sizes as a pass of its own and keeps
them only if the extracted spread narrows; here it left them out, and the
top's own check reads 86.4 ps.

Recorded figures (commit 7559136): a whole ``--record`` run of the slice
and a ``--record`` run of the top's bench, size, placement, routing,
slack, exceptions and power, on a clean checkout built with 8 threads
(run ``record-16``), whose final DEFs have the same SHA-256 sums as this
run's.

Verdicts
--------

From ``build/signoff/summary.txt`` (run ``make-signoff-8``):

.. code-block:: text

   lsc_index_slice: SIGNOFF PASS lsc_index_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (2173 s)
   scan-slice: PASS (2 s)
   scan-top: PASS (4 s)
   xcheck: PASS (1 s)
   targets-slice: PASS (19 s)
   targets-top: PASS (38 s)
   flat-timing: PASS (77 s)
   netlist-tests: PASS (590 s)
   reset-order: PASS (52 s)
   reset-order-bad: PASS (88 s)
   reset-order-bad-rtl: PASS (7 s)
   equiv-final-top: PASS (24 s)
   equiv-bad-top: PASS (239 s)
   hadleigh_lsc: SIGNOFF PASS hadleigh_lsc: 31 passed; not applicable: frozen, antenna, rebuilt (4367 s)

Both sign-off runs had ``--release``, so nothing was open, and the top's
``levels``, ``faults`` and ``record`` (33 of 33 figures) passed. Every own
check passed. The whole run took 112 minutes (08:44 to 10:36 UTC), and
``make`` ended with 0.

Before and after
----------------

1.5 is run ``make-signoff-7``; 1.6 is this run. Power is sign-off's, mode
func at TT, on the workload's activity, in mW; the top's ``power_mw``
counts each slice at its own run's power.

============================  ============  ============  ============  ============
Figure                        slice 1.5     slice 1.6     top 1.5       top 1.6
============================  ============  ============  ============  ============
power_mw (top: engine)        36.136        36.128        183.006       182.830
clock + sequential            2.564         2.561         12.370        12.202
synthesized cells             15,774        15,679        40,466        40,769
registers                     5,557         5,557         13,318        13,387
placed cells                  21,020        21,294        64,064        59,364
cell area (um2)               3,631.3       3,661.6       9,810.5       9,483.0
wire length (um)              161,814       161,647       557,389       563,242
setup, SS (ps)                +122.0        +82.0         +53.1         +67.0
hold, FF (ps)                 +14.0         +12.4         +14.9         +8.0
own derated skew, SS (ps)     61.7          54.8          95.3          86.4
insertion, SS (ps)            263.9         258.2         482.3         461.3
IR drop, worst rail           0.15%         0.15%         0.72%         0.72%
coverage lines / branches     96.9 / 97.6   96.9 / 97.6   98.4 / 96.8   98.7 / 97.4
mutants all / control         28/30, 16/20  28/30, 16/20  26/30, 19/20  26/30, 19/20
============================  ============  ============  ============  ============

The top's 69 new registers are the fence numbers' held flags and the next
number. Flat timing across both levels reads +43.7 ps at SS (mode bist)
and +8.1 ps at FF; the derated window of all 36,362 sinks is 354.9 to
461.3 ps at SS.

Worst paths
-----------

From sign-off's reports of this run:

- Top setup, +67.0 ps at SS: ``m_axi_awready`` to the AXI master's
  ``bq_count[1]``; the port budget sets it.
- Top hold, +8.0 ps at FF: the crossbar's ``request_inverted[46]`` to the
  cleaner's batch register ``b_saddr[617]``, over the 5 ps release bar.
- Slice setup, +82.0 ps at SS: the read words ``s2_words[152]`` to the
  response data ``rsp_data[1]``; hold +12.4 ps between two request queue
  slots.

Not met or not run
------------------

- The top's mutants stand at the bar, 26 of 30. The survivors are 10, 11,
  18, 23 and control 97, as at 1.5; the slice's are 10, 13, 95, 101, 106
  and 109. None got a new test in this release.
- Bench figures of sign-off's simulator are as at 1.5; their shift from
  1.4 comes from that simulator's shared random generator
  (``runs/bench_rng.rst``).
- A timed-out fence whose late write lands while no poll reads the word
  keeps its number held until a core reset (integration notes, copy
  engine). No test runs a copy engine into that state.
- The metal-only ECO trial (``make eco-trial``) was made for the 1.5
  netlist and runs at commit e066c16; it was not run on this layout.
