Release 1.0
===========

Release 1.0 is commit 080ea45. ``make signoff SIGNOFF_FLAGS=--release JOBS=4`` was run in a fresh clone of
that commit, with ``build/`` a link to an empty folder, from 16:54:56 to 22:46:08 UTC (5 h 51 min), and ended
with exit status 0. The target built both revisions from RTL to GDS side by side (base RTL of commit 9bbfb43;
the drop as that RTL with the patches of ``eco/``), then ran for each revision in turn ``signoff run --release``,
the project's own checks with their bad cases, and the hand-off views with their read-back and bad cases. A CI
replica (``.ci/run`` of commit a6c8c62) shared the machine from 17:01 to 17:31, during the base's sign-off.

The base
--------

``signoff run signoff/rau.toml -j 4 --release``: SIGNOFF PASS, 29 checks passed, record 24 of 24 (every figure
within the record's bounds). Excerpt of the log:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1103 s
   PASS  power        4 of 4 items passed, 1637 s
   PASS  ir           2 of 2 items passed, 2405 s
   PASS  gatesim      20 of 20 items passed, 3072 s
   PASS  drc          3 of 3 items passed, 4134 s
   PASS  mutants      2 of 2 items passed, 4449 s
           note: survivor 20 (all): rtl/rau_rf64x64.sv:13: u_executor.g_lane[0].u_lane.u_gate_issue.clk inverted at pin wclk of u_queues.u_queue_10.u_macro
   PASS  clocks       16 of 16 items passed, 11141 s
   PASS  constrained  19 of 19 items passed, 11142 s
   PASS  exceptions   3 of 3 items passed, 11142 s
   PASS  sdc          23 of 23 items passed, 11143 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS rau-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures from its report: setup +31.7 ps (func, SS), hold +3.4 ps (FF), 310.3 mW of which 257.3 mW in the
register files (an estimate), static drop VDD 1.77% and VSS 1.89%, 106,049 synthesized and 132,496 placed
cells, 18,803 um2 of cells, core_clk skew 28.7 ps and port skew 12.8 ps in sign-off's clocks check, mutants
96.7% (control 100%), lines 100% and branches 99.6%.

The base's own checks in the same make run all passed: floorplan, cell mix (SLVT 0.7% of 117,229 cells),
constraints, bumps, clock tree (core_clk skew 33.2 ps, insertion 330.2 to 363.5 ps, 50.0 ps slew at clock pins
at SS), scan shift (24 chains, 20,713 flops), four-state reset, and equivalence of the ECO netlist to the RTL.
Each bad case failed as it should. ``make views`` built all eleven views and read them back (``check_views:
PASS``), and ``make views-bad`` failed on the LEF without ``csr_ack`` and on the cut slow SPEF.

The drop
--------

``signoff run signoff/rau_drop.toml -j 4 --release``: SIGNOFF PASS, 30 checks passed, record 33 of 33. The drop
had never run with ``--release`` before; its record is the one that its whole ``--record`` run of commit
aec2350 wrote. Excerpt of the log:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 287 s
   PASS  bench        16 of 16 items passed, 561 s
   PASS  slack        42 of 42 items passed, 1171 s
   PASS  power        4 of 4 items passed, 1174 s
   PASS  ir           2 of 2 items passed, 1504 s
   PASS  rtl          7 of 7 items passed, 1693 s
           note: not a full proof: 2 of 70551 compare points rest on 20000 random cycles (u_completion.cmpl_free_count[1], u_completion.cmpl_free_count[2])
   PASS  routing      6 of 6 items passed, 2275 s
   PASS  gatesim      24 of 24 items passed, 2722 s
   PASS  drc          3 of 3 items passed, 3399 s
   PASS  mutants      2 of 2 items passed, 3619 s
           note: survivor 21 (all): ../build/drop/src/rtl/rau_rf64x64.sv:13: u_executor.g_lane[0].u_lane.u_gate_float.clk inverted at pin wclk of u_queues.u_queue_10.u_macro
   PASS  constrained  19 of 19 items passed, 8742 s
   PASS  exceptions   3 of 3 items passed, 8742 s
   PASS  clocks       16 of 16 items passed, 8742 s
   PASS  sdc          23 of 23 items passed, 8743 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       33 of 33 items passed, 0 s
   SIGNOFF PASS rau-drop: 30 passed; not applicable: antenna, rebuilt, levels, faults

Figures from its report: setup +7.1 ps (func, SS), hold +2.3 ps (FF), 314.9 mW of which 257.4 mW in the
register files (an estimate), static drop VDD 1.77% and VSS 1.89%, 113,969 synthesized and 142,400 placed
cells, 20,166 um2 of cells, core_clk skew 41.7 ps and port skew 9.9 ps in sign-off's clocks check, mutants 96.7%
(control 100%), lines 100% and branches 99.6%. The frozen check found ports, pins, pin order and outline
unchanged from the base's final DEF.

The drop's own checks in the same make run all passed: the early run, floorplan (56.4% of the rows at the 58%
target), equivalence of the ECO netlist, clock tree (core_clk skew 42.7 ps, insertion 321.1 to 363.8 ps, 57.2
ps slew at clock pins at SS), scan shift (24 chains, 21,670 flops), four-state reset, and the identity check
against the base's final DEF, which also failed on each of its three bad cases (moved macro, moved pin,
missing strap). ``make drop-views`` built and read back all eleven views, and its two bad cases failed.

What the release leaves open
----------------------------

* The register files' timing and power rest on their typical-only views and are estimates (sign-off's notes on
  slack, power and ir say so).
* The drop's rtl check proves 70,549 of 70,551 compare points and rests the two bits of
  ``u_completion.cmpl_free_count`` named above on 20,000 random cycles. The check passes; the note is sign-off's.
* Each revision keeps one surviving mutant at the same queue-macro write-clock pin (``runs/mutants.rst``).
* Sign-off's drc ran its deck on 98 of the die's 486 windows, as it does for a die of this size.
