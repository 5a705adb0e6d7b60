Power run activity on the final netlist
=======================================

Sign-off's ``power`` check simulates the workload on the final netlist with a sampling call on every
net. On the layout of RTL 56415f7 (whole sign-off run of that layout) this build failed the bench,
while sign-off's plain gate-level build of the same netlist passed all 20 of its runs. Without the
activity there was no power figure and no drop figure, so ``power`` and ``ir`` stood as open rows.

What the activity run printed (``activity/run.log`` of that whole run):

.. code-block:: text

   workload: 32-lane ADD to 8 words of one random SM, 4 lanes a word, latency 40, hold 8, window 4500 cycles
   BENCH FAIL [cycle 455] warp 33 instruction 1 lane 2: returned 2babc1d5, expected 2c351bb5
   BENCH FAIL [cycle 455] warp 33 instruction 1 lane 3: returned e24e583a, expected 55ab9c7b
   ...
   BENCH FAIL 41 errors in workload

Runs
----

The sign-off builds were repeated from their ``.cmd`` files in a scratch folder, on the same netlist
and bench, with the workload of seed 1.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Build
     - Workload
   * - plain netlist (sign-off's gate-level build)
     - pass
   * - plain netlist, with waveform tracing added to the build
     - fail, first at cycle 453, same lanes and values
   * - plain netlist in the four-state event-driven simulator
     - pass, 4.000 lane-ops in and 4.000 executed a cycle
   * - sampled netlist (sign-off's activity build)
     - fail, first at cycle 455
   * - sampled netlist, bench reading the block's outputs at the falling edge
     - fail, first at cycle 455
   * - plain and sampled netlists, each with a monitor of every register and register-file output
     - plain passes, sampled fails
   * - sampled netlist, bench inputs changed at the falling edge
     - pass, 4.000 and 4.000

A change that only adds tracing to the plain build makes it fail in the same way, so the failure
follows how the simulator's build orders its evaluation, not the sampling itself.

In the traced run that failed, every register captured exactly the value of its input logic as
traced before its clock edge (4.5 million register edges checked, registers fed straight from ports
left out because the trace does not follow port aliases). The registers themselves therefore work,
and the departure enters with the inputs.

First departure
---------------

The monitors write every register output and every register-file read output at each falling edge
of ``core_clk``. The first falling edge at which the sampled run differs from the plain run is the
44th, in one register: ``u_input.beat_same_addr[14]`` (slots 2 and 3 of the beat have equal
destination and address). Its input is a 40-input compare of ``lsu_req_addr[63:32]`` and
``lsu_req_dest[15:8]``. Evaluated from the port values logged in both runs, the compare is 0 in the
cycle before the edge and in the cycle after it, yet the sampled run captured 1. At the ports the
first difference comes 336 cycles later, in the data of ``net_req_tx_flit`` at the 380th edge.

The register took a value that its input never held in a settled cycle, at an edge where the bench
changes the ports. The bench drove the inputs with non-blocking assignments at the rising edge, which
a zero-delay simulation must keep out of the registers clocked by that edge. The instrumented builds
evaluated part of the compare with the new port values first.

RTL 56415f7 moved the slot-pair compares in front of the first register, so the input stage's
registers take their value from logic on the ports. In RTL d100a64 every port went straight into a pin
register, so a port change at the edge met no logic before a register, and the activity run of that
layout passed.

Fix
---

The bench now changes the block's inputs at the falling edge of their clock (``tb/rau_tb.sv``).
The agents still act at the rising edge, so every beat reaches the same edge as before, and no
input changes at an edge that samples it. The bench passes on RTL with this change (sign-off
``--only lock,design,bench``, every run, 4.000 and 4.000). The power and drop figures then come
from sign-off itself, on the layout rebuilt with the RTL change of the same day (see the run table).

Not done: the exact order inside the simulator's build was not traced further, and the scratch
builds and monitors are not part of the project.
