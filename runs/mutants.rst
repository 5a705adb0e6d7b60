Mutants
=======

The whole sign-off run on the RTL of 56415f7 drew 30 mutants from all logic and 20 from control
logic. 29 and 20 were caught; sign-off itself classed one as equivalent (number 5, an opcode compare
in the window's identity table that the reduction never reaches with that opcode). One survived:

.. code-block:: text

   20,all,survived,,"rtl/rau_rf64x64.sv:13: u_executor.g_lane[0].u_lane.u_gate_issue.clk inverted at
   pin wclk of u_queues.u_queue_10.u_macro"

With the write clock inverted, queue macro 10 writes at the falling edge, half a cycle before the
rising edge that would write the same address, data and mask, since all three come from flops of
the rising edge. The only difference a read can see is on a read of the same row at that rising
edge, which returns the old word in the unchanged design and the new word in the mutant. The queues
never read a row at the edge that writes it: the batcher selects words on a copy of the write
pointers registered one cycle behind ``q_wp``, and ``q_wp`` already counts the words written at the
next edge, so a word is read one edge after its write at the earliest. A read at the writing edge
would also return stale data in the unchanged design, which every bench run checks. The mutant is therefore argued to be equivalent at the ports in cycle-based
simulation, and no test was added for it. This argument is reasoned from the RTL and was not
proved by a tool. The same mutant survived the runs of the previous RTL.

The drop
--------

The drop's sign-off runs draw their own mutants from the patched RTL. In the whole run of the drop on the layout
of commit aec2350 the benches met both bars, and one mutant survived:

.. code-block:: text

   survivor 21 (all): ../build/drop/src/rtl/rau_rf64x64.sv:13: u_executor.g_lane[0].u_lane.u_gate_float.clk
   inverted at pin wclk of u_queues.u_queue_10.u_macro

It is the base's survivor 20 at the same pin: the write clock of queue macro 10 inverted. The name of the clock
net it gives differs because the drop's executor lane has a further clock gate, whose clock net the netlist
names. The argument above applies unchanged, since the drop's patches leave the queues and the batcher as they
are; it rests on reading the RTL, and no test was added.

The RTL of commit c303e2f
-------------------------

The clock gates and the register-port fix changed the RTL, so sign-off drew new mutants. In the CI run of commit
2a15d39 (``make ci`` on a clean clone) both revisions met both bars: the base caught 93.3% of all mutants and 95.0%
of the control mutants, the drop 93.3% and 90.0%. Lines were 100% covered and branches 99.1% (base) and 99.2%
(drop). The survivors:

.. code-block:: text

   base survivor 11 (all): rtl/rau_batch_table.sv:245: '!reserved[id]' inverted in
     '!reserved[id] && inflight[id] == 2'b00', in the logic of u_batch_table.candidate
   base survivor 20 (all): rtl/rau_rf64x64.sv:13: u_executor.g_lane[0].u_lane.u_gate_issue.clk inverted at pin
     wclk of u_queues.u_queue_10.u_macro
   base survivor 105 (control): rtl/rau_batch_table.sv:209: 'bt_clear_en && bt_clear_id == 8'(16 * group + k)'
     stuck at 0 as the condition of 'group_inflight[k][bt_clear_flit] <= 1'b0;', in the logic of
     u_batch_table.g_id_group[10].group_inflight
   drop survivor 112 (control): rau_batcher.sv:299: 'read_dest[1:0] == 2'(m / 4)' stuck at 1, in the logic of
     u_batcher.q_rd_en

The drop's survivors 12, 21 and 104 are the base's 11, 20 and 105. Survivor 20 is the one above. The others
were traced in the mutated netlist of the base's run of commit 1e27204 (``mutants/mutated.v``), where each mutant
is one gate:

* Survivor 11 inverts the reserved bit of batch ID 118 alone in the free ID search, so ID 118 is never offered
  again. A reserved ID can't be offered from reset, since ID 118 is reserved only after it was offered.
* Survivor 105 drops the clear of ID 169 alone (ID group 10), so its in-flight bits never clear.
* Survivor 112 enables the read port of all sixteen queue macros on every batch read, where the right read enables
  the four macros of the destination's group. The flits stay right and only the power grows.

The testbench is locked, so the unit testbenches below were added for them.

The RTL of commit a75aa84
-------------------------

The mends of the hold time, the register port's core reset view and the invariant checks changed the RTL. In
the whole ``--record`` runs of commit 1e27204 the base caught 90.0% of all mutants (27 of 30, 2 others proved
equivalent) and 95.0% of the control mutants (19 of 20), and the drop 90.0% (27 of 30, 2 others proved equivalent) and 90.0% (18 of 20). Beside the survivors above (base 11, 20 and
105; drop 12, 21, 104 and 112) one more survived in both revisions:

.. code-block:: text

   base survivor 19 (all): rtl/rau_reset_sync.sv:21: u_core_reset_reg_sync.reset stuck at 0
   drop survivor 20 (all): rau_reset_sync.sv:21: u_core_reset_reg_sync.reset stuck at 0

With the register port blind to the core reset, the core side still clears itself through its own synchroniser
and then performs the held request, so the locked testbench's reset runs see every transfer done and
acknowledged. A write that the core performed before the reset is then acknowledged late, or a request is not
made again after the reset. The directed port testbench of the own checks finds it: its core side now has a
synchroniser of its own, and ``make check-csr-port-blind-bad`` (both uses of the synchroniser's output in a copy
of the port set to 0) fails with ``write of 0xa2 performed 0 times after the core reset`` and ``write of 0xa3
acknowledged at edge 3 after the core reset's fall``. Sign-off's mutants are drawn against the locked
testbench, so the survivor stays in its report.

Unit testbenches of the survivors
---------------------------------

Four of the survivors stay in sign-off's reports, since its mutants are drawn against the locked testbench. Each
now has a unit testbench in the own checks whose bad case makes the mutant in a copy of the RTL (``make
own-checks``, commit aaa00f5; all seven targets took 1.7 s):

.. list-table::
   :header-rows: 1

   * - survivor (base)
     - target
     - bad case fails with
   * - 11
     - ``check-batch-table-reserved-bad``
     - ``batch_table: FAIL free in the cycle before but no ID offered, ID 118, cycle 851``
   * - 105
     - ``check-batch-table-group-clear-bad``
     - ``batch_table: FAIL in-flight lookup of flit 0 reads 1, model 0, ID 169, cycle 1488``
   * - 20
     - ``check-queues-write-clock-bad``
     - ``queues: FAIL cycle 131: queue 10 row 30 read in cycle 130, the cycle of its write, returns ...``
   * - 112 (drop)
     - ``check-batcher-read-bad``
     - ``batcher: FAIL cycle 12: q_rd_en 0xffff enables macros outside the four of one queue group``

The good runs give ``batch_table: PASS 26208 cycles, 4504 takes, 2181 one-flit and 2196 two-flit batches, 5868
clears, 26170 lookups, 5 resets``, ``batcher: PASS 1738 flits (56 partial), 912 batches (826 of two flits), 1738
reads, 978 CAS words, 5303 cycles`` and ``queues: PASS 27069 writes (5750 with late inputs), 32892 reads (2716 at
the edge of their row's write), 3389 cycles``.

Survivor 20 can't be seen at the block's ports in a simulation without delays: departure drives the queue's write
inputs from rising-edge flops, so a falling-edge write stores the same word half a cycle early, and the batcher
reads a word two edges after its write at the earliest. At the ports of the queues it is seen, in a read at the edge
that writes the row (old word from the macro model) and in write inputs that change after the falling edge. The
checks of the queue bench rest on the macro's simulation model for the old word on a same-row read, and the
batcher bench's rule of four enabled macros per read is read from the queue layout in *Specification*, section
Departure and destination queues. Not covered: the batcher bench sends no pad words and does not check the round
robin order; in the batch table bench an ID that is reserved with flit 0 answered and flit 1 not yet sent occurs
(990 cycles) but not for every ID.
