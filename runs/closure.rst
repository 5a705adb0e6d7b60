Closure on the 258 x 172 um outline
===================================

The outline was cut from 265.5 x 177 um to 258 x 172 um so that the placed cells fill 54% of the rows,
the floorplan's target. The placement check read 54.1% on the first run and 54.0% on the last. These
runs took the design from the outline change to a routed layout that meets setup and hold at every
corner in sign-off's own timing.

Hold on the scan inputs
-----------------------

The first routed layout on this outline (RTL of commit d58a415) failed sign-off's hold check in shift
mode at 19 chain heads, by up to 60 ps, from ``scan_in[9]`` to the scan input of the first flop. The
functional constraints hold ``scan_in`` at 0, and the flow read only those, so it never saw these paths.
The flow now frees ``scan_en`` and ``scan_in`` in every stage and gives the scan inputs the shift mode's
hold budget (``flow/scan_timing.tcl``).

.. code-block:: text

   fail hold/shift/SS: -0.059814 ns (at least 0), scan_in[9] to u_return.pin_old[72]$_DFF_P_/SI;
        19 of 44173 endpoints miss, by 0.8308 ns in all

After the change, on the next layout, sign-off's worst hold was +3.3 ps and setup missed at one
endpoint by 4.8 ps, from ``u_depart.leave_index[0]`` into the write data of queue macro 1.

Slack after routing
-------------------

The flow had printed -122 to -124 ps of routed setup slack. The router's timer takes extracted wires
only through a SPEF that is written and read back (its message LPN-0014 says so), and the flow did
neither, so that number was not a measurement. With the SPEF read back, the same layout read -5.3 ps,
against sign-off's -4.8 ps.

ECO stage
---------

``flow/eco.tcl`` repairs the routed database: slew and capacitance first (the routed wires left 8 pins
over the 320 ps slew limit), then setup with a 15 ps margin and hold where it misses, with Vt swaps
allowed. Cells that repair left alone are locked during legalisation, and only nets on new, resized or
moved cells are rerouted. The first version repaired hold with an 8 ps margin, which added 1,999
buffers, rerouted 5,124 nets and made setup worse (-8.1 ps). Hold is now repaired only where it misses.

.. list-table::
   :header-rows: 1

   * - run
     - setup before ECO (ps)
     - after ECO (ps)
     - hold after (ps)
     - hold buffers
     - nets rerouted
   * - RTL of d58a415, hold margin 8
     - -5.3
     - -8.1
     - +9.9
     - 1,999
     - 5,124
   * - RTL of d58a415, slew margin 0, hold margin 0
     - -5.3
     - -1.9
     - +7.8
     - 530
     - 1,481
   * - RTL of d100a64, slew margin 20%
     - +16.9
     - +16.9
     - +7.8
     - 169
     - 424

Figures are the flow's own, from its extraction. The router left no DRC violation and no antenna
violation in any of these runs.

Placement
---------

Without timing repair at placement the slow corner read -75.8 ps with ideal clocks (TNS -14.9 ns, RTL
of d100a64), short of the -48 ps aim for this stage. The worst paths ran from the return unit's job
groups to the walkers' ``taken_old`` registers, about 25 levels with a fanout of 39 at the end, from the
window's ``w2_update`` to its record write data, and through the departure loop. About 100 to 150 ps of
each was weak buffering of high-fanout selects and enables, which synthesis sizes by fan-out alone.

Both remedies were tried. An RTL restructuring of these paths (one-hot job selection in the return unit,
a parallel-prefix combine in the window, split event counters, per-slot departure banks) reached
-69.5 ps without placement repair. A change of 0.001 in placement density moved the same paths by 20 to
50 ps, as much as that gain, so it was not taken. Timing repair after placement (``repair_timing``
after ``repair_design`` in ``flow/place.tcl``) brings the placed slack to +9.7 ps with no negative
slack, at the same 54.0% utilisation.

.. list-table::
   :header-rows: 1

   * - placement
     - WNS (ps)
     - TNS (ns)
     - after tree (ps)
     - routed, after ECO (ps)
     - hold after ECO (ps)
   * - no timing repair
     - -75.8
     - -14.86
     - +5.3
     - +16.9
     - +7.8
   * - with timing repair
     - +9.7
     - 0
     - -0.7
     - +14.9
     - +7.4

Both runs use the RTL of d100a64. Figures are the flow's own.

Sign-off
--------

The routed layout of d100a64 (placement without timing repair, first power grid) went through every
sign-off check but the four that wait on the per-port audit session (sdc, constrained, exceptions,
clocks), in one run with 4 threads of about 45 minutes:

.. code-block:: text

   FAIL  structure    4 of 6 items passed, 82 s
           fail constant_output: 66 constant outputs not listed under [[allow]] ...
           fail unread_input: 106 unread inputs not listed under [[allow]] ...
   PASS  coverage     3 of 3 items passed, 138 s
   PASS  crossings    5 of 5 items passed, 213 s
   PASS  lvs          7 of 7 items passed, 444 s
   PASS  equiv        6 of 6 items passed, 914 s
   PASS  rtl          7 of 7 items passed, 1309 s
   PASS  slack        42 of 42 items passed, 1394 s
   PASS  routing      6 of 6 items passed, 1748 s
   PASS  power        4 of 4 items passed, 2094 s
   PASS  gatesim      20 of 20 items passed, 2243 s
   FAIL  ir           0 of 2 items passed, 2243 s
           fail drop/VDD: 12.242 % (at most 3), 85.7 mV at u_queues.u_queue_9.u_macro (167.34, 44.16)
           fail drop/VSS: 9.9947 % (at most 3), 70 mV at u_queues.u_queue_15.u_macro (182.98, 100.32)
   FAIL  drc          3 of 5 items passed, 2524 s
           fail rule/V1.S.3: 82 of 'Min. corner-to-corner spacing between two V1 instances ...
           fail rule/V6.S.1-2-3: 20117 of 'Min. spacing between V6 : 45nm' ...
   PASS  goals        2 of 2 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s

Lock, design, bench, size, placement, grid, macros, electrical, parasitics and corners passed too.

Structure. The constant outputs are the zero header bits of both flit formats, and the unread inputs
are the write-data bits above the register fields and the received header fields that the block does
not need. Each group is now listed under ``[[allow]]`` in the sign-off configuration with its reason, and the structure check
passes on the final grid's layout (7 of 7 items).

Drop. Power came to 309 mW, about 7 W/mm2, of which sign-off gives 257 mW to the 32 register files
(their Liberty power and the specification's 2 and 3 mW each). Fed at the five M9 pin shapes the drop was 12% and 10%.
With the bumps of the specification (each rail every 50 um, spread over 16 um pads) as sources it read
19% and 20%, most of it along the single 1.6 um M8 and M9 straps between bumps: a back-of-envelope
sum of the strap drops gave about 50 mV. The grid now fills M8 with 2 um straps at a 6.25 um pitch,
meant to bundle four 2 um M9 straps under each rail's bumps, and doubles the M7 straps to a 5.4 um
pitch. Only two straps of each bundle were built (see the VSS drop section below).

DRC. The V6 spacing markers were the default via arrays of the rail-to-M7 stacks. A cut pitch of
80 nm cleared them. The V1 corner markers sat in the same stacks, at the M1 rails, and moved rather
than cleared with the new pitch (90 markers). Rails on M2 as well, joined to M1 along their length,
with the stacks landing on M2, cleared them: the DRC check then passed on that layout.

.. list-table::
   :header-rows: 1

   * - grid
     - drop VDD
     - drop VSS
     - DRC
     - routed setup, sign-off (ps)
   * - first grid, pin sources
     - 12.2%
     - 10.0%
     - V1, V6 markers
     - +24.5
   * - first grid, bump sources
     - 19.2%
     - 20.4%
     - not run
     - +23.0
   * - M7 5.4 um, M8 filled, M9 bundles, V6 cut pitch
     - 3.55%
     - 4.36%
     - 90 V1 markers
     - +24.1
   * - as above, with M2 rails
     - 2.88%
     - 4.35%
     - pass
     - +23.1

Power, drop and routed slack are from sign-off runs with ``--only`` on each layout (RTL of d100a64,
placement with timing repair from the second row on).

On the last grid the worst VSS drop, 30.4 mV, lies at the queue macros in the south-east, where the
register files' current enters at their M4 pins through the macro grid. Wider and denser macro straps
(M5 0.216 um at 1.08 um, M6 and M7 0.544 um) left too few tracks for the signals that cross the
macros, and global routing ended with overflow (up to 153% near (153.9, 82.1) um). Wider M5 and M6
straps at the old pitch routed, but left one pin over the slew limit, so that grid was not taken.

VSS drop
--------

The current file of that run showed about 12 mA climbing each M9 strap of a VSS bump column from the
south edge to the first VSS bump row at y = 37.5 um. Each column had two straps, not four: the power
grid generator drops, without a message, a strap that stands 1 or 2 um from a strap of another
``add_pdn_stripe`` command, so the straps at offsets 7 and 13 um were never made. The bump rows of
VDD start at 12.5 um, next to the south edge, which is why VDD read lower.

M9 is now filled like M8, from one command: each bump column has a bundle of five straps of its
rail, and the three straps in each gap alternate, so each rail has 8 of the 16 straps in every 50 um.
``scripts/bumps.py`` takes the straps within half a pad (8 um) of each bump column, and fails on a
column with no strap of its rail. The bump rows, pitch and pads are unchanged; the columns moved by
1.5 um to the bundle centres.

.. list-table::
   :header-rows: 1

   * - grid
     - drop VDD
     - drop VSS
     - DRC
     - routed setup, sign-off (ps)
   * - two straps a column (previous grid)
     - 2.88%, 20.1 mV
     - 4.35%, 30.4 mV
     - pass
     - +23.1
   * - M9 filled, five-strap columns
     - 2.02%, 14.1 mV
     - 2.78%, 19.4 mV
     - pass
     - +23.2

The second row is a sign-off run with ``--only power,ir`` and ``--only drc,routing,slack,electrical``
on a layout of the RTL of d100a64 with the new grid; all of those checks passed. The VSS margin is
1.6 mV, and the register files' power is the specification's estimate, since they have only a
typical view.

Placement with timing repair on this grid reads -6.1 ps (TNS -0.01 ns) at the slow corner. Sign-off
on the routed layout: setup +23.1 ps (func, SS), hold +8.1 ps (FF), electrical and routing pass.

Whole sign-off run on 56415f7
-----------------------------

The RTL of 56415f7, routed with the flow and grid of e769dcd, went through one whole run
(``signoff run signoff/rau.toml -j 4 --record``, 188 minutes). ``runs/signoff.csv`` holds the figures
that this run wrote with ``--record``.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1115 s
   PASS  drc          3 of 3 items passed, 3908 s
   PASS  clocks       16 of 16 items passed, 11276 s
   PASS  sdc          23 of 23 items passed, 11277 s
   ERROR power        0 of 1 items passed, 1764 s
           error run: the workload test=workload fails on the final netlist: BENCH FAIL [cycle 455] ...
   figures: ... setup_slack_ns=0.022739 hold_slack_ns=0.00315 timed_endpoints=90268 ...
   SIGNOFF FAIL rau-base (not signed off): 26 passed; failed: power, ir

Constraint audit. With ``patience = 3`` the audit sessions finished, shift after about 165 minutes and
func after about 175, close to the 180-minute time-out (a CI replica shared the machine for half an
hour of it). sdc, constrained, exceptions and clocks passed,
and their rows left ``signoff/pending``.

Power and drop. The activity run builds the final netlist with a sampling call on every net. That
build failed the workload, and also the opcodes and mixed runs and the workload from random starts,
when its binary was run again. The same netlist passed all 20 gatesim runs of this sign-off run, the
workload among them, and the equiv check proved it equal to the RTL. The cause was not found inside
the sampled build, and list power and ir as 'tool:' rows. The figures on this grid come from the
RTL of d100a64 (second table above).
