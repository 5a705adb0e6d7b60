Whole sign-off of the base from a clean checkout
================================================

``make signoff-base JOBS=4`` was run in a fresh clone of commit 1986ac2, with ``build/`` a link to an
empty folder. It rebuilt the base from RTL to GDS (RTL of commit 9bbfb43), ran
``signoff run signoff/rau.toml -j 4 --record``, and then the project's own checks and the hand-off
views with their bad cases. Sign-off took 10,057 s (2 h 48 min, the constraint audit being the last
to end), and the make target ended with exit 0.

.. code-block:: text

   PASS  bench        14 of 14 items passed, 742 s
   PASS  electrical   13 of 13 items passed, 1094 s
   PASS  slack        42 of 42 items passed, 1105 s
   PASS  power        4 of 4 items passed, 1312 s
   PASS  ir           2 of 2 items passed, 1922 s
   PASS  drc          3 of 3 items passed, 3792 s
   PASS  mutants      2 of 2 items passed, 3981 s
           note: survivor 20 (all): rtl/rau_rf64x64.sv:13: u_executor.g_lane[0].u_lane.u_gate_issue.clk inverted at pin wclk of u_queues.u_queue_10.u_macro
   PASS  constrained  19 of 19 items passed, 10055 s
   PASS  sdc          23 of 23 items passed, 10057 s
   SIGNOFF PASS rau-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The notes that sign-off printed, and which stand as limits of this result:

- The register files have typical-only timing views and no power model of their own, so paths through
  them and the power and drop figures are estimates (257.3 mW of the 310.3 mW are the specification's
  2 mW and 3 mW a register file).
- The DRC deck ran on 98 of the die's 486 windows, and 269,404 markers in 18 rules that stock blocks
  also break were not judged. ASAP7 has no LVS deck, so LVS traced metal and vias to the cells' pins.
- Equivalence compared with ``scan_en`` at 0, and the rtl check rests 2 of 67,680 compare points on
  20,000 random cycles.
- Mutant 20 survives, as argued in ``runs/mutants.rst``.

Own checks
----------

All own checks passed in the same make run, each after its bad case had failed: floorplan, cells
(SLVT 0.7% of 117,229 placed cells), constraints in both modes, bumps, equivalence of the ECO netlist,
scan shift (24 chains, 20,713 flops), four-state reset (15 control bits known for 200 cycles after
both resets), and the views (all eleven built and read back).

The clock check read the tree of the final layout with its extracted wires (ps, no derate, slow
corner from late arrivals, fast from early ones; the shift mode gave the same figures):

.. list-table::
   :header-rows: 1

   * - clock, corner
     - register pins
     - insertion
     - skew
     - gated branches, worst skew
     - worst slew, tree / clock pins
   * - core_clk, slow
     - 20,643
     - 330.2 to 363.5
     - 33.2
     - 125, 17.8
     - 126.0 / 50.0
   * - core_clk, fast
     - 20,643
     - 186.8 to 208.4
     - 21.6
     - 125, 14.3
     - 119.8 / 29.4
   * - reg_clk, slow
     - 78
     - 70.8 to 71.7
     - 0.9
     - none
     - 29.1 / 16.0
   * - reg_clk, fast
     - 78
     - 38.7 to 39.3
     - 0.6
     - none
     - 18.0 / 9.2

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - whole run of RTL 56415f7, grid of e769dcd
     - this run, RTL 9bbfb43, grid of 1986ac2
   * - verdict
     - SIGNOFF FAIL (power and ir did not run)
     - SIGNOFF PASS
   * - setup, func SS
     - +22.7 ps
     - +31.7 ps
   * - hold, FF
     - +3.2 ps
     - +3.4 ps
   * - power
     - no figure
     - 310.3 mW
   * - static drop
     - no figure (VDD 2.02%, VSS 2.78% on RTL d100a64)
     - VDD 1.77%, VSS 1.89%
   * - synthesized cells
     - 106,910
     - 106,049
   * - constraint audit
     - ended about 5 minutes inside its time-out at patience 3
     - ended at 10,057 s, at patience 4

What changed in between: the bench drives the block's inputs at the falling edge, which let the
power run's sampled netlist pass the workload (``runs/power_activity.rst``); ``lsu_req_ready`` falls
with the reset pin (design review row D4); the M5 straps over the register files are wider and both
rails share the bump rows (``runs/power_grid.rst``). The figures of sign-off's ``--record`` are in
``runs/signoff.csv``.
