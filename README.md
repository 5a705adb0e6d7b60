# Apure-RAU

The remote atomic unit of one SM: it coalesces the atomics that warps send to other SMs'
scratchpads, ships them in batches over the cluster network, executes the atomics that arrive
for its own scratchpad, and returns each lane's old value. ASAP7, 1.05 GHz, one flat level `rau`
with 32 register-file macros. The specification is in `doc/`. **The design is not signed off.**

![routed layout](runs/route.png)

Figures below are from the RTL of commit d100a64 with the flow of commit fc5569c, measured by
sign-off runs with `--only` on that layout unless the run column says otherwise. The runs and
their records are in `runs/` (`runs/closure.rst` has the sign-off lines).

| target | specification | measured | run |
|---|---|---|---|
| clock, routed | 952 ps, slack at least 0 | setup +23.1 ps (func, SS); every mode and corner passes | sign-off slack |
| hold, routed | at least 0 | +8.1 ps (FF) | sign-off slack |
| clock, placed | WNS no worse than -48 ps | -6.1 ps (TNS -0.01 ns), ideal clocks | flow, placement stage |
| slew, capacitance | Liberty and SDC limits | pass | sign-off electrical |
| static drop | at most 3% a rail | VDD 2.88%, VSS 4.35% (open) | sign-off power, ir (309 mW) |
| DRC | no marker | pass | sign-off drc |
| router DRC, antenna | 0 | 0, 0 | flow, route and ECO stages |
| lane-ops in per cycle | 4.0 | 4.000 (workload), 4.000 (scatter) | `make bench`, commit cafd3ed |
| lanes executed per cycle | 4.0 | 4.000 (workload) | `make bench`, commit cafd3ed |
| mutants | 85% all, 70% control | 29 of 30, 19 of 20 | `make mutants`, commit cafd3ed |
| equivalence, routed netlist to RTL | proved | proved in under a minute | `make equivalence EQUIV_STAGE=7_eco` |
| placed cells | about 79,000 (base) | 134,880 placed, 106,316 synthesized | flow |
| utilisation | 54% of the rows | 54.0% | `make check-floorplan` |

A whole sign-off run on the routed layout of the RTL of d100a64 with the flow of commit ccae6be (first power grid) passed
lock, design, bench, coverage, size, placement, grid, macros, crossings, lvs, equiv, rtl,
electrical, parasitics, slack, corners, routing, power, gatesim and goals. Structure, drop and DRC
failed there; the allowances and the new grid above answer structure and DRC, and halve the drop.

## Open

- Static drop on VSS is 4.35% against 3%, at the south-east queue macros, whose current enters at
  their M4 pins. Denser macro straps overflowed global routing.
- Sign-off's constraint audit on the routed layout (sdc, constrained, exceptions) does not finish
  within its time-out on this design's 1,950 ports, and its clocks check and the record of a whole
  run wait on the same session. These are listed in `signoff/pending` with reasons starting
  'tool:'. The constraint checks pass in the `--early` run, and `make check-constraints` runs the
  timer's setup check on the routed design in both modes in their place. `make check-clocks` holds
  clock pin slew (limit 60 ps) and the latency of the port-path registers (within 30 ps of the
  mean) in place of the clocks check.
- Not yet run: the final RTL drop with FP16x2/BF16x2 add, and a whole sign-off run on the final
  grid.
- The locked limit `cells = 170000` does not state the requirements' figure of about 85,000 placed
  cells. The design is at 134,880 placed.

## Use

Test command (CI): `make ci`. It runs the bench and mutants, the flow from RTL to GDS, the early
and layout sign-off checks, and the project's own checks with their bad cases. Open items stand in
`signoff/pending`. `make signoff` runs the whole sign-off. `make model` runs the protocol models
(outside CI).

Tools needed: `signoff` (the project's sign-off), the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD, KLayout, Verilator and rumur.
