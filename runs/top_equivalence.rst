Equivalence of the routed top
=============================

The routed top of release 1.1 has 51,195 cells of its own (13,318 of them
registers) around four hardened slices and four SRAMs, which the
equivalence compares at their pins on both sides. It runs on ``clk`` and
``lite_clk`` from both resets, with ``scan_enable`` held at 0 and
``scan_out`` taken off. The project's recipe proved the slice in under a
minute but gave no verdict on the top within an hour, with or without a
metal-only ECO. We found the cause, changed the recipe and added make
targets that test it on copies of the 1.1 top (commits e16f1a0, fb0fa8d
and 482abdc, 8 threads, one proof at a time).

Cause
-----

The recipe ran one proof of the RTL against the layout's netlist, in which
the checker has to find the relation between the registers itself. On the
1.1 top with a 300 s budget it found none, with 13,470 compare points
differing under the relation by name. The 699 registers without a partner
are expected: 488 are spare flops, and the others are bits that synthesis
dropped as unused.

The top's RTL leaves some values unknown: cases with no match, and reads
past the end of the landing buffers' five-entry FIFOs, whose pointers have
three bits. Synthesis takes such a value as whatever serves, but the job
asked the netlist to agree with every value of it. Read as don't-care, the
same job passed in 18 s from both resets.

A second limit showed on an ECO. The single job of the patched RTL against
the 1.1 netlist with the core-reset fix made by hand found no relation
within 720 s, even with the unknowns as don't-care. The same netlist was
equal to the patched RTL's synthesis register by register in 6 s, and that
synthesis was equal to the patched RTL in 17 s.

Recipe
------

The recipe now makes two proofs, which together give the layout against
the RTL. Its call (``equiv_run``) and its words are unchanged.

- The layout's netlist against the synthesis netlist beside the stages
  folder, register by register. Registers keep their synthesis names
  through the scan swap, clock tree, repair and metal-only ECO, a renamed
  one is paired by its behaviour, and the spare flops are left unpaired and
  unread. This proof has a fifth of the budget.
- The synthesis netlist against the RTL, with registers paired freely, the
  caller's clocks and resets, and synthesis's stages as hints. Unknown
  values of the RTL are don't-care whenever the reference reports any, and
  the log lists them.

Each level's ``equiv-`` target on the placed netlist now takes the clocks
and resets that the level names, so the top's runs on both clocks from
both resets. On ``clk`` alone the placed top's RTL proof found no relation
within 564 s.

The default budget is 900 s for both proofs (180 s and 660 s), and each is
stopped 30 s after its share, so a run ends within 900 s. Only a pass of
both proofs passes. The recipe exits 1 on a difference found and 2 on
anything else, which the bad-case target tells apart.

Results
-------

============================================  ==============================================  =================
Case                                          Before                                          After
============================================  ==============================================  =================
1.1 top, 1.1 RTL                              no verdict in 300 s (3,600 s in the ECO trial)  pass, 18 s
1.1 top with the fix by hand, patched RTL     no verdict in 720 s, unknowns as don't-care     pass, 21 s
fence trial's routed result, its patched RTL  no verdict in 3,600 s                           pass, 21 s
1.1 top, placed, ``make equiv-top``           no verdict in 564 s on ``clk`` alone            pass, 15 s
slice, placed                                 pass, 5 s                                       pass, 11 s
1.1 slice, routed                             not run                                         pass, 10 s
1.1 top with one gate changed                 difference in 753 s, unknowns as don't-care     difference, 6 s
1.1 top, patched RTL                          not run                                         difference, 140 s
============================================  ==============================================  =================

The proof of the RTL peaked at 2.2 GB and the layout proof at 0.8 GB.

The targets ran with ``EQUIV_TOP_BASE`` set to a copy of the 1.1 top's
routed database and synthesis:

.. code-block:: text

   equivalence of the routed top: pass in 18 s
   equivalence of the hand-made ECO with the patched RTL: pass in 21 s
   netlist_accepted_or.tcl refused
   the unchanged top against eco/core_reset_lite.patch refused

Refused cases
-------------

``equiv-bad-top`` passes only if the recipe finds a difference in both of
its cases. In the first, the AND2 at the D input of ``u_lookup.accepted``
becomes an OR2 of the same drive. The layout proof refused it in 6 s,
named that gate as the one to mend, and gave ``u_lookup.accepted`` and
``u_lookup.idle`` as the registers whose next value differs. In the second,
the unchanged top is proved against the RTL with the core-reset fix, so
the layout proof passes and the RTL proof must refuse it. It did in 140 s
and named ``lite_block``, ``lite_stage2`` and ``csr_rst`` in ``u_reset``
and the two inverters before them.
The tools notes keep the closing lines of these runs.

Open points
-----------

- The metal-only ECO rules still give the top's proof an hour. We propose
  900 s there, the recipe's default.
- The release 1.2 ECO's own result was not built here, so the recipe has
  not yet run on it. The fix by hand is a netlist edit of the 1.1 top, not
  a routed change, and the fence trial's result is the only routed ECO
  proved.
- Glitches on clocks and resets go unchecked on the top, as before,
  because it has two clocks. The layout proof also runs without that check
  on the slice, where a scan mux before a reset synchronizer counts as a
  pulse although scan is held off.
- A change that shows only where the RTL leaves a value unknown passes, as
  it does in synthesis.
- No ECO has yet made a register from a spare flop. The layout proof pairs
  a renamed register by its behaviour (the flop of ``u_lookup.accepted``
  renamed as a spare still passed), but a new one was not tried.
- A difference deep in the RTL proof can use up the budget and end without
  a verdict. That fails too, but not as a difference.
