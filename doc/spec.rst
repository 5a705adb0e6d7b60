Specification
=============

The remote atomic unit (``rau``) sits beside the load/store unit (LSU) of one SM. There is one
instance per SM, 144 in the GPU, and 16 SMs form a cluster around one crossbar. The block takes
atomic lane-ops from the LSU, merges lane-ops that hit the same word, and sends them in batches over
the cluster network to the SM that owns the word. It also executes the atomics that arrive for its
own SM's 256 KB scratchpad, and it returns each lane's old value to the LSU.

Every lane-op behaves as if the lane-ops to one word were executed one at a time. Merging, batching
and the network change when lane-ops execute, but the results always equal such a serial execution.

The base revision's RTL is frozen at commit 56415f7, which fixes the outline. From then on a change
to the base RTL needs a reason from a report, a review or a failing test, and the reason is recorded
in the run records or in these documents. These changes followed: ``lsu_req_ready`` falls with the core reset
pin (commit 9bbfb43, design review row D4), the clock gates of the power recovery (commit ed16cbf, for
the power breakdown in the run records), the register port's exit from a transfer after a short gap
in ``csr_req`` (commit c303e2f; *Integration notes*, section Register port gap on release 1.0), an
entry that closes at ``HOLD_TIME`` (commit 78034da, a failing case of the testbench), the register
port's view of the core reset (commit 86d53bc, a failing case of its directed testbench), and the
invariant checks of the window and departure, which exist in simulation only (commit a75aa84).
The base RTL is now that of commit a75aa84.

The ports and registers are specified in *Interface*, and the chip-level requirements in
*Integration notes*. The protocol models and what they found are described in *Protocol models*.

Names
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Level
     - One flat level, top module ``rau``
   * - Revisions
     - ``base``, and ``drop`` (the final RTL drop, see `Final RTL drop`_)
   * - Clocks
     - ``core_clk`` (1.05 GHz, period 952 ps), ``reg_clk`` (200 MHz, asynchronous to ``core_clk``)
   * - Resets
     - ``core_rst_n``, ``reg_rst_n``, active low, asserted asynchronously, released through a
       two-flop synchroniser in their own domain
   * - Modes
     - ``func``, and ``shift`` (scan shift, both clocks at 100 MHz)
   * - Sizing parameter
     - ``WINDOW_ENTRIES``, a multiple of 4 from 8 to 48, default 32 in the RTL, set at trial
       synthesis (see `Size`_)
   * - Constants
     - Package ``rau_pkg`` holds the opcodes, widths and field positions

Data flow
---------

A lane-op passes through the units below in this order. The numbers of entries, rows and cycles are
those of the default configuration.

Input stage
~~~~~~~~~~~

Flops at the west pins capture each accepted beat of up to four lane-ops and the warp ID. Lane slot
``k`` of a beat carries only a lane whose number has ``lane[1:0] == k``, so a 32-lane warp enters as
8 beats. The same edge also captures how the lane-ops of the beat relate: for each pair of slots
whether dest and addr are equal and whether the opcodes are equal, and for each slot whether its
opcode is combinable. W1 then starts its grouping from flops rather than from a compare.

``lsu_req_ready`` is a flop output, decided a cycle ahead, and it is 0 from the fall of ``core_rst_n``
(*Interface*, section Resets at the ports). While ``ENABLE`` is set it is 1 in the next cycle when all
of the following hold:

* the free window entries cover the valid lanes of the beat in the pin registers, plus 4 for a beat
  that may be accepted in this cycle (when ``lsu_req_ready`` is 1), plus 4 for one more beat
* each record pool ``k`` has free records for lane ``k`` of the beat in W2 and of the beat in the pin
  registers, plus one for a beat that may be accepted in this cycle, plus one
* the free completion slots, counted after the allocation of the beat in the pin registers, cover a
  new instruction starting in the beat that may be accepted now and in the next beat

A beat that continues an open instruction needs no completion slot. The free counts do not include
entries, records or slots released in the same cycle, so the rule errs on the safe side.

The input stage also allocates the completion slot of a new instruction and passes each beat's valid
lanes to the lane completion unit, so the slot knows which lanes it expects.

Coalescing window
~~~~~~~~~~~~~~~~~

The window is a ring of ``WINDOW_ENTRIES`` entries in flops. Entries are allocated at the tail in
arrival order, up to four a cycle in slot order, and leave from the head in the same order, so an
entry's age is its ring position. Each entry holds:

* ``dest`` (4), ``addr`` (16), ``opcode`` (4), the accumulated operand ``acc`` (32) and the CAS swap
  value (32)
* valid, open, an age counter and a 2-bit counter of cycles since closing
* the allocating lane's completion slot (4) and lane (5)
* four contributor list heads, one per LSU slot, each a valid bit and a 7-bit record index

The window works in three stages.

* **W1** compares each lane-op with the registered tag (dest, addr, opcode) of all valid open entries
  and with the earlier slots of the same beat. Only combinable opcodes hit. A lane-op either hits an
  existing entry, joins the entry that an earlier slot of its beat allocates, or allocates. An
  allocation takes the next tail entry, writes its tag, sets it open if its opcode is combinable,
  and closes any other open entry of the same dest and addr. This includes an entry allocated by an
  earlier slot of the same beat (ADD then XCHG to one word), so a later ADD of that beat allocates
  again. Only the youngest entry of an address is open, so at most one entry can hit. The next beat's
  W1 sees this beat's allocations in the entry registers.
* **W2** is the loop that limits the clock. Each entry selects the operands of the slots that hit it
  (a one-hot vector from W1), reduces them in slot order and combines the result into its
  accumulator, so a merge in the next cycle sees it. For each merging lane-op W2 also forms its
  exclusive prefix (the accumulator before it, combined with the operands of earlier slots of the same
  beat that hit the same entry), takes a record index from its slot's pool, and links the record at
  the head of the entry's list for that slot.
* **W3** writes the merge record of each merging lane-op to the record memory of its slot. It is
  outside the loop.

The ring is four banks of rows, and entry ``e`` is row ``e/4`` of bank ``e mod 4``. Each bank takes
at most one allocation and gives at most one head entry a cycle, which is why ``WINDOW_ENTRIES`` must
be a multiple of 4.

An entry closes when its age reaches ``HOLD_TIME`` (default 8, so that all 8 beats of a warp can
merge), when a newer entry of the same address is allocated, or early when the window is nearly full.
The window is nearly full while fewer than ``WINDOW_ENTRIES/2`` entries are free. In every cycle in
which the window is nearly full, its three oldest rows (up to 12 entries) are closed regardless of age. Entries of XCHG, CAS and the
reserved opcodes are never open and count as closed from their allocation. An entry that closes at
the end of cycle ``x`` may be chosen to leave in cycle ``x+2`` at the earliest, so no lane-op that hit
it in W1 is still in W2 or W3.

Departure and destination queues
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each destination SM ``d`` (own SM included) has a 64-word circular queue with a write pointer and a
read pointer of 7 bits (6 bits of index and a wrap bit). The queues are striped so that one
destination takes four words a cycle. Group ``g = d mod 4`` is the four macros that hold destinations
``g``, ``g+4``, ``g+8`` and ``g+12``, 16 rows each. Word ``n`` of destination ``d`` lies in macro
``4*g + (n mod 4)``, row ``(d/4)*16 + (n/4) mod 16``. Each queue holds at most 64 words, and
departure sees at most 15 free words of a queue at a time.

A departing entry writes one queue word and one anchor record. A CAS writes two queue words, the
compare word at an even index and the swap word (swap value, no anchor) at the next odd index. If a
CAS would start at an odd index, a pad word (slot valid 0) is written there first, so a departing CAS
writes up to three words into the four macros of its group and always sits in an aligned slot pair.
The anchor goes to anchor pool ``(n + d) mod 4``, where ``n`` is the index of the entry's first real
word. Slot ``i`` of a flit to destination ``d`` therefore has its anchor in pool ``(i + d) mod 4``, and
destinations of different queue groups spread their anchors over different pools.

Departure looks at the four head entries and takes the longest in-order prefix in which each entry
is valid, closed long enough, and fits. An entry fits when all words written this cycle go to distinct
queue macros, all anchors to distinct anchor pools, its pool has an anchor ready, and its queue has
room. Departure keeps two anchors of each pool in registers, taken from the pool's free bitmap in
advance, so the anchor of a departing entry comes straight from a register. An idle pool therefore
shows 126 free anchors in its bitmap. The decision in cycle ``t`` uses registered pointers, and the
macros are written in cycle ``t+1``. A word is readable by the batcher once the write pointer covers
it.

Leaving in ring order, and in order into each destination queue, keeps order per destination and
address. With a network that delivers the flits of one source to one destination in order and an
executor that keeps arrival order, this keeps order per warp and address.

Batcher and flits
~~~~~~~~~~~~~~~~~

Each queue group streams up to four head words a cycle into staging. A flit is an aligned block of four
words of one destination (words ``4m`` to ``4m+3``), and slot ``i`` of a flit always holds the word
with ``n mod 4 == i``. A flit carries the words of its block from the read pointer up to the write
pointer at the time of selection. Missing and pad words are invalid slots, and the read pointer then
moves past the words sent, so a later flit of the same block can start at a non-zero slot.

A destination is ready when a full block is written, or when its oldest unsent word has waited
``BATCH_WAIT`` cycles (default 16). The batcher picks ready destinations round robin. A batch is one
flit, or two flits with the same batch ID (flit index 0 and 1) when the destination's next block is
also full at selection. The batcher takes a free batch ID and sends each flit when it holds a transmit
credit. The second flit of a batch follows the first with no other flit between them, but it may wait
for a credit with idle cycles in between. The batch table is written as each flit is sent.

Without credit stalls, a word that is alone in its block is on the pins ``BATCH_WAIT + 5`` cycles
after its queue write, and a full block 5 cycles after the write that completes it. Invalid slots of a
request flit are zero.

A flit can carry no valid slot. This happens when the first words of a block were sent on the batch
wait timer and a CAS then pads the block, so that the next flit of the block holds only the pad word
or nothing. Such a flit is sent, answered with a response whose slots are all invalid, and retired
like any other.

The request flit is 256 bits, a 48-bit header and four 52-bit slots. A slot carries opcode, address
and operand. A CAS takes slots 0 and 1 or slots 2 and 3 of one flit (flagged in the header), the first
with the compare value and the second with the swap value, and its old value returns in the first
slot of the pair. The response flit is 192 bits, a 64-bit header and four 32-bit old values. The
exact formats are in *Interface*, section Network links.

Batch table and in-flight vector
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

There are 192 batch IDs. Batch table memory ``i`` holds the anchor indices of slot ``i`` of both
flits of three batches in each row, written with the bit mask. The anchor of slot ``i`` lies in pool
``(i + d) mod 4``, and the return path takes ``d`` from the response's source SM field, so only the
7-bit index and a valid bit are stored. Swap, pad and invalid slots store valid 0.

A 384-bit in-flight vector has one bit per batch ID and flit index. A bit is set when its flit is sent
and cleared when its response is accepted. An ID is free when both its bits are clear and it is not
being assembled. A response whose bit is clear is dropped and counted (``CNT_STRAY``), and its
receive credit is still returned.

Home executor
~~~~~~~~~~~~~

Request flits from the crossbar enter an 8-deep receive FIFO (the crossbar holds 8 credits for it).
The executor issues at most one flit a cycle, and only when an entry of its 8-deep response FIFO is
reserved for it, so nothing after the scratchpad read ever waits. Executor lane ``i`` serves slot
``i``. A CAS pair runs in the lane of its first slot and leaves the swap slot's lane idle. Invalid
slots are idle, and a flit without a valid slot still gets its response. A CAS slot outside a flagged
pair takes its swap value equal to its compare value, so it writes back the old value and leaves the
word unchanged.

From a request flit on the pins to its response flit on the pins takes about 7 to 8 cycles when the
lanes need no split and a response credit is held. With 8 response credits the executor keeps one
flit a cycle only if the crossbar returns each credit within about 5 cycles.

Two valid lanes of one flit with the same address are split over successive cycles. Each cycle the
executor issues each remaining lane of the flit whose address differs from that of all earlier
remaining lanes. The pipeline of a lane issued in cycle ``c`` is:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Action
   * - ``c``
     - Issue flops drive ``spm_rd_valid`` and ``spm_rd_addr``
   * - ``c+2``
     - Read data on ``spm_rd_data``, captured in flops at the north pins at the end of the cycle
   * - ``c+3``
     - Compute (one stage in the base revision)
   * - ``c+4``
     - Write flops drive ``spm_wr_valid``, ``spm_wr_addr`` and ``spm_wr_data``

Every lane read is followed by exactly one write of the same address. A failed CAS and the reserved
opcodes write back the unchanged value, so the SM can release its bank reservation after each read.
``CNT_EXEC_OPS`` counts these writes. A core reset drops the writes of reads already issued, so the SM
must release its bank reservations when the core reset is asserted (the SM is reset with the
cluster).

A lane-op takes as old value the newest write value of its address among the writes that reach the
port in or after its read cycle, and otherwise the read data. Forwarding covers lanes issued up to 4
cycles earlier, so integer operations on one word can issue back to back. Because the write of the
same cycle is forwarded too, the result is the same whether the bank is read-first or write-first.
The port contract still fixes read-first.

The executor answers each request flit with one response flit, in request order. The response goes to
the request's source SM (through the crossbar, also when it is this SM) and carries the old value of each
valid non-swap slot.

Return path and walkers
~~~~~~~~~~~~~~~~~~~~~~~

Response flits enter an 8-deep receive FIFO. The batch ID, flit index and source of the FIFO's head
are also held in flops, so the in-flight lookup and the batch table address start from a register.
For a response in flight, the return front end reads the
four batch table memories (row ``id/3``), reads the anchor of each valid slot ``i`` from anchor memory
``(i + d) mod 4``, with ``d`` the response's source SM, frees the anchors and clears the in-flight bit.
A response without a valid slot only clears its bit. The anchors of a flit fill one of 5 job groups,
and each anchor gives each walker a job: the old value, the opcode and the walker's list head.

Walker ``k`` produces only lanes of LSU slot ``k``. It takes the first pending job of the oldest group
that has one for it, and follows its list in record memory ``k``, one record a cycle (read data gives
the next index, which is the next read address). It writes ``combine(old, prefix)`` for each record's
lane into completion memory ``k`` and frees the record. If the anchor's allocating lane has
``lane[1:0] == k``, walker ``k`` also writes the old value itself for that lane. This result takes a
cycle of its own in place of a record read, after the last record of the job's list, and reaches the
completion memory on the same path as a record's result. Every lane therefore costs its walker exactly
one cycle, which full rate needs, because each 32-lane instruction gives every walker 8 lanes. Each
walker has a record memory and a completion memory to itself, so the walkers do not contend.

Contributor records
~~~~~~~~~~~~~~~~~~~

There are four pools. Pool ``k`` has an anchor memory of 128 anchors and a record memory of 128 merge
records of LSU slot ``k`` (16 completion slots of 8 lanes). A cycle's W3 write and its departing
anchor never share a memory, because anchors and records have separate macros. Each memory has a
free bitmap, and a record or anchor is freed when it is read. Records carry the 4-bit completion slot,
not the warp, so two instructions of one warp in flight stay apart.

Lane completion
~~~~~~~~~~~~~~~

Sixteen completion slots hold the warp-instruction state: the warp, the expected lane mask
(accumulated over the instruction's beats), the returned count and whether the last beat was seen. A
slot may stream when all expected lanes have returned and the last beat was seen, and only after all
older slots of the same warp have been picked for streaming. A waiting slot is released when the
older slot of its warp is picked, and the beats reach the LSU in the order of the picks. A slot
streams beats of four lanes in ascending lane order to ``lsu_rsp_*`` and is freed in the cycle after
its last beat is accepted. An instruction with no valid lane streams a single empty beat. Responses
never wait for the LSU inside the block, because each returning lane has its slot.

The ``lsu_rsp_*`` outputs are driven by an output register with a two-entry skid buffer behind it.
``lsu_rsp_ready`` reaches only the load enable of the output register and the skid pointers, so it is
used within the cycle but never reaches the slot state.

Register block
~~~~~~~~~~~~~~

The register port runs a four-phase request/acknowledge handshake on ``reg_clk``. The port side turns
a request into a level, which a two-flop synchroniser brings into ``core_clk``. Address and write
data are held stable in ``reg_clk`` flops and are qualified by the synchronised level. The core side
performs the access, holds the read data and answers with an acknowledge level, which is synchronised
back. The registers themselves and the counters are in the core domain.

The port side also takes ``core_rst_n`` through a reset synchroniser of its own and one more
``reg_clk`` flop, so its state sees the core reset only at a rising edge of ``reg_clk``, the first or
second after the fall of the pin. ``csr_ack`` and ``csr_rdata`` are flops. The acknowledge flop also
takes the synchroniser's output, so an acknowledge starts at an edge after the fall only where the fall
lies within that flop's setup time, and at the next edge the state follows what the flop took. From the
edge at which the port sees the reset until the reset is over, the port acknowledges nothing, withdraws
a request that is waiting for its acknowledge, and makes the request again once the core reset is over.
An access that the core performed but that was not acknowledged is so performed again after the reset,
and one that was acknowledged is undone by the reset. A request taken at the last edge before the port
sees the reset is withdrawn at the next, at most 10 ns after the fall. The core side first samples the
request at the fourth ``core_clk`` edge after the pin rises, at least 11 ``core_clk`` cycles (10.48 ns)
after the fall at the minimum reset length, so it never performs the withdrawn request. The remaining
0.48 ns must cover the request level's path into the core's synchroniser and the reset pin's path to the
port's reset view flop (through the port's synchroniser), each with its flop's setup time, less the pin's
path to the core's reset synchroniser and that flop's recovery time, and each clock's skew between the
flops whose edges are counted; the run records give these for each layout.

Opcodes
-------

Opcodes are 4 bits. The encoding is not yet approved, so the codes are constants in ``rau_pkg`` and
nothing else names a value.

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 40 20

   * - Code
     - Name
     - Merges
     - New word from old word, operand ``a`` and swap ``b``
     - Returned
   * - 0
     - ADD
     - yes
     - ``old + a`` (modulo 2\ :sup:`32`)
     - old
   * - 1
     - MIN
     - yes
     - signed ``min(old, a)``
     - old
   * - 2
     - MAX
     - yes
     - signed ``max(old, a)``
     - old
   * - 3
     - AND
     - yes
     - ``old & a``
     - old
   * - 4
     - OR
     - yes
     - ``old | a``
     - old
   * - 5
     - XOR
     - yes
     - ``old ^ a``
     - old
   * - 6
     - XCHG
     - no
     - ``a``
     - old
   * - 7
     - CAS
     - no
     - ``b`` if ``old == a``, else ``old``
     - old
   * - 8
     - FADD16X2
     - no
     - base: ``old`` (atomic read). Drop: ``old + a`` in binary16, each 16-bit half alone (see
       `Final RTL drop`_)
     - old
   * - 9
     - BFADD16X2
     - no
     - base: ``old`` (atomic read). Drop: ``old + a`` in bfloat16, each 16-bit half alone (see
       `Final RTL drop`_)
     - old
   * - 10 to 15
     - reserved
     - no
     - ``old`` (atomic read)
     - old

Two lane-ops merge only if their opcodes are equal and combinable and their destination and address
are equal. For an entry allocated with operand ``a0`` and joined by contributors with operands ``a1``
to ``an`` in merge order, the entry carries ``a0 op a1 op ... op an``. Contributor ``j`` receives
``combine(old, a0 op ... op a(j-1))`` and the allocating lane receives ``old``. This equals executing
the lane-ops one at a time in merge order. Merge order is arrival order, by beat and then by slot
within a beat.

Memory map
----------

All 32 macros are the kit's 1R1W register files behind the wrappers ``rau_rf64x64`` and
``rau_rf128x64``. Both clock pins take ``core_clk``. Masks are tied high where whole words are
written.

.. list-table::
   :header-rows: 1
   :widths: 22 18 14 46

   * - Memory
     - Macro
     - Instances
     - Accesses per cycle
   * - Destination queues
     - ``fakeregfile_64x64``
     - ``u_queue_0`` to ``u_queue_15``
     - 1 departure write, 1 batcher read
   * - Anchor memories
     - ``fakeregfile_128x64``
     - ``u_anchor_0`` to ``u_anchor_3``
     - 1 departure write, 1 return read
   * - Record memories
     - ``fakeregfile_128x64``
     - ``u_record_0`` to ``u_record_3``
     - 1 W3 write, 1 walker read
   * - Batch table
     - ``fakeregfile_64x64``
     - ``u_btab_0`` to ``u_btab_3``
     - 1 batcher write (masked), 1 return read
   * - Lane completion
     - ``fakeregfile_64x64``
     - ``u_cmpl_0`` to ``u_cmpl_3``
     - 1 walker write (masked), 1 read per return beat

Queue word
~~~~~~~~~~

Macro ``4*(d mod 4) + (n mod 4)``, row ``(d/4)*16 + (n/4) mod 16``, for word ``n`` of destination ``d``.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [3:0]
     - opcode
   * - [19:4]
     - word address
   * - [51:20]
     - operand (accumulated, the compare value of a CAS, or the swap value in a swap word)
   * - [58:52]
     - anchor index
   * - [60:59]
     - anchor pool (equal to ``(n + d) mod 4``)
   * - [61]
     - anchor valid (0 in swap and pad words)
   * - [62]
     - swap word of a CAS
   * - [63]
     - slot valid (0 in a pad word)

Anchor record
~~~~~~~~~~~~~

Pool ``(n + d) mod 4`` for the entry's first real word ``n`` of destination ``d``, row from one of the
two anchors that departure holds for the pool.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [3:0]
     - completion slot of the allocating lane
   * - [8:4]
     - allocating lane
   * - [12:9]
     - opcode
   * - [16:13]
     - list head valid, bit ``k`` for LSU slot ``k``
   * - [44:17]
     - list head index of slot ``k`` at ``[17+7k +: 7]``
   * - [63:45]
     - unused, written 0

Merge record
~~~~~~~~~~~~

Record memory ``k`` for a lane-op of LSU slot ``k``, row from the pool's free bitmap.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [31:0]
     - exclusive prefix
   * - [35:32]
     - completion slot
   * - [40:36]
     - lane
   * - [41]
     - next valid
   * - [48:42]
     - next record index in the same memory
   * - [63:49]
     - unused, written 0

Batch-table row
~~~~~~~~~~~~~~~

Memory ``i`` (slot ``i``), row ``id/3``, field ``f = id mod 3`` at bits ``[21f +: 21]``, written with
the mask of that field. Bit 63 is unused.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits of the field
     - Content
   * - [6:0]
     - anchor index of slot ``i`` of flit 0
   * - [7]
     - valid for flit 0 (0 for invalid, swap and pad slots)
   * - [14:8]
     - anchor index of slot ``i`` of flit 1
   * - [15]
     - valid for flit 1
   * - [20:16]
     - unused

Completion row
~~~~~~~~~~~~~~

Memory ``k`` holds the lanes with ``lane[1:0] == k``. The old value of lane ``l`` of slot ``s`` lies in
row ``s*4 + l[4:3]``, bits ``[32*l[2] +: 32]``, written with the half-word mask. A return beat ``b``
reads row ``s*4 + b[2:1]``, half ``b[0]``, of all four memories at once.

Clocks, modes and scan
----------------------

Both clock pins of all macros and about 18,000 flops are on ``core_clk``. The register port side and
its synchroniser are on ``reg_clk``. The only crossings are the request and acknowledge levels of the
register port, with address and data qualified by them, and the reset synchronisers.

* Every flop except those of the reset synchronisers uses a synchronous, active-high reset from
  its domain's synchroniser, because the kit's scan flops have no reset pin. The core reset is
  registered once more at the top and reaches all units in the same cycle.
* Scan has 24 chains. Chains 0 to 22 hold the ``core_clk`` flops and are balanced to within one flop.
  Chain 23 holds the ``reg_clk`` flops, so no chain crosses a domain. The reset synchroniser flops and
  the first stage of each synchroniser stay plain flops and are on no chain.
* In ``shift`` both clocks run at 100 MHz and ``scan_en`` is 1. In ``func`` ``scan_en`` is 0.
* Clock gates are the wrapper ``rau_clock_gate`` round the kit's integrated clock gate, with
  ``scan_en`` as test enable. They cover the window entries, the queue staging buffers and each
  executor lane. Every other register group that loads in few cycles of a busy workload has a gate of
  its own, enabled by its load condition (or by the core reset): the response FIFO entries, the
  response groups and the completion slots of the return path, the free lists of the record pools,
  the batch table's ID groups and write stage, the batcher's pointers, ages and transmit stage, the
  departure pointers and anchors, and the register block's fields and counters. A group that loads in
  most cycles (the pin registers and the pipeline stages) has no gate, because a gate that is nearly
  always open costs power.
* The scan chains are stitched again after the clock tree is built, in the order of its leaves, so that
  most links join flops on one leaf net and need no hold buffer.
* Each macro input needs 50 ps of hold, so the macro clock pins are driven about 50 ps ahead of the
  register tree. The remaining hold buffers are budgeted in the pin-side channels.

Resets
------

Each reset is asserted asynchronously and released through a two-flop synchroniser. Assertion reaches
all flops of the domain at the second clock edge after the pin falls (the third where the pin falls just
before the first). Up to and including that edge the ports keep their normal values, and what becomes of
a transfer there is given in *Interface*, section Resets at the ports. After the pin rises the logic
leaves reset within 4 cycles of its clock. Macro contents are not reset, and nothing reads a macro word
that was not written since the reset, because all valid bits, pointers and free bitmaps are flops.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Reset
     - Minimum length
     - What it does alone
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - Clears the whole core domain: window, queue pointers, batch IDs and in-flight vector, free
       bitmaps, completion slots, executor pipeline and FIFOs, credit counters (to 0), registers (to
       their reset values, ``ENABLE`` to 0) and counters. All lane-ops in flight are lost and get no
       return. A lane whose scratchpad read was issued may get no write. The register port side is
       not reset. A transfer not yet performed is performed after the reset, and one performed
       before it may still be acknowledged in the first ``reg_clk`` cycles of the reset.
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles
     - Returns the register port side to idle. An access in progress may or may not take effect, and
       it is not acknowledged. Registers, counters and all traffic are unaffected.

Eight cycles are enough because assertion clears all flops in two edges. The longest handshake that
a reset must clear is the register crossing after a ``reg_clk`` reset. The core side sees the request
level fall and drops its acknowledge within about 4 ``core_clk`` cycles, far inside 8 ``reg_clk``
cycles. Both clocks must run while either reset is asserted.

A core reset of one SM alone cannot be used in operation. Flits and credits of the old state would
survive in the crossbar, and the message model shows a stale response completing a new batch that
reuses its batch ID. ``core_rst_n`` is therefore one cluster reset for all 16 RAUs and the cluster's
crossbar, held at least the minimum length. The in-flight vector still drops a response for a batch
that is not in flight. A reset epoch carried in the flit headers was considered instead and not
taken, because the cluster reset is the contract.

Floorplan
---------

The core is 258 x 172 um, a rectangle of 3:2 with north and south as the long edges, in a die of
262.32 x 176.32 um (46,252 um2). The die leaves a ring of 2.16 um (eight rows) round the core for the
wires to the pins. The die area is locked as a sign-off goal (at most 46,253 um2) and holds for both
revisions. ``flow/floorplan.tcl`` builds the floorplan and ``runs/units.png`` shows where placement put
each unit.

Macro columns
~~~~~~~~~~~~~

The 32 macros stand in nine columns of four, R0 or MY only. Each macro has its pins on its west edge
on M4, so MY turns them east, and every column faces the logic that uses it. A column is filled bottom
up in the order of the instance numbers. Each macro starts on the first y that is a whole number of M4
pitches (0.048 um) and leaves the M4 spacing of 0.072 um to the macro below, so the macro pins lie on
M4 tracks. The table below is the output of ``make macro-columns`` on the final layout. Coordinates are
those of the lower left corner of a column's lowest macro and the top of its highest, in the core and,
in parentheses, in the die.

.. list-table::
   :header-rows: 1

   * - group
     - macros
     - master
     - x core (die) um
     - y core (die) um
     - orientation
     - pins
   * - completion
     - ``u_completion.g_memory[0].u_cmpl`` to ``u_completion.g_memory[3].u_cmpl``
     - fakeregfile_64x64
     - 12.00 (14.16)
     - 0.00 to 112.24 (2.16 to 114.40)
     - MY
     - east
   * - record pools
     - ``u_records.u_record_0`` to ``u_records.u_record_3``
     - fakeregfile_128x64
     - 100.00 (102.16)
     - 12.00 to 146.69 (14.16 to 148.85)
     - MY
     - east
   * - anchor pools
     - ``u_records.u_anchor_0`` to ``u_records.u_anchor_3``
     - fakeregfile_128x64
     - 123.64 (125.80)
     - 12.00 to 146.69 (14.16 to 148.85)
     - R0
     - west
   * - queues
     - ``u_queues.u_queue_0`` to ``u_queues.u_queue_3``
     - fakeregfile_64x64
     - 135.00 (137.16)
     - 0.00 to 112.24 (2.16 to 114.40)
     - MY
     - east
   * - queues
     - ``u_queues.u_queue_4`` to ``u_queues.u_queue_7``
     - fakeregfile_64x64
     - 150.64 (152.80)
     - 0.00 to 112.24 (2.16 to 114.40)
     - R0
     - west
   * - queues
     - ``u_queues.u_queue_8`` to ``u_queues.u_queue_11``
     - fakeregfile_64x64
     - 161.00 (163.16)
     - 0.00 to 112.24 (2.16 to 114.40)
     - MY
     - east
   * - queues
     - ``u_queues.u_queue_12`` to ``u_queues.u_queue_15``
     - fakeregfile_64x64
     - 176.64 (178.80)
     - 0.00 to 112.24 (2.16 to 114.40)
     - R0
     - west
   * - batch table
     - ``u_batch_table.u_btab_0`` to ``u_batch_table.u_btab_3``
     - fakeregfile_64x64
     - 186.00 (188.16)
     - 0.00 to 112.24 (2.16 to 114.40)
     - MY
     - east

The macros are 8.36 x 28.0 um (``fakeregfile_64x64``) and 8.36 x 33.6 um (``fakeregfile_128x64``), so a
column of 64x64 macros is 112.24 um tall and one of 128x64 macros 134.69 um.

* Completion stands at the west, between the LSU port logic and the return path, with its pins east.
* The record and anchor pools face each other across a channel of 15.28 um, which holds the walkers.
  Both columns start 12 um above the core edge.
* The four queue columns form two face-to-face pairs with a channel of 7.28 um each for the write and
  staging logic. The pairs stand back to back, 2 um apart, and the last queue column stands 1 um from
  the batch-table column, whose pins face east to the batcher and return front end.
* Rows stop 2 um short of every macro (the halo), which keeps cells off the macro pins. Where two
  columns stand closer than 4 um there are no rows between them.
* M5 is kept out for 0.3 um on each side of the pin edge of every macro. The M4 supply pins of the
  128x64 macro lie 48 nm from its signal pins, and a via dropped on a signal pin would land within
  spacing of them, so the router reaches the pins on M4 from outside.

Pins
~~~~

Pins are placed by interface on their edges, at least two tracks apart and at least 4 um from the
corners.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
   * - west
     - LSU request and return (``lsu_*``)
     - 529
     - M4
   * - east
     - network flit links (``net_*``)
     - 904
     - M4
   * - north
     - scratchpad bank port (``spm_*``)
     - 392
     - M5
   * - south
     - register port, scan, clocks and resets
     - 128
     - M5

The window is kept compact and free of macros because its W2 loop is wire-bound. It is placed in the
north-west, next to the input stage at the west pins. Only about 330 ps is left inside on each side of
the scratchpad port, so the executor stands in the north-east under the scratchpad pins. Its port flops
lie between 100 and 174 um in y (die), below the north edge at 176.32 um, and every port path meets its
budget in sign-off's timing. The return path runs from the response pins on the east edge, past the batch
table and the record columns, to completion and the LSU pins on the west edge.

Outline
~~~~~~~

The outline follows from 54% placement utilisation of the base revision and was locked at RTL freeze.
Placement utilisation is the area of the placed standard cells and tap cells over the area of
the rows. The rows cover the core less the macros, their halos and the channels too narrow for a row.
With ``C`` the cell area of the placed base and ``M`` the core area that the macro columns take,

.. math::

   A = \frac{C}{0.54} + M, \qquad H = \max\left(140\,\mu\mathrm{m}, \sqrt{A/1.5}\right), \qquad W = A / H

with ``W`` rounded to the 0.054 um site and ``H`` to the 0.27 um row. The figures below are measured
on the placed and the final layout of the RTL of commit 56415f7 with the flow of commit e769dcd
(``make check-floorplan`` and sign-off's placement figures).

.. list-table::
   :header-rows: 1

   * - quantity
     - um2
   * - core in whole sites and rows (257.958 x 171.99 um)
     - 44,366
   * - macros (24 x 234.08 and 8 x 280.90)
     - 7,865
   * - halos and channels without rows
     - 3,413
   * - rows
     - 33,088
   * - placed standard cells (17,470) and tap cells (231), ``C``
     - 17,701
   * - standard cells of the final layout, with clock tree and hold buffers
     - 18,960

With these figures ``M`` is 11,278 um2 and ``A`` is 44,058 um2, which gives ``H`` = 171.4 um and
``W`` = 257.1 um. The core was set to 258 x 172 um (exactly 3:2) when the placed cells of the RTL of
commit d58a415 filled 54.0% of the rows. The RTL at freeze (56415f7) fills 53.5% of them, and its
final layout 58.0% with the clock tree and hold buffers. The drop keeps this outline, its pins, macros
and grid. Its cells are about 8% more, which puts it near 58% at placement.

Signals use M1 to M7, and M8 and M9 carry power. LVT cells are used freely, and SLVT cells make up at
most 25% of the cells.

Power grid and IR drop
----------------------

VDD and VSS are fed on M9 at points 50 um apart for each rail. Both rails use the same rows, and the
VSS columns lie halfway between the VDD columns. M8 and M9 carry the mesh, with M7 straps down to the
M2 and M1 rails, and M5, M6 and M7 straps over the macros. The static drop must stay within 3% of the
supply on each rail.

For the drop analysis each 64x64 macro draws 2 mW and each 128x64 macro 3 mW at full rate, 72 mW for
the 32 macros. This figure rests on the macros' typical-only views and is an estimate. The logic's
power comes from the activity of the sustained workload run and is measured in runs/.

Budgets at the slow corner
--------------------------

The slow corner is SS, 0.63 V, 100 C. A core cycle of 952 ps loses 30 ps to setup uncertainty, about
50 ps to clock-to-output and 25 ps to setup, and the 5% derate takes its share of the rest. That
leaves about 800 ps of logic and wire. Hold uses 8 ps of uncertainty. The macros are timed with a 10%
derate because they have only a typical view, so all timing through a macro is an estimate. Their
clock-to-output is about 218 ps with that derate.

.. list-table::
   :header-rows: 1
   :widths: 26 12 18 18 26

   * - Interface
     - Edge
     - Input / output delay outside (ps)
     - Left inside (ps)
     - Clock
   * - LSU request and return
     - west
     - 380 / 380
     - 572
     - ``core_clk``
   * - Network links
     - east
     - 520 / 520
     - 432
     - ``core_clk``
   * - Scratchpad bank port
     - north
     - 620 / 620
     - 332
     - ``core_clk``
   * - Register port
     - south
     - 2000 / 2000
     - 3000
     - ``reg_clk``
   * - Scan (``shift`` only)
     - south
     - 2000 / 2000
     - 8000
     - both at 100 MHz

Every port is registered at the pin. The only logic ahead of a pin flop is the slot compare of the
LSU request (20-bit equality, four levels of gates), which fits in the LSU's inside budget. After uncertainty and the flop delays, the core-clock
ports keep about 250 ps (scratchpad) to 500 ps (LSU) inside, and each interface's logic lies tens of
micrometres from its edge. A flop at the pin leaves only pin wire and a buffer in the port path, and
gives the wire inward a full cycle. The port budgets count from the mean clock arrival, so
the port registers are kept close to it in the clock tree.

The register port crossings and the reset inputs are bounded by a maximum delay of one core period
(952 ps), with no hold check.

Throughput and capacity
-----------------------

The unit sustains 4 lane-ops in and 4 executed per cycle for every opcode but CAS, to one destination or to
several whose queue macros and anchor pools do not collide at departure (see `Departure limit`_),
when the network round trip (request flit out to response flit in) is at most 48 cycles. With 8
request credits the request link keeps one flit a cycle only if the crossbar returns each credit at most
3 cycles after its flit. The workload run states its traffic and latency and prints ``FIGURE lane_ops_in_per_cycle`` and
``FIGURE lanes_executed_per_cycle``. Both are measured in runs/.

Completion slots
~~~~~~~~~~~~~~~~

At full rate a warp instruction enters every 8 cycles, so 16 slots allow a slot to live 128 cycles.
A slot lives through the steps below. The figures are the means of the workload run (8 words an
instruction, 4 lanes a word) at a round trip of 48 cycles.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - first to last beat of the instruction
     - 7
   * - last beat to the last request flit on the pins (W1, W2, hold time, departure, queue write,
       batcher)
     - 13
   * - network round trip of the last flit, with the response FIFO
     - 50
   * - last response to the last completion write (batch table, anchor, job group, walkers)
     - 23
   * - last completion write to the pick by the beat generator
     - 8
   * - 8 beats out and release
     - 11
   * - total
     - 112

The hold time overlaps the beats, and full blocks leave without the batch wait. A block left partly
filled waits up to ``BATCH_WAIT`` more. Two stages run at exactly their capacity at full rate. Each
walker returns 8 lanes of every instruction at one lane a cycle, and the beat generator streams 8
beats of every instruction at one beat a cycle. An instruction's lanes therefore queue behind those of
earlier instructions, for about 14 cycles in the walkers and 8 before the pick. A lost walker cycle
is never made up, so the walkers must not lose one between jobs.

``lsu_req_ready`` keeps one slot in hand for an instruction of a single beat and is decided from
registered counts, so a slot can live about 116 cycles before the input stalls. The margin of about
4 cycles at a round trip of 48 covers executor splits, uneven walker loads and short stalls of
``lsu_rsp_ready``. The workload run first stalls for slots at a round trip of 54 cycles.

Records, anchors and batch IDs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* At most 16 warp instructions (512 lanes), 512 anchors, 512 merge records and 192 batch IDs are in
  flight at once.
* A lane of slot ``k`` makes at most one record, in pool ``k``, and its slot is freed only after its
  records are read. Record memory ``k`` therefore holds at most 16 x 8 = 128 records, its full size.
* A pool takes at most one anchor a cycle, and an anchor lives from departure to its response, about
  1 + 21 + 48 + 5 = 75 cycles. This is well inside the pool's 128 anchors, two of which departure
  holds in reserve.
* A batch ID is held from its allocation until its last response flit is accepted, about the round
  trip plus 4 cycles. The request link sends at most one flit a cycle, so about 52 IDs are in use at
  the 48-cycle round trip, against 192.

Window
~~~~~~

An entry stays about ``HOLD_TIME + 3`` cycles, because it closes at age ``HOLD_TIME``, leaves 2
cycles later and is written to its queue one cycle after that. Traffic that merges (the workload's
four lanes a word) needs about 11 entries at full rate. Traffic without merges needs 4 x 11 = 44
entries at the default hold time. A smaller window keeps full rate for it only through the
nearly-full rule, which closes the three oldest rows once fewer than ``WINDOW_ENTRIES/2`` entries are
free, well before ``lsu_req_ready`` falls for window space. The scatter run (32 distinct words to one
destination) measures this (see the run records).

CAS rate
~~~~~~~~

A CAS carries opcode, address, compare value and swap value, 84 bits against a 52-bit slot. It takes
an aligned slot pair, so a 256-bit flit carries 2 CAS, and the request link carries one flit a cycle.
CAS traffic therefore runs at 2 a cycle. This limit of the design follows from the required flit width.
The executor matches it (a CAS pair uses one lane), and so does departure (the two CAS of a block
start at even indices, so their anchors lie in two different pools).

Departure limit
~~~~~~~~~~~~~~~

Departure writes one word per queue macro and one anchor per pool in a cycle. Word ``n`` of
destination ``d`` goes to macro ``n mod 4`` of queue group ``d mod 4``, and its anchor to pool
``(n + d) mod 4``. Departure takes the in-order prefix of the head entries whose words go to distinct
macros and whose anchors go to distinct pools.

* Entries for one destination take consecutive indices and leave four a cycle.
* Destinations that move in step, such as unmerged traffic with distinct words at lane mod 16
  destinations, keep equal pointers. Four consecutive destinations then lie in four queue groups and
  four pools, so they also leave four a cycle.
* For random destinations with independent pointers, two entries collide with a probability of about
  1/4. Two entries that share a queue macro also share an anchor pool, so the pools decide. The
  expectation is about 2.2 entries a cycle (1 + 3/4 + 3/8 + 3/32).

This is a limit of this design. Unmerged traffic to random destinations therefore enters at about 2.2
lane-ops a cycle. Merged traffic needs fewer entries and is not limited.

Size
----

The window grows with ``WINDOW_ENTRIES`` and the rest of the block does not. The requirements give
about 79,000 placed cells for the base, 85,000 with the drop and 52,000 at 8 entries. These are
estimates made before the RTL. Read as a line through 8 and 40 entries, they give about 840 cells an
entry and about 45,000 for the rest of the block.

Trial synthesis measured about 1,000 cells an entry on top of about 74,500 for the rest (82,524 cells
at 8 entries, 117,067 at 40), so even 8 entries lie above the requirements' 79,000, and 40 entries
exceed what one sign-off level fits. The scatter run reached 1.0, 1.8, 2.4 and 4.0 lane-ops a cycle
at 8, 16, 24 and 32 entries. 32 is therefore the smallest window that meets the target of four
lane-ops a cycle, and ``WINDOW_ENTRIES`` is 32 (see the run records).

The planned size is the measured size of the base at RTL freeze (RTL of commit 56415f7, flow of commit
e769dcd): 106,910 synthesized standard cells and 32 macros, 118,518 placed cells, and 133,363 cells in
the final layout with its clock tree and hold buffers. The table sets each part's estimate beside the
measured count of the units that it covers. The run records give the count of every unit, and the
rules by which cells without an RTL name (about 86,000 of the synthesized ones) are given to a unit.

.. list-table::
   :header-rows: 1
   :widths: 22 30 12 12 12 12

   * - Part
     - Units
     - Estimate
     - Synthesized
     - Placed
     - Final
   * - window
     - window, 32 entries
     - 32,000
     - 40,052
     - 43,164
     - 43,323
   * - queues and batcher
     - departure and queues, batcher, batch table
     - 10,000
     - 17,228
     - 19,258
     - 20,013
   * - home executor
     - executor
     - 10,000
     - 15,579
     - 16,496
     - 17,872
   * - return path and completion
     - return, records, completion
     - 9,000
     - 30,587
     - 34,093
     - 35,310
   * - port stages
     - input stage
     - 4,000
     - 1,134
     - 1,561
     - 2,582
   * - registers
     - register block, reset synchronizers
     - 3,000
     - 2,330
     - 2,478
     - 2,557
   * - added in layout
     - port buffers, clock tree, hold and scan buffers
     - 5,500
     - 0
     - 1,468
     - 11,706
   * - outside the window
     -
     - 41,500
     - 66,858
     - 75,354
     - 90,040
   * - total
     -
     - 73,500
     - 106,910
     - 118,518
     - 133,363

The window's estimate is 1,000 cells an entry, and the layout's was port buffers (about 1,950), the
clock tree (about 1,000) and hold buffers at the 2,512 driven macro inputs. Buffers that placement and
repair add inside a unit count with that unit, so the measured cells added in layout are only the clock
tree, the buffers whose loads are all scan inputs, and 75 tie cells and buffers on constant output bits.

* The return path and completion hold 3.4 times their estimate, queues and batcher 1.7 times and the
  executor 1.6 times. The registers came in below theirs.
* The window holds 1,250 cells an entry. At the trial synthesis' 1,000 cells an entry, about 8,000 of
  its cells do not grow with the entries, and the fit counted them in its 74,500 for the rest.
* The port stages came in below their estimate because the port flops of the network, scratchpad and
  return ports are counted in the units that hold them.
* The final layout has 14,845 cells more than the placed one. Buffers on the short links between the
  flops of the scan chains, nearly all of them from hold repair, make 8,795 of them.

The drop adds about 6,000 cells in the executor (see `Final RTL drop`_). This section gives the base
alone.

The sign-off limits lock ``cells = 170000``. This is the size check's planned-cell ceiling, not the
size estimate. The check fails a synthesized netlist of more than 1.5 times that figure (255,000 cells).

Final RTL drop
--------------

The drop is a later revision of the block. It adds packed FP16x2 and BF16x2 add in the four lanes of
the home executor. The ports, the outline, the pins, the macro placement and the power grid stay those
of the base, and the drop is placed and routed again on that floorplan. Everything outside the
executor lanes and their issue is unchanged.

Drop opcodes
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 14 58

   * - Code
     - Name
     - Merges
     - New word from old word and operand ``a``
   * - 8
     - FADD16X2
     - no
     - each 16-bit half: ``old_half + a_half`` in IEEE 754 binary16
   * - 9
     - BFADD16X2
     - no
     - each 16-bit half: ``old_half + a_half`` in bfloat16

The software architecture team has not yet approved these two codes. They stay constants in
``rau_pkg`` (``OP_FADD16X2`` and ``OP_BFADD16X2``), and no other file names their values. The lane
returns the old 32-bit word, as for every other opcode, and the operand is the lane's own, because
the window never merges these opcodes.

The window needs no change. Its combinable decode in the base is ``opcode <= OP_XOR`` (the function
``combinable`` in ``rau_pkg``), so opcodes 8 and 9 were non-combinable from the start. Their entries
are never open, they take one window entry per lane-op as XCHG does, and each lane-op reaches the home
executor alone in its own flit slot.

Packed add
~~~~~~~~~~

The word and the operand each hold two halves, bits [15:0] and [31:16]. Each half of the new word is
the sum of the same half of the old word and of the operand. The halves are added independently, and
no carry, flag or state passes between them or from one lane-op to the next.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 26

   * - Format
     - Sign
     - Exponent
     - Fraction
     - Bias
     - Canonical NaN
   * - binary16 (FADD16X2)
     - [15]
     - [14:10]
     - [9:0]
     - 15
     - 0x7E00
   * - bfloat16 (BFADD16X2)
     - [15]
     - [14:7]
     - [6:0]
     - 127
     - 0x7FC0

The sum is rounded to nearest, ties to even, at the format's precision. Subnormal operands are used
with their value and subnormal results are delivered, with no flush to zero. The result of a half
is given below, for operands ``x`` (old half) and ``y`` (operand half), in the first row that
applies. Every row is symmetric in ``x`` and ``y``.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Row
     - Operands
     - Result half
   * - 1
     - either is a NaN (quiet or signalling, any sign and payload)
     - canonical NaN of the format, sign 0
   * - 2
     - one is +inf and the other -inf
     - canonical NaN of the format, sign 0
   * - 3
     - one or both are infinite, with one sign
     - that infinity
   * - 4
     - both zero, both with sign 1 (-0 plus -0)
     - -0 (0x8000)
   * - 5
     - the exact sum is zero otherwise (+0 plus -0, +0 plus +0, or ``x = -y`` with ``x`` nonzero)
     - +0 (0x0000)
   * - 6
     - one is zero of either sign, the other finite and nonzero
     - the other operand, unchanged
   * - 7
     - both finite, the exact sum nonzero and its rounded magnitude within the format's range
     - the rounded sum, normal or subnormal
   * - 8
     - both finite, the exact sum rounds to a magnitude above the largest finite value
     - infinity with the sign of the sum

In row 8 the exact sum overflows when its magnitude is at least 65520 (binary16, largest finite
65504) or at least 2\ :sup:`128` - 2\ :sup:`119` (bfloat16, largest finite 2\ :sup:`128` -
2\ :sup:`120`), which is the threshold of rounding to nearest even. A nonzero sum of two finite
values is a multiple of the smallest subnormal, so it never rounds to zero, and a subnormal sum is
exact. Exceptions raise no flag, and nothing in the block records them.

These cases give one value for each row, for the bench and for the reference model.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 14 44

   * - Format
     - ``x``
     - ``y``
     - Result
     - Case
   * - binary16
     - 0x3C00
     - 0x3C00
     - 0x4000
     - 1 + 1
   * - binary16
     - 0x3C00
     - 0x1000
     - 0x3C00
     - tie, kept even
   * - binary16
     - 0x3C01
     - 0x1000
     - 0x3C02
     - tie, rounded up to even
   * - binary16
     - 0x4000
     - 0xBBFF
     - 0x3C00
     - cancellation of one place, then a tie
   * - binary16
     - 0x3C00
     - 0xBC00
     - 0x0000
     - exact cancellation
   * - binary16
     - 0x8000
     - 0x8000
     - 0x8000
     - -0 plus -0
   * - binary16
     - 0x0000
     - 0x8000
     - 0x0000
     - +0 plus -0
   * - binary16
     - 0x03FF
     - 0x0001
     - 0x0400
     - subnormal sum becomes normal
   * - binary16
     - 0x0400
     - 0x8001
     - 0x03FF
     - normal minus subnormal gives a subnormal
   * - binary16
     - 0x7BFF
     - 0x4BFF
     - 0x7BFF
     - just below the overflow threshold
   * - binary16
     - 0x7BFF
     - 0x4C00
     - 0x7C00
     - 65520, overflow
   * - binary16
     - 0xFBFF
     - 0xD400
     - 0xFC00
     - negative overflow
   * - binary16
     - 0x7C00
     - 0x3C00
     - 0x7C00
     - infinity plus finite
   * - binary16
     - 0x7C00
     - 0xFC00
     - 0x7E00
     - +inf plus -inf
   * - binary16
     - 0x7C01
     - 0x3C00
     - 0x7E00
     - signalling NaN
   * - bfloat16
     - 0x3F80
     - 0x3B80
     - 0x3F80
     - tie, kept even
   * - bfloat16
     - 0x3F81
     - 0x3B80
     - 0x3F82
     - tie, rounded up to even
   * - bfloat16
     - 0x007F
     - 0x0001
     - 0x0080
     - subnormal sum becomes normal
   * - bfloat16
     - 0x7F7F
     - 0x7A80
     - 0x7F7F
     - below the overflow threshold
   * - bfloat16
     - 0x7F7F
     - 0x7B00
     - 0x7F80
     - tie at the largest value, overflow
   * - bfloat16
     - 0x7F80
     - 0xFF80
     - 0x7FC0
     - +inf plus -inf
   * - bfloat16
     - 0xFF80
     - 0x3F80
     - 0xFF80
     - -inf plus finite

As a packed example, FADD16X2 on the word 0x3C00BC00 with operand 0x3C003C00 writes 0x40000000 and
returns 0x3C00BC00.

Drop executor pipeline
~~~~~~~~~~~~~~~~~~~~~~

The FP add cannot fit in the one compute stage of the base. It is counted in ASAP7 gate levels, each a
simple or an AND-OR gate, for one half. The two halves and the two formats run side by side, so the
depth is that of one half.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Levels
     - Stage
   * - old value from the read data and the forwarded writes (AND-OR)
     - 3
     - 1
   * - compare of the two 15-bit magnitudes, both exponent differences
     - 6
     - 1
   * - swap of larger and smaller operand, shift amount
     - 2
     - 1
   * - alignment shift of the smaller significand, with sticky bit
     - 4
     - 1
   * - add or subtract of the 15-bit significands (with guard, round and sticky)
     - 6
     - 1
   * - leading-zero count, bounded by a stop bit so the result stops at subnormal
     - 4
     - 2
   * - normalising shift and exponent adjust
     - 4
     - 2
   * - round decision, and a select between the packed exponent and fraction and its increment
     - 6
     - 2
   * - overflow, infinity and NaN select, opcode select into the write register
     - 3
     - 2

That is 38 levels. From the base's timing at the slow corner, a gate with its usual load takes 30 to
50 ps there, and the count takes 40 ps a level with the buffers. The cycle leaves 807 ps of logic and wire.
That is 952 ps less 30 ps of setup uncertainty, about 50 ps of clock-to-output and 25 ps of setup
(847 ps), divided by 1.05 for the 5% derate (see `Budgets at the slow corner`_). At 40 ps a level
the add takes 1,520 ps and needs two stages. The boundary goes after the significand add rather
than before it, because the add would otherwise give stage 2 about 23 levels.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 14 30 26

   * - Stage
     - Cycle
     - Levels
     - At 40 ps a level
     - Against 807 ps
     - Trial synthesis of the executor alone, before repair
   * - 1
     - ``c+3``
     - 21
     - 840 ps
     - 33 ps over, before the wire from the read data flops at the north pins and from the write
       registers
     - 24 ps over, about 831 ps or 40 ps a level
   * - 2
     - ``c+4``
     - 17
     - 680 ps
     - 127 ps left for the wire into the lanes' write registers
     - 33 ps over, about 840 ps or 49 ps a level

Trial synthesis times against the same constraints, with wires longer than its estimate, and the
base's executor keeps 4 ps there. Stage 1 matches the count. Stage 2 has fewer levels but is the
longer stage, so its levels are slower than the count assumes, and the trial's figures stand over
the count. Neither stage fits the cycle before placement.

The boundary holds per half the 15-bit sum, the 8-bit exponent of the larger operand, its sign, whether
the operation is a subtraction, and the NaN and infinity outcome. Two values that depend only on the
larger exponent are formed in stage 1 beside the add and registered too, because stage 2 is the
longer one in trial synthesis. They are the 14-bit stop mask, which bounds the leading-zero count,
and a flag that the exponent is the largest finite one, so that only a carry out of the add can
overflow. That makes 44 flops a half. The format of each half is decoded from the opcode a stage
ahead into a flop of its own, because it selects the unpack of every bit.

The FP add therefore takes the cycle before the compute, in which the base only selects the older
write values, and the compute cycle. The write leaves one cycle later than in the base. For a lane
issued in cycle ``c``:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Cycle
     - Integer opcodes, XCHG, CAS, reserved codes
     - FADD16X2, BFADD16X2
   * - ``c``
     - issue flops drive ``spm_rd_valid`` and ``spm_rd_addr``, and the address is compared with
       the five older ages
     - as integer
   * - ``c+1``
     - forward flags held
     - as integer
   * - ``c+2``
     - read data on ``spm_rd_data``, captured in flops at the north pins
     - as integer
   * - ``c+3``
     - read data and older write values merged into the old value register
     - the same merge feeds FP stage 1
   * - ``c+4``
     - compute, with the write of the lane-op issued in ``c-1`` taken from its write register
     - FP stage 2
   * - ``c+5``
     - write flops drive ``spm_wr_valid``, ``spm_wr_addr`` and ``spm_wr_data``
     - as integer

Every lane of every opcode writes in ``c+5``, so the writes to one word stay in the order of their
reads, and no two lanes write one word in a cycle. Read data arrives in ``c+2`` and its write leaves in
``c+5``, 3 cycles later, inside the SM's bound of 4 cycles for every lane.

Placement repair must close both FP stages, as it closes the base's path families of that size (see
the run record of the long paths fixed in the RTL). The drop's flow gives their placed and routed
slack. If the routed drop still misses in an FP stage, the fallback is a third FP stage, with every
opcode writing in ``c+6``. Read data in ``c+2`` and the write in ``c+6`` are then 4 cycles apart, which
is still inside the SM's bound but uses all of it. The FP add then needs its old value three cycles
before its write, so an FP lane-op waits two cycles after a lane-op on its word where it now waits
one, a run of FP lane-ops on one word executes at one every three cycles, and forwarding covers six
ages. The response also leaves one cycle later again. The third stage is not taken unless the
routed figures ask for it.

Drop forwarding and issue
~~~~~~~~~~~~~~~~~~~~~~~~~

The forwarding rule of the base holds unchanged. A lane-op takes as old value the newest write value
of its address among the writes that reach the port in or after its read cycle, and otherwise the
read data. With the write in ``c+5`` this covers the lane-ops issued up to 5 cycles earlier, so there are
five ages where the base has four, and the write registers and a history of three cycles are
compared.

An integer lane-op takes its old value in ``c+4``, and an FP lane-op in ``c+3``. The write of a
lane-op issued in ``c-1`` is in its write register only from ``c+4``. Its value is not there yet for
an FP lane-op, so the issue waits.

* An FP lane-op is not issued in the cycle after a lane-op on the same word was issued in any lane.
  It waits one cycle. Later lanes of its flit on the same word wait behind it, as in any split, and
  lanes on other words issue as usual. The flit leaves the FIFO when its last lane has issued.
* An FP result followed by an integer lane-op on the same word one cycle later (or more) is forwarded
  from the FP lane's write register or history, as an integer result would be. So is an FP result to
  a later FP lane-op two or more cycles later.
* An integer result followed by an FP lane-op on the same word reaches it from two cycles on. At one
  cycle the FP lane-op waits by the rule above.
* Two lanes of one request flit on one word are split as in the base. If the later one is FP it
  issues two cycles after the earlier, otherwise one.
* A CAS compares all 32 bits with its compare value, so on packed FP data +0 and -0 differ and a NaN
  equals only its own bit pattern. A failed CAS writes back the newest value it saw, and an FP add
  after it adds to that value. An FP add just before a CAS gives the CAS its result as the old value,
  from the FP lane's write register at one cycle, like any integer result.
* XCHG and the reserved codes 10 to 15 behave as in the base, and forward like any write.

A run of FP lane-ops on one word thus executes at one every two cycles, against one a cycle for the
integer opcodes.

Lane-ops on different words keep four a cycle, except behind a flit with FP lanes on one word. A flit
leaves the receive FIFO only when its last lane has issued, so a flit with ``n`` FP lanes on one word
holds the FIFO for ``2n-1`` cycles, and every flit behind it waits, whatever its words. For example,
a flit of four FADD16X2 on word W issues in ``c``, ``c+2``, ``c+4`` and ``c+6``, and a flit behind it
of four ADD on four other words issues in ``c+7``. That is 8 lane-ops in 8 cycles. Because FP
lane-ops never merge, a 32-lane FP add of a warp on one word, in 8 flits, holds the FIFO for 63
cycles (``2n-1`` with ``n`` = 32), and the flit behind it issues in the 64th. That is about twice as
long as the same warp with XCHG. The lane-ops of every other SM to this
home wait behind it. These are limits of this design. The
executor pipeline is one cycle longer, so with 8 response credits it keeps one flit a cycle only if the
crossbar returns each credit within about 4 cycles.

Drop size
~~~~~~~~~

The estimate was about 8,000 cells, 7.5% of the base's 106,910 synthesised cells, for eight half adders of
about 700 cells, the flops at the stage boundary, and the fifth age of forwarding with its compares.
Trial synthesis of the drop (the base's synthesis script on a copy with the drop's patches applied)
gave the figures below. They are by ideal clocks and estimated wires, before placement.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Base
     - Drop
     - Change
   * - synthesised standard cells
     - 106,910
     - 114,904
     - +7,994 (7.5%)
   * - registers
     - 20,721
     - 21,678
     - +957
   * - cell area (um2)
     - 22,757.7
     - 23,781.8
     - +4.5%
   * - estimated miss of the 952 ps clock
     - 9 ps
     - 9 ps
     - none

The latest path of both is a scratchpad port flop to its pin. The FP stages miss in synthesis of the
executor alone (see `Drop executor pipeline`_). The drop places at about 58% of the base's rows.

The drop's 114,904 cells lie about 4,900 (4.5%) above the about 110,000 synthesized cells that one
sign-off level fits on ASAP7. The requirements allow a smaller window in that case.
``WINDOW_ENTRIES`` stays at 32 in both revisions, because 32 is the smallest window that meets four
lane-ops a cycle (see `Size`_). The drop's sign-off instead runs with more patience, at least the
base's 4, and the window changes only if that run shows that sign-off cannot finish.
