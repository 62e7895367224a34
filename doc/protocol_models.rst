Hadleigh-LSC protocol models
============================

We check two parts of the design with explicit-state Murphi models before
the RTL of the cleaner and the slice is written. The message model
(``model/lsc_protocol.m``) covers the traffic between the host, the append
engine, the slice, the cleaner, the copy engine and the completion word. The
pipeline model (``model/lsc_slice_pipeline.m``) follows the slice from S0 to
S4 one clock edge at a time. Both are checked with rumur, and ``make model``
generates, compiles (``cc -O2 -mcx16``) and runs every configuration below
with a limit of 300 s each. Each checker runs MODEL_THREADS threads, or one
for every hardware thread when it is empty. Output is in ``build/model/``.
The target is not part of CI.

Each model carries a set of rule switches. The default of every switch is
the rule adopted in the specification. A run with a switch turned to the
rule it replaced must end in a named counterexample, and ``make model``
fails if it does not, so the models keep showing why each rule is there.

Message model
-------------

The model holds one bucket, the host's commit port, the host's own view of
its blocks, a lookup answer in use, the segments with their slots, summary
entries and live counts, the cleaner with one victim slot, the cleaner
request stream, the copy engine queue and the completion word. Every step
below is a rule of its own, so the checker tries every interleaving:

- host WRITE through the append engine (allocation in the host open segment,
  closing, opening under the reserve rule, NO_SPACE), then the slice (hit,
  lowest invalid way, destaged way, FULL), then the host's data write
- INVALIDATE, the host's flash write and DESTAGE (conditional on the
  location), SEAL of an open or closed host segment
- lookups, and the host reading the answered location later
- summary written, SEALED, a segment with no successful WRITE sealed without
  SEAL, a SEALED segment at count 0 freed
- the cleaner taking a victim (at most min(free, RESERVE) victims), CHECK,
  copy descriptors into the cleaner open segment with its own closing
  register, zero write of the completion word, fence with a number that is
  not held, polling, fence timeout, reading back held numbers, RELOCATE
  (conditional on the old location), the victim at count 0, grace and FREE
- the copy engine landing copies in order, and writing the number of an
  abandoned fence at any later step
- core reset at any point, with the copy engine reset and drained with it

A victim becomes FREE once it is done and at least GRACE cycles after its
count reached 0. No lookup can answer a location in a segment at count 0, so
the grace period is a step that can only be taken when no lookup answer
still in use points into the segment. A message that the receiving state
does not expect (a CHECK or RELOCATE answer outside its phase, a SEAL of a
segment that is not waiting for one) is an error.

The checked properties are:

- ownership: no two mappings share a location, no mapping points into a
  FREE segment, every mapping is listed in its segment's summary, and the
  live count of every segment in use equals its mappings
- data: every mapping whose data write is done points at the block's latest
  version, a lookup answer in use still reads its block, no copy or data
  write lands on a location that a lookup answer still uses, a RELOCATE
  commits only onto a landed copy of the latest version, and a destaged
  mapping has its latest version in flash, so an eviction loses nothing
- order: the port and the slice queue are in order in the model, so commits
  to one block take effect in port order by construction, and a commit that
  overtook another would show up as stale data
- fence numbers: with the adopted rule no two fences in the copy engine
  carry the same number
- deadlock: from every state the host can reach a state with its port empty
  and no WRITE waiting for a retry, and the cleaner can get back to idle
  (rumur liveness properties)

A liveness property asks only that such a state stays reachable, so the
deadlock check takes the copy engine as writing every fence in the end. A
copy engine that holds fences for ever is outside the check. Once every
number is held the cleaner then waits in its poll, no victim is cleaned,
and WRITEs are answered NO_SPACE when the pool runs down, until a core reset
drains the copy engine and clears the held numbers. In the design the
cleaner stops in this way only when all 63 numbers are held.

Fence numbers
~~~~~~~~~~~~~

The cleaner numbers its fences from 1 to SEQ_MAX and then from 1 again. The
number of a fence that times out is held, and later fences skip it, until a
poll reads it back from the completion word. A number read back between a
batch's zero write and its fence stays held, because the word may still hold
it after the zero write. While every number is held the cleaner sends no
fence. It polls until it reads a held number, releases that number, and
writes zero again before its fence. With HOLD_FENCE_NUMBERS off the model has
the rule this replaced, in which numbers wrap and none is held.

The numbers are a scalarset in the model, so the checker treats them as
interchangeable. A fence may take any number that is not held, and the
number of the fence before it only when every other number is held. With
SEQ_MAX 2 this is the design's order, and with more numbers it includes it.
The zero write and the fence are one step, and a poll is one step that reads
the word.

The copy engine lands copies in queue order. A fence leaves the queue once
the copies ahead of it have landed. If the cleaner still polls for it, its
number is written then. Otherwise it is set aside, and its number is written
at any later step, after later zero writes and fences if need be.

A fence that times out after it has landed, and whose number is not read
back before the next zero write, is never read back. Its number stays held
until a core reset. The model has this case, since a timeout may come at any
step of the poll, and the cleaner still gets back to idle with both numbers
held, because the last fence to time out always lands after the last zero
write.

Sizes and runs
~~~~~~~~~~~~~~

The full model at two blocks and four segments did not finish in 300 s
(more than 54 million states) and neither did three segments with every part
in (more than 41 million). It is therefore run in three configurations of
the same file, each with some parts switched off.

=================  ======  ====  ========  =====  ===================================
Run                Blocks  Ways  Segments  Port   Parts left out
=================  ======  ====  ========  =====  ===================================
protocol_host      2       2     3         2      cleaner
protocol_cleaner   2       2     3         1      DESTAGE, foreign block
protocol_deadlock  1       1     3         2      core reset (a reset always frees all)
=================  ======  ====  ========  =====  ===================================

All three use two slots a segment (one block a slot), RESERVE of 1, a victim
threshold of one live slot (half a segment), a cleaner stream and a copy
queue of two entries each, and fence sequences 1 and 2. The design's RESERVE
is at least 2, but here a victim holds at most one live block and so needs
at most one new cleaner segment, and one reserved segment is enough. Every
run starts from each power-up value of the completion word. The host and
deadlock runs also start with one way of the bucket either free or held by a
block of another address that is never destaged, so FULL answers occur. The
deadlock run has one block and one way, so with the foreign block present
every WRITE is answered FULL.

The cleaner run leaves the foreign block out (FOREIGN_BLOCK off). With held
numbers and late fences it grew from 8.4 to 9.8 million states and took 250
to 280 s on four threads, too close to the limit. Without the foreign block
it has 6.6 million. FULL answers and host segments closed with no successful
WRITE, which the foreign block brings, are checked in the other two runs.

What the message model leaves out:

- more than one victim at a time, and batches of more than one copy. A
  batch that needs a third cleaner segment (second review, case 3) cannot
  arise at this size, so the rule that ends a batch with a fence before such
  a copy is written into the model but not exercised.
- lengths (every block takes one slot), SEGMENT_LIMIT, the live threshold
  beyond one slot, the candidate queue order and every timing (the grace
  period and the fence timeout are steps that may happen at any time)
- the closing count and the summary write, which are one step, and the
  host's knowledge that a segment has closed, which it has at once (in the
  design it learns it from the next WRITE answer)
- the clean flag of WRITE, parity errors, AXI4 errors, and the CSR enable
  and lite reset (second review, case 6), which the testbench covers
- more than one slice, so the crossbar is taken as keeping the order of one
  stream to one slice
- the copy engine completing copies out of order, and deep copy queues. The
  queue is in order and two deep, so an abandoned copy always lands before
  a later fence leaves the queue. The rule for cleaner segments after a
  fence timeout (below) is therefore in the model but could not be shown to
  matter. Fences can land late without bound.
- more than two fence numbers, and poll answers that arrive after the
  cleaner has left its poll. A poll is one step, so the clause that keeps a
  number read back between a zero write and its fence held is not
  exercised. In the design a late answer can also release a held number
  after a timeout, and here only a poll in progress can.

Slice pipeline model
--------------------

The model has the SRAM bank of bucket 0 with two ways (valid, destaged,
parity, tag, location), the pseudo-LRU bit of the bucket, the victim table
(one slot), S0 to S4, the raw words read for the requests in S2 and S3, and
the write and victim-table update carried in S4. A second bucket shares the
bank, and its requests are WRITEs whose only effect here is the bank port.
One rule is one clock edge, with or without a new request at S0. The only
stalls are those the plan states: S0 holds a request whose bucket matches an
update in S1 to S3 (the update's write is issued while it is in S4), and an
S1 read waits a cycle while S4 writes the same bank.

The requests are LOOKUP, WRITE, INVALIDATE, DESTAGE, RELOCATE and
SET_VICTIM, with three tags and two segments. In S3 every request that reads
the SRAM asserts that the words it works on equal the table with the write
in S4 applied, which is what it would see if every earlier request had
completed. That one check covers order (each request sees every earlier
request to its bucket), lost writes (a lost write shows as a stale word at
the next reader) and stale reads. A RELOCATE in S3 asserts that the victim
table already holds every earlier SET_VICTIM. Deadlock freedom is checked as
a bound: a request is never held in S0 for more than 4 cycles, and the model
fails at a bound of 3.

=====================  ======================================  =======================
Run                    Requests                                Parity
=====================  ======================================  =======================
pipeline               all                                     none
pipeline_parity        LOOKUP, WRITE, INVALIDATE, DESTAGE      one WRITE with bad parity
pipeline_short_hazard  as pipeline_parity                      none, S0 compares S1 and S2 only
=====================  ======================================  =======================

What the pipeline model leaves out: the request and response queues beyond
the S0 register and their credits (they keep order and only add waiting),
more than three requests in S0 to S4 at once (enough for every distance
between two requests to one bucket with a third on the bank port), four ways
and the three-bit tree (two ways and one bit), CHECK (a read through the
victim table, like the RELOCATE condition), the entries of the second bucket,
the other bank, BIST and initialisation.

Results
-------

Figures are from ``make model MODEL_THREADS=4`` on the shared 15-core
machine, with the checkers run one at a time and other jobs running, so the
times are upper figures. The checkers took 11.7 minutes in all. With four
threads the protocol runs take about four times as long as with fifteen.
A checker with more than one thread finds a counterexample by a different
path from run to run, so its trace and state count change. The steps of a
trace are rules of the model, and in the pipeline model each step is a
clock cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 28 14 10 26

   * - Run
     - Switch
     - States
     - Time (s)
     - Outcome
   * - protocol_host
     - adopted rules
     - 5,618,238
     - 181
     - pass
   * - protocol_cleaner
     - adopted rules
     - 6,564,728
     - 202
     - pass
   * - protocol_deadlock
     - adopted rules
     - 2,016,027
     - 119
     - pass
   * - late_destage
     - HOST_DROPS_DESTAGE off
     - 230,316
     - 4
     - destaged block not in flash, 19 steps
   * - destage_in_flight
     - DESTAGE_AFTER_ANSWERS off
     - 316,255
     - 7
     - destaged block not in flash, 19 steps
   * - seal_in_flight
     - SEAL_AFTER_ANSWERS off
     - 628,058
     - 13
     - mapping without its latest data, 26 steps
   * - copy_after_reset
     - COPY_ENGINE_RESET off
     - 28,567
     - 1
     - mapping without its latest data, 23 steps
   * - stale_completion
     - CLEAR_COMPLETION off
     - 19,520
     - 0
     - RELOCATE before its copy landed, 22 steps
   * - write_waits
     - NO_SPACE_ANSWER off
     - 74,372
     - 1
     - deadlock, 22 steps
   * - full_needs_seal
     - SEAL_ONLY_WRITTEN off
     - 2,016,021
     - 116
     - liveness fails (WRITEs answered NO_SPACE for ever)
   * - early_free
     - FREE_AFTER_BATCH off
     - 602,185
     - 12
     - RELOCATE onto a copy of unwritten data, 26 steps
   * - reused_fence_number
     - HOLD_FENCE_NUMBERS off
     - 1,986,589
     - 48
     - RELOCATE before its copy landed, 38 steps
   * - pipeline
     - plan's stalls
     - 3,641,899
     - 92
     - pass
   * - pipeline_parity
     - plan's stalls
     - 1,067,021
     - 29
     - pass
   * - pipeline_short_hazard
     - HAZARD_LAST_STAGE 2
     - 469,337
     - 11
     - pass
   * - hazard_s1_only
     - HAZARD_LAST_STAGE 1
     - 1,126
     - 0
     - stale entry in S3, 9 cycles
   * - parity_strict
     - STRICT_ORDER on
     - 11,276
     - 0
     - stale entry in S3, 11 cycles
   * - victim_table_s4
     - VICTIM_WRITE_STAGE 4
     - 15,408
     - 0
     - RELOCATE reads an old victim, 7 cycles
   * - wait_bound_3
     - WAIT_LIMIT 3
     - 2,582
     - 0
     - request held in S0 a fourth cycle, 9 cycles

The deadlock run fails both of its liveness properties when the cleaner
cannot read back a held number while every number is held, so the check
does see a cleaner that waits for ever.


Counterexamples
---------------

Each run below was made with the rule that the specification replaced, or
with the rule the model's writer had to choose, turned the other way.

late_destage (second review, case 4)
  The host writes A's data, writes it to flash and holds its DESTAGE, then
  INVALIDATEs and rewrites A. The first segment reaches 0, is freed and is
  reused, and the new WRITE of A lands on the same segment and offset. The
  held DESTAGE then matches and marks the new, unflushed copy destaged, so
  a later eviction would lose it. The host rule (drop a pending DESTAGE on a
  later WRITE or INVALIDATE of the block) removes it.

destage_in_flight (new)
  The host rule is kept, but the host takes the location for its DESTAGE
  from a lookup while its own INVALIDATE and a new WRITE of A are still in
  the port. The lookup sees the old entry, the DESTAGE is sent after the
  WRITE, the segment is freed and reused, and the DESTAGE matches the new
  copy. The rule must also say that the location of a DESTAGE comes from a
  lookup or WRITE answer accepted after every earlier WRITE and INVALIDATE
  of the block was answered.

seal_in_flight (new)
  The host seals its open segment while a WRITE of another block, sent
  before the SEAL, is still in the port. That WRITE is allocated in the
  segment after the host decided to seal, so the segment turns SEALED while
  the host's data write is outstanding. An INVALIDATE empties it, it is
  freed and reused, and the late data write overwrites a block of the new
  owner. The host may seal its open segment only when none of its WRITEs is
  unanswered.

copy_after_reset (second review, case 5)
  A copy descriptor is taken, a core reset empties the index and the pool,
  a new WRITE gets the copy's destination, and the old copy then lands on
  the new data. The copy engine must be reset with ``rst_n`` and drained
  before the reset ends.

stale_completion (DR2)
  The completion word holds 1 at power-up, the first fence carries 1, and
  the cleaner reads the word before the copy has landed and relocates onto
  an empty slot. The zero write before each fence removes it.

write_waits (second review, case 2)
  A WRITE that finds no free segment waits at the head of the port. The
  INVALIDATE behind it, and the SEAL that the host cannot send into a full
  port, are what would free a segment, so nothing moves again. The NO_SPACE
  answer removes it.

full_needs_seal (second review, case 1)
  With the bucket full of a foreign block, every WRITE is answered FULL and
  every host segment closes with no successful WRITE. Without the flag that
  seals such a segment at once, each waits for a SEAL that the host never
  sends, the pool empties and every later WRITE is answered NO_SPACE.

early_free (model's choice)
  If a victim were freed as soon as its count reached 0, while its batch is
  still in the cleaner, the host could reuse it at once. The cleaner's CHECK
  then finds the host's new block live at the old offset before its data is
  written, copies the empty slot and relocates the block onto it. A victim
  becomes FREE only once it is done, and at least GRACE cycles after its
  count reached 0.

reused_fence_number (fence numbers that wrap)
  The first batch copies the victim's block into a new cleaner segment and
  its fence (1) times out. The copy engine lands the copy and sets the fence
  aside. The second batch copies the block again, and its fence (2) times
  out as well. The third batch copies the block into another new cleaner
  segment, writes zero and sends fence 1 again. The copy engine then writes
  the first fence's 1, the poll reads it, and the RELOCATE commits onto a
  slot that the third copy has not reached. Holding the number of a
  timed-out fence until a poll reads it back removes it.

hazard_s1_only and pipeline_short_hazard
  With S0 comparing against S1 only, a request follows an update two stages
  behind it and reads the bucket before the update writes. This shows that
  the S3 check finds stale reads. With S0 comparing against S1 and S2 the
  model passes, because an update in S3 writes in the next cycle, when the
  request is in S1 and waits for the bank port anyway. The compare against
  S3 and S4 is therefore redundant. It costs nothing to keep, and the RTL
  may keep it.

parity_strict (new)
  A WRITE stores an entry with bad parity (ERR_INJECT). A LOOKUP that hits
  it is answered PARITY and writes the way invalid in S4, but a LOOKUP is not
  an update, so a second request to the bucket right behind it is not held
  and reads the bad entry again. With only the plan's stalls, the
  invalidation of a bad entry is not seen in order. The model passes when
  the rule below allows exactly this (pipeline_parity).

victim_table_s4 (model's choice)
  If SET_VICTIM wrote the victim table in S4, a RELOCATE one cycle behind it
  would read the old victim in S3. The table is written in S3, where CHECK
  and RELOCATE read it.

Rules for the specification
---------------------------

These are the points the models had to decide. Each is written as it should
stand in the specification or the integration notes.

- The host takes the segment and offset of a DESTAGE only from a lookup or
  WRITE answer accepted after every earlier WRITE and INVALIDATE of that
  block has been answered, and drops the pending DESTAGE once it issues a
  later WRITE or INVALIDATE of the block.
- The host sends SEAL of its open host segment only while none of its WRITEs
  is unanswered, and SEAL of a closed segment only after the data writes of
  every WRITE answered in it have completed.
- Before the host releases ``rst_n`` it completes or abandons its data
  writes, stops using every lookup answer, and forgets every location,
  pending DESTAGE and SEAL from before the reset.
- A WRITE that finds no free space leaves the open host segment open. The
  segment closes on the next WRITE that finds space, or when the host seals
  it.
- A WRITE that must close a full open segment while the closing register
  still holds a segment with unanswered commits waits for them. It is not
  answered NO_SPACE, because those commits are ahead of it and always answer.
- A victim whose count reaches 0 stays CLEANING until it is done, and
  becomes FREE once it is done and at least GRACE cycles after its count
  reached 0.
- Fence numbers run from 1 to 63 and then from 1 again. The number of a
  fence that times out stays held, and later fences skip it, until a poll
  reads it back from the completion word. A number read back between a
  batch's zero write and its fence stays held. While every number is held
  the cleaner sends no fence. It polls until it reads a held number,
  releases that number, and writes zero again before its fence.
- After a fence timeout the cleaner segments holding the abandoned copies
  count as unfenced. They turn SEALED only after a later fence has
  completed, and the cleaner sends a fence with no batch when a closing
  cleaner segment waits for one and no batch follows.
- SET_VICTIM writes the victim table in S3.
- The request in S0 may leave in the cycle in which the matching update is
  in S4, since its write is issued in that cycle. A request waits in S0 at
  most 4 cycles when nothing else holds the pipeline.
- A LOOKUP or CHECK that finds a bad entry writes the way invalid without
  holding later requests. A request to the same bucket accepted within 3
  cycles behind it can still see the bad entry, and is then answered PARITY
  as well or treats the way as occupied (another way is chosen, or FULL).
- A WRITE, INVALIDATE, DESTAGE or RELOCATE that uses a way with bad parity
  is answered PARITY, changes nothing but writing that way invalid, and
  does not touch the pseudo-LRU bits.

Bench tests
-----------

Each counterexample is a case the testbench must run. The host agent obeys
the host rules above, and the bench checks at the ports that it does.

.. list-table::
   :header-rows: 1
   :widths: 18 47 35

   * - Test
     - Setup
     - Expected outcome
   * - destage_after_reuse
     - SEGMENT_LIMIT 8. WRITE A, data write, flash write of A and a DESTAGE
       held, then INVALIDATE A and WRITEs until A's old segment is freed
       and A is written again at the same segment and offset.
     - The agent never sends the held DESTAGE. A later DESTAGE of the new
       location answers OK, and no eviction of A happens before it.
   * - destage_with_commit_in_flight
     - LOOKUP A accepted while INVALIDATE A and WRITE A are in flight.
     - The agent sends no DESTAGE built from that answer. A DESTAGE sent
       with the old location before reuse answers STALE.
   * - seal_open_with_write_in_flight
     - WRITE B sent, then the host wants to seal its open segment before
       B's answer.
     - The agent holds the SEAL until B is answered and its data written.
       The segment is never chosen as a victim before that.
   * - copy_across_core_reset
     - Copy engine model holding accepted copies and a fence when ``rst_n``
       falls, then WRITEs right after initialisation.
     - No copy or completion write lands after ``rst_n`` rises. Data of
       every new WRITE reads back intact.
   * - stale_completion_word
     - Completion word preloaded with 1, copy engine slow to land the first
       batch.
     - The zero write precedes the fence, and no RELOCATE is sent before
       the fence's own write.
   * - no_space_then_invalidate
     - SEGMENT_LIMIT 8, RESERVE 2, pool at RESERVE, a WRITE followed by an
       INVALIDATE and a SEAL.
     - WRITE answered NO_SPACE at once. INVALIDATE and SEAL are answered,
       cleaning frees a segment, and the retried WRITE succeeds.
   * - full_only_segment
     - One bucket filled with non-destaged blocks, then WRITEs of new blocks
       to it until the host segment closes.
     - Every WRITE answered FULL. The segment turns SEALED with no SEAL, is
       freed at count 0, and FREE_COUNT returns to its value before.
   * - victim_emptied_in_batch
     - A victim with one live block, INVALIDATE of that block between its
       CHECK and its RELOCATE, then WRITEs while the pool is low.
     - The victim stays CLEANING until the RELOCATE has answered (failed),
       and becomes FREE once that has happened and at least GRACE cycles
       after the INVALIDATE took its count to 0. No WRITE is given a
       location in it before that.
   * - held fence (``fences`` run)
     - SEGMENT_LIMIT 128, FENCE_TIMEOUT 80, an in-order copy engine that
       holds the first fence with copies, so every later job waits behind
       it and batch after batch times out until every number is held.
     - No fence carries the number of an earlier fence that is not
       complete, no lookup HIT names a place whose copy is still queued,
       and cleaning goes on after the held fence is released.
   * - parity_then_same_bucket
     - ERR_INJECT[0] on a WRITE of A, then LOOKUP A and, one to three
       cycles behind it, a LOOKUP of A and a WRITE of another block of the
       bucket.
     - The first LOOKUP answers PARITY. The requests behind it answer
       PARITY, MISS, FULL or a new location as the rule above allows, and
       the bucket ends with the bad way invalid.
   * - set_victim_then_relocate
     - SET_VICTIM of a slot immediately followed by a RELOCATE of that slot
       into the same slice.
     - The RELOCATE compares against the new victim.
   * - back_to_back_updates
     - Updates to one bucket on consecutive cycles, mixed with requests to
       another bucket of the same bank.
     - Every answer equals the reference model's in port order. No request
       waits in S0 more than 4 cycles when the response side is free.
