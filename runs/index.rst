Runs
====

Each row names the commit of the RTL and flow it ran on. Slack is at the slow corner in ``func`` mode,
hold the worst of both corners, unless a cell says otherwise.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - cells
   * - trial synthesis, 8/16/24/40 entries (commit 9cf2273)
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - not recorded
     - 82,524 / 90,518 / 97,495 / 117,067
   * - first flow, 40 entries, 244 x 164 um die
     - placement
     - -58.9
     - -7.56
     - -14.5
     - not read
     - not run
     - not recorded
     - 131,189 placed
   * - flow, 32 entries, 265.5 x 177 um core (commit 520e430)
     - GDS
     - -42.9 placed, +11.5 after tree
     - -1.60 (see note)
     - +5.8
     - not read
     - 0
     - 22,955 synthesized
     - 107,280 synthesized
   * - flow, 258 x 172 um core, no ECO (RTL of commit d58a415)
     - GDS
     - -82.3 placed, +7.4 after tree; sign-off -4.8
     - -5.82 placed; sign-off -0.005
     - +9.0 after tree; sign-off +3.3
     - none left
     - 0
     - 25,771 placed, 27,232 routed
     - 107,248 synthesized
   * - flow with ECO stage, walker fix (RTL of commit d100a64)
     - GDS
     - -75.8 placed, +5.3 after tree, +16.9 routed; sign-off +24.5
     - -14.86 placed, 0 routed
     - +9.3 after tree, +7.8 after ECO; sign-off +7.4
     - none left
     - 0
     - 22,929 synthesized, 25,742 placed, 27,226 after ECO
     - 106,316 synthesized, 133,122 placed
   * - long paths fixed in the RTL, M9 filled, ECO to real misses (RTL of commit 56415f7, flow of e769dcd)
     - GDS, whole sign-off
     - +8.8 placed (-18.9 without repair), +12.7 routed, +12.7 after ECO; sign-off +22.7
     - 0 placed, 0 routed
     - +5.4 routed, +5.3 after ECO; sign-off +3.2
     - none
     - 0
     - 22,758 synthesized, 25,566 placed
     - 106,910 synthesized, 118,518 placed
   * - M5 over the register files 0.216 um, shared bump rows (RTL of 56415f7, flow of commit 9dd665b)
     - GDS, sign-off grid, routing, drc, slack, electrical
     - +17.0 placed, -7.9 routed, +5.0 after ECO; sign-off +12.6
     - 0 placed, 0 after ECO
     - +4.5 after ECO; sign-off +3.3
     - not read
     - 0
     - 25,577 placed
     - 106,942 synthesized
   * - ready falls with the reset pin, bench inputs at the falling edge, same grid (RTL of commit 9bbfb43, flow of
       commit 1986ac2)
     - GDS, sign-off power, ir, slack, electrical, grid, routing
     - +8.0 placed, +7.5 after ECO; sign-off +31.7
     - 0 placed, 0 after ECO
     - +3.8 after ECO; sign-off +3.4
     - not read
     - 0
     - 22,683 synthesized
     - 106,081 synthesized, 117,229 placed, 132,496 final
   * - whole sign-off from a clean checkout of commit 1986ac2 (``make signoff-base``), SIGNOFF PASS
     - GDS, whole sign-off, own checks, views
     - sign-off +31.7
     - 0
     - sign-off +3.4
     - none
     - 0
     - 18,803 cells in sign-off
     - 106,049 synthesized, 132,496 placed
   * - drop on the base's floorplan (patches of ``eco/`` on the RTL of 9bbfb43, flow of commit 1986ac2)
     - GDS, identity check
     - -0.4 placed, +24.1 after tree, -21.3 routed, +4.2 after ECO
     - -0.37 placed, 0 after ECO
     - +10.0 after tree, +0.7 after ECO
     - not read
     - 0
     - 23,681 synthesized
     - 114,001 synthesized, 125,796 placed, 142,396 final
   * - base, release run from a clean checkout of commit aec2350 (``make signoff SIGNOFF_FLAGS=--release``),
       SIGNOFF PASS
     - GDS, whole sign-off with ``--release``, own checks, views
     - sign-off +31.7
     - 0
     - sign-off +3.4
     - none
     - 0
     - 18,803 cells in sign-off
     - 106,049 synthesized, 132,496 placed
   * - drop, whole sign-off in the same checkout (``--record``), SIGNOFF PASS; own checks and views in the
       release make run
     - GDS, whole sign-off, own checks, views
     - sign-off +7.1
     - 0
     - sign-off +2.3
     - none
     - 0
     - 20,166 cells in sign-off
     - 113,969 synthesized, 142,400 placed
   * - release 1.0: base, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit 080ea45,
       SIGNOFF PASS with ``--release``
     - GDS, whole sign-off with ``--release``, own checks, views
     - sign-off +31.7
     - 0
     - sign-off +3.4
     - none
     - 0
     - 18,803 cells in sign-off
     - 106,049 synthesized, 132,496 placed
   * - release 1.0: drop, same make run, SIGNOFF PASS with ``--release``
     - GDS, whole sign-off with ``--release``, own checks, views
     - sign-off +7.1
     - 0
     - sign-off +2.3
     - none
     - 0
     - 20,166 cells in sign-off
     - 113,969 synthesized, 142,400 placed
   * - base, scan chains in clock-tree order (flow of commit 9a516f1), sign-off power, slack, electrical
     - GDS
     - sign-off +30.7
     - 0
     - sign-off +3.3
     - none
     - 0
     - not recorded
     - 125,000 final
   * - drop, same flow
     - GDS
     - sign-off +19.9
     - 0
     - sign-off +8.3
     - none
     - 0
     - not recorded
     - 134,085 final
   * - base, clock gates (RTL of commit c303e2f, flow of commit 1aa054c), sign-off power, slack, electrical
     - GDS
     - sign-off +8.0
     - 0
     - sign-off +0.3
     - none
     - 0
     - not recorded
     - 100,938 synthesized, 120,239 final
   * - drop, same RTL and flow
     - GDS
     - sign-off +12.0
     - 0
     - sign-off +4.8
     - none
     - 0
     - not recorded
     - 109,025 synthesized, 128,761 final
   * - release 1.1: base, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit 531321c,
       SIGNOFF PASS with ``--release``
     - GDS, whole sign-off with ``--release``, own checks, views
     - sign-off +8.0
     - 0
     - sign-off +0.3
     - none
     - 0
     - 17,869 cells in sign-off
     - 100,938 synthesized, 120,239 placed
   * - release 1.1: drop, same make run; every check that ended passed, the constraint audit had not ended
       after 3 h 25 min
     - GDS, sign-off up to its audit
     - sign-off +12.0
     - 0
     - sign-off +4.8
     - none
     - 0
     - not recorded
     - 109,025 synthesized, 128,761 final
   * - base, hold time, register port reset view, invariant checks (RTL of commit a75aa84, flow unchanged),
       whole sign-off with ``--record`` at commit 1e27204, SIGNOFF PASS
     - GDS, whole sign-off, own checks, views
     - flow +6.1 after ECO; sign-off +13.7
     - 0
     - flow +6.7; sign-off +5.7
     - none
     - 0
     - 17,949 cells in sign-off
     - 101,319 synthesized, 121,242 placed
   * - drop, same commit, SIGNOFF PASS
     - GDS, whole sign-off, own checks, views
     - flow -16.0 after ECO; sign-off +6.6
     - flow -0.03
     - flow +5.3; sign-off +3.1 ps
     - none
     - 0
     - 19,033 cells in sign-off
     - 108,864 synthesized, 128,570 placed
   * - release 1.1: base, ``make layouts`` and ``make signoff-base SIGNOFF_FLAGS=--release`` from a clean
       checkout of commit cd2843e, SIGNOFF PASS with ``--release`` (record 25 of 25)
     - GDS, whole sign-off with ``--release``, own checks, views
     - sign-off +13.7
     - 0
     - sign-off +5.7
     - none
     - 0
     - 17,949 cells in sign-off
     - 101,319 synthesized, 121,242 placed
   * - release 1.1: drop, ``make signoff-drop SIGNOFF_FLAGS=--release`` in the same clone, SIGNOFF PASS with
       ``--release`` (record 34 of 34)
     - GDS, whole sign-off with ``--release``, own checks, views
     - sign-off +6.6
     - 0
     - sign-off +3.1
     - none
     - 0
     - 19,033 cells in sign-off
     - 108,864 synthesized, 128,570 placed

Run on the final grid (RTL of d100a64, flow of commit fc5569c): placed -6.1 ps (TNS -0.01 ns) with
timing repair at placement, sign-off setup +23.1 ps and hold +8.1 ps on the routed layout, router DRC
0, 134,880 placed cells (SLVT 0.8%), 25,737 um2 placed. Its sign-off results are in :doc:`closure`.

Note. The routed slack of -124 ps that the 265.5 x 177 um run printed was not a measurement. The
router's timer sees extracted wires only once a SPEF is written and read back, which that flow did
not do, so the number came from stale estimates. The flow now reads the SPEF back, and its routed
slack lies within 1 ps of sign-off's on the same layout (-5.3 against -4.8 ps).

Window size. Synthesis gave about 1,000 cells an entry on top of about 74,500 for the rest, so
even 8 entries (82,524 cells) lies above the plan's 79,000 placed. The bench measured 1.0, 1.8,
2.4 and 4.0 lane-ops a cycle on the single-destination scatter at 8, 16, 24 and 32 entries, and
40 entries (117,067 cells) exceeds what one sign-off level fits. The window is set to 32.

Records
-------

.. toctree::

   closure
   units
   rtl_paths
   mutants
   signoff_slack
   signoff_base
   power_activity
   drop_flow
   power_grid
   release
   power
   mends
