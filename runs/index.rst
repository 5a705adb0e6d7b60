Runs
====

Figures are from the RTL of commit 520e430 (``WINDOW_ENTRIES`` 32) unless a row says otherwise.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cells
   * - trial synthesis, 8/16/24/40 entries (commit 9cf2273)
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 82,524 / 90,518 / 97,495 / 117,067
   * - first flow, 40 entries, 244 x 164 um die
     - placement
     - -58.9
     - -7.56
     - -14.5
     - not read
     - not run
     - 131,189 placed
   * - flow, 32 entries, 265.5 x 177 um core
     - GDS
     - -42.9 placed, +11.5 after tree, -124 routed estimate
     - -1.60 routed
     - +5.8 routed
     - not read
     - 0
     - 107,280 synthesized

Window size. Synthesis gave about 1,000 cells an entry on top of about 74,500 for the rest, so
even 8 entries (82,524 cells) lies above the plan's 79,000 placed. The bench measured 1.0, 1.8,
2.4 and 4.0 lane-ops a cycle on the single-destination scatter at 8, 16, 24 and 32 entries, and
40 entries (117,067 cells) exceeds what one sign-off level fits. We set 32.

Not yet run: the whole sign-off, coverage, gate-level runs, and the flow on the final
258 x 172 um outline, whose placement was started when this record was written.
