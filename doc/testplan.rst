Hadleigh-LSC test plan
======================

The top-level testbench drives ``hadleigh_lsc`` only through its ports and
judges it against the "Hadleigh-LSC interface specification". It was written
from that specification and not from the RTL. Every run is a plusarg
``+test=NAME`` of one bench top, ``hadleigh_lsc_tb``, and the runs are built
the same way in Verilator and in the four-state simulator (``make bench``
and ``make bench-verilator``, logs in ``build/bench``). Sign-off takes twelve
runs at most, so its list runs bist_faults right after bist in one
simulation: ``+then=NAME`` starts a second test from its own power-up once
the first has ended. Each test is a process of its own, which ``run_test``
starts and waits for, so that Verilator does not inline every test into one
block (``runs/bench_time.rst``).

Bench
-----

The bench is a set of agents around the design and a reference model that
checks every answer.

- The host agent drives the lookup and commit ports and takes every answer.
  It keeps the host's side of the contract: the data of each WRITE is
  written to DRAM only after its answer, a lookup answer is not used before
  that data write, a closed segment is sealed once its data writes are done,
  the open segment only while no WRITE is unanswered, a DESTAGE names only
  the location of a WRITE accepted with no earlier update of its block
  unanswered, and a pending DESTAGE is dropped when a later WRITE or
  INVALIDATE of the block is issued. Assertions check the DESTAGE and SEAL
  rules as each request is issued. At a core reset the host completes its
  data writes and forgets every location.
- The AXI4 slave holds a sparse DRAM and answers with random ready and
  latency, write data before its address included. It can also hold
  ``awready`` and ``wready`` low for as long as a test asks, and answer a
  chosen summary read with an error while holding its data until a given
  number of cycles after the next victim's first summary read. It checks
  burst form, the completion word write, that every address falls in the
  summary area or is the completion word, and that every summary entry
  names the block placed at its offset.
- The copy engine model completes copies in any order after a random delay
  and writes a fence's sequence only after every earlier copy. It can be
  made slow, drop a fence, complete a fence after its timeout or leave a
  matching word in DRAM. It can also work its jobs strictly in order and
  hold the next fence of a batch with copies until it is released. It
  checks that the completion word was written zero, with its response,
  before each fence, and that no fence carries the number of an earlier
  fence that is not yet complete. A number may be skipped only when its
  last fence timed out. A fence completed within 128 cycles of its timeout
  counts either way, because a poll sees the completion some cycles after
  the write. No lookup HIT may name a place whose copy is still queued.
- The AXI4-Lite master runs on ``lite_clk``, with address and data in
  either order.
- Two port rules watch every run. Between answers, each answer port keeps
  the data and tag of its last answer, and from a few cycles into a core
  reset it reads zero until its first answer. Every diagnostic read has an
  age no later than the time since the core reset allows, and a segment's
  age never moves back while it is in use.
- Every agent samples and drives on the falling edge of ``clk``. Both
  clocks come from one process, ``lite_clk`` at twice the period and in
  phase, and ``clk`` takes its period from ``+period_ns``.

Each WRITE's data is a signature of its address and a version number. Every
HIT is judged against the states that the block went through while the
lookup was in flight, and once the block's data write has completed, the
DRAM at the answered location must hold that version's signature, both
when the answer arrives and again up to 128 cycles later, within the grace
period. A cleaner copy is a valid location of the block only after the fence
that covers it has completed, so an early relocation, a relocation of an
abandoned batch or a reuse inside the grace period shows up as a bad
answer or bad data.

At the end of every run each block still mapped is looked up once more, so
a block lost to an early reuse of its segment cannot pass unseen.

A bad index entry is written invalid but keeps its units counted in its
segment, so the model adds them to that segment's expected live count and
flags any reuse of it.

The reference model (``lsc_ref_model``) holds the index with its four ways
and pseudo-LRU bits, the host and cleaner append streams, the life of every
segment and every block's versions and copies. Commits are judged in port
order. Where the specification leaves the order free, the model accepts
every allowed outcome and narrows to the one it saw. The eviction choice is
checked exactly where no lookup races the commits of the bucket.

For each cleaner segment the model keeps the block and length copied to
every offset. A summary entry of that segment must name the block copied at
its offset, with the copy's length, whichever of the two is seen first.
Copies into one cleaner segment must not overlap, and no block that left
the index before its victim's first summary read may be copied.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 58 28

   * - Run
     - What it checks
     - Covers
   * - workload
     - One lookup a cycle and one commit beat every two cycles, spread over
       the index, with the cleaner running and a SEGMENT_LIMIT of 16, so the
       free pool goes round within the 10,000-cycle window. Prints
       ``FIGURE lookup_rate`` and ``FIGURE commit_rate`` (taken per cycle in
       the window) and ``FIGURE lookup_latency`` (largest, from 64 lookups
       alone after the traffic, from the accepting edge to the edge that
       samples the answer). The latency must be 8. After the window the
       same traffic runs on while segments seen CLEANING with a live count
       of 0 must be freed within GRACE of their last summary read (a margin
       covers their last batch). These diagnostic reads stay out of the
       window because they slow the lookups.
     - DR6, throughput and latency goals
   * - bist
     - March C- from the edge that samples ``bist_enable`` to the edge that
       samples ``bist_done`` (``FIGURE bist_cycles``, at most 25,000), no
       failure with clean macros, the BIST registers, ``bist_done`` held and
       dropped, initialisation again and an enable write before traffic.
       Last, BIST is cut short three times, with ``bist_enable`` dropped
       before ``bist_done``: after 700 cycles, after 3,000, and after 1,000
       with a core reset at 300. Lookups of row 0 of every bank must then
       miss, segments 0 to 7 read FREE with even parity, five full-size
       WRITEs land in segments 0 and 1, and ERROR reads 0.
     - BIST rules, BIST goal
   * - bist_faults
     - Stuck bits planted in the macro models in four BIST passes. Every one
       of the 36 macros is caught, each on its own bit of its slice's or
       the top's field of BIST_FAIL_LO and BIST_FAIL_HI.
     - DR9
   * - bist_midtraffic
     - ``bist_enable`` raised under traffic, ports quiet while it is high, a
       lookup offered from the first cycle after it and taken only after a
       new enable write, then traffic from an empty index.
     - DR8
   * - resets
     - ``rst_n`` alone under traffic with copies in flight on a slow copy
       engine, so a fence from before the reset completes during it. Ports
       quiet in reset and initialisation, lite registers kept, CTRL.enable
       written during initialisation applied at its end, requests held from
       the first cycle after the reset. ``lite_rst_n`` alone twice under
       traffic: the core goes on, registers return to reset values, a read
       and a write in the first lite cycle after the reset. Last, a core
       reset just after a fifth full-size block has opened segment 1, then
       one block alone in segment 0 and 31 back to back. The 32 entries of
       its first summary burst must be at segment 0's own rows. Then two
       disable sweeps write CTRL.enable = 0 against commits in flight: a
       WRITE alone, and a SEAL of a closed host segment followed by three
       WRITEs. The first commit is offered at each cycle from D-8 to D+8,
       where D is the edge that takes the write's data. Every commit taken
       must be answered, the engine must read idle and disabled, and the
       next enable must take the rest and a lookup.
     - R2-5, R2-6, reset rules, summary address, disable
   * - csr
     - Every register's reset value, widths, clamping, byte strobes,
       unmapped addresses, the three write orders, a write and a read in
       flight together, counters, diagnostic
       reads against the model, no handshake before enable and held
       requests taken after it, a summary base written while enabled taking
       effect only at a later enable (after a core reset, so that no summary
       is left at the old base), ERR_INJECT[1] with
       ERROR.live_parity, an AXI4 error response with ERROR.axi, and write
       one to clear.
     - DR7, DR12, register rules
   * - index
     - Empty-index answers, four ways then FULL, a rewrite in the open
       segment and a DESTAGE of the first location (STALE, destaged stays
       clear), evictions that only take destaged ways, 400 mixed commits and
       lookups on two buckets with the pseudo-LRU walk predicted exactly,
       bad opcodes, a broken DESTAGE pair, lookup and WRITE offered in one
       cycle or the lookup a cycle or two ahead behind a queue of lookups to
       its slice, and index parity through ERR_INJECT[0] (PARITY answers, the
       entry written invalid, ERROR.index_parity set once). In slice 0, a
       bad entry in each way in turn is looked up with lookups of another
       way of its bucket right behind it, which must all hit, and two
       buckets with bit 5 low are filled, destaged and evicted eight times
       with the pseudo-LRU walk predicted exactly.
     - DR1, DR12, index rules
   * - space
     - SEGMENT_LIMIT 8 with RESERVE 2: segments used lowest first, two
       WRITEs meeting at the end of a segment, NO_SPACE exactly when six
       segments are open, INVALIDATE and DESTAGE answered behind it (an
       INVALIDATE of the same block included), two SEALs of the open
       segment back to back, live counts at seal against the model, SEAL of
       a sealed or unused segment, recovery after two segments are emptied, a late DESTAGE
       after reuse, and twelve FULL WRITEs whose segments are freed without
       SEAL.
     - DR4, DR5, R2-1, R2-2, R2-4
   * - cleaner
     - Four victims of three 240-unit blocks each, so a batch meets the end
       of a second cleaner segment, with two blocks of each victim in ways 2
       and 3 of a bank 0 bucket of slice 0, and a closed segment without SEAL that
       is the emptiest but is never read. A rewrite between a copy and its
       relocation makes the relocation fail. Live counts of every closed
       segment against the model after cleaning, DESTAGE of a moved block
       (STALE with the new location, then OK with it), FREED_COUNT, the
       late SEAL that lets the unsealed segment be cleaned, and random
       traffic until the fence sequence has wrapped from 63 to 1.
     - DR3, DR5, R2-3
   * - fences
     - Cleaning with a matching completion word left in DRAM and slow
       copies, with a slow copy engine, with a dropped fence and with a
       fence completed after its timeout. ERROR.fence_timeout and write one
       to clear. Last, a held fence case, in which the copy engine works in
       order and holds the fence of the first batch with copies, so that
       every later job waits behind it and the cleaner times out batch after
       batch. The fence is let go when a later fence carries its number, or
       once no fence has come for 1,500 cycles. All four victims must then
       be freed within 20,000 cycles of the release.
     - DR2, fence numbering
   * - protocol
     - The protocol models' counterexamples that no other run sets up: a
       held DESTAGE dropped and the block written again until it lands on
       its old location, a lookup racing INVALIDATE and WRITE of its block
       (the old location then answers STALE), a SEAL of the open segment
       held until its WRITE has answered and its data is written, requests
       right behind a lookup that finds a bad entry (last, with the cleaner
       off), a victim whose last
       block is invalidated between its copy and its relocation (not
       reused before its fence, no ERROR.victim_not_empty), and updates to
       one bucket on consecutive cycles with lookups of a neighbour bucket
       of the same bank.
     - protocol models
   * - contention
     - Forward progress under contention. A commit to each slice is
       answered while lookups to that slice arrive every cycle, and they go
       on until it is. A commit to slice 0 is answered before a stream of
       INVALIDATEs to slices 2 and 3 has all been taken, while their answers
       queue up behind decrements to even segments. Two victims are cleaned
       in one pass while INVALIDATEs keep host decrements waiting, so the
       first victim's last decrement waits with the second victim's
       relocations answered behind it, and both must leave CLEANING with
       their live counts right. Last, cleaning under host traffic with the
       AXI4 slave ready in about one cycle in seven, so that a completion word
       write meets a summary write still waiting for ``awready``. Then,
       after a core reset and with fixed addresses, delays and ready, 24
       trials each clean a victim of 12 live blocks while INVALIDATEs that
       empty eight even segments in turn start 0 to 23 cycles after the
       victim's fence is taken. The victim's relocations are answered while
       host decrements wait, at a different point of the backlog in each
       trial. Every victim is done with a live count of 0, so none may set
       ERROR.victim_not_empty. The trials run alike in both simulators and
       under any seed.
     - DR2, DR3, order and conflicts
   * - contention_slow
     - SEAL while summary writes are held. With ``awready`` and ``wready``
       low, each segment gets two WRITEs and two SEALs, the second 0, 1, 3
       or 7 cycles after the first, in rounds of four segments and of one.
       A segment thus waits for its summary behind none to three others of
       its round, and the rounds start at every place of the wait. The
       second SEAL must be answered BAD_REQUEST. After each round the writes
       are let go and, once the engine is idle, a third SEAL of each segment
       must be answered BAD_REQUEST too.
     - SEAL rules, order and conflicts
   * - capacity
     - Cleaning at the figure of the design plan's "Cleaning capacity"
       section, after space. WRITEs of new 64-unit blocks, SEGMENT_LIMIT 64,
       RESERVE 8, CLEAN_THRESHOLD 24. The AXI4 slave answers 100 cycles
       after each address (L = 100) and the copy engine completes a fence
       200 cycles after taking it. Each closed host segment has 12 of its
       16 blocks invalidated before its SEAL, so every victim has a live
       fraction of 0.25. Three windows follow a quick fill of the pool:
       WRITEs offered at the plan's net rate of 1.7 segments per 1,000
       cycles (one WRITE in 36.8 cycles, 12,000 cycles), at four times that
       (8,000 cycles), and none with CLEAN_THRESHOLD at SEGMENT_LIMIT (4,000
       cycles). Each prints ``FIGURE capacity_NAME``, ``overload_NAME`` or
       ``backlog_NAME`` for commit_rate (WRITEs placed a cycle),
       freed_gross and freed_net (segments made FREE by cleaning per 1,000
       cycles, and that less the cleaner segments filled), free_min and
       free_mean (FREE_COUNT read back to back). At the net rate every
       offered WRITE must be placed (within 3%) with no NO_SPACE and
       FREE_COUNT above RESERVE. At four times the rate there must be
       NO_SPACE answers and fewer than 97% placed. Saturated, at least 2.07
       segments (the plan's 2.3 less 10%) must be freed per 1,000 cycles.
     - DR6, cleaning capacity
   * - summary_errors
     - A summary read answered with an error, after protocol, in 36 trials
       with fixed timing (AXI4 ready at once and answering 16 cycles after
       each address, copies landing in 10 cycles, fences completed 40
       cycles after they are taken) and addresses from a counter. In each
       trial a lone victim of 2 to 8 one-unit blocks is cleaned first, which
       moves where the next victims' summary beats fall in the cleaner's
       buffer of four beats. Three sealed segments of one-unit blocks
       follow, all live, of 44 to 60 entries and 12 and 24 more. With
       RESERVE 2 the cleaner takes the first two, and the second one's
       second summary read is answered with an error on its last beat while
       its first beat waits behind the first victim's last. It must go back
       to SEALED and the third victim take its place, every victim must be
       freed, and ERROR.axi must be set without ERROR.victim_not_empty.
       Then a victim failure sweep over 12 delays. Victim A holds 40
       two-unit blocks and victim B 40 four-unit blocks, a third of them
       invalidated, and both are taken at once. The read that holds A's last
       summary beat is answered with an error, and its data waits until 12
       to 23 cycles after B's first summary read, while A's checked blocks
       wait for their copies. Both victims must be freed, ERROR must show
       axi alone, and every block must be found where the model has it.
     - summary read errors, the cleaner's held summary beats, copies of a
       failed victim

The protocol models' other bench cases are run where they fit:
copy_across_core_reset in resets, stale_completion_word in fences,
no_space_then_invalidate and full_only_segment in space. The host agent
obeys the host rules of the models, and asserts the DESTAGE and SEAL rules
when it issues a request.

Test on the final netlist
-------------------------

The runs above check the RTL. The tests below take the routed netlists of
both levels together, the top's final netlist with the slice's final
netlist in all four copies, and the bench's macro models. They read only
the final files of each level, so a level that is being rebuilt is tested
on its last final netlist until the new one is written.
``make netlist-tests`` runs them all in about two and a half minutes on
four threads.

=====================  ========================================  ===============================
Target                 What it checks                            Result on the current netlists
=====================  ========================================  ===============================
netlist-bist           March C- on all 36 macros with SS         20,488 cycles, fail map 0, no
                       delays, from the edge that samples        timing violation
                       ``bist_enable`` to the edge that shows
                       ``bist_done`` (at most 25,000 cycles),
                       with ``bist_fail`` low, BIST_FAIL_HI and
                       BIST_FAIL_LO zero and no timing check
                       violated.
netlist-bist-faults    A read bit stuck at one in slice 2's      bit 22 alone (``000400000``),
                       macro of bank 1, way 2, then in the live  then bit 35 alone
                       table's second macro, each in a BIST run  (``800000000``)
                       of its own without delays. ``bist_fail``
                       must rise, and the 36-bit fail map must
                       name exactly that macro.
netlist-bench          The resets, bist_midtraffic, bist and     all four pass
                       bist_faults runs of the bench, without
                       delays, from an unknown start.
netlist-scan           Scan trace and shift of every chain of    12 and 80 chains, the longest
                       both levels, and the chain table of the   463 flops
                       integration notes.
netlist-xcheck         From an unknown start, ``lite_rst_n``     passes on the RTL and on the
                       alone, then ``rst_n`` alone, then each    netlists
                       once more. After each, no control output
                       of a domain that has been reset may be
                       unknown in the next 2,200 cycles.
=====================  ========================================  ===============================

The SDF of netlist-bist comes from flat timing of both final netlists at
SS, with each level's SPEF and the functional constraints without their
mode constants, so that every arc gets a delay. The simulator annotates it
on all 150,033 cells, 2,611,213 paths and 1,496,864 timing checks and on
the pins of all 36 macros. The run fails if any of them is left out or a
check is violated, and a violation also turns the flop's output unknown.
The port budgets count from the mean clock arrival at the registers, which
is written beside the SDF (0.319 ns for ``clk`` and 0.330 ns for
``lite_clk``), so the testbench changes its inputs a tenth of a period
after that arrival and samples the outputs a tenth of a period before the
next one.

The timed run has these limits.

- Only the late SS delays are simulated. Hold at the fast corner is left to
  timing analysis.
- 9,233 cell arcs that start at an output pin, such as a full adder's CON
  to SN, are left out of the SDF because the cell models have no timing
  path for them, so those outputs switch early.
- For negative hold limits the simulator delays data and clock inside each
  flop. It reports 206,725 check offsets looser than their own limit, so a
  small violation can pass unseen. The fast clock case shows that gross
  ones are caught.
- 13 of the 640 wires that end at an output port of the top take no delay.
- The bench runs and the reset check take no delays, because the bench
  drives and samples on the falling edge of ``clk``, which does not keep to
  the port budgets once the clock tree has its SS delay.

On the release 1.1 netlists, with ``rst_n`` pulsed first from the unknown
start (``+core_first``), the top's ``lookup_req_ready``,
``commit_req_ready``, ``lookup_rsp_valid``, ``commit_rsp_valid`` and
``m_axi_arvalid`` turn unknown when initialisation ends, 2,055 cycles after
the reset, and stay unknown through a later lite reset. The core takes enable writes from a toggle in the lite
registers, which no reset has reached yet, and acts on them when
initialisation ends. The RTL shows known values there, because an
unknown condition takes the else branch. At power-up the "Hadleigh-LSC
integration notes" (section "Resets") release ``lite_rst_n`` first, so
the judged sequence does the same.

Every test has a bad input that it must refuse.

=======================  ===============================================  ===================================
Target                   Bad input                                        Seen
=======================  ===============================================  ===================================
netlist-bist-bad         ``clk`` at 0.7 ns                                4,178 timing violations, fail map
                                                                          ``0X3X3X3X3``
netlist-bist-faults-bad  slice 2's fail bits of ways 2 and 3 of bank 1    the slice fault shows as bit 23
                         swapped where the top takes them
netlist-bench-bad        the ``m_axi_awvalid`` flop fed from its own      the resets run fails, a control
                         output                                           output unknown after reset
netlist-xcheck-bad       the same flop                                    ``m_axi_awvalid`` unknown after
                                                                          each reset
netlist-scan-bad         one flop cut from its chain on each level        the shift fails on ``scan_out[1]``
                                                                          of the slice and ``scan_out[20]``
                                                                          of the top
=======================  ===============================================  ===================================

Sign-off's gate simulation runs every bench run on the final netlist of
each level, without delays, in Verilator from three random two-state
starts and from all ones. The reset and first-access cases are in resets
(``rst_n`` alone under traffic with copies in flight and requests held
from the first cycle after it, and ``lite_rst_n`` alone twice under
traffic with a read and a write in the first lite cycle after it) and in
bist_midtraffic (BIST entered under traffic and a lookup offered from the
first cycle after it). The fault run is bist_faults. The slice's sign-off
puts its final netlist in all four copies under the top's RTL, and the
top's puts its final netlist over the slices' RTL. In the last sign-off
output of both levels, resets, bist, bist_midtraffic and bist_faults pass
from every start at each level. Gate simulation thus runs these cases, but
never on both final netlists together, never from an unknown four-state
start and never with delays. netlist-bench covers the first two, and
netlist-bist covers BIST with SS delays.

Clock gating
------------

The RTL changed after its freeze a third time to add clock gates, for two
reasons: the power by unit of release 1.4 (``runs/power_15.rst``), in which
the SRAMs' clock pins and the registers behind hold muxes drew most of what
the design itself controls, and the plan's Clocking section, which named
clock gates that the RTL did not have. A gate changes no register's load
cycles, so the bench needed no new test: every run must give release 1.4's
cycles and figures in both simulators, and it does. No gate opens on a port
of the engine, because the ports' readies arrive late in the cycle. The scan
check shifts every chain through the gates' test enables.

The commit table and the crossbar's stream queues keep their hold muxes:
gated, they gave sign-off's simulator other bench figures although the
four-state simulator and the ports matched 1.4 cycle for cycle, and the
cause was not found.

The gated banks are held in packed arrays. As unpacked arrays with one gate
an entry, each array had a write port on every gated clock, and sign-off's
RTL reader could not map such a memory to registers, so its rtl check
failed on the top. The storage, the gates and every load cycle are as
before; the change only decides how the tools read the declaration
(commit 99cc1ce).

Reset order
-----------

``make reset-order`` starts the top from an unknown four-state state, with
every input driven known, and releases or pulses its two resets in one of
eight scenarios. Each scenario is a simulation of its own
(``+scenario=NAME`` of ``reset_order_tb``), run on the RTL and on the final
netlists of both levels with the kit's cell models and without delays, as
netlist-xcheck runs them. RESET_ORDER_RTL names the folder that holds
``rtl/``, so that a patched copy of the sources can be run, and
RESET_ORDER_TOP and RESET_ORDER_SLICE name the netlists. A scenario takes a
few seconds on either. ``make reset-order-rtl`` runs the RTL half alone,
for a base whose top has not been routed yet.

The test holds the top to the core reset as corrected after release 1.1,
in which ``rst_n`` also resets the lite domain. Release 1.2 carried the
correction as a metal-only ECO, and from release 1.3 it is part of the
RTL. Every CSR is then back at its reset value after a core reset, and the
AXI4-Lite readies are low while it lasts.

===================  =========================================================
Scenario             Resets
===================  =========================================================
lite_first           both low from the start for 16 clk cycles,
                     ``lite_rst_n`` released, ``rst_n`` released 2,600
                     cycles later
core_first           the same with ``rst_n`` released first
together             both low for 16 cycles, released at the same lite edge
core_only            ``lite_rst_n`` high from the start, ``rst_n`` low for
                     exactly 16 cycles, traffic, then ``lite_rst_n`` alone
                     low for 8 lite cycles and traffic again
core_only_4_lite     ``lite_rst_n`` high from the start and four pulses, each
                     followed by traffic: ``rst_n`` low for exactly 4 cycles
                     from the unknown start, again twice while enabled, then
                     ``lite_rst_n`` low for exactly 4 lite cycles
core_only_4_between  the same with the first low sample of ``rst_n`` between
                     two lite edges
core_only_5_lite     as core_only_4_lite with ``rst_n`` low for 5 cycles
core_only_5_between  as core_only_4_between with ``rst_n`` low for 5 cycles
===================  =========================================================

A reset changes at a falling edge of ``clk``. In lite_first, core_first
and together it changes just ahead of a lite rising edge. A core_only pulse
is sampled low by exactly the given number of ``clk`` edges, the first of
them a lite edge, or in the ``_between`` scenarios the edge between two,
and its release is not moved to a lite edge. With 4 cycles, the minimum of
the core reset, and with 5, the core reset's last copy meets two or three
lite edges. The gap of 2,600 cycles is longer than the initialisation, so
in core_first the core ends its initialisation while the lite domain is
still held.

Traffic starts once 2,048 + 256 cycles have passed since ``rst_n`` rose.
The testbench reads STATUS and every register that has a reset value, once
each, then writes the load fields and CTRL.enable = 1, waits at most 1,000
cycles for both request readies, and sends in turn two lookups, two WRITEs,
a lookup and two INVALIDATEs, and a last lookup. Each answer must carry the
tag of a request in flight and the status that the interface specification
gives for it (MISS, WRITE_NEW, HIT, OK, NOT_FOUND). AXI4 takes every beat at
once and answers OKAY with zero read data, and ``copy_ready`` is held high.
The reads after a lite reset expect STATUS to show the core still enabled.

Around each pulse of the width scenarios the AXI4-Lite host makes one
write, which must be accepted no earlier than the first edge that samples
the reset high, answered OKAY on B and read back with the value written:

- From the unknown start and in the first pulse while enabled, GRACE is
  written from the falling edge after the fifth ``clk`` edge, counting the
  first that samples ``rst_n`` low as the first. Its valids stay high
  through the reset.
- In the second pulse while enabled and in the lite pulse, FENCE_TIMEOUT is
  written as soon as the readies are seen high again after they fell. The
  handshake must complete at the lite edge that ends that lite cycle.

CLEAN_THRESHOLD is written 0x77 ahead of every pulse but the first, and the
reads after the pulse expect its reset value, 64. The testbench prints
``RESET TIMING`` lines with these times in ``clk`` cycles:

==============  ==============================================================
Figure          Measured
==============  ==============================================================
readies_low     from the first edge that samples the reset low to the edge
                after which the three AXI4-Lite readies are low
csr_reset       from the same edge to the edge at which CLEAN_THRESHOLD bit 0
                takes its reset value, read from the register's flop (the
                netlists keep its name and polarity)
readies_high    from the first edge that samples the reset high to the edge
                after which the three readies are high again
first_access    from the same edge to the edge of the write's handshake
==============  ==============================================================

Each failing item is a ``FAULT:`` line with the output or register, the
scenario and the first cycle, and the run ends in ``RESET ORDER PASSED`` or
``RESET ORDER FAILED: N``.

- The 17 control outputs of netlist-xcheck must be known at every sample
  from the first one after their domain's release to the end. The core's
  outputs count from the first release of ``rst_n``, the lite domain's
  from the first release of either reset, so a domain out of reset is
  judged while the other is still held.
- From the fifth ``clk`` edge that samples ``rst_n`` low until the enable
  write, the request readies, the answer valids, ``m_axi_awvalid``,
  ``m_axi_wvalid``, ``m_axi_arvalid`` and ``copy_valid`` must be low. A
  pulse of 4 cycles is judged from the edge that samples it high.
- From the fifth ``clk`` edge that samples either reset low until it rises,
  the AXI4-Lite readies must be low. The core reset allows four cycles. For
  a core pulse of 4 cycles this is the edge that samples it high.
- STATUS (enabled, initialised and the BIST bits) and each register with a
  reset value must read back known and at that value.
- Every AXI4-Lite access must complete within 64 lite cycles a handshake,
  every request be accepted and every answer come within 200 cycles.

``make reset-order-bad`` synthesizes the top from a copy of ``rtl/`` with
the core-reset fix taken out (``tests/cases/core_reset_lite_removed.patch``,
which gives the 1.1 RTL back) and runs the netlist scenarios on that
netlist, with the slice's final netlist under it. It passes only if they
fail and a core_only scenario shows ``lookup_req_ready``,
``commit_req_ready``, ``lookup_rsp_valid``, ``commit_rsp_valid`` and
``m_axi_arvalid`` unknown.

``make reset-order-bad-rtl`` applies the first version of the core-reset
fix (``tests/cases/core_reset_lite_first.patch``, in which ``csr_rst`` is
still driven by the second lite stage alone) to a copy of ``rtl/`` and runs
the RTL scenarios. It passes only if they fail and core_only_4_lite,
core_only_4_between and core_only_5_lite each lose the GRACE and the
FENCE_TIMEOUT write. That fix also let the core take unknown CSR toggles for
a cycle or two after a 4-cycle reset, which only a netlist shows, since the
RTL takes the else branch of an unknown condition.

===================  =======  ==========  =========  ==========  =======  ==========
Scenario             1.1 RTL  1.1 final   first fix  first fix   patched  ECO final
                              netlists    RTL        netlist     RTL      netlist
===================  =======  ==========  =========  ==========  =======  ==========
lite_first           3        3           pass       pass        pass     pass
core_first           pass     pass        pass       pass        pass     pass
together             pass     pass        pass       pass        pass     pass
core_only            9        25          pass       pass        pass     pass
core_only_4_lite     14       30          7          23          pass     pass
core_only_4_between  14       30          7          23          pass     pass
core_only_5_lite     14       30          7          23          pass     pass
core_only_5_between  14       30          pass       pass        pass     pass
===================  =======  ==========  =========  ==========  =======  ==========

The figures are fault counts, from the runs at ee7169f on the release 1.1
base. The first fix's netlist is the ECO's result with the D pin of
``csr_rst`` put back on the second lite stage, a rewire kept as a case up
to release 1.2.

On the release 1.3 RTL every scenario passes (run ``reset-order-13``). The
top synthesized without the fix fails with the counts of the 1.1 final
netlists above (3 in lite_first, 25 in core_only, 30 in each width
scenario), with the five outputs unknown from the same cycles, and the
first fix as RTL fails as in its column. Both bad targets refuse their
input.

On the release 1.1 netlists core_only shows the fault that netlist-xcheck
found with ``+core_first``. The request readies turn unknown 2,055 cycles
after ``rst_n`` rose, ``m_axi_arvalid`` 2,064 and the answer valids 2,070
and 2,071 cycles after it, and all five stay unknown through the later lite
reset. After that reset STATUS, ERROR, ERR_INJECT, DIAG_DATA_LO and
DIAG_DATA_HI read with unknown bits, the readies never rise and no request
is accepted. The 1.1 RTL fails core_only only on its AXI4-Lite
outputs, which stay unknown until the lite reset because nothing else
resets them. Both fail lite_first because the AXI4-Lite readies rise while
``rst_n`` is still low, which release 1.1 allowed. core_first passes on
1.1, since both resets start low together and the lite reset reaches the
CSR toggles long before the core's initialisation ends.

The first fix fails wherever the core reset's last copy meets only two lite
edges, which is every 4-cycle pulse and a 5-cycle pulse whose first low
sample is a lite edge. The readies rise a lite cycle before the CSR reset
acts, and the GRACE and FENCE_TIMEOUT writes taken then are erased without
a B response. Its netlist also shows the five core outputs unknown 2,055 to
2,071 cycles after the pulse from the unknown start, as release 1.1 does.

With the revised fix the RTL and the ECO's netlist print the same times in
every width scenario, and so does the release 1.3 RTL, in ``clk`` cycles:

=============  ===============  ===========  =========  ============  ============
Reset          First low        readies_low  csr_reset  readies_high  first_access
               sample
=============  ===============  ===========  =========  ============  ============
4 cycles       at a lite edge   4            6          10            12
4 cycles       between two      3            5          9             11
5 cycles       at a lite edge   4            6          9             11
5 cycles       between two      3            5          10            12
4 lite cycles  at a lite edge   0            6          6             8
=============  ===============  ===========  =========  ============  ============

The last row is ``lite_rst_n``, the others ``rst_n``. The port thus serves
again 11 or 12 cycles after ``rst_n`` is first sampled high, and its
readies rise 9 or 10 cycles after it. The longer times go with a first high
sample at a lite edge. The run record "Reset order on release 1.1 and the
core-reset fix" has the lines.

Not covered
-----------

- DR10 (IR drop) and DR11 (scan chain length) are not bench cases. The
  sign-off IR check and the scan chain script cover them, and the bench
  holds ``test_mode``, ``scan_enable`` and ``scan_in`` at 0.
- The capacity run measures the plan's cleaning figure at L = 100 and a
  live fraction of 0.25 only. The other cells of its table and a copy
  engine slower than 2L are not run.
- The fence wish's distance fault of F1 is not shown, since it only delays
  a fence by an amount that no rule of the interface specification bounds.
- Tags are unique among outstanding requests. Answers to repeated tags are
  not exercised.
- An AXI4 error on read data is injected only on summary reads, in
  summary_errors. An error on a completion word poll is not, because what
  the cleaner does after it is not specified.
- That ready never depends on valid within a cycle is not observed, since
  the host never makes valid depend on ready.
- set_victim_then_relocate of the protocol models cannot be set up from
  the ports, because a RELOCATE always follows its SET_VICTIM by a summary
  read and a fence round trip.
- The bound of 4 cycles in S0 for back-to-back updates is not measured, as
  S0 is inside the slice. The back-to-back case checks the answers only.
- Where lookups race the commits of a bucket, an EVICTED answer is only
  checked to name a destaged block of that bucket, because the order is
  free and the pseudo-LRU bits depend on it.
- The victim failure sweep of summary_errors fails on the RTL before
  commit d9b0732 at only 2 of its 12 delays (15 and 21). It depends on the
  run's fixed timings, so a change in the cleaner's timing can move the
  failing alignment out of the sweep.
- The check against copies without a live CHECK catches only blocks that
  left the index before their victim's first summary read. A block removed
  after that read and copied all the same is not flagged by it.
- A cleaner segment that becomes SEALED while copies into it are still
  queued is not checked directly. The held fence case reads the live table
  only after the release, and the fence faults are caught by the sequence
  and lookup checks.
- The BIST cases cut short read back only segments 0 to 7, the run's
  SEGMENT_LIMIT.
- The held fence case holds fence number 1 only. The copy engine pauses 64
  cycles after it lets the fence go, so that the cleaner's polls can read
  the released number, and a release without that pause is not run.

One point that the specification leaves open is taken as follows. The
interconnect and the copy engine are reset while ``bist_enable`` is high, as
with ``rst_n``, because BIST drops the work in flight as a core reset does.

Faults found after the RTL freeze
---------------------------------

- A second SEAL of the open segment, right behind the SEAL that closed it,
  was answered OK instead of BAD_REQUEST when the segment waited for its
  summary write behind other closed segments. The contention_slow run
  showed it under any seed. The same six of its 19 segments (8, 12, 13, 16,
  17 and 18) were answered OK in both simulators, the first of them with::

      ERROR 2689: second SEAL of segment 8 at cycle 2674, summary write held: answered 0000000000000008, not BAD_REQUEST

  At that SEAL the segment was neither open nor closing, and the search of
  the closed segments that wait for their summary missed it, so the SEAL
  went to the live table, where the segment still read OPEN. The six are
  exactly the segments stored below the head of that four-place ring: the
  search (``lsc_append_stream``) took a slot's distance from the head in
  three bits, so such a slot seemed out of the ring. The distance now wraps
  in two bits, as the pointers do (commit 16dcd9e), and every run passes.
  The cleaner's fence wish and its check for held summary beats of a failed
  victim used the same expression and were mended with it. The check of
  held summary beats is shown by summary_errors: with the three-bit
  distance put back, trials 28 and 29 (2 and 4 entries first, then 58) end
  with ERROR.victim_not_empty. No run shows a fault of the fence wish.
  With the three-bit distance the wish only comes later: a waiting cleaner
  segment stored behind a wrapped head is seen once the sealed segments
  ahead of it leave the list, which they do as their summary writes are
  answered, and the fence with no copies is then sent. The interface
  specification bounds neither that delay nor the AXI4 slave's answer time,
  and the completion-word write and the summary writes are answered in
  order, so no check at the ports tells the two apart. The case is listed
  as not shown (Not covered).

- With ``rst_n`` released before any ``lite_rst_n`` from an unknown start,
  the release 1.1 final netlists turned five control outputs unknown when
  the initialisation ended, because the core took enable toggles from
  lite-domain flops that no reset had reached (section "Reset order", and
  the run record "Reset order on release 1.1 and the core-reset fix").
  The core reset now also resets the lite domain and the CSRs. Release 1.2
  carried this as a metal-only ECO on the routed 1.1 top, and release 1.3
  has it in the RTL (``lsc_reset_ctrl``, commit 13cc698), with the bench's
  reset cases held to it. Every bench run, coverage and mutants were run
  again on the changed RTL and bench (sign-off's function checks, run
  ``function-13``):

  =========================  ==============================================
  Check                      Result
  =========================  ==============================================
  bench                      all 12 runs pass; the slice's sign-off bench
                             passes too (run ``function-slice-13``)
  coverage, lines            98.4% (2,261 of 2,297)
  coverage, branches         97.0% (1,063 of 1,096)
  mutants, all modules       27 of 30 caught, the three survivors of
                             section "Mutants"
  mutants, control logic     20 of 20 caught
  =========================  ==============================================

- CTRL.enable = 0 stranded commits in flight. A WRITE taken in the last
  cycles before the disable, or a SEAL with WRITEs behind it, was never
  answered, STATUS read 0x2 from then on and the next enable was never
  applied. The resets run shows it in its disable sweeps, first with
  ``WRITE 0 offered at D+3 and accepted at D+3 never answered``. The append
  engine's allocation and SEAL handshakes no longer wait for the core
  enable (commit d9b0732).

- A BIST ended before ``bist_done`` left row 0 of the SRAMs with March
  data, because the initialisation's write of that row was dropped by the
  macro collars. Lookups of row 0 answered HIT on a tag never written, and
  after 3,000 cycles of BIST segment 0 read 0x7F_FFFF_FFFF. The bist run
  shows it. The core reset and the segment unit's reset now end a cycle
  after the march has released the collars (commit d9b0732).

- The late completion of a fence that had timed out could be taken for the
  completion of a later batch that carried the same number, and that
  batch's relocations then committed while its copies were still queued.
  The fences run shows it in its held fence case, first with ``fence 1
  sent while the earlier fence with that number ... is not complete`` and
  then with HITs on places whose copies are queued. A timed-out fence's number is now held until a poll
  reads it back, as section "Segments and cleaning" of the interface
  specification gives it (commit d9b0732).

- A victim that failed in the cycle in which one of its blocks was chosen
  for a copy let the cleaner copy a block that had left the index, so the
  allocation, the descriptor and the RELOCATE named different blocks. The
  copy overlapped an earlier one, and the cleaner segment's summary named
  another block than the one copied there. The victim failure sweep of
  summary_errors shows it at delays 15 and 21. The cleaner no longer
  chooses a waiting block of a failed victim for a copy (commit d9b0732).

Mutants
-------

Of the top's last sign-off draw, three mutants stay alive, and no rule of
the specification tells any of them from the design.

- The reset value of ``u_slice0.clear_last_valid`` inverted. The flag is
  then 1 only during a core reset or BIST and in the cycle after it, when
  no request is in the slice's decision stage. Every register that takes a
  decision is loaded only with a valid request or read only behind a flag
  that is, so no output changes.
- ``seals_outstanding == 0`` stuck at 1 in ``u_commit.idle``. A SEAL keeps
  its entry in the commit port's pending list until its answer has come
  back, so the list already holds the idle flag low.
- ``u_crossbar.g_lane[2].pending[0]`` inverted. The count of older lookups
  that a commit to slice 2 must let go before it passes lookups is then one
  too low, one too high, or wraps to seven. The commit passes a lookup
  accepted before it, or passes lookups up to seven lookups later. The
  first changes only the order of a lookup and a commit in flight together,
  which the specification leaves free, and the second only delays the
  commit, for which it gives no bound.

The merge mutant of the decrement queue (``3'(i) == head`` stuck at 1 in
the merge search) is caught by the contention run. With it, a decrement
that arrives while the head entry leaves takes an entry of its own even
when its segment already has one, and a later decrement of that segment
merges into the one at the higher slot, which past the queue's wrap is the
older. When that later decrement is a victim's last, the live table judges
the victim before the newer entry has been subtracted, so the victim sets
ERROR.victim_not_empty and is freed only when its count reaches 0 later.
With the mutation made in a copy of the RTL, six of the contention run's
24 fixed-timing trials (8, 11, 14, 15, 19 and 21) catch it in both
simulators, and none fails on the design.

The control draw's mutant of the summary staging (``do_item`` stuck at 1 in
the load of ``cur_seg``) is caught by the resets run. The staging buffer
then takes the segment of its full bursts from any first entry at the head
of a stream's two-place input queue, even one already written out. Between
resets such an entry can only belong to the segment in use, so nothing
changes. A core reset leaves the queue's contents, though. When the last
host item before the reset was the first entry of segment 1, the empty
queue shows that entry again once the first entry after the reset has left
it, and the first burst of segment 0 (entries 0 to 31) is written at
segment 1's summary rows (0x35_0001_2000 in place of 0x35_0001_0000). The
second and third entries must come back to back, because a queue that runs
empty between them shows the first entry of segment 0 and puts the segment
right. With the mutation made in a copy of the RTL, the new case fails on
all 32 entries in both simulators, under several seeds and from sign-off's
all-ones start in Verilator, and all 13 runs pass on the design.
