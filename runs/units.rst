Cells by unit
=============

These counts are for the base at RTL freeze: the RTL of commit 56415f7 with the flow and grid of commit
e769dcd, the layout that the whole sign-off run checked. The window has 32 entries. ``make units``
counts the synthesized netlist (``synth.v``), the placed layout (``4_place.def``) and the final layout
after the clock tree, routing and ECO (``final.def``), and draws ``runs/units.png``.

.. image:: units.png
   :width: 100%

Attribution
-----------

Synthesis flattens the block and names only registers, clock gates and macros, so 86,064 of the
106,910 synthesized cells have no RTL name. ``scripts/unit_cells.py`` gives every cell a unit as follows.

* A cell with an RTL name belongs to the unit of its first path component (``u_window``, ``u_input`` and
  so on). ``u_depart`` and ``u_queues`` form one unit, as do ``u_regs`` and ``u_csr_port``. The tie cells
  at the macro pins carry the macro's name and count with its unit.
* An unnamed cell joins the unit that owns most of the input pins it drives. Cells are taken from the
  capture side back, so logic goes with the registers, macros and clock gates that it feeds. Buffers
  that placement and repair add are attributed the same way, so a buffer tree of a high-fanout net
  joins the unit with most of its loads.
* The clock tree is every buffer and inverter reached from ``core_clk`` and ``reg_clk`` through
  buffers, inverters and clock gates. The clock gates stay with their units.
* A cell whose loads are only scan inputs is counted as scan. A cell that drives only ports takes the
  unit of its drivers. The 75 cells of no unit are 9 tie cells and 66 buffers on the constant header
  bits of both flit formats.
* Tap, filler and decap cells are left out, as in ``scripts/check_cells.py``.

.. include:: unit_cells.inc

As a cross-check, the same RTL was synthesized once with every module kept apart (112,543 cells, 5% more,
because no logic is optimized across module boundaries). That run was made outside make for this record and
is not part of the flow.

.. list-table::
   :header-rows: 1

   * - unit
     - flat, by connectivity
     - modules kept apart
   * - input stage
     - 1,134
     - 1,562
   * - window
     - 40,052
     - 44,997
   * - departure and queues
     - 9,367
     - 9,379
   * - batcher
     - 4,062
     - 4,241
   * - batch table
     - 3,799
     - 4,221
   * - executor
     - 15,579
     - 16,088
   * - records
     - 7,277
     - 6,988
   * - return
     - 15,754
     - 15,384
   * - completion
     - 7,556
     - 7,075
   * - register block
     - 2,318
     - 2,320
   * - resets and top-level buffers
     - 12
     - 288
   * - total
     - 106,910
     - 112,543

Every unit but the input stage agrees within 12%. Outside the window the two give 66,858 and 67,546
cells.

Against the estimates
---------------------

The specification estimated each part in synthesized cells before the RTL was written, plus about 5,500
cells that layout adds (port buffers, clock tree and hold buffers at the macro inputs). The requirements'
figures of 52,000 placed cells at 8 entries and 79,000 at 40 imply about 840 cells an entry and about
45,000 for the rest of the block. The parts of the estimate cover the units as in the first column.

.. list-table::
   :header-rows: 1

   * - part (units)
     - estimate
     - synthesized
     - placed
     - final
   * - window (window, 32 entries)
     - 32,000
     - 40,052
     - 43,164
     - 43,323
   * - queues and batcher (departure and queues, batcher, batch table)
     - 10,000
     - 17,228
     - 19,258
     - 20,013
   * - home executor (executor)
     - 10,000
     - 15,579
     - 16,496
     - 17,872
   * - return path and completion (return, records, completion)
     - 9,000
     - 30,587
     - 34,093
     - 35,310
   * - port stages (input stage)
     - 4,000
     - 1,134
     - 1,561
     - 2,582
   * - registers (register block, resets)
     - 3,000
     - 2,330
     - 2,478
     - 2,557
   * - added in layout (scan, clock tree, no unit)
     - 5,500
     - 0
     - 1,468
     - 11,706
   * - outside the window
     - 41,500
     - 66,858
     - 75,354
     - 90,040
   * - total
     - 73,500
     - 106,910
     - 118,518
     - 133,363

The block is larger than estimated in three places.

* Return path, records and completion: 30,587 synthesized cells against 9,000, the largest miss. The
  return unit alone (response FIFO, batch table and anchor stages, job groups and the four walkers) has
  15,754.
* Queues, batcher and batch table: 17,228 against 10,000. Departure, which picks the in-order prefix of
  four head entries against macros, pools and queue room, holds 9,367 of them. The queue wrappers have no
  logic of their own.
* Executor: 15,579 against 10,000. In the run with modules kept apart the four lanes hold 8,708 of its
  16,088 cells.

The window holds 40,052 cells, 1,250 an entry on average, against 1,000 an entry in the specification
and about 840 in the requirements. Trial synthesis (commit 9cf2273) fitted about 1,000 cells an entry on
top of about 74,500 for the rest. By unit the window holds 8,052 cells more than 32 entries at 1,000, and
the rest of the block holds 66,858, so about 8,000 of the fit's 74,500 belong to the window. Placed, the
rest of the block is 75,354 cells against the 45,000 that the requirements' figures imply. The port
stages came in below their estimate because the port flops of the network, scratchpad and return ports
are counted in the units that hold them.

Between placement and the final layout the count grows by 14,845 cells, of which 8,795 drive only scan
inputs. These are buffers that the flow's hold repair put on the short flop-to-flop links of the scan
chains, which it times with ``scan_en`` free (``flow/scan_timing.tcl``). 8,733 of them carry the names
that hold repair gives its buffers. The clock tree adds 1,443.

Not checked here: the drop revision, which has no layout yet, and the attribution of single cells,
which depends on the rules above. The totals do not depend on them.
