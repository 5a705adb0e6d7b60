Protocol models
===============

The order and replay rules of ``rau`` are checked with two small Murphi models
before the window, return path and executor RTL is written. Both are explicit
state models checked with rumur at the smallest size at which requests collide.
The message model follows lane-ops from the LSU through the window, queues,
batches, links, the home executors and the return path back to the LSU. The
pipeline model runs the coalescing window and the executor's read-modify-write
pipeline cycle by cycle, with their tables and only the stalls and bypasses
that the specification states.

Both models compare the design with a reference that executes every lane-op
serially in arrival order (beat order, then LSU slot order). That is the order
the specification defines per warp and address, and inside one RAU it is also
the order across warps.

Running
-------

``make model`` generates, compiles (``-O2 -mcx16``) and runs the three
configurations below on 2 threads. All three must pass, and the target fails
when a property fails or a run takes more than 300 s. ``make model-bugs`` runs
each planted fault, and the core reset of one SM alone, and passes only when
every run stops with its expected counterexample. Logs and traces are written
to ``build/murphi/``. Idle fields (free entries, empty FIFO slots, freed
records) are undefined so that they do not multiply the states.

.. list-table:: Runs of ``make model`` (2 threads)
   :header-rows: 1

   * - run
     - result
     - states
     - time (s)
   * - ``messages``
     - pass
     - 3,918,899
     - 160
   * - ``pipeline_window``
     - pass
     - 98,731
     - 16
   * - ``pipeline_executor``
     - pass
     - 975,430
     - 212

Most of the time of the message and executor runs goes into the liveness
pass, which rumur runs after the search.

.. list-table:: Runs of ``make model-bugs``, each with its expected counterexample
   :header-rows: 1

   * - run
     - model
     - what is changed
   * - ``bug_cas_pad``
     - messages
     - no pad word before a CAS at an odd index
   * - ``bug_stream_order``
     - messages
     - no per-warp wait between completion slots
   * - ``single_sm_reset``
     - messages
     - a core reset of SM 0 alone, outside the cluster reset rule
   * - ``bug_depart_gap``
     - pipeline
     - an entry may leave one cycle after closing
   * - ``bug_same_beat_hit``
     - pipeline
     - W1 compares later ports only with the registered open flags
   * - ``bug_no_forward``
     - pipeline
     - no forwarding in the executor
   * - ``bug_short_forward``
     - pipeline
     - forwarding from the write flops and one earlier write cycle only
   * - ``bug_no_split``
     - pipeline
     - no split of same-word lanes of one flit

A run that fails stops at its first counterexample, so its state count and
trace depend on the thread interleaving.

Message model
-------------

``model/murphi/messages.m`` has one requesting RAU (SM 0) and two homes: its
own executor and the executor of SM 1, one word at each. Everything that moves
between units is a message, and a step that receives a message its state does
not expect stops the run. Examples are a CAS outside an aligned slot pair, a
response slot without a lane-op, a walker reaching a free record, a second old
value for one lane and a push into a full FIFO.

.. list-table:: Sizes
   :header-rows: 1

   * - item
     - model
   * - warps, LSU slots (walkers, record pools)
     - 2, 2
   * - warp instructions per run, lanes each
     - 2, 2 (idle lanes allowed, not a beat without lanes)
   * - completion slots
     - 2
   * - window entries
     - 3
   * - records, anchors per pool
     - 2, 2
   * - flit slots
     - 2 (one aligned CAS pair), batches of 1 or 2 flits
   * - queue words per destination
     - 4 (two blocks)
   * - batch IDs
     - 2
   * - credits: request transmit, response transmit, each receive FIFO
     - 2, 1, 1
   * - opcodes and data
     - add, exchange, CAS on 2-bit values

The properties are:

- every returned old value equals the serial reference, and so does each
  home's word when the system is idle
- a warp's instructions stream to the LSU in issue order
- credits are conserved on all four links of SM 0 and on the two of SM 1
  (counter plus flits held equals the reset value), and no FIFO overflows
- no response is dropped as stray without a reset
- records, anchors and batch IDs are all free when the system is idle
- no state is stuck before every instruction has returned, and from every
  state the return of every issued lane-op is reachable (liveness)

The model leaves out:

- timing, so hold time, batch wait and round robin become free choices (any
  open entry may close, any destination with unsent words may be batched)
- more than one departure per cycle and the queue macro and anchor pool
  conflicts between them
- lanes beyond 2 per instruction, multi-beat instructions, and beats that
  carry no lane at all
- min, max and the bitwise opcodes, and the FP16 and BF16 opcodes of the drop
- a second requesting RAU, so requests from two SMs never meet at one home
- credit pulses in flight, since a credit returns in the step that pops the
  flit
- walkers taking one record per cycle, since a walker returns a whole list in
  one step

Pipeline model
--------------

``model/murphi/pipeline.m`` holds both pipelines. The constant
``CHECK_WINDOW`` selects which one is clocked, because together their states
multiply.

The window has 2 ports, 4 entries, 2 records per pool, 2 addresses of one
destination, add and exchange, and 4 lane-ops per run. Every cycle the LSU may
offer any beat while ``lsu_req_ready`` is high, and the queues may take 0, 1 or
2 of the head entries. The hold time is 2 cycles and the window is nearly full
below 2 free entries. An accumulator is kept as the set of lane-ops merged into
it, so a lost or doubled merge is seen exactly. One cycle after an entry
leaves, its contributor lists are walked as the anchor write would see them.
The checks are:

- the accumulator equals the union of the allocator and its lists
- every contributor's prefix holds exactly the entry's earlier lane-ops
- each entry holds the oldest lane-ops of its address that have not left, all
  of its opcode
- no W2 operation targets an entry in the cycle it leaves or later (finding
  R1 of the design review)
- every lane-op leaves exactly once, and no entry or record is taken without
  room

The executor has 2 lanes and takes up to 3 flits of any mix of add, exchange
and CAS on 2 addresses. The bank mode (read-first or write-first for a read
and a write of one word in one cycle) is chosen at the start, so one run covers
both. The bank samples the word in the read request cycle and returns it 2
cycles later. Every lane's old value is compared with the serial reference when
it is computed, and the memory is compared when the pipeline is empty. Both
bank modes pass, so they give the same results.

The pipeline model leaves out the queues, batcher and return path (the message
model has them), more than 2 ports and lanes, operand values wider than 2
bits, the scratchpad's own reservation, and CAS swap values that are not
derived from the issue count.

Decisions taken in the models
-----------------------------

These points were settled in the models. The specification states them, and
the RTL follows them.

- **Closing to departure.** An entry that closes at the end of cycle x may be
  chosen to leave in cycle x+2 at the earliest (it is freed at the end of that
  cycle). A non-combinable entry counts as closed at the end of the cycle in
  which W1 allocates it. The RTL closes the three oldest rows of its ring when
  the window is nearly full, which the model's free choice of closing
  covers.
- **Same-beat order.** A lane-op whose address was already used by an earlier
  port of the same beat follows that port: it joins the same entry if both are
  combinable with equal opcodes, and otherwise allocates. It never hits a
  registered open entry that the earlier port's allocation closes in the same
  cycle.
- **Ready.** ``lsu_req_ready`` for the next cycle is high only when the free
  entries after this cycle cover the beat just accepted plus a full beat, and
  each record pool has one free record for each beat that has not yet passed
  W2, plus one. The RTL counts free entries without those leaving in the same
  cycle, which is stricter.
- **Forwarding depth.** The executor forwards from the write flops and from
  the three write cycles before them (writes on the port in the read's own
  cycle or later). The bank is not relied on for a write in the read cycle.
- **Response reservation.** A flit is taken from the request FIFO only when
  the responses queued plus the flits in the pipeline are fewer than the
  response FIFO depth.

Findings
--------

**A core reset of one SM alone lets a stale response complete a new batch.**
After a core reset of SM 0 alone, a response that SM 1 still holds for a
batch sent before the reset is taken as the response to a new batch that
reuses its batch ID. The in-flight vector cannot tell the two apart, because
the ID is in flight again. The counterexample, message by message:

1. Warp 1 issues one add on LSU slot 1 to SM 1. Its entry departs and the
   batcher sends batch 0, flit 0, to SM 1.
2. SM 1 executes it and sends the response flit into the crossbar.
3. Core reset of SM 0. ENABLE is set right after it and the credits reload.
4. Warp 0 issues one exchange on LSU slot 1 to SM 0 (its own scratchpad). It
   departs and goes out as batch 0, flit 0.
5. The crossbar delivers SM 1's response. Batch 0, flit 0 is in flight, so
   the return path takes it and returns SM 1's old value to warp 0. The real
   response from SM 0 is dropped later as stray.

The cluster reset rule excludes this case. ``core_rst_n`` resets all 16
RAUs of a cluster and the crossbar together, so no flit or credit of the old
state survives, and the contract allows no core reset of one SM alone. ``make
model-bugs`` keeps the run as ``single_sm_reset``, an expected counterexample.

A reset epoch was considered instead and not taken, because the cluster
reset is the contract. Software would write a new epoch after every core
reset, the request header would carry it in its unused bits, the executor
would copy it into the response, and the return path would drop a response
with another epoch as stray. The model still has the constant
``EPOCH_IN_HEADER`` for it, and no run of either target sets it. Waiting for
the network to drain before ``ENABLE`` cannot be done from inside the block,
because SM 1 may hold the request in its receive FIFO for an unbounded
time.

**An entry must wait exactly the two cycles.** With a departure one cycle after
closing, the model fails: in cycle 1 the LSU sends an add to address 0. In
cycle 2 W1 allocates entry 0 for it, and an exchange to address 0 is accepted.
In cycle 3 W2 writes entry 0's operand, and W1 allocates entry 1 for the
exchange and closes entry 0. In cycle 4 both entries are due and both leave,
while W2 is writing the exchange's operand into entry 1, so the queue word
misses it. The same timing loses a merge that hit in W1 in the closing cycle.
Two cycles pass, with no margin, so the closed counter must be tested at its
exact threshold.

**A later port must not merge past an earlier exchange of its beat.** If W1
compares every port only with the registered open flags, this beat order
fails: cycle 1, an add to address 0 on port 1 (it allocates entry 0). Cycle 2,
an exchange to address 0 on port 0 and an add to address 0 on port 1. The
second add hits entry 0, which still reads as open, and so executes before the
exchange that came ahead of it.

**Forwarding must cover every write from the read cycle to the compute cycle.** With
forwarding only from the write flops and the previous write cycle, this fails
with a read-first bank: a CAS to word 0 (compare 0, swap 2) issues in cycle c,
and a second CAS to word 0 (compare 0, swap 0) issues in cycle c+3. The second
read comes before the first write (cycle c+4), and at its compute in cycle c+6
that write is two cycles old, so the second CAS sees 0 and succeeds. Without
any forwarding, back-to-back ops to one word fail. Without same-word splitting,
two lanes of one flit on one word read the same old value and one update is
lost.

**A flit can carry no valid slot.** When a destination's read pointer stands
at an odd word and the next entry is a CAS, the pad word fills the rest of the
block, and a flit can hold only that pad (in the model, the first flit of a
two-flit batch). It is sent, answered and retired like any other flit (the
model's cover point for this is reached), so it costs a batch ID and a credit
but is correct. The RTL sends it too. Its executor answers it with a response
flit whose slots are all invalid, and the return path only clears the
in-flight bit.

**Other planted faults are caught.** Without the pad rule a CAS lands in slot 1
after an add to the same home, and the executor rejects the flit. Without the
per-warp wait mask, two instructions of one warp answered by one response flit
stream in the wrong order.
