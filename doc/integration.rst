Integration notes
=================

``rau`` is one flat hard block per SM, 144 in the GPU. It abuts the SM's LSU on its west edge, faces
the cluster crossbar with its east edge, reaches the SM's scratchpad banks from its north edge, and
takes its register port, scan, clocks and resets on the south edge. The ports are specified in
*Interface* and the design in *Specification*.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 48 20 20

   * - Edge
     - Interface
     - Pins
     - Edge total
   * - west
     - LSU request
     - 385
     - 529
   * - west
     - LSU return
     - 144
     -
   * - east
     - request link out (``net_req_tx_*``)
     - 258
     - 904
   * - east
     - request link in (``net_req_rx_*``)
     - 258
     -
   * - east
     - response link out (``net_rsp_tx_*``)
     - 194
     -
   * - east
     - response link in (``net_rsp_rx_*``)
     - 194
     -
   * - north
     - scratchpad reads
     - 196
     - 392
   * - north
     - scratchpad writes
     - 196
     -
   * - south
     - register port
     - 75
     - 128
   * - south
     - scan
     - 49
     -
   * - south
     - clocks and resets
     - 4
     -

The block's 1,953 signal pins are all on M1 to M7. Their layers and positions are in the LEF view. M8
and M9 carry only power.

Each port is a flop at the pin. The outside of each interface gets the input and output delays given
in *Specification*, section Budgets at the slow corner.

Clocks and resets
-----------------

* ``core_clk`` runs at 1.05 GHz and ``reg_clk`` at 200 MHz, with no phase relation between them. In
  scan shift both run at 100 MHz.
* ``core_rst_n`` and ``reg_rst_n`` are asynchronous and active low. They must stay low for at least 8
  cycles of their own clock, and both clocks must run while either is low. Either clock may stop while
  no reset is asserted. A register transfer then waits until both run.
* The block leaves reset within 4 cycles of its clock after the pin rises. Other devices must offer it
  no flit and no credit before that (see *Interface*, section Resets at the ports).
* ``reg_rst_n`` alone affects only the register port. Registers and traffic are kept.

Cluster reset
-------------

``core_rst_n`` must be one reset for the 16 RAUs of a cluster and the cluster's crossbar. A core reset
of one SM alone is not supported, because flits and credits of the old state would survive in the
crossbar and a late response could match a reused batch ID. With the cluster reset:

* the crossbar's ports toward the 16 blocks restart with 8 credits for each block's request and
  response receive links, and send nothing in the first 4 ``core_clk`` cycles after the release
* all lane-ops in flight are lost, so the LSUs must be reset with the cluster or give up the atomics
  they wait for
* each SM must release the bank reservations held for its block's scratchpad port when ``core_rst_n``
  is asserted, because a core reset drops the writes of reads already issued (the SM is reset with
  the cluster)

The crossbar owns the credit count of each of the block's two receive links, and the block owns the
counts of its two transmit links. The block returns a credit only for a flit that it removes from a
receive FIFO, so a flit lost in a core reset never returns its credit (*Interface*, section Resets at
the ports). The crossbar must therefore send the block no flit while the block's core reset is in
effect, and must load its count for each of the two receive links with 8 again when the reset ends, as
the block loads its transmit counts at the first rise of ``ENABLE``. The reload also covers the flits
sent at the edges after the fall of ``core_rst_n`` at which the block's ports still look normal. A
crossbar that kept its counts across the reset would hold fewer credits for good, one for each flit
lost, and atomics to the block would stop once none were left. With the cluster reset the crossbar's own
reset gives both.

Credit programming
------------------

After each cluster reset, software brings each block up through its register port:

#. Write ``SM_ID`` with the SM's index in the cluster.
#. Write ``REQ_CREDITS`` and ``RSP_CREDITS`` with the crossbar's buffer counts for this block's request
   and response transmit links (1 to 31), if they differ from the reset value of 8.
#. Write ``HOLD_TIME`` and ``BATCH_WAIT`` if the defaults (8 and 16 cycles) are not wanted.
#. Write ``ENABLE`` to 1. The transmit credit counters load at this first rise of ``ENABLE``.
#. Read ``STATUS`` until bit 0 (credits loaded) is 1.

Clearing and setting ``ENABLE`` later stops and restarts the LSU request port but does not reload the
credits. A credit count written after the first rise of ``ENABLE`` does not reach the counters. The
next cluster reset returns both registers to 8, so other counts are written again after it, before
``ENABLE`` is set.

Register port gap on release 1.0
--------------------------------

Release 1.0's register port can stop answering when ``csr_req`` comes back too soon after an
acknowledge. Release 1.1 (commit c303e2f) removes this, so the note applies only to a chip that
still holds release 1.0.

After each ``csr_ack`` the port waits for a rising edge of ``reg_clk`` at which it sees both
``csr_req`` low (one flop behind the pin) and the core's acknowledge level low (two synchroniser flops
behind the core). On release 1.0 both had to be low at the same edge. If ``csr_req`` is already high
again when the synchronised acknowledge falls, the port stays in that state. The next request then gets
no ``csr_ack``, and nothing more happens while ``csr_req`` stays high. If the SoC drops ``csr_req``
again, the port leaves that state once it sees ``csr_req`` low and takes the request when it is raised once
more.

The core drops its acknowledge at the third ``core_clk`` edge after the request level falls, and at the
fourth if its first synchroniser flop misses the level. The request level falls at the ``reg_clk`` edge
that raises ``csr_ack``, so on release 1.0 the SoC must keep ``csr_req`` low for at least
1 + floor(4 x T(core_clk) / T(reg_clk)) ``reg_clk`` cycles:

.. list-table::
   :header-rows: 1

   * - ``core_clk``
     - ``reg_clk``
     - ``csr_req`` low on release 1.0
   * - 1.05 GHz (the specification's)
     - 200 MHz
     - 1 cycle, as *Interface* allows (the acknowledge falls within 3.8 ns of the 5 ns)
   * - 800 MHz
     - 200 MHz
     - 2 cycles
   * - 400 MHz
     - 200 MHz
     - 3 cycles
   * - stopped after the transfer
     - any
     - until ``core_clk`` runs again

So at the specification's clocks the one-cycle gap completes on release 1.0 too. The hang needs a
``core_clk`` below about 800 MHz, or stopped, while the register port is in use. The gap sweep
(``make check-csr-port-gap-release-1.0``) runs release 1.0's port against a core side on ``core_clk``
without metastability and sees the hang exactly at a gap below ceil(3 x T(core_clk) / T(reg_clk))
cycles: one cycle at 400 MHz, one and two cycles at 200 MHz, none at 801 MHz or 1.05 GHz.

The locked testbench runs ``core_clk`` at 1.05 GHz and cannot show the hang. The directed port
testbench in the own checks (``make check-csr-port``) acknowledges two ``reg_clk`` cycles after the
request level falls and drives one-cycle gaps; on release 1.0's port it stops at the second transfer
with no ``csr_ack``, and its bad case puts back release 1.0's exit rule. The gap sweep on the current
port (``make check-csr-port-gap``) sees no hang at any of its 16 points.

What the SM must guarantee
--------------------------

At the scratchpad port:

* each read and write of each lane is accepted in the cycle it is offered
* read data arrives exactly 2 cycles after the read
* no other agent writes a word between this port's read of it and the write that follows, which this
  port always issues within 4 cycles of the read data
* a further read of such a word by this port is served, and its data may be stale
* a read and a write of one word in the same cycle return the old value (read-first)
* the reservations of this port are released when ``core_rst_n`` is asserted

At the LSU port the SM sends the beats of one instruction contiguously, keeps ``lsu_req_lane[1:0]``
equal to the slot number, and does not repeat a lane within an instruction. The rest of the protocol is
in *Interface*, section LSU request protocol.

The crossbar must deliver the request flits of one source to one destination in the order sent, route
request flits by bits [3:0] of the header and response flits by bits [3:0] of theirs, and return one
credit for each of its buffers that a flit from the block frees.

Scan
----

There are 24 chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 22 are on ``core_clk`` and chain 23
on ``reg_clk``. The chip's scan controller shifts them at 100 MHz with ``scan_en`` at 1, and holds
``scan_en`` at 0 in functional mode. The chain lengths are in the netlist and in the scan run record.

Power and IR drop
-----------------

VDD and VSS enter on M9 at points 50 um apart for each rail, offset so that the rails alternate. The
chip's grid must reach each of these points. The block's share of the static IR drop is 3% of the
supply on each rail, from these M9 points down to the cells. Drops at the levels add, so the chip's
grid and package must stay within the chip's limit less this share.

For the block's analysis each 64x64 macro draws 2 mW and each 128x64 macro 3 mW, 72 mW in all at full
rate, an estimate that rests on the macros' typical-only views. The logic's power comes from the
sustained workload and is measured in runs/.

Revisions
---------

Two revisions are delivered. The base goes to integration first. The drop adds FP16x2 and BF16x2 add
in the executor and is placed and routed on the base's floorplan, with identical outline, pins, macro
placement and power grid, so it replaces the base without a change at the chip level. ``make check-identity`` compares the
pins, macro locations and grid of the two layouts.
The sign-off state of each revision is given in the README and in runs/.

Hand-off views
--------------

``make views`` writes the views of one revision from its final database and GDS into
``BUILD/views/``, that is ``build/rau/views/`` for the base and, with ``BUILD=build/drop``, the same
files for the drop. ``FINAL_STAGE`` names the database (``7_eco`` by default). The layout tool writes
each Liberty model and SPEF in a session of its own for each corner, and each SDC in one for each mode.
The target then reads every view back with a different tool and fails if one does not read. No view is
committed.

.. list-table::
   :header-rows: 1
   :widths: 14 22 48 16

   * - View
     - File
     - Made by
     - Size (base)
   * - GDS
     - ``rau.gds``
     - the flow's final GDS, streamed by KLayout from the routed DEF with the kit's cell layouts
     - 210 MB
   * - LEF
     - ``rau.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database
     - 0.33 MB
   * - Liberty
     - ``rau_slow.lib``, ``rau_typical.lib``, ``rau_fast.lib``
     - ``write_timing_model`` at SS, TT and FF, from the functional SDC without ``set_driving_cell``
       (see below), with the corner's SPEF read
     - 4.7 to 4.9 MB each
   * - Netlist
     - ``rau.v``
     - the flow's final Verilog, scan chains stitched
     - 23 MB
   * - SPEF
     - ``rau_slow.spef``, ``rau_typical.spef``, ``rau_fast.spef``
     - ``extract_parasitics`` with the kit's extraction rules, in each corner's session
     - 200 MB each
   * - SDC
     - ``rau_func.sdc``, ``rau_shift.sdc``
     - the timer's ``write_sdc`` after ``constraints/rau_MODE.sdc`` was read on the routed design with
       the slow SPEF
     - 0.9 MB each

The timing models are written from a copy of ``constraints/rau_func.sdc`` without its
``set_driving_cell`` line, which the Makefile makes in ``BUILD/views_work/``. With a port driver
named, ``write_timing_model`` counts the driver's delay at the clock ports into every arc, so a top
would read hold from the block better than flat timing does. The top supplies the real drivers
itself.

What the views leave out
~~~~~~~~~~~~~~~~~~~~~~~~

* GDS. The 32 register files are empty cells, since the kit ships no layout for them. The chip's
  assembly must place the memory provider's layouts in them.
* LEF. Every layer that the block uses is blocked over the whole outline (M1 to M9 and the threshold
  layers), so a top routes no signal across the block. The signal pins are on M4 (west and east
  edges) and M5 (north and south edges). VDD and VSS are pins only on the block's M9 straps, 2 um
  wide (40 straps for VDD and 42 for VSS). The abstract carries no antenna values.
* Liberty. The models are of the functional mode. ``scan_en`` and ``scan_in`` are held at 0 by case
  analysis and have no arc, and so have the input bits that drive no cell and the output bits tied to
  a constant (197 pins in all). ``write_timing_model`` leaves out exceptions with ``-to``, so the
  ``scan_out`` ports keep an arc from the last flop of each chain that the SDC does not time. The
  register files have a typical view only, which stands in at every corner with a 10% derate, so every
  arc through them is an estimate, also in the slow and fast models.
* Derates in the models. The SDC's derates shape the models' setup and hold constraints but not their
  clock tree or clock-to-output delays. On the slow model the setup constraint at
  ``lsu_req_addr[5]`` is 94.5 ps with the derates and 60.7 ps without, and the hold constraint at
  ``net_rsp_rx_flit[125]`` is 291.0 ps against 269.9. The clock tree delay of ``core_clk`` (344.7
  ps) and the clock-to-output of ``lsu_req_ready`` (337.0 ps) are the same either way. A top that
  derates the ``rau`` cell derates those delays once and the checks a second time.
* SPEF. The kit gives one model of extraction rules, so the three files come from the same rules. On
  the base every net has the same total capacitance in all three, and only the node numbers of a few
  coupling capacitors differ. They hold no slow or fast RC corner. Sign-off extracts its own
  parasitics with its own via resistances, and the two were not compared. The 288 driver pins whose
  net has no load (unused sum and carry outputs of adder cells, unused read-data bits of the register
  files) have no entry in the SPEF.
* Netlist. It holds the fill, decap and tap cells, which have no timing view, and no supply pins.
* SDC. Every port delay names a ``-reference_pin``, the register clock pin nearest the mean clock
  arrival at both corners (``u_window.rec_wr_data[81]$_SDFF_PP0_/CLK`` for ``core_clk`` and
  ``u_csr_port.addr_pin[2]$_DFF_P_/CLK`` for ``reg_clk`` on the base). The files therefore apply to
  the block's netlist, not to the Liberty model. The reason for each exception is in
  ``constraints/``, whose comments the timer does not copy.

Every timing and power figure of the register files rests on their typical-only views and is an
estimate. That holds for the arcs of the three models, for the SPEF-based timing and for the 72 mW of
the macros above.

Clock insertion in the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's clock tree must allow for the latency that the models give from each clock pin to the
block's registers. Each range runs over the clock pin's slew from 0 to the largest slew of the model's
tables, about 316 ps.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Clock
     - Corner
     - Early (ps)
     - Late (ps)
   * - ``core_clk``
     - slow
     - 250 to 294
     - 345 to 390
   * - ``core_clk``
     - typical
     - 193 to 224
     - 260 to 293
   * - ``core_clk``
     - fast
     - 160 to 182
     - 212 to 235
   * - ``reg_clk``
     - slow
     - 65 to 110
     - 71 to 116
   * - ``reg_clk``
     - typical
     - 49 to 82
     - 54 to 86
   * - ``reg_clk``
     - fast
     - 40 to 63
     - 43 to 66

Timing in the sessions that wrote the models, with the flow's extraction and without port drivers:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Corner
     - Setup slack (ps)
     - Hold slack (ps)
     - Note
   * - slow
     - +12.7
     - +6.1
     -
   * - typical
     - +115.1
     - +5.1
     -
   * - fast
     - +152.8
     - -4.5
     - ``net_rsp_rx_flit[125]`` to ``u_return.pin_old[61]``

Sign-off, which times the same path with the port driver, reads +3.2 ps of hold there at FF. The top
times this input against the model's hold constraint with its own driver. Without any driver delay
the constraint is missed by 4.5 ps at FF.

The block's hold margin is small: sign-off reads +3.4 ps (base) and +2.3 ps (drop) of hold at FF at release
1.0, and +0.3 ps and +4.8 ps on the layouts with the clock gates of the power recovery (the runs that the
README names). A top that times the block flat, with its own clock tree ahead of the clock
ports and its own parasitics at the signal ports, may read hold inside the block a few picoseconds worse than
the block alone. That was not measured, since this repository holds no top. The top should time hold at the
fast corner with the block's netlist and SPEF as well, and not only through the timing model.

Reading the views back
~~~~~~~~~~~~~~~~~~~~~~

``scripts/check_views.py`` reads each view once with another tool than the one that wrote it, except
the GDS, which KLayout both writes and reads. It exits 1 on any failure.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - View
     - Read by
     - Check
   * - GDS
     - KLayout
     - one top cell ``rau``, its bounding box equal to the die of the final DEF
   * - LEF
     - KLayout
     - macro ``rau``, outline equal to the die, VDD and VSS, and one pin for each netlist port and no
       other
   * - Netlist
     - OpenSTA
     - linked against the kit's libraries of each corner, where only fill, decap and tap cells may
       stay black boxes
   * - Liberty
     - OpenSTA
     - read without a message, pins equal to the netlist ports in name and direction, and a setup,
       hold and output report through the model in a wrapper timed against the clocks of
       ``rau_func.sdc``
   * - SPEF
     - OpenSTA
     - read without a message onto the netlist, every driver that has a load annotated
       (``report_parasitic_annotation``), and none in part
   * - SDC
     - OpenSTA
     - read onto the netlist without a message, so every object that it names exists

On the base layout of the README's table, ``make views`` built all eleven files and passed every
check in 1 min 46 s with ``THREADS=4``. The read-back alone, run again, took 48 s. ``make views-bad``
shows the check fail on a LEF abstract without the pin ``csr_ack`` and on a slow SPEF cut off in the
middle of a net (``tests/cases/views_*.sed``).
