# Apure-RAU

The remote atomic unit of one SM: it coalesces the atomics that warps send to other SMs'
scratchpads, ships them in batches over the cluster network, executes the atomics that arrive
for its own scratchpad, and returns each lane's old value. ASAP7, 1.05 GHz, one flat level `rau`
with 32 register-file macros. The specification is in `doc/`. **The design is not signed off.**

![routed layout](runs/route.png)

Figures below are from the RTL and flow of commit cafd3ed unless the run column says otherwise.
The runs and their records are in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| clock, routed | 952 ps, slack at least 0 | setup +24.5 ps (func, SS), every mode and corner passes | sign-off slack, RTL d100a64, `runs/signoff_slack.rst` |
| clock, placed | WNS no worse than -48 ps | -75.8 ps (TNS -14.9 ns), ideal clocks | flow, placement stage |
| hold, routed | at least 0 | +7.4 ps (FF) | sign-off slack, RTL d100a64 |
| slew, capacitance | Liberty and SDC limits | pass | sign-off electrical, RTL d100a64 |
| lane-ops in per cycle | 4.0 | 4.000 (workload), 4.000 (scatter) | `make bench` |
| lanes executed per cycle | 4.0 | 4.000 (workload) | `make bench` |
| placed cells | about 79,000 (base) | 133,122 placed, 106,316 synthesized | flow |
| utilisation | 54% of the rows | 54.0% | `make check-floorplan` |
| router DRC, antenna | 0 | 0, 0 | flow, route and ECO stages |
| mutants | 85% all, 70% control | 29 of 30, 19 of 20 | `make mutants` (commit 867efde) |
| equivalence, routed netlist to RTL | proved | proved in 56 s | `make equivalence EQUIV_STAGE=7_eco` |

## Open

- Placed slack misses its -48 ps aim. The worst paths (return-unit job select to the walkers,
  window update to record data) are being restructured in the RTL.
- Sign-off's constraint audit on the routed layout (sdc, constrained, exceptions) does not finish
  within its time-out on this design's 1,950 ports, and its clocks check waits on the same session.
  These are listed in `signoff/pending` with reasons starting 'tool:'. The constraint checks pass in
  the `--early` run, and `make check-constraints` runs the timer's setup check on the routed design
  in both modes in their place. `make check-clocks` holds clock pin slew (50.3 ps, limit 60) and the
  latency of the 1,766 port-path registers (within 23.4 ps of the mean, limit 30) in place of the
  clocks check.
- Not yet run: the whole sign-off (IR drop, DRC and LVS decks, power, gate-level and scan-shift
  simulation, coverage, structure, crossings), and the final RTL drop with FP16x2/BF16x2 add.
- The locked limit `cells = 170000` does not state the requirements' figure of about 85,000 placed
  cells. The design is at 133,122 placed.

## Use

Test command (CI): `make ci`. It runs the bench and mutants, the flow from RTL to GDS, the early
and layout sign-off checks, and the project's own checks with their bad cases. Open items stand in
`signoff/pending`. `make signoff` runs the whole sign-off. `make model` runs the protocol models
(outside CI).

Tools needed: `signoff` (the project's sign-off), the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD, KLayout, Verilator and rumur.
