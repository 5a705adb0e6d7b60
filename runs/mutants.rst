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

The drop's survivors 12, 21 and 104 are the base's 11, 20 and 105. Survivor 20 is the one above. Of the others,
only what each mutant changes was read from the RTL; why the bench misses it was not analysed.

* Survivor 11 lets the pick of a free batch ID take one that is still reserved.
* Survivor 105 stops the in-flight bits of IDs 160 to 175 from clearing.
* Survivor 112 enables the read of every queue macro of a destination group in place of one column.

The testbench is locked, so no test was added for them; they are listed in the README.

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
