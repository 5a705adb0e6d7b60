# Apure-RAU

The remote atomic unit of one SM: it coalesces the atomics that warps send to other SMs'
scratchpads, ships them in batches over the cluster network, executes the atomics that arrive
for its own scratchpad, and returns each lane's old value. ASAP7, 1.05 GHz, one flat level `rau`
with 32 register-file macros, in two revisions: `base`, and `drop`, the final RTL drop with packed
FP16x2 and BF16x2 add, built as an ECO on the base's floorplan. The specification is in `doc/`.
**Release 1.1 is commit cd2843e.** Both revisions are signed off at that commit: in a fresh clone,
`make layouts` and the two targets that `make signoff SIGNOFF_FLAGS=--release JOBS=4` runs
(`signoff-base`, `signoff-drop`) rebuilt both to GDS, and `signoff run --release` gave SIGNOFF PASS on
each (base 28 checks, record 25 of 25; drop 29 checks, record 34 of 34). Every own check, bad case,
hand-off view and power breakdown of both passed in the same runs, and every target ended with exit
status 0 (`runs/release.rst`). Sign-off's lock check had no lock folder beside the clone and was not
applicable; `signoff lock` in the working checkout passed. Its figures equal those of the `--record`
runs of commit 1e27204 in the second table below. Release 1.1 brings the power recovery (clock gates on the register groups that load
in few cycles, scan chains stitched in clock-tree order), the register port's exit after a one-cycle gap,
and the three mends below.

Release 1.0 is commit 080ea45, signed off by one `make signoff SIGNOFF_FLAGS=--release JOBS=4` from a
clean checkout (base 29 checks, record 24 of 24; drop 30 checks, record 33 of 33; 5 h 51 min). Its
figures are in the first table below.

**The mends of release 1.1 (RTL of commit a75aa84).** Both revisions were laid out again from RTL to GDS and
signed off by whole `--record` runs at commit 1e27204 (`make signoff-base`, `make signoff-drop`): the base gave SIGNOFF PASS
with 28 checks, and the drop SIGNOFF PASS with 29 checks; the own checks, hand-off views and power
breakdowns of both passed in the same runs. The figures in the second table below and in `runs/mends.rst`
come from these runs. The three mends, each with a test that failed before it and passes after it:

- An entry now stays open `HOLD_TIME` cycles from its allocation, not one more (commit 78034da). The
  locked testbench's hold-time case of its review run failed before and passes in both revisions.
- The register port's state sees the core reset through one more `reg_clk` flop after its synchroniser,
  and `csr_ack` is a flop (commit 86d53bc). The directed port testbench (`make check-csr-port`) drops
  `core_rst_n` inside the cycle in which `csr_ack` is 1 and checks that `csr_ack` holds to the next edge;
  it failed on the old port and passes. The request that the port may still take at the last edge before it
  sees the reset is withdrawn at least 0.21 ns (drop, slow corner) before the core could sample it after a
  reset of the minimum length, with every term of the specification's margin read from the layouts of commit
  1e27204 (`runs/mends.rst`, section Withdrawal margin of the register port).
- The invariant checks of the window and departure are back in simulation, behind a flag that the first
  core reset sets (commit a75aa84). They stay quiet in every bench run of both revisions, and fired on
  deliberately broken copies.

Release 1.0's register port stops answering when `csr_req` rises again before the core's acknowledge
has fallen. That needs a `core_clk` below about 800 MHz (or stopped) with a one-cycle gap; at release
1.0 `csr_req` must stay low for 1 + floor(4 x T(core_clk) / T(reg_clk)) `reg_clk` cycles, which is one
cycle at the specification's clocks. Commit c303e2f removes it (`doc/integration.rst`, section Register
port gap on release 1.0).

The base revision's RTL was frozen at commit 56415f7 (RTL freeze). Six changes followed, each with
its reason in the specification: `lsu_req_ready` falls with the core reset pin (commit 9bbfb43,
design review row D4), the clock gates (commit ed16cbf, the power breakdown in `runs/power.rst`),
the register port's exit after a one-cycle gap in `csr_req` (commit c303e2f), and the three mends above
(commits 78034da, 86d53bc, a75aa84). The base RTL is that of commit a75aa84, and the drop's RTL patch in
`eco/` applies to it unchanged, since it touches only the executor. No ECO script or patch of an earlier
layout is left over: the flow's ECO stage runs in every build.

![cells by unit](runs/units_1.1.png)

The base's final layout of release 1.1, cells coloured by unit (`make units`; table in
`runs/unit_cells_1.1.inc`). `make units` on the release run's layout of commit cd2843e gave the same
picture and table, byte for byte, as on the layout of commit 1e27204.

The table gives release 1.0's figures, from that release run of commit 080ea45 (base RTL of commit
9bbfb43, the drop as that RTL with the patches of `eco/`). `runs/` holds the records.
`runs/signoff.csv` holds the figures of the latest `--record` runs, those of commit 1e27204, which the next
release run compares against.

| target | specification | base | drop | run |
|---|---|---|---|---|
| verdict | SIGNOFF PASS | PASS with `--release`, 29 checks | PASS with `--release`, 30 checks | whole sign-off, release 1.0 |
| clock, routed | 952 ps, slack at least 0 | setup +31.7 ps (func, SS), all 42 mode and corner items | setup +7.1 ps, all 42 items | sign-off slack |
| hold, routed | at least 0 | +3.4 ps (FF) | +2.3 ps (FF) | sign-off slack |
| static drop | at most 3% a rail | VDD 1.77%, VSS 1.89% | VDD 1.77%, VSS 1.89% | sign-off ir |
| power | reported | 310.3 mW, of which 257.3 mW register files (estimate, typical-only views) | 314.9 mW, of which 257.4 mW register files (estimate) | sign-off power |
| slew, capacitance, port buffers | Liberty and SDC limits | pass | pass | sign-off electrical |
| constraints, exceptions, clocks | sign-off's audit | pass (core_clk skew 28.7 ps, port skew 12.8 ps) | pass (41.7 ps, 9.9 ps) | sign-off sdc, constrained, exceptions, clocks |
| DRC, LVS, routing | no marker | pass, pass, pass | pass, pass, pass | sign-off drc, lvs, routing |
| lane-ops in per cycle | 4.0 | 4.000 (workload), 4.000 (scatter) | 4.000 (workload, with FP adds), 4.000 (float run) | sign-off bench |
| lanes executed per cycle | 4.0 | 4.000 | 4.000 | sign-off bench |
| mutants | 85% all, 70% control | pass (one survivor, `runs/mutants.rst`) | pass (one survivor, the same pin) | sign-off mutants |
| equivalence | proved | proved | proved | sign-off equiv; `make equivalence` |
| cells | estimate about 79,000 base, 85,000 drop | 106,049 synthesized, 132,496 placed | 113,969 synthesized, 142,400 placed | sign-off size, placement; the specification's Size section gives the planned size |
| utilisation | 54% base, near 58% drop | 53.1% of the rows at placement | 56.4% | `make check-floorplan`, `make drop-check-floorplan` |
| die | at most 46,253 um2 | 46,252 um2 (262.32 x 176.32 um) | identical | sign-off goals, identity check |
| pins, outline | the base's, in the drop | the start of the comparison | unchanged | sign-off frozen |
| clock tree | sign-off: clock-pin slew at most 60 ps (ASAP7) | core_clk skew 33.2 ps, insertion 330 to 364 ps, slew 50.0 ps at pins (SS) | core_clk skew 42.7 ps, insertion 321 to 364 ps, slew 57.2 ps at pins (SS) | `make check-clocks`, `make drop-check-clocks` |
| scan chains | 24, full scan | 24 chains, 20,713 flops, shift passes | 24 chains, 21,670 flops, shift passes | `make check-scan`, `make drop-check-scan` |
| four-state reset | no unknown control output | pass, 15 control bits, 200 cycles | pass, 15 control bits, 200 cycles | `make check-xstate`, `make drop-check-xstate` |
| pins, macros, grid | identical in both revisions | pass | pass | `make check-identity` |
| hand-off views | build and read back | pass, all eleven | pass, all eleven | `make views`, `make drop-views` |

The clock-tree row of the own check reads the tree with extracted wires at the slow corner, from
late arrivals; sign-off's clocks row gives its own skew figure.

Release 1.1 against release 1.0. The 1.1 columns come from the whole `--record` sign-off runs of commit
1e27204 and their own checks and power breakdowns (`runs/mends.rst`, `runs/power.rst`); the release run of
commit cd2843e gave the same figures (`runs/release.rst`).

| figure | base, 1.0 | base, 1.1 | drop, 1.0 | drop, 1.1 | run |
|---|---|---|---|---|---|
| verdict | PASS with `--release` | PASS, 28 checks; PASS with `--release` at cd2843e | PASS with `--release` | PASS, 29 checks; PASS with `--release` at cd2843e | whole sign-off |
| power outside the register files (goal) | 52.95 mW | 42.14 mW (at most 45.0) | 57.48 mW | 46.48 mW (at most 48.9) | sign-off power |
| power, total | 310.29 mW | 299.38 mW | 314.87 mW | 303.75 mW | sign-off power |
| clock network (tree, gates, register clock pins) | 25.54 mW | 16.72 mW | 26.92 mW | 18.51 mW | `make power-breakdown` |
| registers behind a clock gate | 9,331 of 20,721 | 16,829 of 20,724 | 10,283 of 21,678 | 17,781 of 21,681 | `make power-breakdown` |
| setup, hold (all 42 mode and corner items) | +31.7, +3.4 ps | +13.7, +5.7 ps | +7.1, +2.3 ps | +6.6, +3.1 ps | sign-off slack |
| static drop | VDD 1.77%, VSS 1.89% | VDD 1.77%, VSS 1.89% | VDD 1.77%, VSS 1.89% | VDD 1.77%, VSS 1.89% | sign-off ir |
| slew, capacitance, fanout; DRC, LVS, routing | pass | pass | pass | pass | sign-off electrical, drc, lvs, routing |
| clock skew, port skew | 28.7, 12.8 ps | 37.8, 16.3 ps | 41.7, 9.9 ps | 29.2, 17.8 ps | sign-off clocks |
| scan-only cells (links and scan enable tree) | 9,596 | 1,892 | 10,390 | 1,846 | `make power-breakdown` |
| cells | 106,049 synthesized, 132,496 final | 101,319, 121,242 | 113,969, 142,400 | 108,864, 128,570 | synthesis, sign-off size and placement |
| placement utilisation | 53.1% | 51.9% | 56.4% | 55.2% | `make check-floorplan` |
| clock tree (own check, SS) | skew 33.2 ps, slew 50.0 ps at pins | skew 38.6 ps, slew 51.7 ps | skew 42.7 ps, slew 57.2 ps | skew 30.9 ps, slew 50.1 ps | `make check-clocks` |
| scan shift, four-state reset, identity, equivalence, views | pass | pass (24 chains, 20,716 flops) | pass | pass (24 chains, 21,673 flops) | own checks |
| mutants (all, control) | 96.7%, 100% | 90.0%, 95.0% | 96.7%, 100% | 90.0%, 90.0% | sign-off mutants |

## Open

- Placement utilisation is 51.9% in the base and 55.2% in the drop, against 53.1% and 56.4% at release
  1.0: 1.2 points lower in each, more than the one point that the power work was to hold, because the
  clock gates replace the load-enable multiplexers of the gated registers. The own floorplan checks (54%
  +-3 for the base, 58% +-3 for the drop) pass.
- Hold slack at the fast corner is small: +5.7 ps in the base and +3.1 ps in the drop in the runs of commit
  1e27204 (+0.3 ps in the base at commit 531321c). The worst hold paths end at register-file input pins with
  no buffer on the path, since the ECO stage repairs hold only where it is missed (`runs/release.rst`,
  section Hold paths). `doc/integration.rst` asks the top to time hold flat with the block's netlist and SPEF.
- The register files' timing and power rest on typical-only views and are estimates; sign-off's slack,
  power and ir checks say so in their notes.
- Sign-off's rtl check rests 2 compare points (`u_completion.cmpl_free_count[1:2]`) on 20,000 random
  cycles: 2 of 67,689 in the base and 2 of 70,560 in the drop in the runs of commit 1e27204 (2 of 67,680
  and 2 of 70,551 at release 1.0). It is sign-off's note, and the check passed. The project's equivalence
  check (`make equivalence EQUIV_STAGE=7_eco`) proves the final netlist equal to the RTL from reset, these
  registers included.
- Surviving mutants, with the bars met: in both revisions the queue-macro write-clock pin (as at release
  1.0), the free ID search's reserved bit of batch ID 118 inverted, the clear of ID 169's in-flight bits
  dropped, and the port's core reset synchroniser output stuck at 0; in the drop also the batcher's queue
  read enable with its destination compare stuck at 1 (`runs/mutants.rst`). The testbench is locked, so
  they stay in sign-off's reports. Each has a unit testbench in the own checks whose bad case is the
  mutant (`make check-csr-port-blind-bad`, `check-batch-table-reserved-bad`,
  `check-batch-table-group-clear-bad`, `check-queues-write-clock-bad`, `check-batcher-read-bad`).
- The register-port gap sweep and the module equivalence with release 1.0 run in `make signoff-base` from
  commit 873c2f3, after release 1.1, and no whole sign-off run has run them yet. Run alone on the RTL of
  commit cd2843e they passed in 2 min.

## Closed

- Release 1.1: both revisions signed off with `--release` at commit cd2843e, with every own check, bad
  case, hand-off view and power breakdown passing (`runs/release.rst`).
- An entry open one cycle longer than `HOLD_TIME`, the register port's asynchronous view of the core reset
  and the removed invariant checks (above; `runs/mends.rst`). The documents now also settle: which stall
  counters stop while `ENABLE` is 0, the nearly-full rule in every cycle, the request credit return time for
  a flit a cycle, the response's `SM_ID` and when `SM_ID` may change, `csr_ack` at a core reset, `HOLD_TIME` 0
  with lane-ops of the same beat, clocks that stop outside reset, back-to-back return beats, and where the
  register port's 12-cycle bound starts after a reset.
- The register port's hang after a short gap (commit c303e2f). On release 1.0 it is reached only when the
  core's acknowledge falls after the first `reg_clk` edge that follows the transfer. The locked testbench
  runs `core_clk` at 1.05 GHz and cannot show it. The directed port testbench in the own checks
  (`make check-csr-port`) acknowledges two `reg_clk` cycles late and drives one-cycle gaps, and its bad case
  puts back release 1.0's exit rule. `make check-csr-port-gap` runs the port against a core side on
  `core_clk` at four clocks and gaps of 1 to 4 cycles: no hang on the current port, and on release 1.0's
  port (`make check-csr-port-gap-release-1.0`) a hang exactly where the rule predicts.
- The equivalence of the clock gates: `make gate-equivalence` proves each of the eight gated modules equal
  to its release-1.0 source with the gates read as load enables (all equal, 114 s; all equal again on the RTL
of commit a75aa84, 113 s), and `make
  gate-equivalence-bad` finds a gate enable without one of its load conditions unequal (`runs/power.rst`).
- CI (`.ci/run`, `make ci`) passed on a clean clone of commit 74b4239 (the unit testbenches in the own
  checks) with an empty HOME in 1,982 s (33 min 2 s), beside the base's sign-off of the release run; on
  commit ad079d8 in 1,824 s (30 min 24 s), beside the drop's constraint audit of its sign-off run; and
  on commit 7c68c4f in 1,786 s (29 min 46 s), beside the base's constraint audit of the stopped release run of commit 531321c. It ran 33 min 19 s at commit
  02fabea, where the two revisions' mutant runs (530 and 589 s) ran one after the other; they now run side
  by side (544 and 642 s). The base's layout checks now end last: after the layouts (about 7 min) an early
  run of 377 s and a layout run of 983 s go one after the other. Running those two side by side would take
  about 6 more minutes off, with no check dropped.

## Use

Test command (CI): `make ci`. It builds both revisions to GDS side by side, runs the bench,
coverage and mutants of both, the early and layout sign-off checks, the identity check, and the
project's own checks with their bad cases. Open items stand in `signoff/pending`.
`make signoff` runs the whole sign-off of both revisions, one after the other, with the own checks
and the hand-off views (`make signoff-base`, `make signoff-drop` for one); by default it records
the figures (`--record`), and `make signoff SIGNOFF_FLAGS=--release` makes the release run instead.
`make power-run power-breakdown` runs sign-off's power check on the final layout and splits its figure
(`runs/power.rst`). `make check-csr-port` and `make check-csr-port-gap` run the register port's
directed testbenches, `make check-batch-table`, `check-batcher` and `check-queues` the unit testbenches
of those units, and `make gate-equivalence` compares the gated modules with release 1.0.
`scripts/hold_paths.py RUN` lists the worst hold paths of a sign-off run folder.
`make views` builds the hand-off views of a
revision (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC of each mode) under
`BUILD/views` and reads each back; `doc/integration.rst` describes them. `make model` runs the
protocol models (outside CI).

Tools needed: `signoff` (the project's sign-off), the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD, OpenSTA, Yosys, KLayout, Verilator and
rumur.
