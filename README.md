# Apure-RAU

The remote atomic unit of one SM: it coalesces the atomics that warps send to other SMs'
scratchpads, ships them in batches over the cluster network, executes the atomics that arrive
for its own scratchpad, and returns each lane's old value. ASAP7, 1.05 GHz, one flat level `rau`
with 32 register-file macros. The specification is in `doc/`. **The design is not signed off.**

![placement](runs/place.png)

| target | specification | measured | run |
|---|---|---|---|
| clock | 952 ps | placed WNS -42.9 ps, after tree +11.5 ps, routed estimate -124 ps | flow at 32 entries, commit 520e430 |
| lane-ops in per cycle | 4.0 | 3.625 (workload), 4.000 (scatter) | `make bench`, commit 520e430 |
| lanes executed per cycle | 4.0 | 3.954 | `make bench`, commit 520e430 |
| synthesized cells | about 79,000 placed | 107,280 synthesized | `make synth`, commit 520e430 |
| router DRC | 0 | 0 | flow, 258 x 172 um outline pending re-run |
| mutants | 85% / 70% | passed | `make mutants` |

Test command (CI): `make ci`. Open items stand in `signoff/pending`.

Tools needed: `signoff` (the project's sign-off), the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD, KLayout, Verilator and rumur (`make model`).
