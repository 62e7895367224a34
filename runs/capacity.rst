Cleaning capacity run
=====================

The design plan (section "Cleaning capacity") gives the cleaning rate for
4 KiB blocks as 2.3 segments freed per 1,000 cycles gross and 1.7 net at an
AXI4 round trip of L = 100 cycles and a victim live fraction of 0.25, and
from the net figure the WRITE rate that cleaning alone keeps up with. Review
row DR6 asked for a run at that limit. The ``capacity`` run of the testbench
makes it, chained behind ``space`` in sign-off's list.

Set-up
------

We hold every quantity of the plan's model fixed:

- The AXI4 slave takes every address at once and answers each read and
  write 100 cycles after its address (L = 100).
- The copy engine takes every descriptor at once, lands each copy 20 to
  200 cycles after taking it and completes a fence 200 cycles (2L) after
  taking it, as the plan assumes.
- Every WRITE is of a new 64-unit block. Once a host segment has closed,
  12 of its 16 blocks are invalidated and then it is sealed, so each
  victim has 256 live units (f = 0.25).
- SEGMENT_LIMIT 64, RESERVE 8, CLEAN_THRESHOLD 24, LIVE_THRESHOLD 768 and
  GRACE 256. Cleaner segments fill with 1,024 live units and so are never
  victims.

The pool is first filled down to CLEAN_THRESHOLD at one WRITE in four
cycles, which leaves a backlog of about 40 sealed victims. Each of the three
points then settles for 3,000 cycles before its window. FREE_COUNT is read
back to back through the window (about one read in 8 cycles), FREED_COUNT
at its ends. The net rate subtracts the cleaner segments filled, one per 16
copies.

Results
-------

The figures below are those of sign-off's bench group, which runs the
case as ``+test=space +then=capacity`` with seed 1 and records them in
``runs/signoff.csv`` (run ``bench-capacity-2``, commit a0a8503, the bench
built with Verilator as sign-off builds it, clock period 1.111 ns)::

   capacity: 12006 cycles, WRITEs offered 0.0272 and placed 0.0272 a cycle, 0 NO_SPACE
   capacity: segments freed per 1,000 cycles 2.17 gross, 1.65 net; free level lowest 21, mean 23.5
   overload: 8010 cycles, WRITEs offered 0.1087 and placed 0.0466 a cycle, 499 NO_SPACE
   overload: segments freed per 1,000 cycles 3.75 gross, 2.80 net; free level lowest 7, mean 7.9
   backlog: 4008 cycles, WRITEs offered 0.0000 and placed 0.0000 a cycle, 0 NO_SPACE
   backlog: segments freed per 1,000 cycles 3.99 gross, 2.98 net; free level lowest 8, mean 14.6

===============================  ===========  ==========  ==========  ============  ==========
Point                            WRITEs a     Gross per   Net per     Free level    NO_SPACE
                                 cycle        1,000       1,000       low / mean
===============================  ===========  ==========  ==========  ============  ==========
plan, L 100, f 0.25              0.0272       2.3         1.7         --            --
plan's net rate (12,000 cycles)  0.0272       2.17        1.65        21 / 23.5     0
four times that (8,000 cycles)   0.0466       3.75        2.80        7 / 7.9       499
backlog alone (4,000 cycles)     --           3.99        2.98        8 / 14.6      --
===============================  ===========  ==========  ==========  ============  ==========

The two saturated points depend on the state that the run starts from and
on the seed, while the point at the net rate does not. The same binary run
as ``+test=capacity`` alone gave 3.87 gross under overload with seeds 1
and 2, and 3.99 and 3.74 gross for the backlog. The first version of this
record (commit ff5de3d, the case run alone on the bench of that commit)
gave 3.87 and 4.24. Every one of these is above the bar of 2.07 below.

At the plan's net rate every WRITE was placed, with no NO_SPACE answer and
the free level never below 21, so cleaning keeps up there. The gross rate
of that window is what the WRITEs asked for, not the limit, since the
cleaner stops taking victims whenever FREE_COUNT reaches CLEAN_THRESHOLD.
Four times the rate saturates the cleaner: the free level sits at RESERVE
(7 at its lowest, because the cleaner's own stream may open a segment
below it), 43% of the WRITEs are placed and the rest are answered NO_SPACE. The
saturated rate is 3.75 segments per 1,000 cycles gross under host traffic
and 3.99 with none, 1.6 and 1.7 times the plan's figure.

The run holds the design to the plan as follows, and passes:

- at the net rate, WRITEs placed within 3% of those offered, no NO_SPACE
  and FREE_COUNT above RESERVE throughout;
- at four times the rate, NO_SPACE answers and fewer than 97% placed;
- saturated, at least 2.07 segments freed per 1,000 cycles gross (the
  plan's 2.3 less 10%) in both of the last two windows.

The plan's round of ``4L + (r − 1)·(L + 34) + c + 30`` cycles, 434 here,
is pessimistic for this design, which keeps up to four victims in flight
and overlaps their summary reads and CHECKs with the fence of the batch
before. With no host traffic it freed one victim every 236 cycles.

Not checked
-----------

- Only L = 100 and f = 0.25 were run. The other cells of the plan's table
  and a copy engine slower than 2L are not.
- The slave's fixed latency is applied from the address handshake, so the
  write and read bursts of 8 beats add their beats to L.
- FREE_COUNT is sampled about every 8 cycles, so a dip shorter than that
  can be missed.
