Tile sign-off run
=================

The whole sign-off run of the tile, ``signoff run signoff/sle_tile.toml -j 6 --record``, on the routed tile built from the RTL and scripts of commit 9bebe7e (NODES = 160, LVT and RVT cells). Its verdict is SIGNOFF PASS. The lines below are the command's own, with the notes shortened.

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 18 s
   PASS  grid         7 of 7 items passed, 34 s
   PASS  size         2 of 2 items passed, 39 s
   PASS  structure    7 of 7 items passed, 42 s
   PASS  design       14 of 14 items passed, 66 s
   PASS  lvs          7 of 7 items passed, 166 s
   PASS  equiv        5 of 5 items passed, 197 s
   PASS  electrical   13 of 13 items passed, 390 s
   PASS  parasitics   3 of 3 items passed, 394 s
   PASS  corners      11 of 11 items passed, 394 s
   PASS  slack        30 of 30 items passed, 394 s
   PASS  crossings    4 of 4 items passed, 416 s
   PASS  routing      6 of 6 items passed, 494 s
   PASS  rtl          5 of 5 items passed, 495 s
   PASS  exceptions   3 of 3 items passed, 911 s
   PASS  constrained  19 of 19 items passed, 912 s
   PASS  clocks       10 of 10 items passed, 912 s
   PASS  sdc          20 of 20 items passed, 912 s
   PASS  bench        12 of 12 items passed, 959 s
   PASS  power        3 of 3 items passed, 1074 s
   PASS  coverage     3 of 3 items passed, 1253 s
   PASS  ir           2 of 2 items passed, 1273 s
   PASS  gatesim      18 of 18 items passed, 1314 s
   PASS  drc          3 of 3 items passed, 1376 s
   PASS  mutants      2 of 2 items passed, 1518 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sle_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Main figures, from the run's report:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack at SS
     - +22.1 ps
   * - hold slack at FF
     - +4.9 ps
   * - clock latency
     - 244 ps
   * - clock skew
     - 31 ps
   * - port register skew
     - 22 ps
   * - clock slew at TT
     - 21 ps
   * - synthesized cells
     - 22,497
   * - placed cells
     - 20,752
   * - cell area
     - 3,028 um2
   * - die
     - 79.11 x 79.11 um
   * - utilization
     - 51.6%
   * - power on the peak workload
     - 3.83 mW
   * - static IR drop
     - 1.76 mV (0.25%, limit 0.5%)

The first whole run of the same day failed routing, LVS and DRC. The final database it read had been written after parasitic extraction, which drops the router's patches, so about 12,000 minimum-area and enclosure markers and three missing GDS wires appeared. The final stage now writes the database and the DEF before extraction, and the rerun above is clean. That first run also failed structure on the twelve reserved record bits, which the configuration now allows with its reason.

The whole run was repeated with ``-j 3 --record`` on commit b5172c6, on the
same routed tile, because the tile's bench is the engine's bench and the
engine's RTL had changed since (commits 1cf1f16 and 86d1aad); the engine's
``levels`` check counts those files. It gave SIGNOFF PASS again, 26 checks,
with the figures above unchanged (setup +22.1 ps at SS, 3.827 mW).
