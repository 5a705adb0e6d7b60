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

Release 1.1
===========

Release 1.1 is commit cd2843e. ``make layouts`` and then ``make signoff-base SIGNOFF_FLAGS=--release JOBS=4``
and ``make signoff-drop SIGNOFF_FLAGS=--release JOBS=4`` were run in a fresh clone of that commit, with
``build/`` a link to an empty folder, on 27 December. These are the targets that ``make signoff
SIGNOFF_FLAGS=--release`` runs one after the other. The drop's was started at 10:21, once the base's sign-off
had passed its mutants, so that the two overlapped in the constraint audits, and with the drop first in line
for the kernel's memory killer. The layouts took 7 min (08:51 to 08:58), the base's target 2 h 40 min (to
11:38) and the drop's 3 h 36 min (10:21 to 13:57). Every target ended with exit status 0. The RTL is that of
commit a75aa84 (the three mends of ``runs/mends.rst``) and the flow that of commit 1aa054c, with only comments
of the constraints changed since. The record compared against is that of the ``--record`` runs of commit
1e27204. A CI replica (``.ci/run`` of commit 74b4239) shared the machine from 09:05 to 09:38, during the base's
sign-off.

The clone had no lock folder beside it, so sign-off's lock check was not applicable in this run. The locked
files were compared in the working checkout by ``signoff lock`` on the same day, with the locked files as in
commit cd2843e: ``LOCK PASS``, 0 of 13 locked files missing or changed.

The base
--------

``signoff run signoff/rau.toml -j 4 --release``: SIGNOFF PASS, 28 checks passed, record 25 of 25. Excerpt of
the log:

.. code-block:: text

   PASS  power        4 of 4 items passed, 1508 s
   PASS  slack        42 of 42 items passed, 1543 s
   PASS  rtl          7 of 7 items passed, 1762 s
           note: not a full proof: 2 of 67689 compare points rest on 20000 random cycles (u_completion.cmpl_free_count[1], u_completion.cmpl_free_count[2])
   PASS  ir           2 of 2 items passed, 2462 s
   PASS  gatesim      20 of 20 items passed, 3353 s
   PASS  drc          3 of 3 items passed, 4415 s
   PASS  mutants      2 of 2 items passed, 4995 s
   PASS  exceptions   3 of 3 items passed, 8816 s
   PASS  clocks       16 of 16 items passed, 8816 s
   PASS  constrained  19 of 19 items passed, 8817 s
   PASS  sdc          23 of 23 items passed, 8819 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS rau-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every figure of its report equals that of the ``--record`` run of commit 1e27204: setup +13.7 ps (func, SS), hold
+5.7 ps (FF), 299.38 mW of which 257.25 mW in the register files (an estimate), so 42.14 mW outside them against
the goal of 45.0 mW, static drop VDD 1.77% and VSS 1.89%, 101,319 synthesized and 121,242 placed cells, 17,949
um2 of cells, clock skew 37.8 ps and port skew 16.3 ps in sign-off's clocks check, mutants 90.0% (control
95.0%), lines 100% and branches 99.1%. The surviving mutants are those of ``runs/mutants.rst`` (11, 19, 20, 105).

The base's own checks in the same make run all passed: floorplan (51.9% of the rows, target 54% +-3), cell mix
(SLVT 0.9% of 112,092 cells), constraints, bumps, clock tree (core_clk skew 38.6 ps, insertion 327.3 to 365.9 ps
at SS; 208 gated branches, worst skew within one 15.0 ps), scan shift (24 chains, 20,716 flops), four-state reset
(200 cycles, 15 control bits), the register port's directed test (166 transfers), and equivalence of the ECO
netlist to the RTL (exit 0). Each bad case failed as it should. ``make views`` read all eleven views back
(``check_views: PASS``), ``make views-bad`` failed on both of its cases, and the power breakdown gave 42.14 mW
outside the register files. After both targets the clone's work tree was clean, so the power breakdowns wrote
``runs/power_base.inc`` and ``runs/power_drop.inc`` exactly as committed.

The drop
--------

``signoff run signoff/rau_drop.toml -j 4 --release``: SIGNOFF PASS, 29 checks passed, record 34 of 34. Excerpt of
the log:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 436 s
   PASS  bench        16 of 16 items passed, 1507 s
   PASS  slack        42 of 42 items passed, 1562 s
   PASS  rtl          7 of 7 items passed, 1632 s
           note: not a full proof: 2 of 70560 compare points rest on 20000 random cycles (u_completion.cmpl_free_count[1], u_completion.cmpl_free_count[2])
   PASS  power        4 of 4 items passed, 1722 s
   PASS  ir           2 of 2 items passed, 2208 s
   PASS  gatesim      24 of 24 items passed, 3854 s
   PASS  drc          3 of 3 items passed, 4972 s
   PASS  mutants      2 of 2 items passed, 5620 s
   PASS  exceptions   3 of 3 items passed, 11901 s
   PASS  clocks       16 of 16 items passed, 11901 s
   PASS  constrained  19 of 19 items passed, 11901 s
   PASS  sdc          23 of 23 items passed, 11903 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       34 of 34 items passed, 0 s
   SIGNOFF PASS rau-drop: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Every figure of its report equals that of the ``--record`` run of commit 1e27204: setup +6.6 ps (func, SS), hold
+3.1 ps (FF), 303.75 mW of which 257.27 mW in the register files (an estimate), so 46.48 mW outside them against
the goal of 48.9 mW, static drop VDD 1.77% and VSS 1.89%, 108,864 synthesized and 128,570 placed cells, 19,033
um2 of cells, clock skew 29.2 ps and port skew 17.8 ps in sign-off's clocks check, mutants 90.0% (control
90.0%), lines 100% and branches 99.2%. The surviving mutants are those of ``runs/mutants.rst`` (12, 20, 21, 104,
112). The frozen check found ports, pins, pin order and outline unchanged from the base.

The drop's own checks in the same make run all passed: floorplan (55.2% of the rows, target 58% +-3),
equivalence of the ECO netlist to the RTL (exit 0), clock tree (core_clk skew 30.9 ps, insertion 374.0 to 404.9
ps at SS; 213 gated branches, worst skew within one 13.8 ps), scan shift (24 chains, 21,673 flops), four-state
reset (200 cycles, 15 control bits), identity of die, rows, pins, macros and grid with the base, and the growth
goal's base count. The identity check failed on each of its three bad cases. ``make drop-views`` read all eleven
views back (``check_views: PASS``), and ``make drop-views-bad`` failed on both of its cases. The power breakdown gave 46.48 mW outside the
register files.

What the release leaves open
----------------------------

* The register files' timing and power rest on their typical-only views and are estimates (sign-off's notes on
  slack, power and ir say so).
* The rtl check rests two bits of ``u_completion.cmpl_free_count`` on random cycles in both revisions, as at
  release 1.0. The project's equivalence of the final netlist to the RTL covers them from reset.
* Surviving mutants in sign-off's reports, with the bars met (``runs/mutants.rst``). Each is killed by a unit
  testbench of a later commit.
* Hold slack at the fast corner is small: +5.7 ps in the base and +3.1 ps in the drop.
* Placement utilisation is 51.9% (base) and 55.2% (drop), each 1.2 points below release 1.0's.
* The register port's gap sweep and the gated modules' equivalence with release 1.0 were not part of this
  make run. Both passed when run alone on the same RTL in the working checkout on the same day (2 min for the
  sweep, its release-1.0 case, the eight module proofs and the bad case), and ``make signoff-base`` runs them
  from commit 873c2f3.


The stopped release run of commit 531321c
=========================================

The release run of commit 531321c did not end, and the RTL changed after it (``runs/mends.rst``), so release 1.1
is the later commit cd2843e (above). Commit 531321c held the RTL of commit c303e2f (clock gates and the register-port fix) and the flow
of commit 1aa054c (scan chains in clock-tree order, tree buffers ahead of gates sized up). ``make signoff
SIGNOFF_FLAGS=--release JOBS=4`` was run in a fresh clone of that commit, with ``build/`` a link to an empty
folder, from 11:51:10 UTC on 26 December. It was stopped at 19:25 before it ended, so the release is not
declared; the base passed and the drop's sign-off was in its constraint audit.
The target
built both revisions from RTL to GDS side by side (8 min), then ran for each revision in turn ``signoff run
--release``, the project's own checks with their bad cases, the hand-off views with their read-back and bad
cases, and the power breakdown of the sign-off power run. A CI replica (``.ci/run`` of commit 7c68c4f) shared
the machine from 13:25 to 13:55, during the base's constraint audit.

The base
--------

``signoff run signoff/rau.toml -j 4 --release``: SIGNOFF PASS, 29 checks passed, record 25 of 25. Excerpt of
the log:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1050 s
           note: not a full proof: 2 of 67683 compare points rest on 20000 random cycles (u_completion.cmpl_free_count[1], u_completion.cmpl_free_count[2])
   PASS  power        4 of 4 items passed, 1716 s
   PASS  slack        42 of 42 items passed, 1719 s
   PASS  ir           2 of 2 items passed, 2442 s
   PASS  routing      6 of 6 items passed, 3107 s
   PASS  gatesim      20 of 20 items passed, 3639 s
   PASS  drc          3 of 3 items passed, 4353 s
   PASS  mutants      2 of 2 items passed, 4890 s
           note: survivor 11 (all): rtl/rau_batch_table.sv:245: '!reserved[id]' inverted in '!reserved[id] && inflight[id] == 2'b00', in the logic of u_batch_table.candidate
           note: survivor 20 (all): rtl/rau_rf64x64.sv:13: u_executor.g_lane[0].u_lane.u_gate_issue.clk inverted at pin wclk of u_queues.u_queue_10.u_macro
           note: survivor 105 (control): rtl/rau_batch_table.sv:209: 'bt_clear_en && bt_clear_id == 8'(16 * group + k)' stuck at 0 as the condition of 'group_inflight[k][bt_clear_flit] <= 1'b0;', in the logic of u_batch_table
   PASS  exceptions   3 of 3 items passed, 11805 s
   PASS  clocks       16 of 16 items passed, 11805 s
   PASS  constrained  19 of 19 items passed, 11805 s
   PASS  sdc          23 of 23 items passed, 11807 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS rau-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures from its report: setup +8.0 ps (func, SS), hold +0.3 ps (FF), 299.2 mW of which 257.3 mW in the
register files (an estimate), so 41.88 mW outside them against the goal of 45.0 mW, static drop VDD 1.77% and
VSS 1.89%, 100,938 synthesized and 120,239 placed cells, 17,869 um2 of cells, clock skew 47.3 ps and port skew
24.3 ps in sign-off's clocks check (28.7 and 12.8 ps at release 1.0), clock-pin slew 33.6 ps (TT), mutants
93.3% (control 95.0%), lines 100% and branches 99.1%.

The base's own checks in the same make run all passed: floorplan (52.2% of the rows, target 54% +-3), cell mix
(SLVT 0.8% of 111,884 cells), constraints, bumps, clock tree (core_clk skew 44.8 ps, insertion 333.4 to 378.2
ps, 50.1 ps slew at clock pins at SS; 208 gated branches, worst skew within one 19.1 ps), scan shift (24 chains,
20,714 flops), four-state reset (200 cycles, 15 control bits), the register port's directed test (66 transfers),
and equivalence of the ECO netlist to the RTL (exit 0). Each bad case failed as it should. ``make views`` built
all eleven views and read them back (``check_views: PASS``), and ``make views-bad`` failed on both of its cases.

The drop
--------

``signoff run signoff/rau_drop.toml -j 4 --release`` started at 15:28. Every check that ended passed;
the constraint audit (exceptions, clocks, constrained, sdc), whose sessions started at 15:57, had not ended
after 3 h 25 min, and the base's took about 2 h 50 min. The drop's own checks, views and power breakdown
had not started. Excerpt of the log:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 459 s
   PASS  bench        16 of 16 items passed, 1587 s
   PASS  slack        42 of 42 items passed, 1665 s
   PASS  rtl          7 of 7 items passed, 1825 s
           note: not a full proof: 2 of 70554 compare points rest on 20000 random cycles (u_completion.cmpl_free_count[1], u_completion.cmpl_free_count[2])
   PASS  power        4 of 4 items passed, 1842 s
   PASS  routing      6 of 6 items passed, 2748 s
   PASS  ir           2 of 2 items passed, 2935 s
   PASS  gatesim      24 of 24 items passed, 4099 s
   PASS  drc          3 of 3 items passed, 4876 s
   PASS  mutants      2 of 2 items passed, 5538 s
           note: survivor 12 (all): ../build/drop/src/rtl/rau_batch_table.sv:245: '!reserved[id]' inverted in '!reserved[id] && inflight[id] == 2'b00', in the logic of u_batch_table.candidate
           note: survivor 21 (all): ../build/drop/src/rtl/rau_rf64x64.sv:13: u_executor.g_lane[0].u_lane.u_gate_float.clk inverted at pin wclk of u_queues.u_queue_10.u_macro
           note: survivor 104 (control): ../build/drop/src/rtl/rau_batch_table.sv:209: 'bt_clear_en && bt_clear_id == 8'(16 * group + k)' stuck at 0 as the condition of 'group_inflight[k][bt_clear_flit] <= 1'b0;', in the logic of u_batch_table.g_id_group[10]
           note: survivor 112 (control): ../build/drop/src/rtl/rau_batcher.sv:299: 'read_dest[1:0] == 2'(m / 4)' stuck at 1, in the logic of u_batcher.q_rd_en

The whole run needs more than seven and a half hours on this machine (8 min of layouts, 3 h 29 min for the
base with its own checks, and the drop's sign-off past 3 h 55 min with its audit unfinished), so the next
release run must be given at least eight hours.

The rtl check
-------------

In both revisions sign-off's rtl check passed and rests the same two bits on random cycles, as at release
1.0: ``not a full proof: 2 of 67683 compare points rest on 20000 random cycles
(u_completion.cmpl_free_count[1], u_completion.cmpl_free_count[2])`` in the base (2 of 67,680 at release 1.0)
and 2 of 70,554 in the drop (2 of 70,551). The project's equivalence of the final netlist to the RTL
(``make equivalence EQUIV_STAGE=7_eco``, exit 0 in the base of this run; the drop's had not run) covers these
registers from reset.

Hold paths
----------

The five worst hold paths of each revision, from the hold reports of the release run's slack check (which
passed in both), listed by ``python3 scripts/hold_paths.py build/signoff/rau-base`` (and ``rau-drop``). The skew is the capture clock's
arrival at the end less the launch clock's arrival at the start, at the fast corner. "Repair" names the cells
that the flow's repair steps added on the data path (hold, setup, slew and port buffers), by their instance
names.

Base:

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack (ps)
     - clock skew (ps)
     - repair on the path
     - items
   * - ``u_window.rec_wr_data[10]$_SDFF_PP0_``
     - ``u_records.u_record_0.u_macro/wdata_in[10]``
     - +0.3
     - +16.0
     - none (1 logic cell)
     - func FF, shift FF
   * - ``u_window.rec_wr_data[9]$_SDFF_PP0_``
     - ``u_records.u_record_0.u_macro/wdata_in[9]``
     - +3.5
     - +15.9
     - none (1 logic cell)
     - func FF, shift FF
   * - ``u_completion.result_data[71]$_DFF_P_``
     - ``u_completion.g_memory[2].u_cmpl.u_macro/wdata_in[7]``
     - +4.1
     - -0.6
     - none (1 logic cell)
     - func FF, shift FF
   * - ``u_completion.result_data[67]$_DFF_P_``
     - ``u_completion.g_memory[2].u_cmpl.u_macro/wdata_in[3]``
     - +4.3
     - -0.5
     - none (1 logic cell)
     - func FF, shift FF
   * - ``u_completion.result_data[71]$_DFF_P_``
     - ``u_completion.g_memory[2].u_cmpl.u_macro/wdata_in[39]``
     - +4.7
     - -0.6
     - none (1 logic cell)
     - func FF, shift FF

Drop:

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack (ps)
     - clock skew (ps)
     - repair on the path
     - items
   * - ``u_window.rec_wr_data[13]$_SDFF_PP0_``
     - ``u_records.u_record_0.u_macro/wdata_in[13]``
     - +4.8
     - +11.7
     - none (1 logic cell)
     - func FF, shift FF
   * - ``u_batcher.read_row[3]$_SDFF_PP0_``
     - ``u_queues.u_queue_15.u_macro/raddr_in[3]``
     - +4.9
     - +9.7
     - none (1 logic cell)
     - func FF, shift FF
   * - ``u_completion.result_slot[11]$_DFF_P_``
     - ``u_completion.g_memory[2].u_cmpl.u_macro/waddr_in[5]``
     - +4.9
     - +0.7
     - none (1 logic cell)
     - func FF, shift FF
   * - ``u_window.rec_wr_data[72]$_SDFF_PP0_``
     - ``u_records.u_record_1.u_macro/wdata_in[8]``
     - +5.0
     - +7.0
     - none (1 logic cell)
     - func FF, shift FF
   * - ``u_window.rec_wr_data[10]$_SDFF_PP0_``
     - ``u_records.u_record_0.u_macro/wdata_in[10]``
     - +5.6
     - +11.9
     - none (1 logic cell)
     - func FF, shift FF

All ten paths end at an input pin of a register file (write data, write address or read address) and start at
a flop one cell away, with no buffer on the path. The base's ECO stage repairs hold only where it is missed (``-hold_margin
-0.01``, since a zero margin added 356 buffers at endpoints that met narrowly), so a path at +0.3 ps keeps no buffer. The
drop's ECO settings ask for 3 ps in hand at the ends that miss it alone. The capture clock of the worst base
paths reaches the record macro 16 ps after the launch flop, through the delay chain that the flow puts on the
macro clocks. Either a margin of a few picoseconds in the base's ECO stage or a shorter delay chain on the
record column would act on them; no flow change was made for this release.

Cells by unit
-------------

The layout picture of the README (``runs/units_1.1.png``) and this table come from the base of the
``--record`` run of commit 1e27204, and ``make units`` on the base of release 1.1 (commit cd2843e) gave both
again byte for byte. They are written by ``scripts/unit_cells.py`` and ``flow/units_picture.py`` as ``make units`` runs them, on the run's
``synth.v``, ``4_place.def`` and ``final.def``.

.. include:: unit_cells_1.1.inc

What the run leaves open
------------------------

* The register files' timing and power rest on their typical-only views and are estimates (sign-off's notes on
  slack, power and ir say so).
* The rtl check's two bits of ``u_completion.cmpl_free_count`` above.
* Surviving mutants, with the bars met: the queue-macro write-clock pin (as at release 1.0), the batch table's
  free-ID pick and the clear of ID group 10's in-flight bit in both revisions, and a queue read enable of the
  batcher in the drop (``runs/mutants.rst``). The testbench is locked.
* The drop's sign-off did not end (above), so this run declared no release.
* The base's hold slack at the fast corner is +0.3 ps (above).
* The drop's placement utilisation is 55.1%, 1.3 points below release 1.0's.
* Sign-off's drc ran its deck on 98 of the die's 486 windows, as it does for a die of this size.
