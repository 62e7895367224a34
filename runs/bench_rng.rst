Bench figures of releases 1.4 and 1.5 in sign-off's simulator
==============================================================

Sign-off runs the bench in Verilator, and there the ``workload`` run gave
lookup rate 0.9962 and commit rate 0.5002 at release 1.4 (commit 71b8324)
but 0.9958 and 0.5000 at release 1.5 (commit e066c16), although the clock
gates of 1.5 should change no cycle at the ports. The four-state simulator
gives 0.9957 and 0.5000 for both. We traced and replayed the ports of both
versions to find the cause. Nothing of the experiment is in the build; the
copies, traces and logs were kept outside the repository.

What was run
------------

Both versions were built in Verilator as sign-off builds its bench
(``--timing``, ``--x-initial unique --x-assign unique``, the clock-gate
model of sign-off's run), from the same source lists, and run as sign-off
runs them: ``+verilator+seed+1 +test=workload +period_ns=1.111``, from
Verilator's default start state. A monitor bound into ``hadleigh_lsc``
wrote every port in hex each cycle: the inputs 0.375 of a period after the
falling edge, where the bench has driven them, and the outputs a quarter
period after the rising edge. A replay bench drove a DUT with a recorded
run's inputs at the falling edge and wrote the same trace.

The monitor did not move the figures (1.4: 0.9962 and 0.5002, 1.5: 0.9958
and 0.5000, both BENCH PASS).

Results
-------

Comparing the two traces field by field:

.. code-block:: text

   lines with differing inputs: 58316  first: ('P', 20, ['m_axi_arready'])
   lines with differing outputs: 55731  first: ('Q', 2170, ['m_axi_wvalid'])

Reset is released at cycle 18 in both. From cycle 20 the bench's own random
choices differ (``m_axi_arready`` at 20, ``m_axi_wready`` at 21,
``m_axi_awready`` and ``copy_ready`` at 22), while every output of the DUT
is the same up to cycle 2170. The bench thus drew other numbers while it
saw the same responses.

Replays, compared at every sampled input and output:

==========  ===============  ==============  ==============  ===============
DUT         inputs of        compared with   inputs differ   outputs differ
==========  ===============  ==============  ==============  ===============
1.5         the 1.4 run      the 1.4 run     0               0 (60,116 lines)
1.4         the 1.5 run      the 1.5 run     0               0 (60,684 lines)
1.4         the 1.4 run      the 1.4 run     0               0
1.5         the 1.5 run      the 1.5 run     0               0
==========  ===============  ==============  ==============  ===============

The 1.4 trace holds 25,837 cycles with a lookup answer, 11,374 with a
commit answer, 3,759 with a read address and 226 with a copy descriptor,
so both versions are cycle-equivalent at their ports on both stimuli.

Verilator's own sources say that processes do not yet have their own
random generators: ``$urandom`` and ``$urandom_range`` draw from one
generator per host thread. In a two-process example under Verilator,
reordering the processes or adding a draw in the other process changed
the first process's numbers. In the four-state simulator an added draw in
the other process left them unchanged, as the standard's per-process
stability requires. There the two versions' traces have no differing input
line, and the only output differences are unknown bits in payloads whose
valid is low (``commit_rsp_data`` during reset, ``copy_desc`` before the
first descriptor).

Conclusion
----------

For the sign-off run of ``workload`` the cause is proven: the RTL of 1.5
behaves as 1.4's at the ports, cycle for cycle, on either stimulus, and the
figures differ because sign-off's simulator hands the bench's random draws
out in the order in which it evaluates processes, which the gated RTL
changed. The bench figures of that simulator can therefore move with any
change of the design's structure, and are compared across releases only
within the record's 2%.

Not done: which process order Verilator chose in each build was not read
from its generated code; only ``workload`` at seed 1 was traced, from the
zero start state, at two sample points a cycle; the unknown payload bits
of the four-state runs were not examined further.
