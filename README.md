# Apure-RAU

The remote atomic unit of one SM: it coalesces the atomics that warps send to other SMs'
scratchpads, ships them in batches over the cluster network, executes the atomics that arrive
for its own scratchpad, and returns each lane's old value. ASAP7, 1.05 GHz, one flat level `rau`
with 32 register-file macros, in two revisions: `base`, and `drop`, the final RTL drop with packed
FP16x2 and BF16x2 add, built as an ECO on the base's floorplan. The specification is in `doc/`.
**Release 1.0 is commit 080ea45.** Both revisions are signed off: one
`make signoff SIGNOFF_FLAGS=--release JOBS=4` from a clean checkout of that commit rebuilt both to GDS,
and `signoff run --release` gave SIGNOFF PASS on each (base 29 checks, record 24 of 24; drop 30 checks,
record 33 of 33). Every own check, bad case and hand-off view of both passed in the same run, which
ended with exit status 0 after 5 h 51 min (`runs/release.rst`).

The base revision's RTL was frozen at commit 56415f7 (RTL freeze). One change followed, for a
review finding: `lsu_req_ready` falls with the core reset pin (commit 9bbfb43, design review row D4).

![cells by unit](runs/units.png)

Figures are from that release run of commit 080ea45 (base RTL of commit 9bbfb43, the drop as that
RTL with the patches of `eco/`). `runs/` holds the records, and `runs/signoff.csv` the figures that
sign-off's `--record` runs wrote and the release compared against.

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

## Open

- The register files' timing and power rest on typical-only views and are estimates; sign-off's slack,
  power and ir checks say so in their notes.
- The drop's rtl check rests 2 of its 70,551 compare points (`u_completion.cmpl_free_count[1:2]`) on
  20,000 random cycles, not a proof (sign-off's note; the check passes).
- Each revision keeps one surviving mutant at the same queue-macro write-clock pin (`runs/mutants.rst`).
- The hold margin at FF is small (+3.4 ps base, +2.3 ps drop); `doc/integration.rst` asks the top to
  time hold flat with the block's netlist and SPEF.

Closed: CI took 29 min 45 s (1,785 s) on a clean clone of commit a6c8c62 with an empty HOME, beside the
release run's base sign-off; the two check chains ended 7 s apart.

## Use

Test command (CI): `make ci`. It builds both revisions to GDS side by side, runs the bench,
coverage and mutants of both, the early and layout sign-off checks, the identity check, and the
project's own checks with their bad cases. Open items stand in `signoff/pending`.
`make signoff` runs the whole sign-off of both revisions, one after the other, with the own checks
and the hand-off views (`make signoff-base`, `make signoff-drop` for one); by default it records
the figures (`--record`), and `make signoff SIGNOFF_FLAGS=--release` makes the release run instead.
`make views` builds the hand-off views of a
revision (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC of each mode) under
`BUILD/views` and reads each back; `doc/integration.rst` describes them. `make model` runs the
protocol models (outside CI).

Tools needed: `signoff` (the project's sign-off), the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD, OpenSTA, Yosys, KLayout, Verilator and
rumur.
