Long paths fixed in the RTL
===========================

The placement target is a worst setup slack no worse than -48 ps at the slow corner, with ideal clocks.
The flow repairs timing after placement, and that repair had met the target on the previous RTL
(-6.1 ps). Without the repair the same RTL read -87.8 ps, so the target rested on the repair. The placement without repair
served as the measure of the RTL itself: the path families that missed there were
found, and each one was shortened in the RTL.

Method
------

Each run below starts from the flow's own scan-stitched database (``3_scan.odb``), runs the placement
script with ``repair_timing`` taken out, and reports the worst path to every endpoint with the flow's
timer (placement parasitics, slow corner, 5% derate, 30 ps uncertainty, scan flops and clock gates in).
These runs were made in scratch folders and are not part of ``make``.

Path families
-------------

.. list-table:: Worst slack by endpoint family, placement without repair (ps; runs are listed below)
   :header-rows: 1

   * - family
     - cause
     - run 1
     - worst of runs 2 to 4
     - run 5
   * - window ``w2_group``, ``w2_before``
     - the slot-pair compares and opcode decode of W1 ran ahead of the reduction's operand selects
     - -87.8, -74.5
     - -44.7, -30.3
     - -2.7, -3.2
   * - return ``fifo_rd_ptr``
     - read pointer, 8:1 read multiplexer, in-flight lookup and pop in one loop
     - -75.0
     - met
     - met
   * - batch table read address
     - the same read multiplexer ahead of the row computation
     - -53.4
     - met
     - met
   * - window ``free_count``, ``bank_head_row``, entry ``valid``
     - the departure decision, then an add and compare for each bank's pop
     - -49.0, -40.1, -42.7
     - -68.5, -52.3, -49.4
     - -18.9, met, met
   * - walker ``taken_old``
     - oldest-group and first-slot search in binary, then 20:1 multiplexers
     - met
     - -64.2
     - met
   * - completion ``generate_lanes``
     - round-robin pick through 16 rotated compares, then a 16:1 multiplexer
     - met
     - -74.5
     - met
   * - event counters
     - events from across the block straight into 32-bit adds
     - -2.0
     - -47.8
     - met

The fixes:

- The input stage captures, at the pins, whether each pair of slots has equal dest and addr and equal
  opcodes, and whether each opcode is combinable. W1 forms its groups from these flops. The compare
  uses about four gate levels of the LSU's inside budget.
- The return unit keeps the head of its response FIFO in flops, updated on every pop and on a write into
  an empty FIFO. The walkers' job choice is one-hot over groups and slots, and the job fields are read
  by an AND-OR of that vector.
- The completion unit's round-robin pick is one-hot (first ready slot above the last pick, else the first
  from slot 0), and the lanes and warp of the pick are read by AND-OR.
- The departure gives the window its takes as a thermometer, so each bank's pop is a 4:1 select by the
  one-hot head bank. The free count picks one of nine sums formed from the register. The queue fill
  adds last cycle's departures once, in parallel with the pointer difference.
- The register block registers the event increments beside its counters, so a counter counts an event
  one cycle late.

Synthesis moved from medium to high effort in the same step (47 s a build).

Runs
----

.. list-table:: Placement without repair (flow's timer)
   :header-rows: 1

   * - run
     - RTL, synthesis
     - WNS (ps)
     - TNS (ns)
     - endpoints missed
   * - 1
     - a4072f1, medium
     - -87.8
     - -10.10
     - 305
   * - 2
     - input compare, FIFO head, free count; medium
     - -68.5
     - -6.71
     - 363
   * - 3
     - as 2, counters, queue fill; medium
     - -102.3
     - -7.20
     - at least 400
   * - 4
     - as 3, high
     - -74.5
     - -4.72
     - 203
   * - 5
     - 56415f7 (as 4, one-hot walker jobs and pick, departure thermometer), high
     - -18.9
     - -0.10
     - 14
   * - 6
     - as 5, placement density 0.64 in place of 0.62
     - -32.0
     - -0.66
     - not counted

Runs 2 to 4 show how far the worst path moves between placements of nearly the same netlist: the
worst family changed in each of them (``free_count``, then the record write data at -102.3 ps, then
``generate_lanes``), by 30 to 60 ps. Runs 5 and 6 both meet the -48 ps target, at two placement
densities.

With the flow's timing repair after placement, the same RTL reads +8.8 ps (TNS 0) at placement, at
53.5% of the rows (``make check-floorplan``).
