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

At placement the slow corner reads -75.8 ps with ideal clocks (TNS -14.9 ns, RTL of d100a64), short of
the -48 ps aim for this stage. The worst paths run from the return unit's job groups to the walkers'
``taken_old`` registers, about 25 levels with a fanout of 39 at the end, and from the window's
``w2_update`` to its record write data. Both are being restructured in the RTL. The tree and its
repair bring setup to +5.3 ps.

Sign-off
--------

The routed layout of d100a64 was run through sign-off's slack, clocks and electrical checks. Its
report lines are in :doc:`signoff_slack`.

Not run on this layout: the whole sign-off, IR drop, DRC and LVS decks, the gate-level and scan-shift
simulations, and coverage. Sign-off's audit of the constraints on the routed layout (sdc, constrained,
exceptions) does not finish: it traces each of the 1,950 ports in a timing search of its own, about 15
ports a minute, and stopped at its 60-minute time-out in CI. The same checks pass in the ``--early``
run on the placed design (390 s), and ``make check-constraints`` runs the timer's setup check on the
routed design in both modes.
