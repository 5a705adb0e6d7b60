Interface
=========

This document gives everything that is seen at the ports and registers of ``rau``, the remote atomic
unit of one SM. The block takes atomic lane-ops from the LSU on the west edge, exchanges request and
response flits with the cluster crossbar on the east edge, executes atomics on its SM's scratchpad
through the bank port on the north edge, and is configured through a register port on the south edge.

Each port is a scalar or a packed vector, and lane ``k`` of a packed bus of ``W``-bit lanes is bits
``[k*W +: W]``. The LSU, network and scratchpad ports are sampled and driven at the rising edge of
``core_clk``, and the register port at the rising edge of ``reg_clk``. Each of them is a flop at the
pin. A transfer takes place at an edge.

Ports
-----

LSU request (west)
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 10 8 8 50

   * - Port
     - Width
     - Dir
     - Edge
     - Meaning
   * - ``lsu_req_valid``
     - 1
     - in
     - west
     - A beat is offered
   * - ``lsu_req_ready``
     - 1
     - out
     - west
     - The block takes the offered beat at this edge
   * - ``lsu_req_warp``
     - 6
     - in
     - west
     - Warp ID, equal on all beats of one instruction
   * - ``lsu_req_last``
     - 1
     - in
     - west
     - Last beat of the warp's instruction
   * - ``lsu_req_lane_valid``
     - 4
     - in
     - west
     - Slot ``k`` holds a lane-op
   * - ``lsu_req_opcode``
     - 4 x 4
     - in
     - west
     - Opcode of slot ``k`` (table in *Specification*, section Opcodes)
   * - ``lsu_req_dest``
     - 4 x 4
     - in
     - west
     - Destination SM of slot ``k`` within the cluster, own SM included
   * - ``lsu_req_addr``
     - 4 x 16
     - in
     - west
     - Word address in the destination's 256 KB scratchpad
   * - ``lsu_req_operand``
     - 4 x 32
     - in
     - west
     - Operand, or the compare value of a CAS, or two 16-bit halves for FADD16X2 and BFADD16X2
       (drop revision)
   * - ``lsu_req_operand2``
     - 4 x 32
     - in
     - west
     - Swap value of a CAS, ignored for other opcodes
   * - ``lsu_req_lane``
     - 4 x 5
     - in
     - west
     - Lane number, with ``lane[1:0] == k`` in slot ``k``

LSU return (west)
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 10 8 8 50

   * - Port
     - Width
     - Dir
     - Edge
     - Meaning
   * - ``lsu_rsp_valid``
     - 1
     - out
     - west
     - A return beat is offered
   * - ``lsu_rsp_ready``
     - 1
     - in
     - west
     - The LSU takes the beat at this edge
   * - ``lsu_rsp_warp``
     - 6
     - out
     - west
     - Warp of the returning instruction
   * - ``lsu_rsp_beat``
     - 3
     - out
     - west
     - Beat ``b``, which holds lanes ``4b`` to ``4b+3``
   * - ``lsu_rsp_lane_valid``
     - 4
     - out
     - west
     - Lane ``4b+k`` was a valid lane of the instruction
   * - ``lsu_rsp_data``
     - 4 x 32
     - out
     - west
     - Old value returned to lane ``4b+k``, 0 where the lane is not valid
   * - ``lsu_rsp_last``
     - 1
     - out
     - west
     - Last beat of the instruction

Network links (east)
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 10 8 8 50

   * - Port
     - Width
     - Dir
     - Edge
     - Meaning
   * - ``net_req_tx_flit``
     - 256
     - out
     - east
     - Request flit to the crossbar
   * - ``net_req_tx_valid``
     - 1
     - out
     - east
     - A request flit is sent in this cycle
   * - ``net_req_tx_credit``
     - 1
     - in
     - east
     - One request buffer of the crossbar returned
   * - ``net_req_rx_flit``
     - 256
     - in
     - east
     - Request flit for the home executor
   * - ``net_req_rx_valid``
     - 1
     - in
     - east
     - A request flit arrives in this cycle
   * - ``net_req_rx_credit``
     - 1
     - out
     - east
     - One entry of the request receive FIFO freed
   * - ``net_rsp_tx_flit``
     - 192
     - out
     - east
     - Response flit from the home executor
   * - ``net_rsp_tx_valid``
     - 1
     - out
     - east
     - A response flit is sent in this cycle
   * - ``net_rsp_tx_credit``
     - 1
     - in
     - east
     - One response buffer of the crossbar returned
   * - ``net_rsp_rx_flit``
     - 192
     - in
     - east
     - Response flit for this block's lane-ops
   * - ``net_rsp_rx_valid``
     - 1
     - in
     - east
     - A response flit arrives in this cycle
   * - ``net_rsp_rx_credit``
     - 1
     - out
     - east
     - One entry of the response receive FIFO freed

Scratchpad bank port (north)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 10 8 8 50

   * - Port
     - Width
     - Dir
     - Edge
     - Meaning
   * - ``spm_rd_valid``
     - 4
     - out
     - north
     - Lane ``k`` reads a word
   * - ``spm_rd_addr``
     - 4 x 16
     - out
     - north
     - Word address of lane ``k``'s read
   * - ``spm_rd_data``
     - 4 x 32
     - in
     - north
     - Read data of lane ``k``, 2 cycles after its read
   * - ``spm_wr_valid``
     - 4
     - out
     - north
     - Lane ``k`` writes a word
   * - ``spm_wr_addr``
     - 4 x 16
     - out
     - north
     - Word address of lane ``k``'s write
   * - ``spm_wr_data``
     - 4 x 32
     - out
     - north
     - Write data of lane ``k``

Register port, scan, clocks and resets (south)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 10 8 8 50

   * - Port
     - Width
     - Dir
     - Edge
     - Meaning
   * - ``csr_req``
     - 1
     - in
     - south
     - Request level, on ``reg_clk``
   * - ``csr_write``
     - 1
     - in
     - south
     - 1 for a write, 0 for a read
   * - ``csr_addr``
     - 8
     - in
     - south
     - Register address
   * - ``csr_wdata``
     - 32
     - in
     - south
     - Write data
   * - ``csr_ack``
     - 1
     - out
     - south
     - One-cycle acknowledge on ``reg_clk``
   * - ``csr_rdata``
     - 32
     - out
     - south
     - Read data, valid in the cycle of ``csr_ack``
   * - ``scan_en``
     - 1
     - in
     - south
     - Scan shift enable, 0 in ``func``
   * - ``scan_in``
     - 24
     - in
     - south
     - Scan input of chain ``i``
   * - ``scan_out``
     - 24
     - out
     - south
     - Scan output of chain ``i``
   * - ``core_clk``
     - 1
     - in
     - south
     - Core clock, 1.05 GHz
   * - ``reg_clk``
     - 1
     - in
     - south
     - Register clock, 200 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - 1
     - in
     - south
     - Core reset, active low, asynchronous assertion
   * - ``reg_rst_n``
     - 1
     - in
     - south
     - Register port reset, active low, asynchronous assertion

LSU request protocol
--------------------

* A beat is taken at a rising edge of ``core_clk`` at which ``lsu_req_valid`` and ``lsu_req_ready`` are
  both 1. ``lsu_req_ready`` is a flop output and does not depend on ``lsu_req_valid``, so the LSU may
  change or withdraw a beat that has not been taken.
* An instruction is a run of taken beats of one warp that ends with a beat with ``lsu_req_last`` set.
  The beats of one instruction are contiguous, with no beat of another instruction between them. The
  LSU may leave idle cycles between beats.
* Slot ``k`` carries only a lane with ``lane[1:0] == k``, and a lane appears at most once in an
  instruction. The lanes of one instruction may differ in opcode, destination and address. A beat with
  no valid slot is legal and counts for ``lsu_req_last``.
* ``lsu_req_ready`` is 0 from the fall of ``core_rst_n`` through the first cycle after the core reset,
  and while ``ENABLE`` is 0. Otherwise it is decided a cycle ahead from the free window entries, records and
  completion slots, with room for the beat in the pin registers, the beat being accepted and one more
  beat (*Specification*, section Input stage). Only the first beat of an instruction needs a
  completion slot, so the remaining beats of an open instruction do not wait for one.
* With ``ENABLE`` set and nothing in flight, ``lsu_req_ready`` is 1.

LSU return protocol
-------------------

* A beat is taken at a rising edge at which ``lsu_rsp_valid`` and ``lsu_rsp_ready`` are both 1. Once
  ``lsu_rsp_valid`` is 1, the beat stays unchanged until it is taken. The LSU may hold
  ``lsu_rsp_ready`` low for any time, and may change it in any cycle.
* All ``lsu_rsp_*`` outputs are flop outputs. ``lsu_rsp_ready`` is used within the cycle, as the load
  enable of the output register and of a two-entry skid buffer, so the port behaves as an ordinary
  valid/ready port with no bubble and no dependence of ``lsu_rsp_valid`` on ``lsu_rsp_ready``.
* An instruction returns once, as a burst of the beats ``b`` (``b = lane[4:2]``) that hold at least one
  of its valid lanes, in ascending order. ``lsu_rsp_lane_valid[k]`` is 1 if lane ``4b+k`` was valid in
  the request, ``lsu_rsp_data`` lane ``k`` holds that lane's old value (0 for an invalid lane),
  ``lsu_rsp_warp`` is the instruction's warp, and ``lsu_rsp_last`` marks the final beat.
* The beats of one instruction are consecutive transfers, with no beat of another instruction between
  them. The next beat of an instruction is valid in the cycle after a beat is taken.
* An instruction with no valid lane returns a single beat with ``lsu_rsp_beat`` 0,
  ``lsu_rsp_lane_valid`` 0 and ``lsu_rsp_last`` 1.
* The instructions of one warp return in the order in which they were taken. Instructions of different
  warps return in any order.
* The old value of a lane is the word's value just before that lane-op in the serial order given in
  `Where requests meet`_, and the word afterwards holds the opcode's result (*Specification*, section
  Opcodes).

Network links
-------------

There are four links, each a flit bus, a valid bit and a credit bit that runs the other way. A flit is
transferred in each cycle in which its valid bit is 1. There is no ready, and credits are the only
flow control.

* A credit is a one-cycle pulse. A credit bit that is 1 for ``n`` cycles returns ``n`` credits.
* **Receive.** Each receive link has an 8-entry FIFO. The block pulses the link's credit output once
  for each flit it removes from the FIFO, and for a dropped stray response too. The crossbar owns the
  count. It holds 8 credits for each of the two receive links when its reset ends and sends a flit
  only while it holds a credit. A flit lost in a core reset returns no credit, so the crossbar loads
  its count again after each core reset of the block.
* **Transmit.** The block sends a flit only while its credit counter for the link is above 0. The
  counters hold 0 after a core reset and are loaded from ``REQ_CREDITS`` and ``RSP_CREDITS`` at the
  first rise of ``ENABLE`` after the core reset, so a value written before that rise is used. Later
  changes of ``ENABLE`` do not reload them, and they keep counting returned credits. Each credit
  pulse adds one, and each flit sent takes one. The programmed count must equal the crossbar's
  buffers for that link (1 to 31), and the crossbar must not return more credits than it was given
  flits.
* **Order.** The crossbar must deliver the request flits from one source to one destination in the
  order sent. Responses may arrive in any order, because the block matches them by batch ID.
* **Own SM.** A lane-op to the own SM goes out on ``net_req_tx`` and comes back on ``net_req_rx``
  through the crossbar, like any other.
* **Reset.** ``core_rst_n`` is one cluster reset for the 16 RAUs and the crossbar, so no flit or credit
  survives a core reset. The crossbar must send no flit and no credit before the block's core reset
  ends (see `Resets at the ports`_). The block does not check the destination or source field of a
  flit it receives.

A batch of two flits is sent as flit 0 and then flit 1, with no other flit of the link between them.
Flit 1 may wait for a credit, so idle cycles can lie between the two. An invalid slot of a request
flit is zero, and the executor ignores it. A request flit may have no valid slot at all (it carried
only a pad word, or nothing). The executor answers it like any other, with a response flit whose
slots are all invalid.

Request flit (256 bits)
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Bits
     - Field
   * - [3:0]
     - destination SM
   * - [7:4]
     - source SM (``SM_ID``)
   * - [15:8]
     - batch ID, 0 to 191
   * - [16]
     - flit index, 0 or 1
   * - [20:17]
     - slot valid, bit ``i`` for slot ``i``
   * - [22:21]
     - CAS pair flags, bit 0 for slots 0 and 1, bit 1 for slots 2 and 3
   * - [47:23]
     - 0
   * - ``[48+52i +: 52]``
     - slot ``i``: opcode [3:0], word address [19:4], operand [51:20]

In a CAS pair both slots carry the CAS opcode and the address. The first slot carries the compare
value and the second the swap value. Both slots of a pair are valid.

Response flit (192 bits)
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Bits
     - Field
   * - [3:0]
     - destination SM (the request's source)
   * - [7:4]
     - source SM (``SM_ID`` when the response is sent)
   * - [15:8]
     - batch ID, copied from the request
   * - [16]
     - flit index, copied
   * - [20:17]
     - slot valid, copied
   * - [22:21]
     - CAS pair flags, copied
   * - [63:23]
     - 0
   * - ``[64+32i +: 32]``
     - old value of slot ``i``, 0 for invalid slots and for the swap slot of a CAS pair

The home executor answers each request flit with one response flit, in the order of the
request flits.

Scratchpad port contract
------------------------

The port has four lanes. Lane ``k`` carries the executor's lane ``k`` and always reads and writes as
the same lane. The SM accepts all reads and writes in all cycles, and there is no ready.

* A read of lane ``k`` in cycle ``c`` gets its data on ``spm_rd_data`` in cycle ``c+2`` exactly.
* Every read is followed by exactly one write of the same lane to the same address, in cycle ``c+4``
  (``c+5`` in the drop revision). The SM may rely on the write no later than 4 cycles after the read
  data, in cycle ``c+6``. A failed CAS and the reserved opcodes write back the value unchanged.
* In one cycle no two lanes read the same word, and no two lanes write the same word.
* Between a read of this port and the write that follows it, no other agent may write that word. The
  SM holds a bank reservation for this.
* The port may read a word again, in another lane or a later cycle, before the write of an earlier
  read of it. The SM must serve that read. Its data may be stale, and the block then uses the newest
  value itself. The writes to one word arrive in the order of their reads.
* A read and a write of one word in the same cycle return the old value (read-first). The block's
  results do not depend on this order, and a write-first bank gives the same results.
* While the core reset is in effect ``spm_rd_valid`` and ``spm_wr_valid`` are 0, and a core reset
  drops the writes of reads already issued. The SM must release the bank reservations of this port
  when ``core_rst_n`` is asserted (the SM is reset with the cluster).

Register port protocol
----------------------

The register port is synchronous to the rising edge of ``reg_clk``.

#. The SoC raises ``csr_req`` with ``csr_write``, ``csr_addr`` and, for a write, ``csr_wdata``, and
   holds all four stable until ``csr_ack``.
#. The block pulses ``csr_ack`` for one ``reg_clk`` cycle. For a read, ``csr_rdata`` is valid in that
   cycle. For a write, ``csr_rdata`` has no defined value.
#. The SoC drops ``csr_req`` after ``csr_ack``. The block takes the next request only after it has
   seen ``csr_req`` low at a rising edge of ``reg_clk``, so ``csr_req`` must stay low for at least one
   ``reg_clk`` cycle between requests.

When both resets have ended and both clocks run, ``csr_ack`` follows ``csr_req`` within 12
``reg_clk`` cycles, counted from the rise of ``csr_req``, or from the rise of the reset pin for a request
raised before it. The block never pulses ``csr_ack`` while the register reset is in effect.
``csr_ack`` and ``csr_rdata`` are flop outputs and change only at a rising edge of ``reg_clk``.

The register-clock side sees ``core_rst_n`` through a reset synchroniser of its own, at the first or
second rising edge of ``reg_clk`` after the fall of the pin. ``csr_ack`` is 0 while ``core_rst_n`` is low,
except at the first two ``reg_clk`` edges after its fall, where a transfer that the core performed before
the reset may be acknowledged. A transfer that is not acknowledged by then is withdrawn, and it is made
again after the core reset ends. A write acknowledged before the reset or at those edges is cleared by
the reset like every other register.

Registers
---------

All registers are 32 bits wide and live in the core domain. Bits outside the listed fields read 0 and
ignore writes. Unmapped addresses read 0 and ignore writes. Registers and counters are reset by the
core reset only.

.. list-table::
   :header-rows: 1
   :widths: 8 22 8 10 52

   * - Addr
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``ENABLE``
     - RW
     - 0
     - [0] the LSU request port accepts beats
   * - 0x01
     - ``SM_ID``
     - RW
     - 0
     - [3:0] this SM's index in the cluster, the source field of the flits it sends
   * - 0x02
     - ``HOLD_TIME``
     - RW
     - 8
     - [7:0] cycles an entry stays open, counted from its allocation. 0 makes entries due at
       once; lane-ops of the allocating beat still join them
   * - 0x03
     - ``BATCH_WAIT``
     - RW
     - 16
     - [7:0] cycles the oldest unsent word of a destination waits for a full flit
   * - 0x04
     - ``REQ_CREDITS``
     - RW
     - 8
     - [4:0] crossbar buffers for ``net_req_tx``
   * - 0x05
     - ``RSP_CREDITS``
     - RW
     - 8
     - [4:0] crossbar buffers for ``net_rsp_tx``
   * - 0x06
     - ``STATUS``
     - RO
     - 0x2
     - [0] credits loaded since the core reset, [1] idle (window, queues, batches in flight,
       executor, return path and completion slots all empty, and all records and anchors free apart
       from the two anchors of each pool that departure holds in reserve)
   * - 0x10
     - ``CNT_LANE_OPS``
     - RO
     - 0
     - valid lane-ops in taken request beats
   * - 0x11
     - ``CNT_MERGES``
     - RO
     - 0
     - lane-ops that merged into an entry instead of allocating one
   * - 0x12
     - ``CNT_ENTRIES``
     - RO
     - 0
     - window entries that departed
   * - 0x13
     - ``CNT_BATCHES``
     - RO
     - 0
     - batches sent
   * - 0x14
     - ``CNT_FLITS``
     - RO
     - 0
     - request flits sent
   * - 0x15
     - ``CNT_EXEC_OPS``
     - RO
     - 0
     - writes on the scratchpad port, one for each lane-op executed by the home executor (a CAS
       pair counts one)
   * - 0x16
     - ``CNT_RET_LANES``
     - RO
     - 0
     - valid lanes in taken return beats
   * - 0x17
     - ``CNT_STALL_WINDOW``
     - RO
     - 0
     - cycles with ``lsu_req_ready`` low for window space
   * - 0x18
     - ``CNT_STALL_RECORD``
     - RO
     - 0
     - cycles with ``lsu_req_ready`` low for record space
   * - 0x19
     - ``CNT_STALL_SLOT``
     - RO
     - 0
     - cycles with ``lsu_req_ready`` low for a completion slot
   * - 0x1A
     - ``CNT_STALL_CREDIT``
     - RO
     - 0
     - cycles in which a request flit waited for a credit (a destination was ready, or the
       second flit of a batch was due, with the request credit counter at 0)
   * - 0x1B
     - ``CNT_STRAY``
     - RO
     - 0
     - response flits dropped because their batch was not in flight

Counters are 32 bits and wrap. An event reaches its counter one core cycle after it happens. A read
returns the counter's value at some cycle between the request and the acknowledge. When the block is idle, ``CNT_LANE_OPS`` equals ``CNT_MERGES + CNT_ENTRIES`` and
``CNT_RET_LANES`` equals ``CNT_LANE_OPS``. A cycle may count in more than one stall counter.
``CNT_STALL_WINDOW``, ``CNT_STALL_RECORD`` and ``CNT_STALL_SLOT`` do not count while ``ENABLE`` is 0.

``SM_ID`` may be changed only while ``ENABLE`` is 0 and ``STATUS`` shows idle, or before the first rise of
``ENABLE`` after a core reset. ``REQ_CREDITS`` and
``RSP_CREDITS`` are used only when the counters load at the first rise of ``ENABLE`` after a core
reset. A write before that rise takes effect. A later write changes the register but not the
counters, and the next core reset returns both registers to 8, so the counts must be written again
after it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Several lanes of one instruction on one word
     - Executed one at a time in the order taken, by beat and then by slot. This holds whether they
       merge or not, and for all opcodes.
   * - Lanes of different instructions or warps of this LSU on one word
     - Executed one at a time in the order taken.
   * - This LSU and another SM on one word
     - The order is decided at the home executor by flit arrival and is free from the LSU's point of
       view. The outcome equals a serial execution in which this LSU's lane-ops to the word keep their
       order, and merged lane-ops stay adjacent.
   * - Two lanes of one request flit on one word, at the executor
     - Executed in slot order. The later lane is issued in a later cycle.
   * - Lane-ops of successive request flits on one word, at the executor
     - Executed in arrival order, each seeing the previous result by forwarding.
   * - A read and a write of one word in the same cycle at the scratchpad port
     - The read returns the old value. The block's results are the same for either order.
   * - Two instructions of one warp
     - They return in the order taken.
   * - Instructions of different warps
     - Return order is free. The return beats of two instructions do not interleave.
   * - Response flits of different batches
     - Any arrival order is accepted.
   * - A response flit whose batch and flit index are not in flight
     - Dropped and counted in ``CNT_STRAY``. No LSU return, and its receive credit is returned.
   * - All 16 completion slots held
     - The first beat of a new instruction waits. The beats of an open instruction are taken.
   * - ``lsu_rsp_ready`` held low
     - Completed instructions wait in their slots. Responses from the network keep being taken, and
       the network never waits for the LSU.
   * - ``ENABLE`` cleared during traffic
     - The LSU request port stops taking beats. Lane-ops already taken complete and return, and the
       home executor keeps serving other SMs.
   * - ``ENABLE`` set again
     - The credit counters are not reloaded.
   * - ``HOLD_TIME`` or ``BATCH_WAIT`` written during traffic
     - The new value applies within a few cycles. An entry or word already waiting may use either
       value. Results do not change.
   * - Register access while the core reset is in effect
     - Withdrawn and made again after the core reset ends, then acknowledged. A read may thus be
       performed twice, and a write lands on the reset values.
   * - Register access while the register reset is in effect
     - Not acknowledged. It may or may not take effect.

Drop revision
-------------

The drop revision has the same ports, pins and register map as the base. It differs at the ports only
as follows.

* Opcodes 8 (FADD16X2) and 9 (BFADD16X2) add each 16-bit half of the operand to the same half of the
  word, in binary16 and in bfloat16, rounded to nearest even. The results, the special values and the
  examples are in *Specification*, section Final RTL drop. In the base these codes are atomic reads.
  The codes are not yet approved by the software architecture team.
* The lane returns the old 32-bit word on ``lsu_rsp_data``, as for every opcode. No exception flag is
  returned or counted.
* The LSU may offer the two opcodes in any slot, mixed with other opcodes in one beat. They never
  merge, so each such lane-op takes its own window entry and flit slot, and ``CNT_MERGES`` never
  counts them.
* The write of a scratchpad port lane leaves in cycle ``c+5`` for a read in cycle ``c``, for every
  opcode (see `Scratchpad port contract`_).
* The outcome where lane-ops meet on one word is that of the table above, for the FP opcodes too. At
  the home executor an FP lane-op on a word that a lane-op of the previous cycle read is issued a cycle
  later, which changes only the timing of the port.
* A request flit leaves the receive FIFO of ``net_req_rx`` only when its last lane has issued. A flit
  with ``n`` FP lane-ops on one word holds the FIFO for ``2n-1`` cycles, and every flit behind it waits,
  whatever its words. A 32-lane FP add of a warp on one word holds the FIFO for 63 cycles, so the flit
  behind it issues in the 64th. This is a limit of the design. Lane-ops on other words keep four a cycle only where no such flit is ahead of
  them.

Resets at the ports
-------------------

Each reset pin is asserted asynchronously. It reaches the logic of its domain through a reset
synchroniser and one more flop, so the logic is reset at the second rising edge of the domain's clock
after the pin falls. That edge is the reset edge. Where the pin falls just before the first rising
edge (within the synchroniser's clear-to-output time and a flop's setup time), the reset edge may be the
third. The reset is in effect from just after the reset edge, and the outputs then hold their reset
values.

``lsu_req_ready`` is the exception. It falls with ``core_rst_n``, because the pin clears the reset
synchroniser at once, and it stays 0 until the block is ready again after the reset. No request beat
is therefore taken at any edge at or after the fall of the pin, whatever the phase of the fall within
the cycle.

The other ports still look normal at each edge from the fall of the pin up to and including the reset
edge, which is two edges, or three where the reset edge is the third.

* At the edges before the reset edge a flit on ``net_*_rx`` is taken and then lost at the reset edge
  with everything else in flight. At the reset edge it is not taken.
* At all these edges the block's own transfers are made as in normal operation (a return beat, a flit
  sent, a credit pulse, a scratchpad read or write). A scratchpad read made there gets no write, like
  every read already issued.

The LSU must therefore treat every instruction whose last return beat it has not taken by the reset edge
as lost, and it gets no further return beat. The LSU request port takes no transfer from the fall of the
pin, and no port takes one from the edge after the reset edge. The drop keeps the input stage, so both
revisions behave alike.

Counting the rising edges of the domain's clock from the first one that samples the pin high as edge 1,
inputs sampled at edges 1 to 4 may be ignored. The reset is in effect up to edge 4. From edge 5 on the
block takes all transfers, and edge 5 ends the first cycle after the reset.

The minimum lengths are 8 ``core_clk`` cycles for ``core_rst_n`` and 8 ``reg_clk`` cycles for
``reg_rst_n``. Both clocks must run while either reset is asserted. Data outputs have no defined value
while their valid is 0.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Ports
     - After the reset edge, while ``core_rst_n`` is in effect
     - First cycle after ``core_rst_n``
     - While and after ``reg_rst_n`` alone
   * - ``lsu_req_ready``
     - 0, from the fall of the pin
     - 0, and 0 until ``ENABLE`` is written 1
     - unaffected
   * - ``lsu_rsp_valid``
     - 0
     - 0
     - unaffected
   * - LSU request beats
     - not taken
     - not taken
     - unaffected
   * - ``net_*_tx_valid``
     - 0
     - 0, and 0 until the credits load
     - unaffected
   * - ``net_*_tx_credit`` in
     - ignored
     - none can arrive, because nothing is sent before the counters load
     - unaffected
   * - ``net_*_rx_valid`` in
     - flit dropped, no credit returned
     - flit taken into the receive FIFO
     - unaffected
   * - ``net_*_rx_credit``
     - 0
     - 0 (no flit popped yet)
     - unaffected
   * - ``spm_rd_valid``, ``spm_wr_valid``
     - 0
     - 0
     - unaffected
   * - ``csr_ack``
     - 0, except at the first two ``reg_clk`` edges after the fall (see `Register port protocol`_)
     - 0, a pending request is performed and acknowledged a few cycles later
     - 0 while in effect. A request in the first ``reg_clk`` cycle after is taken and acknowledged
       normally
   * - Registers and counters
     - reset values
     - reset values
     - unaffected

The home executor may take request flits before ``ENABLE`` first rises after a core reset, but their
responses are sent only after the response credits load at that rise.

Scan
----

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 22 hold ``core_clk`` flops and
chain 23 holds the ``reg_clk`` flops. Chains are shifted in ``shift`` mode with ``scan_en`` at 1 and
both clocks at 100 MHz. In ``func`` ``scan_en`` must be 0. In the RTL ``scan_in`` is unused and
``scan_out`` is tied to 0, because the chains are stitched after synthesis.
