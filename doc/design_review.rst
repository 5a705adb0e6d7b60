Design review
=============

The plan was reviewed before any design work, against the requirements alone, by working concrete
cases through it. Each finding below was shown with its failing case and fixed in the plan before the
RTL was written. The specification carries the fixes. Bench runs are named by their plusargs and
Murphi runs by their names in ``make model`` and ``make model-bugs``.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An entry leaves (its hold time ends, or the window is nearly full) in the cycle in which a lane-op
       that hit it in W1 is merging in W2. The queue word lacks that operand and no anchor reaches the
       lane-op's record, so the warp never completes or the merge lands in a reused entry. A one-cycle
       gap in the LSU beats of a warp is enough.
     - serious
     - A due entry is closed first and leaves no earlier than 2 cycles later.
     - ``+test=review`` (one- and two-cycle gaps before the last beat, early departure),
       ``pipeline_window``, ``bug_depart_gap``
   * - R2
     - A CAS needs 84 bits and a slot has 52. With batches counted in entries, a CAS shifted all
       later old values of its batch, and a CAS could straddle two flits.
     - serious
     - A CAS takes an aligned slot pair of one flit, with a pad word in the queue when needed. Batches,
       the batch table and responses count slots. The CAS rate of 2 a cycle is stated.
     - ``+test=review`` (CAS among other ops at every slot position), ``+test=opcodes``,
       ``messages``, ``bug_cas_pad``
   * - R3
     - With the warp in the records, two atomics of one warp in flight could not be told apart, by the
       walkers or by the LSU.
     - serious
     - Records carry the 4-bit completion slot. The slots of one warp return in allocation order.
     - ``+test=review`` (two atomics of one warp, the second answered first), ``messages``,
       ``bug_stream_order``
   * - R4
     - Anchors lived in the allocating slot's pool but were written at departure, so warp-aggregated
       atomics or lane mod 16 destinations put up to four writes into one two-macro pool in a cycle,
       and a flit's four anchors could need four reads of one pool.
     - serious
     - Each pool has an anchor memory and a record memory. At most one anchor a pool is written per
       cycle. Word ``n`` of destination ``d`` has its anchor in pool ``(n + d) mod 4``, so
       destinations that move in step do not collide. The resulting departure limit is stated.
     - ``+test=review`` (warp-aggregated atomics and lane mod 16 destinations at full rate)
   * - R5
     - One macro per destination queue takes one write a cycle, so a warp scattering 32 distinct words
       to one SM ran at one lane-op a cycle.
     - serious
     - The queues are striped over the four macros of a group, word ``n`` in macro ``n mod 4``.
     - ``+test=scatter``, with its throughput figure in the run records
   * - R6
     - A core reset of one block restarted its transmit credits while the crossbar still held its
       flits, lost the credits of flits in its receive FIFOs, and let responses of old batches walk
       stale anchors. The credit registers were reset together with the counters they load.
     - serious
     - The crossbar resets with ``core_rst_n``. The counters load from the credit registers when
       ``ENABLE`` rises. The in-flight vector drops and counts stray responses. The specification
       states what a core reset loses.
     - ``+test=resets +verilator+rand+reset+2 +verilator+seed+1``, ``+test=review`` (core reset in
       mid-traffic, then a stray response)
   * - R7
     - Two bands of four-high macro stacks were drawn in one column, 138.4 + 116 um of height in a
       160 um core.
     - serious
     - Full-height macro columns with a height table. The core stays at least 140 um tall.
     - floorplan check in CI, first placement run record in runs/
   * - R8
     - With 64 batch IDs and single-flit batches, each ID is held at least 66 cycles, more than the
       link can cover at one flit a cycle, and the completion slots had no margin at a 64-cycle round
       trip.
     - serious
     - 192 batch IDs, three batches in a batch-table row. A batch leaves at a full flit. Full rate is
       promised for a round trip of at most 48 cycles. A slot lives 112 of the 128 cycles that 16 slots
       allow, measured on the workload.
     - ``+test=workload``, ``+test=review`` (48-cycle round trip), the derivation in the
       specification
   * - R9
     - Hold at the 2,512 driven macro inputs (50 ps each) could take about 12,600 buffers, which
       neither the size estimate nor the channel widths held.
     - moderate
     - Macro clock pins are driven about 50 ps early. Hold buffers are budgeted in the pin-side
       channels. The placed count is measured before the window size is set.
     - placement and clock-tree run records
   * - R10
     - The east edge was counted as 902 pins. It has 904.
     - moderate
     - Corrected.
     - floorplan check in CI (pin sides and counts)

Second round
------------

The refined decisions were reviewed again in the same way. Each case below is closed by a decision of
the port contract or the design.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - After a core reset of one SM, a late response of an old batch arrives with an ID that has been
       reused, and its old values go to the wrong lanes.
     - serious
     - Cluster reset. ``core_rst_n`` is one reset for the 16 blocks and the crossbar, held at least
       the minimum length, so nothing of the old state survives. A response that is not in flight is
       still dropped and counted. A reset epoch in the headers was considered and not taken.
     - ``+test=review`` (a stray response after a core reset gives no return, counts once in
       ``CNT_STRAY`` and returns its credit), ``+test=resets +verilator+rand+reset+2
       +verilator+seed+1``, ``single_sm_reset`` (expected counterexample)
   * - 2
     - It was not fixed whether a failed CAS writes. Without a write, the bank reservation that the SM
       takes at the read has no end.
     - serious
     - One write for every read. Each read is followed by exactly one write of the same address
       within the 4-cycle bound. A failed CAS, a CAS slot outside a pair and the reserved opcodes
       write back the unchanged newest value, forwarded if needed.
     - ``+test=executor`` (failed CAS, CAS right after an ADD to the same word, every opcode),
       ``pipeline_executor``
   * - 3
     - Clearing and setting ``ENABLE`` reloaded the transmit credits while some were in use, so the
       block could send more flits than the crossbar has buffers.
     - serious
     - Credits load at the first enable only. The counters load at the first rise of ``ENABLE``
       after a core reset and keep counting returned credits.
     - ``+test=control`` (credits exhausted, ``ENABLE`` cleared and set, no flit until a credit
       returns)
   * - 4
     - With the beats of several instructions interleaved, each partly sent instruction holds a
       completion slot, and 16 of them deadlock the port.
     - serious
     - The beats of one instruction are contiguous up to its last beat, and only a starting beat
       needs a free slot.
     - ``+test=control`` (15 slots held, an 8-beat instruction takes the last slot with all its
       beats, the next waits)
   * - 5
     - A read and a write of one word in the same cycle had no defined order, so results could depend
       on the SM's bank.
     - moderate
     - The port contract fixes read-first. The executor forwards from all writes on the port in or
       after the read's cycle, which covers both orders, so a write-first bank gives the same results.
     - ``+test=executor`` and ``+test=executor +bank=write_first +seed=2`` (same-word operations
       back to back and up to 4 cycles apart), ``+test=mixed +seed=2 +sm_id=11 +latency=48
       +bank=write_first``, ``pipeline_executor``, ``bug_short_forward``
