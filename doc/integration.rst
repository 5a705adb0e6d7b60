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
  cycles of their own clock, and both clocks must run while either is low.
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

Revisions and hand-off views
----------------------------

Two revisions are delivered. The base goes to integration first. The drop adds FP16x2 and BF16x2 add
in the executor and is placed and routed on the base's floorplan, with identical outline, pins, macro
placement and power grid, so it replaces the base without a change at the chip level. A check in the
flow compares pins, macro locations and grid between the two.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - layout of the block, the macros merged from the kit
   * - LEF
     - abstract with pins, obstructions and power pins on M9
   * - Liberty
     - timing model of the block at the slow, typical and fast corners
   * - Netlist
     - gate-level Verilog with the scan chains stitched
   * - SPEF
     - parasitics of the routed block, at each corner
   * - SDC
     - constraints of the ports, one file for ``func`` and one for ``shift``

``make views`` builds all of them for both revisions, under ``build/rau/base/views/`` and
``build/rau/drop/views/``. The timing of paths through the macros, in the Liberty view and in the
SPEF-based reports, rests on the macros' typical-only views and is an estimate. The sign-off state of
each revision is given in the README and in runs/.
