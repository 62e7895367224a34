Hadleigh-LSC integration notes
==============================

Hadleigh-LSC sits between the host logic of one flash port group, the DRAM
that holds its compressed-block log, an external copy engine and the CSR bus
of the DPU. The host asks it where a block is and tells it what it writes,
the block keeps the index and the live-byte accounting, and it cleans the log
by reading summaries over its AXI4 master and handing copy descriptors to the
copy engine. The DPU carries two such blocks, one for each port group, and
they share nothing.

The block is hardened at two levels. The partition ``lsc_index_slice`` is
placed four times (``u_slice0`` to ``u_slice3``) inside the top
``hadleigh_lsc``, which is the only level that the chip instantiates. The
chip reads the top's views (see "Hand-off views") and needs none of our
tools.

Ports, registers and what a transfer does are given in the "Hadleigh-LSC
interface specification". This note gives what the chip around the block
must do and what it gets from us.

Host contract
-------------

The host must keep these rules. The block cannot detect a breach of them,
and each breach corrupts the cache in a way that no later request repairs.

* The host takes each lookup and commit answer in the cycle it is valid.
  There is no ready on either answer port.
* After a WRITE answer the host writes the block's data to the returned
  location, at ``data_base + segment * 65536 + offset * 64`` for
  ``(length + 1) * 64`` bytes. It must not use a LOOKUP answer for that block
  until its own data write has completed, because the lookup can return the
  new location before the data is there.
* The host seals each host segment that it has written. Once all data
  writes into a closed segment have completed, it sends SEAL with that
  segment. A segment closes when a WRITE answer names another segment, or when the
  host seals its open segment. The host may seal its open segment only while
  none of its WRITEs is unanswered, because a WRITE still in the port can be
  placed in that segment after the host decided to seal it. A segment into
  which no WRITE succeeded needs no SEAL, so WRITEs answered FULL never
  leave a segment that the host cannot seal. Each segment is sealed once.
  A second SEAL of it is answered BAD_REQUEST and changes nothing.
* A pending DESTAGE of a block must be dropped once the host has issued a
  later WRITE or INVALIDATE of that block. The old location can be freed and
  reused after its grace period, and a late DESTAGE could then match new data
  at the same segment and offset. For the same reason the host takes the
  location of a DESTAGE only from a lookup or WRITE answer accepted after
  every earlier WRITE and INVALIDATE of that block has been answered.
* The two beats of a DESTAGE are consecutive commit beats with the same tag.
* NO_SPACE means that the free pool is down to RESERVE. The host retries the
  WRITE later. Other commits are accepted meanwhile, and INVALIDATE and SEAL
  are what let the cleaner free segments, so the host must keep sending them
  while it holds WRITEs back.
* FULL means that the bucket has no invalid and no destaged way. The host
  destages a block of that bucket (flash write, then DESTAGE) and retries.
  The space allocated to a FULL answer stays unused until the segment is
  cleaned, so a host that retries without destaging wastes log space.
* The host finishes reading a location returned by a lookup within GRACE
  cycles of the answer. After that the block may have moved and the segment
  may be reused. GRACE must be set above the host's longest read time.

Copy engine contract
--------------------

* A copy descriptor moves ``(length + 1) * 64`` bytes from its source to its
  destination. Copies may complete in any order.
* A fence writes its sequence number, zero-extended to 32 bits, to its
  destination (the completion word) only after every copy taken before the
  fence has completed, with its write response received. The fence's own
  write must reach memory that the block's AXI4 master reads without a cache
  between them, so that a poll after the write sees it.
* A fence must complete within FENCE_TIMEOUT cycles (65,536 after reset).
  If it does not, the block abandons the batch without relocations and sets
  ERROR.fence_timeout. The timed-out fence's number stays held until a
  poll reads it back, and a late write that lands while no poll is reading
  and is then cleared by the next zero write leaves its number held until
  a core reset. Once all 63 numbers are held the cleaner stops and the
  host's WRITEs are answered NO_SPACE as the pool runs down, so software
  that sees ERROR.fence_timeout often should plan a core reset.
* The copy engine is reset with ``rst_n``, and also while ``bist_enable``
  is high, since BIST drops the work in flight as a core reset does. Before
  the reset ends it must have drained all writes it accepted, so that no
  copy or completion write taken before the reset lands after it.
* The copy engine reads only victims (CLEANING segments) and writes only the
  cleaner's open segment, so its traffic never overlaps the host's data
  writes.

AXI4 interconnect
-----------------

The AXI4 master has no reset of its own. The interconnect, and each slave
that the master reaches, is reset with ``rst_n`` and while ``bist_enable`` is
high, and must have no transaction of the master outstanding when that
reset ends. The master
uses one ID, INCR bursts of at most 16 beats of 16 bytes, and expects
responses in order.

The summary region is
``SEGMENT_LIMIT * 8 KiB`` long (32 MiB for 4,096 segments) and the data
region ``SEGMENT_LIMIT * 64 KiB`` (256 MiB). The completion word is 16-byte
aligned by its register. Under the sustained load the master writes about
4 bytes a cycle of summaries, 3.6 GB/s at 900 MHz, and reads little.

Software
--------

* Write all load fields (bases, completion address, SEGMENT_LIMIT) before
  CTRL.enable = 1. After either reset write them again, with the thresholds,
  before the next enable, because the CSRs are back at their reset values.
* Place the summary region at a multiple of 8 KiB, as the interface
  specification requires, so that no summary burst crosses a 4 KiB
  boundary.
* Set GRACE above the host's longest read of a looked-up location, and well
  below 2^20 cycles. The age field wraps every 2^20 cycles, and a drained
  segment is freed only while its elapsed time lies between GRACE and the
  wrap, so at most 2^19 leaves the sweep half the wrap to find it.
* Keep CLEAN_THRESHOLD above RESERVE. The host stops opening segments when
  the free count is down to RESERVE, and the cleaner starts only below
  CLEAN_THRESHOLD, so a lower threshold leaves WRITEs answered NO_SPACE
  until segments empty by themselves.
* Change SEGMENT_LIMIT, DATA_BASE and SUMMARY_BASE only between a core
  reset and the first enable after it. A lower limit applied later leaves
  the free count too high, and a new base applied at a later idle enable
  moves the data and summaries of the segments already written, which the
  block cannot follow.
* After ERROR.index_parity the segment of the bad entry keeps the entry's
  units in its live count, so it can never be emptied and is lost to the
  pool until the next core reset. Software that sees the error often should
  plan a core reset.
* ERROR.fence_timeout and ERROR.victim_not_empty leave the engine running.
  The victims of a timed-out batch are back in SEALED, and a victim left
  with live data stays CLEANING, which software finds with the diagnostic
  read.

Port timing
-----------

Port delays count from the mean arrival of the block's clock at its own
registers, with a BUFx4 driver on each input and 6 fF on each output.
Minimum delays are 0.

==================================  ==========  ==============  ==========  ===========
Ports                               Modes       Clock           Input (ps)  Output (ps)
==================================  ==========  ==============  ==========  ===========
lookup and commit ports             func, bist  clk             500         450
AXI4 master and copy descriptors    func, bist  clk             560         560
AXI4-Lite                           func, bist  lite_clk        1,000       1,000
rst_n                               func, bist  clk             500
lite_rst_n                          func, bist  lite_clk        1,000
test_mode, scan_enable, scan ports  func, bist  clk             222         222
bist_enable                         func, bist  clk             444
bist_done, bist_fail                func, bist  clk                         444
every test port                     shift       both at 10 ns   3,000       3,000
every other port                    shift       both at 10 ns   222         222
==================================  ==========  ==============  ==========  ===========

The test ports reach the slices across the die, so at the core clock the
top leaves only a fifth of the period outside its pins for the scan and
control ports. In the shift mode, at the 10 ns test clock, a tester gets
3,000 ps at each test port. Both are derived in "Top-level floorplan and
budgets" (section "Test port budgets by mode").

Pins
----

The top's 1,101 signal pins stand on three edges of its die of
215.352 x 531.900 um. West and east pins lie on M4 at a slot of 0.192 um,
centred on the spine's mid-height, because the partitions take M1 to M6 in
the north and south bands. The south row lies on M7 at a slot of 0.384 um,
centred on the mouth of the south channel, and it skips the slots under the
M7 supply straps and within 2 um of a partition edge. Positions are pin
centres in um from the die's south-west corner, from the layout of run
``top-final-1``.

=====  =====  =====  ===================  =======================================
Edge   Layer  Pins   Span (um)            Ports in order along the edge
=====  =====  =====  ===================  =======================================
west   M4     328    y 234.44 to 297.42   ``clk`` at y 265.93 with ``rst_n`` one
                                          slot below it, the lookup port above
                                          and the commit port below
east   M4     492    y 218.70 to 312.97   from south to north the AXI4 write
                                          address, write data, write response,
                                          read address and read data channels,
                                          then the copy descriptors
south  M7     281    x 15.50 to 197.71    from west to east ``scan_in[0]`` to
                                          ``scan_in[79]``, ``test_mode``,
                                          ``scan_enable``, ``bist_enable``, the
                                          AXI4-Lite write channels, ``lite_clk``
                                          at x 107.66, ``lite_rst_n``, the
                                          AXI4-Lite read channels,
                                          ``bist_done``, ``bist_fail`` and
                                          ``scan_out[0]`` to ``scan_out[79]``
north         0
=====  =====  =====  ===================  =======================================

The top's abstract blocks M1 to M9 over the whole die, so no chip wire can
cross the block. The south nets run about 172 um north on M7 over the south
partitions before their first buffer in the spine. They are drawn at twice
the M7 width and spacing, and the port budgets above already include them.

Each partition has 218 pins on M5 in one group of 41.7 um at the middle of
its spine-facing edge, which only the top connects.

Clocks
------

==========  ==========  ======================================================
Clock       Frequency   Requirement at the pins
==========  ==========  ======================================================
clk         900 MHz     from the DPU's core clock tree, on the west edge at
                        y 265.93 um
lite_clk    450 MHz     clk divided by two, from the same source, its rising
                        edges aligned with every second rising edge of clk at
                        the pins, on the south edge at x 107.66 um
scan clock  100 MHz     both pins, in phase, while test_mode is high
==========  ==========  ======================================================

The block times all paths between clk and lite_clk as synchronous, with
both clocks defined at the pins without skew between them. Any skew that the
chip's tree leaves between the two pins must stay inside the hold
uncertainty of 8 ps, or be given to us so that the crossings are timed with
it. Inside the block the insertion delay of each flop and macro is at most
600 ps (450 ps planned), to match the neighbouring engines, with at most
100 ps of skew.

The routed block meets both. Flat timing of both levels of release 1.6
(run ``make-signoff-8``) gives these arrivals at every flop and SRAM, from
the earliest early arrival to the latest late one, with the spread of the
late arrivals:

==========  ======  ======  ==============  ===========
Clock       Corner  Sinks   Arrival (ps)    Spread (ps)
==========  ======  ======  ==============  ===========
clk         SS      36,362  354.9 to 461.3  55.4
clk         FF      36,362  212.4 to 275.1  33.5
lite_clk    SS      319     421.8 to 478.8  3.6
lite_clk    FF      319     240.3 to 273.3  3.6
==========  ======  ======  ==============  ===========

The clock gates sit inside the trees and need nothing from the chip. Each
slice's sinks lie 203 to 258 ps behind its clock pin at SS with the
derates, and the slice's timing views carry that insertion. The top's
register tree is delayed behind the slices' trunk until the mean arrival
at the top's registers stands 254 ps past that at the slices' clock pins,
which lines the top's earliest registers up with the slices' earliest
sinks ("Hadleigh-LSC design plan", Clocking). The own check reads 86.4 ps
between the latest late and the earliest early arrival with the derates,
inside the 100 ps limit. The ``lite_clk`` tree is delayed at its root
until the mean arrival at the CSR registers matches that of the core
registers, so the two clocks stay aligned at the crossing registers as
they are at the pins.

Resets
------

===========  =========  =================  ===================================
Reset        Clock      Minimum low time   Released
===========  =========  =================  ===================================
rst_n        clk        4 clk cycles       synchronously to clk
lite_rst_n   lite_clk   4 lite_clk cycles  synchronously to lite_clk
===========  =========  =================  ===================================

Both are active low, each synchronous to its clock. The copy engine and the
AXI4 interconnect go into reset with ``rst_n`` and while ``bist_enable``
is high. The core reset also resets the lite domain (CSRs and the AXI4-Lite
port), so an AXI4-Lite master must be idle from the fall of ``rst_n`` until
the port serves again (at most 12 core cycles after ``rst_n`` rises), or be
reset with it.

At power-up both resets are low while the supply and the clocks come up,
then:

#. ``rst_n`` and ``lite_rst_n`` released, in either order or together.
#. The slices clear the index in 256 cycles and the live table is written
   FREE in 2,048 cycles, with both host ports not ready. The configuration
   is written over AXI4-Lite once the lite domain is out of reset.
#. CTRL.enable written 1. The core loads the configuration once it is idle,
   and the first request can be accepted two core cycles after that.

A write of CTRL.enable during step 2 is kept and applied at its end.

The resets may be released in any order, and ``lite_rst_n`` need not be
applied at power-up at all, because ``rst_n`` resets the lite domain too.
Release 1.1 required ``lite_rst_n`` first: there the core took each enable
write as the change of a lite-domain toggle flop that ``rst_n`` did not
reach, and with ``rst_n`` alone the final netlist's request readies turned
unknown when initialisation ended. Every order is now checked from an
unknown start on the RTL and the final netlists (test plan, section "Reset
order").

Either reset can also be applied alone:

=======================  ========================================  ==========================================
Event                    What the block does                       What the chip and software must do
=======================  ========================================  ==========================================
``rst_n`` alone          drops all requests in flight without an   reset the copy engine and the interconnect
                         answer, empties the index, writes the     with it and drain them before release. The
                         live table FREE and keeps both host       host treats its cache as empty and each
                         ports not ready until CTRL.enable = 1.    unanswered commit as lost. It completes its
                         The CSRs return to their reset values,    data writes, stops using earlier lookup
                         the AXI4-Lite readies are low while it    answers and forgets each location, pending
                         lasts, and the BIST result is cleared.    DESTAGE and SEAL from before the reset.
                                                                   Software lets its AXI4-Lite accesses end
                                                                   first, then writes each load field and
                                                                   CTRL.enable = 1.
``lite_rst_n`` alone     returns the CSRs to their reset values,   rewrite each load field before writing
                         so CTRL.enable reads 0, and holds the     CTRL.enable = 1, because that write loads
                         AXI4-Lite readies low while it lasts.     the fields into the core at the next idle.
                         The core goes on with its loaded          STATUS shows whether the core is enabled.
                         configuration and its own enable. An
                         access in the first lite cycle after the
                         reset is served.
``bist_enable`` high     as ``rst_n`` alone, except that the CSRs  as for ``rst_n`` alone, without the
                         and the BIST result are kept (see         AXI4-Lite rule and the rewrite of the load
                         "Memory BIST"). ERROR, the four counters  fields
                         and the diagnostic result are cleared
                         as by a core reset.
=======================  ========================================  ==========================================

Test
----

The block has three modes, set by its test controls. Each mode has its own
SDC among the hand-off views.

=====  ==========================  =========  ============  ===========
Mode   Clocks at the pins          test_mode  scan_enable   bist_enable
=====  ==========================  =========  ============  ===========
func   clk 900 MHz, lite_clk       0          0             0
       450 MHz
shift  100 MHz on both pins, in    1          1 to shift,   0
       phase                                  0 to capture
bist   clk 900 MHz, lite_clk       0          0             1
       450 MHz
=====  ==========================  =========  ============  ===========

The block has no clock multiplexer. The chip switches both clock pins
between the functional and the test clock and keeps them in phase.

===========  =====  ===========================================================
Port         Dir    Use
===========  =====  ===========================================================
test_mode    in     high for the whole scan session. It holds all SRAMs
                    disabled, so the ATPG treats the macros as black boxes.
scan_enable  in     shift when high, capture when low, both at the test clock
scan_in      in     80 chain inputs, ``scan_in[k]`` for chain k
scan_out     out    80 chain outputs, ``scan_out[k]`` for chain k
bist_enable  in     memory BIST runs while it is high
bist_done    out    high once every BIST controller has finished, until
                    ``bist_enable`` falls
bist_fail    out    high with ``bist_done`` when any macro failed
===========  =====  ===========================================================

Scan test
~~~~~~~~~

The 80 chains are made of mux-D flops, with no compression and at most 600
flops a chain. Chains 0 to 31 are the top's, and chains 32 + 12k to
43 + 12k run through ``u_slice<k>``. The top's 13,318 scan flops
(own-scan-top-2) fill its 32 chains. Chains 0 to 30 hold the 12,999 flops
on ``clk``, 419 or 420 each, and chain 31 holds the 319 flops on
``lite_clk``, because a chain holds flops of one clock only. Length and
polarity of each chain are in the table under "Scan chains".

#. Hold ``bist_enable`` low and switch both clock pins to the test clock.
#. Raise ``test_mode``. Shift with ``scan_enable`` high and capture with it
   low, at the port budgets of the shift mode under "Port timing".
#. After the last pattern, lower ``scan_enable`` and ``test_mode`` and
   restore the functional clocks.
#. Apply both resets in the power-up order under "Resets" before any
   functional use, because every flop then holds pattern data.

Memory BIST
~~~~~~~~~~~

BIST runs March C- on all 36 macros at the core clock. Each slice has one
controller for its eight macros, and the top has one for the two staging
macros and one for the two live-table macros, whose 2,048 words set the
time.

#. Keep both functional clocks running, ``rst_n`` high and ``test_mode``
   and ``scan_enable`` low. Release ``lite_rst_n`` if the result is to be
   read over AXI4-Lite.
#. Raise ``bist_enable``. The block drops any work in flight as a core
   reset does, so the copy engine and the AXI4 interconnect are held in
   reset while it is high (see "Copy engine contract").
#. Wait for ``bist_done``. It rises within 25,000 clk cycles of
   ``bist_enable`` rising, and took 20,488 in the bench run ``bist`` of
   so-slice-3. ``bist_fail`` is valid while ``bist_done`` is high.
#. Lower ``bist_enable``. The block initialises again and waits for
   CTRL.enable = 1 as after a core reset, with the CSRs unchanged.

BIST_FAIL_LO and BIST_FAIL_HI name the failing macros. They keep the result
after ``bist_enable`` falls, until the next BIST run starts or a core reset
clears them. A core reset during BIST also stops the slices' controllers,
so ``rst_n`` must stay high until the result has been read.

Instance names below are those of the final netlists, where each RTL path
is one flat name. The four bits of a row belong to ``u_slice0`` to
``u_slice3`` in that order, so BIST_FAIL_LO[8k + m] is macro m of
``u_slice<k>``, with m = 4 x bank + way.

=================  =======================  =========  =====================
BIST_FAIL_LO bits  Instance in the slice    Bank, way  Place in the slice
=================  =======================  =========  =====================
0, 8, 16, 24       ``u_sram_b0_w0.u_ram``   0, 0       west column, first
                                                       from the pin edge
1, 9, 17, 25       ``u_sram_b0_w1.u_ram``   0, 1       west, second
2, 10, 18, 26      ``u_sram_b0_w2.u_ram``   0, 2       east, first
3, 11, 19, 27      ``u_sram_b0_w3.u_ram``   0, 3       east, second
4, 12, 20, 28      ``u_sram_b1_w0.u_ram``   1, 0       west, third
5, 13, 21, 29      ``u_sram_b1_w1.u_ram``   1, 1       west, fourth
6, 14, 22, 30      ``u_sram_b1_w2.u_ram``   1, 2       east, third
7, 15, 23, 31      ``u_sram_b1_w3.u_ram``   1, 3       east, fourth
=================  =======================  =========  =====================

These macros are ``fakeram_256x64``. West and east are those of the
partition master, whose pin edge is its south edge. In ``u_slice1`` (MY)
and ``u_slice3`` (R180) the two columns change sides on the die.

================  ===================================================  ========================
BIST_FAIL_HI bit  Instance in the top                                  Content and place
================  ===================================================  ========================
0                 ``u_segment.u_summary_stage.g_ram[0].u_sram.u_ram``  staging, even entries,
                                                                       north macro of the pair
1                 ``u_segment.u_summary_stage.g_ram[1].u_sram.u_ram``  staging, odd entries,
                                                                       south macro of the pair
2                 ``u_segment.u_live_table.g_ram[0].u_sram.u_ram``     live table, even
                                                                       segments, west macro
3                 ``u_segment.u_live_table.g_ram[1].u_sram.u_ram``     live table, odd
                                                                       segments, east macro
================  ===================================================  ========================

The staging macros are ``fakeram_256x64`` and the live-table macros
``fakeram7_2048x39``. The bench run ``bist_faults`` catches each of the 36
macros on a separate bit. On the final netlists a stuck read bit in bank 1,
way 2 of ``u_slice2`` shows as BIST_FAIL_LO[22] alone, and one in the
second live-table macro as BIST_FAIL_HI[3] alone (test plan, section "Test
on the final netlist").

Scan chains
-----------

Every scan flop is an ASAP7 SDFH cell, which has only an inverted output
(QN). Each flop passes on the complement of the bit it took, so a chain
inverts when its flops and the inverters on its path add up to an odd
number of inversions. The test program must load and compare each chain
with the polarity given below.

The shift simulation of the final netlists of both levels
(``make netlist-scan``) sends random bits through all 80 chains and checks
each ``scan_out`` against the length and polarity in the table.

.. Chain table begin: written by make scan-table, not by hand.

The top's 32 own chains hold 319 to 422 flops, and the 48 chains through
the slices 463 or 464. 59 of the 80 chains invert. Every chain shifts in
as many cycles as it has flops. The table is written by
``make scan-table`` from a trace of the final databases of both levels,
through buffers, inverters and the slices' own chains, from each
``scan_in`` port to its ``scan_out`` port.

=====  ========  =====  ============  ========================
Chain  Through   Flops  Shift cycles  From scan_in to scan_out
=====  ========  =====  ============  ========================
0      top       421    421           inverting
1      top       422    422           non-inverting
2      top       421    421           inverting
3      top       422    422           non-inverting
4      top       421    421           inverting
5      top       422    422           non-inverting
6      top       421    421           inverting
7      top       422    422           non-inverting
8      top       421    421           inverting
9      top       422    422           non-inverting
10     top       422    422           non-inverting
11     top       421    421           inverting
12     top       422    422           non-inverting
13     top       421    421           inverting
14     top       422    422           non-inverting
15     top       421    421           inverting
16     top       422    422           non-inverting
17     top       421    421           inverting
18     top       422    422           non-inverting
19     top       421    421           inverting
20     top       422    422           non-inverting
21     top       422    422           non-inverting
22     top       421    421           inverting
23     top       422    422           non-inverting
24     top       421    421           inverting
25     top       422    422           non-inverting
26     top       421    421           inverting
27     top       422    422           non-inverting
28     top       421    421           inverting
29     top       422    422           non-inverting
30     top       422    422           non-inverting
31     top       319    319           inverting
32     u_slice0  463    463           inverting
33     u_slice0  463    463           inverting
34     u_slice0  463    463           inverting
35     u_slice0  463    463           inverting
36     u_slice0  463    463           inverting
37     u_slice0  463    463           inverting
38     u_slice0  463    463           inverting
39     u_slice0  463    463           inverting
40     u_slice0  463    463           inverting
41     u_slice0  463    463           inverting
42     u_slice0  463    463           inverting
43     u_slice0  464    464           non-inverting
44     u_slice1  463    463           inverting
45     u_slice1  463    463           inverting
46     u_slice1  463    463           inverting
47     u_slice1  463    463           inverting
48     u_slice1  463    463           inverting
49     u_slice1  463    463           inverting
50     u_slice1  463    463           inverting
51     u_slice1  463    463           inverting
52     u_slice1  463    463           inverting
53     u_slice1  463    463           inverting
54     u_slice1  463    463           inverting
55     u_slice1  464    464           non-inverting
56     u_slice2  463    463           inverting
57     u_slice2  463    463           inverting
58     u_slice2  463    463           inverting
59     u_slice2  463    463           inverting
60     u_slice2  463    463           inverting
61     u_slice2  463    463           inverting
62     u_slice2  463    463           inverting
63     u_slice2  463    463           inverting
64     u_slice2  463    463           inverting
65     u_slice2  463    463           inverting
66     u_slice2  463    463           inverting
67     u_slice2  464    464           non-inverting
68     u_slice3  463    463           inverting
69     u_slice3  463    463           inverting
70     u_slice3  463    463           inverting
71     u_slice3  463    463           inverting
72     u_slice3  463    463           inverting
73     u_slice3  463    463           inverting
74     u_slice3  463    463           inverting
75     u_slice3  463    463           inverting
76     u_slice3  463    463           inverting
77     u_slice3  463    463           inverting
78     u_slice3  463    463           inverting
79     u_slice3  464    464           non-inverting
=====  ========  =====  ============  ========================

.. Chain table end.

Power
-----

The block has one supply pair, VDD (0.7 V nominal, 0.63 V at the slow
corner) and VSS, with no power gating and no retention. Both levels share
the two rails, so each rail carries the current of the whole block.

=================================  ====================  ========================================
Consumer                           Power                 Source
=================================  ====================  ========================================
one slice, macros included         36.1 mW               sign-off power of make-signoff-8, on the
                                                         workload's activity
block total                        182.8 mW              sign-off power of make-signoff-8, each
                                                         slice counted with its own run's power
of which macros                    154.4 mW              the four slices' and the top's SRAMs
of which top logic and clock tree  15.1 mW               the top's own clock, register and logic
                                                         power
256x64 macro                       3.5 mW each           sign-off configuration (estimate)
2048x39 macro                      6 mW each             sign-off configuration (estimate)
current on each rail               261 mA                182.8 mW at 0.7 V, about 5.9 mA a bump
                                                         on either rail (44 each)
=================================  ====================  ========================================

Release 1.4 drew 287.2 mW, 58.4 mW of it in each slice. From release 1.5
the SRAMs and the register banks that load on an enable are clocked
through clock gates (54 in each slice, 174 at the top), so the figure
follows the activity. At the workload's rates the block draws 36% less.
Other activity was not measured.
The gates are kit ICG cells whose test enable is ``scan_enable``, so
every gated flop shifts while ``scan_enable`` is high, and BIST opens an
SRAM's gate through the macro's chip enable. The chip needs no control of
its own for them, and no port of the engine opens a gate.

Static IR drop
~~~~~~~~~~~~~~

The limit is 3% of the supply on each rail, from the bumps to any cell. The
two levels' drops add, because a partition cell is fed through the top's
grid to the partition's M6 pins and then through the partition's grid.
The limit is therefore shared out, and each level is checked alone: the
partition with an ideal supply at its M6 pins, and the top with each
partition drawn as its current at those pins. The top takes the larger share
because it carries the current of the whole block over up to 35 um from the
nearest bump.

=========  ===============================  =====  ========  ======  ======  =========================
Level      Path                             Share  At 0.7 V  VDD     VSS     Run
=========  ===============================  =====  ========  ======  ======  =========================
partition  M6 pins to its cells             0.5%   3.5 mV    0.15%   0.14%   make-signoff-8
top        bumps to the partitions' pins    2.5%   17.5 mV   0.72%   0.62%   make-signoff-8
           and to the top's cells
sum                                         3%     21 mV     0.87%   0.75%   sum of the two rows
=========  ===============================  =====  ========  ======  ======  =========================

At release 1.3 the worst points of the top were the slices, whose current
sign-off draws at the middle of each of their supply straps (8.1 mV at the south-west
slice on VDD, 7.0 mV at the north-east one on VSS). Release 1.2 read 2.27%
and 2.49% there. The top's grid now has a VSS and VDD pair of M7 straps over
each slice's middle and denser M8 and M9 straps ("Hadleigh-LSC design
plan", Power).

The drop of the package and of the chip's grid above the bumps is not in the
block's 3%. The chip must deliver the supply at the bumps.

Bumps and grid
~~~~~~~~~~~~~~

The supply bumps stand on a 50 um grid for each rail, in common rows. The
VSS grid is offset from the VDD grid by half a pitch along x only, so each
row alternates VDD and VSS bumps 25 um apart and both rails have 44 bumps.
The pattern is centred on the die, and each 16 um pad lies wholly inside
it. Positions are bump centres in um on the die of 215.352 x 531.900 um.

=======================  =====================================  =====================================
Item                     VDD                                    VSS
=======================  =====================================  =====================================
bumps                    44, 4 columns of 11                    44, 4 columns of 11
columns, x               20.18, 70.18, 120.18, 170.18           45.18, 95.18, 145.18, 195.18
rows, y                  15.95 to 515.95, 50 apart              the same
landing                  the M9 straps of the net under each    the same
                         pad (two or three)
sign-off source points   1,188, every 2 um along each strap     1,287
                         under a pad
=======================  =====================================  =====================================

Sign-off fed the top's grid at these points, so the chip's bumps, or the
chip's grid, must feed the M9 straps at the same places to keep the drop
above. The top's abstract carries the M9 straps as its supply pins (see
"Hand-off views").

=========  ==================================================================
Level      Supply grid
=========  ==================================================================
top        M9 and M8 straps 1.6 um wide, each rail every 5.2 um, under the
           bumps, and M7 straps 0.544 um wide every 10.255 um across the
           whole die, a VSS and VDD pair over the middle of each partition,
           which take the partitions' M6 pins through vias. The spine has
           rails on M1 and M2 and straps on M5 and M6 every 5.4 um.
partition  rails on M1 and M2, M5 straps every 2.7 um and M6 straps every
           5.4 um, with the M6 straps as its supply pins
=========  ==================================================================

Spare cells
-----------

Both levels carry spare cells for fixes by metal alone. They are placed in
groups of fifteen LVT cells: two INVx2, two NAND2x1, two NOR2x1, one each of
AOI22x1, OAI22x1, AO22x1 and XOR2x1, two BUFx4, two SDFHx1 scan flops and
one TIELOx1. The groups stand on a lattice over every row, so that each
placed cell has a group's centre within 12 um of wire ("Hadleigh-LSC design
plan", Spare cells).

=========  ======  ======  ===================================================
Level      Groups  Cells   Places
=========  ======  ======  ===================================================
partition  74      1,110   over the rows between the SRAM columns, in every
                           one of the four instances (296 groups in all)
top        219     3,285   over the spine's rows; none in the channels, which
                           hold no rows, and none on the spine's first 4 um
                           above the south pins
=========  ======  ======  ===================================================

``LEVEL.spares.txt`` in the hand-off views lists every spare with its group,
master, place and orientation, and whether a fix has used it. The chip
should treat the spares as follows:

* Keep them. They drive nothing and every input is tied low by the group's
  tie cell, so a chip-level optimisation or a netlist cleanup may see them
  as dead logic. They are marked dont_touch in both levels' databases.
* Their clock pins load the core clock tree at both levels (148 flops in
  each partition, 436 at the top), and the port budgets and insertion
  figures above include them. They hold no state and are on no scan chain,
  so scan and BIST patterns ignore them.
* A metal fix inside the partition changes the partition's master and so
  all four instances alike. A fix that differs between instances must use
  the top's spares.
* A fix may change V1 and the metals above it. The layers below V1 (the
  devices, the local interconnects, V0 and M1) must stay as released, and
  the ECO stage proves that by an XOR of the GDS ("Hadleigh-LSC design
  plan", Metal-only ECO).

Hand-off views
--------------

``make views`` writes the views of both levels from their routed databases
into ``build/LEVEL/views``. The partition's views serve the top and a flat
timing or an ECO of the partition, and the top's views stand for the whole
block in the chip. Each text file begins with a comment that names the make
target that wrote it, and none is kept in the repository. Every stage reruns
when the content of its inputs changes.

=====================  ===============================  ============================
View                   Partition                        Top
=====================  ===============================  ============================
make target            ``views-slice``                  ``views-top``
folder under build/    ``lsc_index_slice/views``        ``hadleigh_lsc/views``
layout run             ``make-signoff-8``               ``make-signoff-8``
GDS, merged            ``lsc_index_slice.gds``          ``hadleigh_lsc.gds``
LEF abstract           ``lsc_index_slice.lef``          ``hadleigh_lsc.lef``
Liberty, one a corner  ``lsc_index_slice_CORNER.lib``   ``hadleigh_lsc_CORNER.lib``
netlist                ``lsc_index_slice.v``            ``hadleigh_lsc.v``
netlist with supplies  ``lsc_index_slice.pg.v``         ``hadleigh_lsc.pg.v``
SPEF                   ``lsc_index_slice.spef``         ``hadleigh_lsc.spef``
SDC, one a mode        ``lsc_index_slice.MODE.sdc``     ``hadleigh_lsc.MODE.sdc``
port budgets by mode   ``lsc_index_slice.budgets.txt``  ``hadleigh_lsc.budgets.txt``
model check            ``lsc_index_slice.models.txt``   ``hadleigh_lsc.models.txt``
GDS cell check         ``lsc_index_slice.cells.txt``    ``hadleigh_lsc.cells.txt``
spare cells            ``lsc_index_slice.spares.txt``   ``hadleigh_lsc.spares.txt``
=====================  ===============================  ============================

CORNER is ``slow``, ``typical`` or ``fast`` (the kit's SS, TT and FF), and
MODE is ``func``, ``shift`` or ``bist``. Each view of a column is written
by that column's target and carries the figures of its layout run.
``make views`` builds both, the top after the partition, whose models it
reads.

Layout
~~~~~~

The GDS is the flow's merged stream, the same file that sign-off reads. It
holds the kit's cells and, at the top, the partition's own GDS. The SRAM
cells are referenced but not defined in the stream, because the kit ships
no layout for its fakeram macros (the top's stream defines 289 cells).

The top's GDS defines each cell once. The flow streams the top with
``lsc_index_slice`` left empty, and the final stage merges in the
partition's GDS, mapping each of its copies of a kit cell onto the kit's
definition after checking that both hold the same shapes. The cell check
fails on a name defined twice in the stream or a shape repeated within a
cell beyond the kit's own cell.

The abstract closes every layer that the level uses over its whole outline
and carries these pins:

=========  ==========================================  ========================
Level      Signal pins                                 Supply pins, each rail
=========  ==========================================  ========================
partition  218 on M5                                   32 straps on M6
top        820 on M4 (west and east), 281 on M7        27 straps on M9
           (south)
=========  ==========================================  ========================

The supply pins lie where the level above connects. The partition's grid
makes its M6 straps into pins. The top's grid makes no pins of its own, so
its abstract would carry only the straps' ends at the die edge on M1, M2, M6
and M8. The views script writes the M9 straps under the bumps as the top's
supply pins instead.

Netlists and parasitics
~~~~~~~~~~~~~~~~~~~~~~~

``LEVEL.v`` has no supply ports and leaves out the taps, fill and decaps,
which have no signal pins. ``LEVEL.pg.v`` connects the supplies of every
cell. Scan flops are swapped in after the floorplan and stitched into
chains after placement, so the final netlist is also the scan netlist. The
scan and BIST simulations of the final layout read the flow's ``6_final.v``
of each level, which ``LEVEL.v`` repeats below its first line.

``LEVEL.spef`` is the flow's extraction of the routed database. The kit has
one set of extraction rules, so one file serves the slow, typical and fast
corners. Sign-off extracts the same rules once for each corner with another
extractor. Against its parasitics the partition's port arcs at SS move by
up to 7 ps.

Constraints
~~~~~~~~~~~

``LEVEL.MODE.sdc`` is the project's SDC for that mode as a timing session
reads it on the routed database, with all three corners loaded and the
clock tree built, and as the timer then writes it back. Port delays still
count from the mean clock arrival, each through ``-reference_pin`` at the
register nearest the mean at every corner. The file therefore holds only
numbers and object names and sources nothing. Driving cells name no
library, so that the reader's own corner supplies the cell. The target
refuses a written SDC that still reads a file, a variable or a computed
value (``make views-bad-slice``). Read in place of the project's SDC, each
file gave the same worst setup and hold slack at every corner, in every
mode and at both levels.

``LEVEL.budgets.txt`` lists the port delays of each mode as that SDC holds
them. The partition's budgets agree in every mode with the note "Slice port
budgets" and with its sign-off limits: 444 ps in and out of the partition in
func and bist, 4,000 ps in shift, and 0 ps minimum.

Timing models
~~~~~~~~~~~~~

Each corner's model is written in a session of its own, with only that
corner's Liberty loaded (the top with the partition's model of the same
corner), from the level's database and SPEF. Its SDC holds the port budgets'
clocks at their functional periods (``clk`` in the partition, ``clk`` and
``lite_clk`` at the top) and the 6 fF output load, with no driving cell.

The model writer takes each register's setup time at the slew that the
register's other paths give its D pin. Where an input's own path reaches the
register with a slower slew, that input's setup arc comes out short of the
level's own timing. After writing a model we therefore time the level and
the model once more, as in the check below, and raise every input's setup
arcs, all table points alike, by what the level's own timing reads worse,
wherever that is more than the tables' rounding of 0.01 ps. The folder
``raw`` beside the views keeps the model as written and, in
``margin_CORNER.txt``, each arc raised and by how much.

We check every model against its level's own timing. At each corner one
session times the level on its database with its SPEF and another times the
model alone, both with the same SDC and a zero delay on every port against
every clock. The worst late and early slack of each port then give its
arcs: setup and hold from an input into registers, and the latest and
earliest clock to output from registers to an output. The model comes from
the same timer and parasitics, so what remains is the tables' interpolation,
and their extrapolation below the first load point (12.8 fF in the
partition's tables, 19.3 fF in the top's). We allow 2 ps on any arc, a
quarter of the 8 ps hold uncertainty. The check fails above that, and on an
arc that only one side has. A model written on parasitics estimated from
the routes was 12 to 14 ps off and was refused (``make views-bad-slice``).

The worst difference of each class, in ps, in run ``make-signoff-8``:

=========  ======  =====  =====  =====================  ======================
Level      Corner  Setup  Hold   Clock to output, late  Clock to output, early
=========  ======  =====  =====  =====================  ======================
partition  SS      0.01   0.00   0.58                   0.51
partition  TT      0.00   0.00   0.43                   0.32
partition  FF      0.01   0.00   0.34                   0.23
top        SS      0.74   0.00   0.80                   0.86
top        TT      0.54   0.19   0.84                   0.51
top        FF      0.45   0.13   0.48                   0.40
=========  ======  =====  =====  =====================  ======================

The top's largest setup difference is at ``m_axi_rresp[1]`` at every
corner. Neither level has a combinational arc from an input to an output. The
models' clock tree figures and pulse width limits are not compared.

Estimates and unmeasured items
------------------------------

The figures and checks below rest on estimates or were not measured. The
chip should keep a margin for them where they matter to it.

=============================  ================================================================
Item                           Basis
=============================  ================================================================
SRAM timing                    The kit's SRAM views are typical only and are used with a
                               10% derate. Every path through an SRAM is an estimate, the
                               S2 read cycle and the BIST compare included.
SRAM layout                    The kit ships no layout for its fakeram macros, so their
                               cells are referenced without a definition in both GDS views.
SRAM power                     3.5 mW a 256x64 macro and 6 mW a 2048x39 macro, as given to
                               the sign-off configuration.
DRC                            The deck ran on sampled windows, 40 of the partition's 198 in
                               slice-final-2. The top's window count was not recorded. DRC
                               outside the windows is not checked.
LVS                            ASAP7 has no LVS deck, so LVS traced metal and vias to the
                               cells' pins and took the SRAMs as their LEF pins.
current density                Not judged at either level.
extraction                     One set of rules serves all three corners (see "Netlists and
                               parasitics").
slices' clock pins             The arrival at each slice's clock pin (185 to 192 ps late at
                               SS) is the flow's estimate on the routed top. The flat
                               arrivals under "Clocks" include it only within each sink's
                               arrival.
test port budgets              The sum of the top's share, its route and 100 ps of skew
                               between the levels is our arithmetic. No check adds the two
                               levels' budgets.
timed BIST                     Only the late SS delays were simulated on the final netlists.
                               Hold at the fast corner rests on timing analysis.
scan coverage                  No test patterns were generated, and only the shift was
                               simulated, so fault coverage is not measured.
cleaning capacity              The design plan's rates assume that the copy engine moves a
                               batch within two AXI4 round trips. A slower copy engine
                               lowers them (design plan, section "Cleaning capacity").
=============================  ================================================================
