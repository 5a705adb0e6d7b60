Hold time, register port reset view and invariant checks
========================================================

Three faults of the RTL were mended in commits 78034da, 86d53bc and a75aa84, in the base RTL. The drop's RTL
patch touches only the executor, so the drop, built as the base's RTL with the patches of ``eco/``, has the
mends unchanged. Both revisions were then laid out again from RTL to GDS with the unchanged flow and signed off.

The faults and their tests
--------------------------

An entry stayed open one cycle longer than ``HOLD_TIME``. The locked testbench's review run has a hold-time case
(``HOLD_TIME`` 1, 5 and 9). On commit 53a4264 with that testbench, sign-off's bench failed it:

.. code-block:: text

   FAIL  bench        13 of 14 items passed, 26 s
           fail run/test=review: BENCH FAIL [cycle 4794] HOLD_TIME 1: a lane-op taken 2 cycles after the allocating
           one made 1 merges

With the entry's age counter loaded with ``HOLD_TIME - 1`` (commit 78034da) the bench passed in both revisions
(14 of 14 and 16 of 16 items), with the mends of the other two faults in the same tree.

The register port took the core reset synchroniser's output as data. The directed port testbench of the own
checks (``make check-csr-port``) now has the reset synchroniser, a core side with a synchroniser of its own,
core resets 0.8 ns and 4.9 ns into the cycle in which ``csr_ack`` is 1, and 48 resets over a write. Against the
port of commit 53a4264 it stopped with ``csr_ack changes to 0 at 3788.300 ns, 0.800 ns after the reg_clk
edge``. The mended port (commit 86d53bc) passes: ``csr_port: PASS 166 transfers``, 48 core resets inside
writes. Its bad cases: ``check-csr-port-reset-bad`` (the old unregistered ``csr_ack``) and
``check-csr-port-blind-bad`` (a port that never sees the core reset) fail as they should.

The invariant checks of the window (five) and departure (one) are back behind a flag that the first core reset
sets (commit a75aa84). They stayed quiet in every run of sign-off's bench in both revisions, in the runs below
too. Seen to fail once, in sign-off's bench on a copy of the tree: with the departure bound lowered to 0 every
run stopped with ``depart: 1 lanes write queue macro 8 in one cycle``, and with the window's last check inverted
with ``window: allocation of a valid entry``.

Layout and sign-off
-------------------

``make layouts`` built both revisions from RTL to GDS side by side in 8 min (started 03:02 UTC, 27 December).
Synthesis gave 101,319 cells in the base (100,938 before) and 108,864 in the drop (109,025 before). The flow's
own routed slack after the ECO stage was +6.1 ps (setup) and +6.7 ps (hold) in the base, and -16.0 ps setup
(TNS -0.03 ns) and +5.3 ps hold in the drop, where sign-off's slack check, which reads its own extraction,
gave +6.6 and +3.1 ps in an ``--only slack`` run of the same layout.

Both whole sign-off runs are ``make signoff-base`` and ``make signoff-drop`` with ``--record`` on the tree of
commit 1e27204 (sign-off's inputs are unchanged from there to the commit of this record). The base started at
03:09 UTC; the drop's first start beside it was stopped by the kernel for memory at 03:39, and it was started
again at 04:20, once the base's heavy checks were done. Two whole runs side by side do not fit in this
machine's 47 GB: the drop's sign-off process alone holds 12 to 14 GB.

The base: SIGNOFF PASS, 28 checks passed (record not compared, as with ``--record``), 8,034 s. Excerpt:

.. code-block:: text

   PASS  rtl          7 of 7 items passed
           note: not a full proof: 2 of 67689 compare points rest on 20000 random cycles (u_completion.cmpl_free_count[1], u_completion.cmpl_free_count[2])
   PASS  slack        42 of 42 items passed, 1243 s
   PASS  power        4 of 4 items passed, 1432 s
   PASS  ir           2 of 2 items passed, 1750 s
   PASS  routing      6 of 6 items passed, 2201 s
   PASS  gatesim      20 of 20 items passed, 3131 s
   PASS  drc          3 of 3 items passed, 4074 s
   PASS  mutants      2 of 2 items passed, 4620 s
           note: survivor 11 (all): rtl/rau_batch_table.sv:245: '!reserved[id]' inverted in '!reserved[id] && inflight[id] == 2'b00', in the logic of u_batch_table.candidate
           note: survivor 19 (all): rtl/rau_reset_sync.sv:21: u_core_reset_reg_sync.reset stuck at 0
           note: survivor 20 (all): rtl/rau_rf64x64.sv:13: u_executor.g_lane[0].u_lane.u_gate_issue.clk inverted at pin wclk of u_queues.u_queue_10.u_macro
           note: survivor 105 (control): rtl/rau_batch_table.sv:209: 'bt_clear_en && bt_clear_id == 8'(16 * group + k)' stuck at 0 as the condition of 'group_inflight[k][bt_clear_flit] <= 1'b0;', in the logic of u_batch_table.g_id_group[10].group_inflight
   PASS  exceptions   3 of 3 items passed, 8028 s
   PASS  constrained  19 of 19 items passed, 8028 s
   PASS  clocks       16 of 16 items passed, 8028 s
   PASS  sdc          23 of 23 items passed, 8034 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS rau-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures: setup +13.7 ps (func, SS), hold +5.7 ps (FF), 299.38 mW of which 257.25 mW in the register files (an
estimate), so 42.14 mW outside them (goal 45.0), static drop VDD 1.77% and VSS 1.89%, 101,319 synthesized and
121,242 placed cells, 17,949 um2 of cells, 20,724 registers, clock skew 37.8 ps and port skew 16.3 ps in
sign-off's clocks check, clock-pin slew 32.0 ps (TT), mutants 90.0% (27 of 30) and control 95.0% (19 of 20),
lines 100% and branches 99.1%.

The base's own checks in the same make run all passed: floorplan (51.9% of the rows, target 54% +-3), cell mix
(SLVT 0.9% of 112,092 cells), constraints, bumps, clock tree (core_clk skew 38.6 ps, insertion 327.3 to 365.9
ps, 51.7 ps slew at clock pins at SS; 208 gated branches, worst skew within one 15.0 ps), scan shift (24
chains, 20,716 flops), four-state reset (200 cycles, 15 control bits), the register port's directed test (166
transfers) with its three bad cases, and equivalence of the ECO netlist to the RTL (exit 0). ``make views``
read all eleven views back (``check_views: PASS``), and ``make views-bad`` failed on both of its cases.

The drop (started 04:20 UTC): SIGNOFF PASS, 29 checks passed (record not compared), 11,087 s. Excerpt:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 386 s
   PASS  rtl          7 of 7 items passed, 1157 s
           note: not a full proof: 2 of 70560 compare points rest on 20000 random cycles (u_completion.cmpl_free_count[1], u_completion.cmpl_free_count[2])
   PASS  slack        42 of 42 items passed, 1189 s
   PASS  bench        16 of 16 items passed, 1364 s
   PASS  power        4 of 4 items passed, 1764 s
   PASS  ir           2 of 2 items passed, 2032 s
   PASS  routing      6 of 6 items passed, 2510 s
   PASS  gatesim      24 of 24 items passed, 4434 s
   PASS  drc          3 of 3 items passed, 4580 s
   PASS  mutants      2 of 2 items passed, 5256 s
           note: survivor 12 (all): ../../var/cache/rau-build/drop/src/rtl/rau_batch_table.sv:245: '!reserved[id]' inverted in '!reserved[id] && inflight[id] == 2'b00', in the logic of u_batch_table.candidate
           note: survivor 20 (all): ../../var/cache/rau-build/drop/src/rtl/rau_reset_sync.sv:21: u_core_reset_reg_sync.reset stuck at 0
           note: survivor 21 (all): ../../var/cache/rau-build/drop/src/rtl/rau_rf64x64.sv:13: u_executor.g_lane[0].u_lane.u_gate_float.clk inverted at pin wclk of u_queues.u_queue_10.u_macro
           note: survivor 104 (control): ../../var/cache/rau-build/drop/src/rtl/rau_batch_table.sv:209: 'bt_clear_en && bt_clear_id == 8'(16 * group + k)' stuck at 0 as the condition of 'group_inflight[k][bt_clear_flit] <= 1'b0;', in the logic of u_batch_table.g_id_group[10].group_inflight
           note: survivor 112 (control): ../../var/cache/rau-build/drop/src/rtl/rau_batcher.sv:299: 'read_dest[1:0] == 2'(m / 4)' stuck at 1, in the logic of u_batcher.q_rd_en
   PASS  exceptions   3 of 3 items passed, 11085 s
   PASS  clocks       16 of 16 items passed, 11086 s
   PASS  constrained  19 of 19 items passed, 11086 s
   PASS  sdc          23 of 23 items passed, 11087 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS rau-drop: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Figures: setup +6.6 ps (func, SS), hold +3.1 ps (FF), 303.75 mW of which 257.27 mW in the register files (an
estimate), so 46.48 mW outside them (goal 48.9), static drop VDD 1.77% and VSS 1.89%, 108,864 synthesized
(7.4% over the base's) and 128,570 placed cells, 19,033 um2 of cells, 21,681 registers, clock skew 29.2 ps and
port skew 17.8 ps in sign-off's clocks check, clock-pin slew 28.2 ps (TT), mutants 90.0% (27 of 30) and control
90.0% (18 of 20), lines 100% and branches 99.2%.

The drop's own checks in the same make run all passed: floorplan (55.2% of the rows, target 58% +-3),
equivalence of the ECO netlist to the RTL (exit 0), clock tree (core_clk skew 30.9 ps, insertion 374.0 to 404.9
ps, 50.1 ps slew at clock pins at SS; 213 gated branches, worst skew within one 13.8 ps), scan shift (24 chains,
21,673 flops), four-state reset (200 cycles, 15 control bits), identity of die, rows, pins, macros and grid with
the base, the growth goal's base count, and the identity bad cases. ``make drop-views`` read all eleven views
back (``check_views: PASS``), and ``make drop-views-bad`` failed on both of its cases. Both make targets ended
without an error.

Withdrawal margin of the register port
--------------------------------------

*Specification*, section Register block, leaves 0.48 ns (11 cycles of ``core_clk`` less 10 ns: 476 ps) between
the withdrawal of a request taken at the last edge before the port sees a core reset and the core's first sample
after a reset of the minimum length. The layout takes, on the port side, the fall of ``core_rst_n`` through the
port's reset synchroniser (its clear-to-output arc) to the port's reset view flop with that flop's setup time, and
the request level's path (clock to output and wire, from its flop's clock pin to the core's request synchroniser)
with that flop's setup time. On the core side the rise of ``core_rst_n`` at the first stage of the core's reset
synchroniser gives margin back, less that flop's recovery time, which is negative in this library. The edges count at
the flops, so each clock's skew between the two flops whose edges the derivation counts is a term too: ``reg_clk`` at
the request level flop less at the reset view flop, and ``core_clk`` at the request synchroniser less at the reset
synchroniser's first stage. ``scripts/req_withdraw_path.tcl`` read all of them from the layouts and parasitics of
the sign-off runs of commit 1e27204:

.. list-table::
   :header-rows: 1

   * - run, corner
     - core_rst_n fall to the reset view flop, setup
     - request level path, setup
     - core_rst_n rise to the core's synchroniser, recovery
     - reg_clk skew, core_clk skew
     - margin left
   * - base, SS
     - 112.0 ps, 30.3 ps
     - 110.6 ps, 9.6 ps
     - 55.0 ps, -23.5 ps
     - 0.1 ps, -0.4 ps
     - 244 ps
   * - base, FF
     - 58.7 ps, 14.3 ps
     - 58.5 ps, 2.7 ps
     - 29.6 ps, -13.1 ps
     - -0.1 ps, -0.4 ps
     - 358 ps
   * - drop, SS
     - 117.5 ps, 32.2 ps
     - 106.5 ps, 11.7 ps
     - 31.7 ps, -21.8 ps
     - 0.1 ps, -7.8 ps
     - 210 ps
   * - drop, FF
     - 61.5 ps, 14.6 ps
     - 56.6 ps, 3.7 ps
     - 18.0 ps, -12.7 ps
     - 0.2 ps, -4.8 ps
     - 340 ps

The margin left is 476 ps, plus the rise's arrival and the recovery time, less the fall's path and its setup time,
less the request level's path and its setup time, less the ``reg_clk`` skew, plus the ``core_clk`` skew. No on-chip
variation is applied: every term is the script's figure at one corner.

Surviving mutant of the port's reset view
-----------------------------------------

In both revisions the mutant that holds the output of the port's core reset synchroniser at 0 survived the
locked testbench. With the port blind to the core reset, the core side still clears itself and then performs
the held request again, which the testbench's reset runs accept. The directed port testbench now finds it: its
bad case ``check-csr-port-blind-bad`` (the same two signals at 0 in a copy of the port) stops with ``write of
0xa2 performed 0 times after the core reset`` and ``write of 0xa3 acknowledged at edge 3 after the core reset's
fall``. Sign-off's mutant runs use the locked testbench, so the survivor stays in their report.
