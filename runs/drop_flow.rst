The drop on the base's floorplan
================================

The final RTL drop adds FP16x2 and BF16x2 add to the executor lanes. It is built as an ECO of the base:
``make drop-final`` copies the sources to ``build/drop/src``, applies the patches of ``eco/`` and runs the
base's stages in ``build/drop``. Only the floorplan stage differs. It reads the base's floorplan DEF for die,
rows, tracks, pins, keep-outs and macros, and places the same taps. The grid and every later stage are the
base's scripts. ``make check-identity`` then compares the two final DEFs.

Runs
----

Both runs started from the base's sources of commit 75c8142 and ran the flow at four threads.

.. list-table::
   :header-rows: 1

   * - run
     - synthesized cells
     - placed, of the rows
     - routed WNS (ps)
     - after ECO, WNS / hold (ps)
     - router DRC
     - floorplan to GDS
   * - no patch in ``eco/`` (the base's RTL)
     - 106,910
     - 53.5%
     - +12.7
     - +12.7 / +5.3
     - 0
     - 400 s with synthesis
   * - ``drop_rtl.patch`` (sha256 d15ebaeb) and ``drop_design.patch`` of commit ba000c5
     - 114,904
     - 56.6%
     - -1.4 (one endpoint)
     - +0.5 / +3.6
     - 0
     - 374 s

Slack is the flow's own, in ``func`` at the slow corner from the extracted wires, with hold the worst of both
corners. The ECO stage rerouted 14 nets in the first run and 4 in the second. Antenna checks found nothing in
either.

Without a patch the drop's synthesized netlist, floorplan DEF, placed DEF and final DEF equal the base's byte for
byte. That also shows that the drop's floorplan stage gives the base's floorplan when the netlist is the same.

The first attempt with the RTL patch stopped in the floorplan stage. The floorplan reader took the base's NETS
section as well and failed on a pin of a generated gate name, which the drop's synthesis gives to another cell.
The drop's floorplan now reads a copy of the base's DEF that holds the floorplan and the macros only.

Checks on the second run
------------------------

- Identity check against the base's final DEF: pass, with 2,974 rows, 1,955 pins, 32 macros and 188,434 supply
  wires and vias equal. Its three bad cases (a macro moved 8 nm, a pin moved 100 nm, an M9 strap left out) each
  fail it.
- Floorplan check at the drop's 58% target: pass, at 56.6% of the rows.
- Equivalence of the ECO netlist to the patched RTL: proved.
- Sign-off early run on the placed DEF: sdc, constrained, exceptions and taps pass.
- Sign-off frozen against the base's final DEF: ports, pins, pin order and outline pass. With no patch in
  ``eco/`` it cannot run, since the two DEFs are the same file content.
- Sign-off design, bench, coverage and mutants, with the testbench, bench and model patches of commit e3751ba
  as well: 16 of 16 bench runs pass, coverage reads 100% of lines and 99.6% of branches, and the benches catch
  29 of 30 mutants and 20 of 20 in control logic, in 398 s at four jobs. Without the testbench patches the
  base's bench fails three runs on the new opcodes.

The whole sign-off of the drop follows below.

Whole sign-off of the drop
--------------------------

``make signoff-drop JOBS=3`` was run in a fresh clone of commit ca193a7 (RTL of commit 9bbfb43 with the patches of
``eco/``), beside the base's whole run. Its layout missed in two checks, while power, ir, drc, lvs, routing,
gatesim, equiv, rtl, bench, coverage, mutants, frozen and the other early checks passed. At three jobs the
constraint audit ran its two modes one after the other, and at 10:20 on the day of the run, the func audit done,
the shift audit (sdc, constrained, exceptions, clocks) had not ended, so those four checks have no result here:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 1506 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n
   FAIL  slack        40 of 42 items passed, 1510 s
           fail hold/func/FF: -0.000501 ns (at least 0), u_window.g_entry[3].u_entry.operand2[24]$_SDFF_PP0_/QN to u_window.g_entry[7].u_entry.operand2[24]$_SDFF_PP0_/SI; 1 of 46196 endpoints miss, by 0.000501 ns in all

- The drop's repair had rebuilt the reset tree behind ``core_rst_n`` and left the two register-clock reset
  synchronisers on the port's own net, after its input buffer. The base kept its buffer.
- The ECO stage read +0.7 ps of hold on that layout. Its repair times the scan inputs with ``scan_en`` free,
  while sign-off's functional mode holds ``scan_en`` at 0, under which the scan input's hold check of the scan
  flop is the tighter one.

The ECO stage now gives an input port that repair left bare a buffer again, and takes a revision's own settings
from ``flow/eco_drop.tcl``, where the drop keeps 3 ps of hold in hand at the ends that miss that, in a second
pass with ``scan_en`` at 0 as well. For the base both are no-ops: its ECO stage, run again with the new script on
the same routed database, wrote the same DEF byte for byte.

.. list-table::
   :header-rows: 1

   * - drop layout
     - ECO stage, setup / hold (ps)
     - sign-off setup / hold (ps)
     - port buffers
   * - before (commit ca193a7)
     - +4.2 / +0.7
     - whole run: hold -0.5 (func and shift, FF)
     - fail, core_rst_n
   * - after (commit ec7c1ec), 3 hold buffers, 1 port buffer, 14 nets rerouted
     - +4.3 / +3.4
     - +7.1 / +2.3 (``--only slack,electrical,routing``, 42 of 42)
     - pass

The identity check passes on the new layout, and router DRC is 0. The whole run on it, from a clean checkout
of commit aec2350, gave SIGNOFF PASS with 29 checks (``runs/release.rst``).

The drop's own checks
---------------------

The drop's scan shift, four-state reset and clock-tree checks (``make drop-check-scan drop-check-xstate
drop-check-clocks``) ran for the first time on the layout of commit e03e793, which is the ECO stage's layout
above. The scan check first failed before its simulation: the chain tracer of the floorplan check, which builds
the shift table, read chain 11 as stopping after 421 of its 939 flops. Timing repair had rebuffered the output of
``u_window.w2_group[101]`` with a ``CKINVDCx20`` cell, and the tracer passed buffers, hold delay cells and plain
inverters only. The tracer now passes clock inverters too (commit 892201f). With that, all 24 chains trace in the
layout (23 of 939 flops, one of 73), and the simulation of the final netlist shifts a pattern through each with
the length, order and inversion of the layout. The base's chains do not pass a clock inverter, and its check
reads as before.

.. list-table::
   :header-rows: 1

   * - check, drop layout of commit e03e793
     - figure
   * - scan shift
     - pass, 24 chains, 21,670 flops
   * - four-state reset
     - pass, 15 control bits known for 200 cycles after both resets
   * - core_clk, slow: registers, insertion, skew
     - 21,600 pins, 321.1 to 363.8 ps, 42.7 ps
   * - core_clk, slow: worst slew in the tree / at clock pins
     - 134.2 ps / 57.2 ps (sign-off's bar at the pins is 60 ps)
   * - core_clk, fast: insertion, skew
     - 179.4 to 213.7 ps, 34.3 ps
   * - reg_clk, slow: insertion, skew, slew at pins
     - 68.0 to 68.8 ps, 0.9 ps, 16.8 ps

The shift mode gave the same clock figures as the functional one.
