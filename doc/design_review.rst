Hadleigh-LSC design review
==========================

The plan was reviewed before design work by readers who had only the
requirements and the plan, and who reported faults only with a failing case.
A second review, of the plan as changed, found the cases R2-1 to R2-6.
Every case below was accepted and the plan was changed. The fixes are part of the
"Hadleigh-LSC interface specification" and of the design plan.

.. list-table::
   :header-rows: 1
   :widths: 7 34 8 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - DESTAGE needs 66 bits in a 64-bit request. Comparing the segment only
       marks a newer copy at another offset of the segment destaged, and a
       later eviction loses it.
     - high
     - DESTAGE takes two beats with one tag, and compares segment and offset.
     - bench run (planned): rewrite in the same segment, then DESTAGE of the
       first location answers STALE
   * - DR2
     - A stale completion word equals the fence's sequence, so RELOCATEs go
       out before the copies land. A lost fence hangs the cleaner.
     - high
     - The word is cleared, with its write response awaited, before every
       fence. Sequences run 1 to 63. FENCE_TIMEOUT abandons the batch.
     - bench run (planned): preloaded word, late and lost fences
   * - DR3
     - The cleaner copies a block whose data the host has not yet written.
     - high
     - SEAL opcode. A host segment is cleaned only after SEAL and its
       summary write. Host contract in the integration notes.
     - bench run (planned): an unsealed segment is never a victim, protocol
       model
   * - DR4
     - The host takes the last free segment, the cleaner cannot finish, and
       nothing is ever freed.
     - high
     - The host opens a segment only while more than RESERVE (at least 2)
       are free.
     - bench run (planned): small SEGMENT_LIMIT, pool runs dry and recovers
   * - DR5
     - Counts written at close while commits into the segment are in flight,
       or counted on success with nowhere to land, leave victims that never
       reach 0 or free a live block.
     - high
     - Open and closing count registers per stream, grown on success only,
       written when every allocated commit has answered.
     - bench run (planned): FULL and failed RELOCATE at a segment boundary,
       live counts against the model
   * - DR6
     - One victim a pass cannot keep up with large WRITEs, so the pool drains
       and the commit rate falls to 0.07 to 0.25.
     - high
     - Four victims in flight, empty segments freed without a pass, a
       candidate queue fed by decrements, capacity stated in the plan.
     - bench run (planned): workload with the pool recycled, and a run at
       the capacity limit
   * - DR7
     - Configuration taken live starts the core with zero bases or moves
       them under open segments.
     - high
     - CTRL.enable. Load fields are copied only while disabled and idle.
     - bench run (planned): no handshake before enable, base write while
       enabled, access in the first cycle after enable
   * - DR8
     - ``bist_enable`` raised under traffic corrupts a write and the live
       table.
     - high
     - BIST holds the logic as in reset and the initialisation runs again
       afterwards.
     - bench run (planned): BIST entered mid-traffic, then traffic, on RTL
       and netlist
   * - DR9
     - Only the four words of the bank read were registered, so half the
       macros had no BIST compare point.
     - medium
     - S2 registers all eight words.
     - bench run (planned): a stuck bit planted in each macro in turn
   * - DR10
     - Top IR drop at one source a bump reads about 2.8% against a 2.0%
       share.
     - medium
     - Shares 0.5% partition and 2.5% top, bumps on a 50 um grid, sources
       along the M9 straps under each pad.
     - sign-off IR check at each level
   * - DR11
     - Chains sized at depth 8 hold 670 flops at depth 16.
     - low
     - Slice chains sized for depth 16.
     - CI scan check: longest chain at the built depth and at 16
   * - DR12
     - A one-cycle core event is missed by the half-rate CSR flops.
     - low
     - Sticky status in the core domain.
     - bench run (planned): one parity error seen in ERROR
   * - R2-1
     - WRITEs answered FULL use segments that the host cannot seal, because
       it never learns their numbers. After about 16,400 retries the log
       hangs.
     - high
     - A flag for each host segment records a successful WRITE. A segment
       closed with it clear needs no SEAL and is sealed once its summary is
       written.
     - bench run (planned): FULL retries across many segments, pool recovers
   * - R2-2
     - WRITEs waiting for space block the INVALIDATE or SEAL that would free
       it, and an INVALIDATE can overtake a waiting WRITE to the same block.
     - high
     - NO_SPACE answered at once with no change. Commits to one block keep
       port order.
     - bench run (planned): NO_SPACE with INVALIDATE and SEAL behind it
   * - R2-3
     - A batch spanning three cleaner segments deadlocks on the closing
       count register: RELOCATEs wait for the fence and the fence for the
       batch end.
     - high
     - Batch ends with a fence before a copy that needs a new cleaner
       segment while the closing register is busy. New victims only while at
       most min(free, RESERVE) are being copied. LIVE_THRESHOLD at most 768.
     - bench run (planned): victims at the live threshold across cleaner
       segment boundaries
   * - R2-4
     - A late DESTAGE matches a freed and reused location and marks new data
       destaged, which a later eviction loses.
     - high
     - Host rule in the interface specification, checked by the testbench's
       host model.
     - bench run (planned): host model flags a DESTAGE after a rewrite
   * - R2-5
     - Copies accepted before a core reset land after it over new data, and
       an old fence completes a new batch.
     - high
     - Copy engine reset with ``rst_n`` and drained before release
       (integration notes). The word is cleared before every fence.
     - bench run (planned): core reset mid-batch with a late completion
   * - R2-6
     - After a reset of one domain the core runs with cleared bases, or a
       lite reset contradicts the plan.
     - medium
     - The core has its own enable, set only by CTRL.enable = 1 when idle.
       Core reset clears it, lite reset leaves it.
     - bench run (planned): each reset alone mid-traffic, then an access in
       the first cycle after it
