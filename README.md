# Apure-RAU

The remote atomic unit of one SM: it coalesces the atomics that warps send to other SMs'
scratchpads, ships them in batches over the cluster network, executes the atomics that arrive
for its own scratchpad, and returns each lane's old value. ASAP7, 1.05 GHz, one flat level `rau`
with 32 register-file macros, in two revisions: `base`, and `drop`, the final RTL drop with packed
FP16x2 and BF16x2 add, built as an ECO on the base's floorplan. The specification is in `doc/`.
**Release 1.0 is commit 080ea45.** Both revisions are signed off at that commit: one
`make signoff SIGNOFF_FLAGS=--release JOBS=4` from a clean checkout rebuilt both to GDS,
and `signoff run --release` gave SIGNOFF PASS on each (base 29 checks, record 24 of 24; drop 30 checks,
record 33 of 33). Every own check, bad case and hand-off view of both passed in the same run, which
ended with exit status 0 after 5 h 51 min (`runs/release.rst`).

**Release 1.1 (power recovery) is not declared yet.** Its changes have landed: clock gates on the
register groups that load in few cycles, scan chains stitched in clock-tree order, and a register-port
fix. They take the power outside the register files from 52.95 to 41.88 mW in the base and from
57.48 to 45.85 mW in the drop, by sign-off's power check, below each revision's goal (45.0 and
48.9 mW). The release run of commit 531321c (`make signoff SIGNOFF_FLAGS=--release JOBS=4` from a clean
checkout, started 11:51 UTC on 26 December) passed the base: SIGNOFF PASS with `--release`, 29 checks,
record 25 of 25, with every own check, bad case and view, and the same figures as the `--only` runs
(`runs/release.rst`). The drop's sign-off passed every check up to and including mutants, but its constraint
audit had not ended after 3 h 25 min when the run was stopped, so the drop is not signed off and
release 1.0 stays the signed-off state. The next release run starts from a clean checkout of main.

Release 1.0's register port stops answering when `csr_req` rises again before the core's acknowledge
has fallen. That needs a `core_clk` below about 800 MHz (or stopped) with a one-cycle gap; at release
1.0 `csr_req` must stay low for 1 + floor(4 x T(core_clk) / T(reg_clk)) `reg_clk` cycles, which is one
cycle at the specification's clocks. Commit c303e2f removes it (`doc/integration.rst`, section Register
port gap on release 1.0).

The base revision's RTL was frozen at commit 56415f7 (RTL freeze). Three changes followed, each with
its reason in the specification: `lsu_req_ready` falls with the core reset pin (commit 9bbfb43,
design review row D4), the clock gates (commit ed16cbf, the power breakdown in `runs/power.rst`),
and the register port's exit after a one-cycle gap in `csr_req` (commit c303e2f). The base RTL is
that of commit c303e2f, and the drop's RTL patch in `eco/` applies to it unchanged, since it touches
only the executor.

![cells by unit](runs/units.png)

The table gives release 1.0's figures, from that release run of commit 080ea45 (base RTL of commit
9bbfb43, the drop as that RTL with the patches of `eco/`). `runs/` holds the records.
`runs/signoff.csv` holds the figures of the latest `--record` runs, on the layouts of RTL c303e2f and flow
1aa054c, which the next release run compares against.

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

Release 1.1's changes, measured on the layouts of RTL c303e2f and flow 1aa054c (sign-off's `--only`
runs and the own checks; `runs/power.rst`):

| figure | base, 1.0 | base, now | drop, 1.0 | drop, now | run |
|---|---|---|---|---|---|
| power outside the register files (goal) | 52.95 mW | 41.88 mW (at most 45.0) | 57.48 mW | 45.85 mW (at most 48.9) | sign-off power |
| power, total | 310.29 mW | 299.17 mW | 314.87 mW | 303.15 mW | sign-off power |
| clock network (tree, gates, register clock pins) | 25.54 mW | 16.57 mW | 26.92 mW | 17.72 mW | `make power-breakdown` |
| registers behind a clock gate | 9,331 of 20,721 | 16,829 of 20,722 | 10,283 of 21,678 | 17,781 of 21,679 | `make power-breakdown` |
| setup, hold (all 42 mode and corner items) | +31.7, +3.4 ps | +8.0, +0.3 ps | +7.1, +2.3 ps | +12.0, +4.8 ps | sign-off slack |
| slew, capacitance, fanout | pass | pass | pass | pass | sign-off electrical |
| scan-only cells (links and scan enable tree) | 9,596 | 1,918 | 10,390 | 2,377 | `make power-breakdown` |
| cells | 106,049 synthesized, 132,496 final | 100,938, 120,239 | 113,969, 142,400 | 109,025, 128,761 | synthesis, `make units` |
| placement utilisation | 53.1% | 52.2% | 56.4% | 55.1% | `make check-floorplan` |
| clock-pin slew at most 60 ps, scan shift, four-state reset, identity | pass | pass | pass | pass | own checks |
| mutants (all, control) | 96.7%, 100% | 93.3%, 95.0% | 96.7%, 100% | 93.3%, 90.0% | sign-off mutants |

## Open

- Release 1.1 is not declared: the drop's part of the release run of commit 531321c did not end (above).
- The drop's placement utilisation fell by 1.3 points (56.4% to 55.1%), more than the one point that the
  power work was to hold, because the clock gates replace the load-enable multiplexers of the gated registers.
  The base fell by 0.9 points. The own floorplan check (58% +-3 for the drop) passes.
- The base's hold slack at the fast corner is +0.3 ps (release 1.0: +3.4 ps). Its five worst hold paths
  end at register-file input pins, with the capture clock up to 16 ps after the launch and no buffer on the
  path, since the base's ECO stage repairs hold only where it is missed (`runs/release.rst`, section Hold
  paths). `doc/integration.rst` asks the top to time hold flat with the block's netlist and SPEF.
- The register files' timing and power rest on typical-only views and are estimates; sign-off's slack,
  power and ir checks say so in their notes.
- Sign-off's rtl check rests 2 compare points (`u_completion.cmpl_free_count[1:2]`) on 20,000 random
  cycles: 2 of 67,683 in the base and 2 of 70,554 in the drop in the release run of 531321c (2 of 67,680
  and 2 of 70,551 at release 1.0). It is sign-off's note, and the check passed. The project's equivalence
  check (`make equivalence EQUIV_STAGE=7_eco`) proves the final netlist equal to the RTL from reset, these
  registers included.
- Surviving mutants, with the bars met: in both revisions the queue-macro write-clock pin (as at release
  1.0), the batch table's free-ID pick with `!reserved[id]` inverted, and the clear of ID group 10's
  in-flight bit stuck at 0; in the drop also the batcher's queue read enable with its destination compare
  stuck at 1 (`runs/mutants.rst`). The testbench is locked, so no test was added.
- The register-port gap sweep and the module equivalence with release 1.0 are not yet in `make signoff`.

## Closed

- The register port's hang after a short gap (commit c303e2f). On release 1.0 it is reached only when the
  core's acknowledge falls after the first `reg_clk` edge that follows the transfer. The locked testbench
  runs `core_clk` at 1.05 GHz and cannot show it. The directed port testbench in the own checks
  (`make check-csr-port`) acknowledges two `reg_clk` cycles late and drives one-cycle gaps, and its bad case
  puts back release 1.0's exit rule. `make check-csr-port-gap` runs the port against a core side on
  `core_clk` at four clocks and gaps of 1 to 4 cycles: no hang on the current port, and on release 1.0's
  port (`make check-csr-port-gap-release-1.0`) a hang exactly where the rule predicts.
- The equivalence of the clock gates: `make gate-equivalence` proves each of the eight gated modules equal
  to its release-1.0 source with the gates read as load enables (all equal, 114 s), and `make
  gate-equivalence-bad` finds a gate enable without one of its load conditions unequal (`runs/power.rst`).
- CI (`.ci/run`, `make ci`) passed on a clean clone of commit 7c68c4f with an empty HOME in 1,786 s
  (29 min 46 s), beside the base's constraint audit of the release run. It ran 33 min 19 s at commit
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
directed testbenches, and `make gate-equivalence` compares the gated modules with release 1.0.
`scripts/hold_paths.py RUN` lists the worst hold paths of a sign-off run folder.
`make views` builds the hand-off views of a
revision (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC of each mode) under
`BUILD/views` and reads each back; `doc/integration.rst` describes them. `make model` runs the
protocol models (outside CI).

Tools needed: `signoff` (the project's sign-off), the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD, OpenSTA, Yosys, KLayout, Verilator and
rumur.
