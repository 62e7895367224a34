Sign-off of both levels on the frozen RTL
=========================================

We ran the whole sign-off of each level on the RTL of d5a64ca, the routed
partition of ``slice-final-2`` and the routed top of ``top-final-1``
(``signoff run signoff/LEVEL.toml -j 5`` and ``-j 6``, both with
``--record``, in clean checkouts whose ``build`` pointed at the built
layouts; lock reads N/A there and PASS in CI).

Partition
---------

The partition passes every check but one, in 28 minutes::

  PASS  bench        16 of 16 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  power        (58.2 mW)
  PASS  ir           drop/VDD 0.196 % (at most 0.5), drop/VSS 0.181 %
  PASS  slack        54 of 54 items passed
  PASS  drc          3 of 3 items passed (40 of 198 windows)
  FAIL  mutants      all: 80 % (at least 85), 24 of 30 caught
  SIGNOFF FAIL lsc_index_slice (not signed off): 25 passed; failed: mutants

An earlier run of the same layout had listed only the workload run as the
partition's bench, which left its BIST controller and parity paths
unreached (coverage 85.9% of lines); every run is now listed. The six
surviving mutants sit in the parity-invalidation mask, the location parity
of single macros, the store data while no request is valid and the
pseudo-LRU forwarding bucket. Tests for them are being added.

Top
---

The top's earlier run (``runs/top_first_signoff.rst``) had passed timing and
layout and failed on a bench build, structure and crossings. With the ports
that the specification fixes listed under ``[[allow]]`` and the two clocks
related, this run passes those::

  OPEN  size         52522 cells (at most 48000), buffers and ties aside
  PASS  structure    7 of 7 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed (VDD 0.96 %, VSS 0.99 % at the bumps)
  PASS  clocks       24 of 24 items passed

The top's mutants passed in the CI run of the same RTL and bench (26 of 30
and 20 of 20). The ``levels`` check cannot pass until the partition's own
run passes.

Not checked: DRC outside the sampled windows, and LVS beyond the tracing of
metal to the cells' pins, since ASAP7 has no LVS deck.
