Sign-off timing of the routed layout
====================================

Layout: RTL of commit d100a64 with the flow of commit ccae6be, through the ECO stage. Command:
``signoff run signoff/rau.toml --only slack,clocks,electrical -j 6``. Parasitics are sign-off's own
extraction, one session a mode and corner.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 611 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        42 of 42 items passed, 613 s
           note: paths that touch fakeregfile_128x64, fakeregfile_64x64 are estimates: the timing views are typical only

The worst slack of each mode and corner, read from sign-off's path reports:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - hold (ps)
   * - func
     - SS
     - +24.5
     - +23.9
   * - func
     - TT
     - +144.7
     - +14.3
   * - func
     - FF
     - +181.2
     - +7.4
   * - shift
     - SS
     - +404.5
     - +23.9
   * - shift
     - TT
     - +565.8
     - +14.3
   * - shift
     - FF
     - +651.5
     - +7.4

The clocks check did not finish. It waits on the same per-port audit session as the constraint checks,
which had run 4 minutes of its two hours or more when the run was stopped, so no verdict on clock slew
and port-register latency exists for this layout.
