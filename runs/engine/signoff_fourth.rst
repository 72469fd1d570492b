Engine: the ECO in two rounds and the fourth whole sign-off run
================================================================

This record follows ``signoff_third.rst``. The route of 2859d66 stayed as it
was; ``make engine`` ran the ECO stages of commit 86c1a81 from it, then the
final stage, and ``signoff run signoff/sle_engine.toml -j 10 --record`` and
the project's own checks ran on the result.

What changed in the ECO
-----------------------

- The stage reads the SDC once more after the extracted wires are loaded.
  Each port budget counts from a reference register that the SDC picks by
  its clock arrival; picked on the database's estimate, it was not the one
  that sign-off picks, and the flow read the ``scan_in[20]`` hold path 1 to
  2 ps better than sign-off.
- Every input port whose own net is over the slew limit, less the repair
  margin, gets a BUFx6f at the port. ``test_mode``, held low by case
  analysis, had no input buffer and was the last slew miss.
- ``eco.sh`` takes the input and output databases, and the second round
  (``5_eco`` to ``5_eco2``) runs the same script on the first round's routed
  and extracted layout. Clock-split and port buffers carry the round's name.

First round
-----------

With the budgets referenced on extracted wires, hold before repair read
-12.3 ps at FF, against -0.3 ps on the same wires in the third run's ECO::

   eco: before repair, setup -6.2 ps at SS, hold -12.3 ps at FF, 17 pins over the slew limit, 4 clock nets over 55 ps at a clock pin
   eco: port test_mode: 333.5 ps at its loads, buffered at 79.61 0.20 um

It split the same 4 clock nets, inserted 66 buffers for slew and 396 for
hold (213 in the third run's ECO), and routed 946 nets again. The first
routing attempt stopped on one pin without access (``DRT-1231``); the
second ended with no violation after the counts 3,060, 984, 943, 25, 1, 1,
0. The stage took 2,254 s::

   eco wns_SS_ps=5.5 hold_SS_ps=-5.2 wns_FF_ps=246.7 hold_FF_ps=-6.7 tns_ps=0.0 cells=122612 ... drc=0 slew_violations=0 clock_slew_SS_ps=54.7

The hold figure of that summary is timed with the budgets that the
database's estimate picked, as in the routing session the SDC is read before
the wires.

Second round
------------

::

   eco: before repair, setup 5.5 ps at SS, hold -6.7 ps at FF, 0 pins over the slew limit, 0 clock nets over 55 ps at a clock pin
   eco: 73 nets to route again

Hold repair found 19 endpoints, the worst ``u_crossbar.g_dest[4].cross_q[1]``
at -6.7 ps, and inserted 22 buffers. Routing ended with no violation after
the counts 1,015, 645, 610, 6, 0. The stage took 2,031 s, most of it in the
router's passes over the whole die::

   eco2 wns_SS_ps=8.1 hold_SS_ps=17.5 wns_FF_ps=247.0 hold_FF_ps=3.8 tns_ps=0.0 cells=122642 ... drc=0 slew_violations=0 clock_slew_SS_ps=54.7

The final stage took 58 s and joined VDD_EV as before.

Fourth whole sign-off run
-------------------------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 23 s
   PASS  size         2 of 2 items passed, 25 s
   PASS  structure    7 of 7 items passed, 38 s
   PASS  design       14 of 14 items passed, 46 s
   PASS  grid         9 of 9 items passed, 58 s
   PASS  equiv        6 of 6 items passed, 66 s
   PASS  crossings    14 of 14 items passed, 111 s
   PASS  macros       11 of 11 items passed, 130 s
   PASS  bench        13 of 13 items passed, 140 s
   PASS  parasitics   3 of 3 items passed, 174 s
   FAIL  electrical   19 of 20 items passed, 195 s
   OPEN  slack        48 of 54 items passed, 196 s
   PASS  corners      14 of 14 items passed, 197 s
   PASS  coverage     3 of 3 items passed, 253 s
   PASS  power        4 of 4 items passed, 293 s
   PASS  lvs          7 of 7 items passed, 424 s
   PASS  clocks       24 of 24 items passed, 448 s
   PASS  constrained  26 of 26 items passed, 448 s
   PASS  exceptions   3 of 3 items passed, 448 s
   PASS  sdc          33 of 33 items passed, 450 s
   PASS  ir           3 of 3 items passed, 522 s
   PASS  routing      6 of 6 items passed, 562 s
   PASS  gatesim      18 of 18 items passed, 563 s
   PASS  rtl          6 of 6 items passed, 983 s
   PASS  mutants      2 of 2 items passed, 1233 s
   PASS  drc          3 of 3 items passed, 1443 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF FAIL sle_engine (not signed off): 27 passed; failed: electrical; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

Every electrical item passes; the check failed only on its pending row::

   fail pending/*: nothing fails under the pending row sle_engine:electrical: remove the row

``slack`` keeps only the plan's ``frst_n`` path to ``ahb_hreadyout`` and
``ahb_hresp``: -259.4 ps at SS, -182.0 ps at TT, -143.6 ps at FF in func and
evoff. The hold miss from ``scan_in[20]`` is gone, and the worst hold is
+8.7 ps (``hold_slack_ns``). Cell area 4,516.5 um2. Static IR drop: VDD
0.80% (5.63 mV), VDD_EV 0.38% (2.68 mV), VSS 0.70% (4.92 mV), against 1.9%.

The electrical row was removed (commit f99e92d) and the slack row now names
only the planned path. The whole run was then repeated on the same layout
with ``-j 10 --record`` (commit f99e92d). Its figures are those of the
fourth run, and its verdict::

   OPEN  slack        48 of 54 items passed, 261 s
   SIGNOFF OPEN sle_engine (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

Own checks on this layout
-------------------------

With sign-off's parasitics of both levels from the fourth run:

- ``tests/flat_timing``: PASS in every mode at both corners; hold +16.9 ps at
  FF, setup +190.9 ps at SS (func).
- ``tests/clock_arrival``: PASS at both corners. At SS six copies lie -7.0 to
  -11.4 ps from the spine's mean, u_tile3 -27.1 ps and u_tile7 -29.9 ps; at
  FF six copies +6.6 to +9.8 ps, u_tile3 -7.2 ps and u_tile7 -9.8 ps. u_tile7
  at SS is 0.1 ps inside the bar.
- ``scripts/vt_mix.tcl``: 30,748 logic cells, 59.2% RVT, 40.8% LVT, no SLVT.
- ``tests/four_state``, ``tests/scan_shift`` (22 engine chains, 457 s) and
  ``scripts/check_floorplan.tcl``: pass.

The layout picture and the IR maps in ``runs/engine`` are of this layout.
