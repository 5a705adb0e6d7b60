Power recovery (release 1.1)
============================

Sign-off's power check simulates the specification's workload on the final netlist and reports the power at the
typical corner with extracted wires. The register files take 257.3 mW of it in both revisions, an estimate from
their typical-only views and the specification's macro power. This record is about the rest, which the layout
flow and the RTL decide: 52.95 mW in the base and 57.48 mW in the drop at release 1.0. The goal of each revision's
sign-off configuration is 15% below that (base at most 45.0 mW, drop at most 48.9 mW), as
``power_mw - macro_power_mw``.

Breakdown at release 1.0
------------------------

The tables come from sign-off's power run (``signoff run --only power``) on layouts rebuilt from commit 24dc9b5,
whose RTL and flow are those of release 1.0. Both runs gave the release figures exactly (310.29 mW and 314.87 mW).
``make power-breakdown`` splits the run's per-instance table as follows.

* The register clock pins are the registers' internal power in a second timer run with the same activity, in
  which every pin outside the clock network is held still (``scripts/power_clock.tcl``). The rest of a
  register's power is its data.
* The tree buffers are the buffers and inverters from the clock ports down to the clock pins (through the
  gates), with the register files' own clock buffers.
* Scan-link buffers are cells whose loads are only scan inputs. Functional hold buffers are the hold repair's
  buffers elsewhere.
* Every other cell is combinational logic of the unit that owns most of its loads (``scripts/unit_cells.py``).

.. include:: power_base_1.0.inc

.. include:: power_drop_1.0.inc

What the breakdown shows:

* The clock network takes 25.5 of the base's 53.0 mW. Of the 20,721 registers, 11,390 are clocked straight
  from the tree, and each costs about 0.7 uW at its clock pin and a share of a leaf buffer in every cycle.
  A register behind a gate that is open 3% of the cycles costs about a tenth of that.
* 5,948 of the ungated registers have a load enable, and about 1,500 more load only on an event (free maps,
  event counters, completion slots). The gates of the window entries are open 3% and 9% of the cycles,
  those of the executor lanes 84%.
* Leakage is 0.18 mW at the typical corner, 0.3% of the figure. A move to a higher threshold flavour can
  recover at most that, so it was not made.
* The scan-link buffers take 0.57 mW and the functional hold buffers 1.3 mW.

Fixes
-----

Scan chains in clock-tree order
   Reason: the scan-link row, 8,312 buffers in the base and 9,137 in the drop at release 1.0. The chains were
   stitched by place after global placement, before the tree existed, so about two links in five joined flops on different leaf nets,
   and hold repair buffered them at the fast corner. ``flow/scan_order.tcl`` now stitches each chain again
   after the tree is built, with the same flops and ports: flops on one leaf net follow each other, and the
   next leaf group is the nearest one in wire plus 8 um for each picosecond of hold slack that the link would
   lose to skew and to the derate on the part of the tree the two groups do not share. The chains stay 24,
   balanced as before, and the scan shift simulation passes on every chain.

   On the RTL of release 1.0, the tree stage inserted 3,080 hold buffers where it had inserted 10,119, and the
   scan-only cells fell from 9,596 to 2,040 (both counts hold the scan-enable buffer tree, 1,284 cells at
   release 1.0). The links that still fail join leaf groups under different clock gates, whose branches
   split near the root. Power fell by 0.07 mW in
   the base and 0.53 mW in the drop (runs ``--only power,slack,electrical`` on commit 9a516f1).

Clock gates on registers that load rarely
   Reason: the register clock pins and the tree buffers, and the registers with a load enable and no gate.
   83 gates were added in the RTL (208 in all), each the wrapper ``rau_clock_gate`` with ``scan_en`` as its
   test enable, each enabled by the load condition of its group (and the core reset where the group has a
   reset). The return path's FIFO entries, response groups and completion slots, the record pools' free
   lists, the batch table's ID groups, the batcher's pointers, ages and transmit stage, the departure lanes,
   pointers and anchors, and the register block's fields and counters are now gated. The departure lanes
   load when their lane takes an entry, so their registers now hold the last departure instead of the head's
   current values; nothing reads them outside ``leave``. Groups that load in most cycles have no gate: the
   pin registers, the walkers (71% in the workload) and the completion skid buffer (one entry written in every
   cycle). The gated registers load exactly when they did, so the function at the ports is unchanged.

   ``make gate-equivalence`` proves each of the eight modules that gained gates equal to its source at
   release 1.0 (commit 080ea45), read from the history, with ``scan_en`` at 0 and each gate read as the load
   enable of the registers behind it. The equivalence tool pairs the registers one to one in the completion
   table, the record free lists, the records and the batcher. The departure unit is compared at its ports from
   a reset of both designs, since its lanes now keep values that nothing reads, and so are the return path,
   the batch table and the register block, whose release reads past the end of an array (the return path's
   out-of-range read is taken as don't-care, as in the whole-block check). In the run of 12:32 UTC on
   26 December (commit cb76d1b) all eight were equal, exit 0, in 114 s, the departure unit taking 62 s.
   ``make gate-equivalence-bad`` takes the take out of the departure anchor gate in a copy of the RTL, and that
   copy was found unequal at ``pop_count`` (exit 1, 13 s). The whole block's old netlist against the new RTL
   gave no answer (the gated registers are renamed, and the tool pairs no gate with an old enable).

   The gates replace the load-enable multiplexers of these registers, so synthesis gives 5,111 fewer cells in
   the base (100,938) and 4,944 fewer in the drop (109,025), and the placement utilisation falls from 53.1% to
   52.2% (base) and from 56.4% to 55.1% (drop). The drop's fall is 1.3 points, more than the one point that
   the release was to hold; no cell was added back to make up for it.

   With the gates, one leaf buffer of the tree drove 14 window gates and left their clock pins at up to
   63.7 ps after extraction, over the 60 ps limit of ``make check-clocks``. ``flow/cts.tcl`` now sizes up to
   BUFx24 every tree buffer ahead of a gate whose clock pin the placement estimate puts at 45 ps or more
   (6 in the base, 3 in the drop), and the check passes in both revisions.

Leakage
   Not changed: leakage is 0.17 mW after the changes, so a move to a higher threshold flavour has nothing
   worth the timing it would cost. SLVT stays at 0.9% of the cells (base).

Results
-------

Each step was measured with ``signoff run --only power,slack,electrical`` (the first with ``--only power``) on
both revisions, in the order in which it landed. Power is outside the register files, in mW.

.. list-table::
   :header-rows: 1

   * - layout
     - base
     - drop
     - slack, base (setup / hold, ps)
     - slack, drop
   * - release 1.0 (power of the layouts rebuilt at commit 24dc9b5, slack of the release run)
     - 52.95
     - 57.48
     - +31.7 / +3.4
     - +7.1 / +2.3
   * - scan chains in clock-tree order (commit 9a516f1)
     - 52.88
     - 56.95
     - +30.7 / +3.3
     - +19.9 / +8.3
   * - and clock gates, without the departure lanes
     - 43.81
     - 47.92
     - +28.4 / +3.8
     - +18.9 / +0.9
   * - and the register-port fix
     - 44.48
     - 49.08
     - +20.0 / +7.5
     - +27.2 / +5.4
   * - and the departure lane gates (RTL of commit c303e2f)
     - 42.13
     - 45.87
     - +11.5 / +4.6
     - +17.5 / +5.5
   * - and tree buffers ahead of gates sized up (flow of commit 1aa054c)
     - 41.88
     - 45.85
     - +8.0 / +0.3
     - +12.0 / +4.8
   * - release run of commit 531321c (the base's whole sign-off with ``--release``)
     - 41.88
     - not read
     - +8.0 / +0.3
     - passed, not read
   * - hold time, register port reset view, invariant checks (RTL of commit a75aa84; whole ``--record``
       sign-off runs of commit 1e27204)
     - **42.14**
     - **46.48**
     - +13.7 / +5.7
     - +6.6 / +3.1
   * - release 1.1: release run of commit cd2843e (both whole sign-off runs with ``--release``)
     - **42.14**
     - **46.48**
     - +13.7 / +5.7
     - +6.6 / +3.1

The register-port fix adds one flop, yet the base rose by 0.67 mW and the drop by 1.16 mW: synthesis of the
changed RTL moved the whole netlist (the base went from 103,383 to 101,316 cells), and the layout with it.
Figures of one revision move by about a milliwatt between such rebuilds, which is the margin to keep to the
goals. Sign-off's total is 299.17 mW (base) and 303.15 mW (drop), against 310.29 and 314.87 mW at release
1.0; the register files' share stayed at 257.3 mW.

The hold slack of the base at the fast corner was +0.3 ps on the layout of flow 1aa054c, the smallest of all runs (+5.7 ps on the layout of commit 1e27204). More registers now sit
behind gates whose branches are clocked later, and the functional hold buffers rose from 1.30 to 1.92 mW
(base), mostly at the port registers of the LSU, network and scratchpad inputs.

The mends of commit a75aa84 add two flops and a decrement of ``HOLD_TIME`` to the RTL; synthesis moved by 381
cells in the base (100,938 to 101,319), and power outside the register files by +0.26 mW (base) and
+0.63 mW (drop), within the milliwatt that such rebuilds move.

Breakdown of the last two rows (``make power-breakdown`` on the power runs of the whole sign-off runs of commit
1e27204; the release run of commit cd2843e wrote both files again unchanged):

.. include:: power_base.inc

.. include:: power_drop.inc

The release run of commit cd2843e rebuilt both layouts from a clean checkout and gave both revisions the same
power and slack figures as the ``--record`` runs of commit 1e27204, with both whole sign-off runs passing
(``runs/release.rst``). The earlier release run of commit 531321c gave the base the figures of its row, but the
drop's sign-off had not ended. The timing of the new gate enables was read only in sign-off's slack check of the final
layouts, not path by path. Glitch power is left out by sign-off's power check, and the register files' power is
an estimate.
