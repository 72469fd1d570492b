Engine: the tile clock branch rebuilt, a new layout and the third whole sign-off run
=====================================================================================

This record follows ``signoff_second.rst``. The build folder was empty at the
start of this run, so both levels were built again from the committed files:
``make tile-views`` at 8 threads, ``signoff run signoff/sle_tile.toml -j 4
--record`` (on commit b685102), then ``make engine`` at 14 threads with the flow changes of
commits b685102 and 2859d66, then ``signoff run signoff/sle_engine.toml -j 10
--record`` and the project's own checks.

Tile
----

The tile came out as before, figure for figure: clock tree +78.3 ps setup at
SS and +5.1 ps hold at FF with 21,716 cells, final +22.1 ps and +4.9 ps,
49,814 cells with fill. Its whole sign-off run again gave::

   SIGNOFF PASS sle_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

and wrote the same 15 figures to ``runs/signoff.csv`` (the file did not
change). The tile's route stage took 2,076 s here; the tile's record gives
4,586 s for detailed routing on the machine of that run.

What changed in the engine flow
-------------------------------

Each change answers a miss of the second whole run or of its own checks:

- ``clock_arrival`` missed at FF for the east column (u_tile3 +34.0 ps,
  u_tile7 +34.6 ps), and the ECO of b5172c6 read 73.2 ps of slew at SS at the
  tile clock pins, the worst clock pin slew of the layout. Each tile clock
  pin now has its own BUFx12 3 um off the tile's edge (commit b685102).
- ``flat_timing`` missed hold at FF by 9.7 ps into u_tile3, on paths that the
  engine's own timing passed by 3.9 ps or more through the tile's Liberty
  view. The flow's SDC (mode ``flow`` only) now gives the tile clock pins
  20 ps of hold uncertainty in place of the clock's 8 ps, and repeats the
  clock's 30 ps for setup, since a pin's uncertainty replaces the clock's for
  both checks (tried in OpenSTA on two flops: with only ``-hold`` set on the
  pin, the setup path lost its 30 ps).
- ``electrical`` left three pins over 320 ps. ``repair_design`` now runs once
  more after hold repair, in the route stage and in the ECO.
- ``exceptions`` failed on the shift SDC's reset bounds. The shift SDC now
  holds ``erst_n`` and ``frst_n`` high itself, and sign-off's extra SDC for
  that is gone.

First clock tree of this run (b685102)
--------------------------------------

With one BUFx12 a column in the middle of the spine and a BUFx12 beside each
tile pin, the stage's own figures on the placement's wires were::

   == cts: tile pins at 320.2 ps, target 244.4 ps
   == cts: registers at 537.9 ps, tile pins at 315.3 ps, target 320.1 ps
   == cts: final registers at 561.7 ps, tile pins at 315.5 ps, target 343.9 ps

The tile pins spread from 306.3 to 324.9 ps: the column near the centre of
each half took the edge about 12 ps before the far one (column buffer inputs
210.8 and 212.0 ps against 222.6 and 223.9 ps). The fourth register delay
stage, about 24 ps, overshot the lead: 28.4 ps beyond the tile's insertion
delay of 217.8 ps, where the stage aims at 10. Global routing of this tree
met timing (+9.3 ps setup at SS, +7.4 ps hold at FF, no overflow), but the
run was stopped in detailed routing, because a lead 18 ps larger than the
stage's aim would put the tile copies that far earlier against the spine,
and the second run's earliest copy at SS already read -24.0 ps against the
30 ps bar.

Clock tree of 2859d66
---------------------

Each half now has one BUFx24 in the middle of the spine midway between its
two columns, which drives the four tile-pin buffers of that half, and the
branch roots take the size whose lead beyond the insertion delay is nearest
15 ps::

   == cts: roots BUFx24: tile lead 20.2 ps beyond the insertion delay, half buffer slew 97.3 ps
   == cts: roots BUFx16f: tile lead 29.6 ps beyond the insertion delay, half buffer slew 98.0 ps
   == cts: roots BUFx12f: tile lead 34.3 ps beyond the insertion delay, half buffer slew 100.0 ps
   == cts: roots BUFx12: tile lead 14.6 ps beyond the insertion delay, half buffer slew 101.9 ps
   == cts: roots BUFx10: tile lead 17.8 ps beyond the insertion delay, half buffer slew 103.8 ps
   == cts: roots BUFx8: tile lead 7.9 ps beyond the insertion delay, half buffer slew 109.1 ps
   == cts: branch roots are BUFx12
   == cts: final registers at 551.6 ps, tile pins at 319.3 ps, target 333.8 ps

The lead does not fall steadily with the root's size, because each root's
input loads the port net that the register tree shares. The tile pins now
spread over 2.2 ps (318.2 to 320.4 ps) on the placement's wires. The stage
took 126 s; setup +10.8 ps at SS, hold +8.7 ps at FF (mode ``flow``).

Route and ECO
-------------

Global routing: +5.0 ps setup at SS, +9.8 ps hold at FF, no overflow.
Detailed routing ended with no violation after the counts 14,652, 3,911,
3,196, 274, 30, 8, 8, 0; the stage took 2,701 s.

On the routed wires the tile branch is not as even as on the placement's:
in the east half the pin buffers of column 2 take the edge 13 to 14 ps after
those of column 3 (inputs 229.7 and 227.1 ps against 216.1 and 214.2 ps at
SS, with 95 to 101 ps of slew against 65 to 69 ps), and the east half buffer
takes it 11 ps before the west one. The west half stays within 1 ps. The
tile clock pins read 20.4 to 22.9 ps of slew at SS.

The ECO began at -6.2 ps setup at SS and -0.3 ps hold at FF, with 17 pins
over the slew limit and 4 clock nets over 55 ps at a clock pin; no tile
branch net was among them. It split those 4 nets, inserted 66 buffers for
slew and 213 for hold, and routed 591 nets again. The second
``repair_design`` pass found 25 slew violations with its margin and changed
no cell. The first routing attempt stopped on one pin without access
(``DRT-1231``); the second ended with no violation. On fresh extraction::

   eco wns_SS_ps=4.1 hold_SS_ps=12.6 wns_FF_ps=246.7 hold_FF_ps=-1.1 tns_ps=0.0 cells=122443 ... drc=0 slew_violations=2 clock_slew_SS_ps=54.7

The stage took 2,268 s, and the final stage 59 s.

Third whole sign-off run
------------------------

The command's lines, in the order it finished them::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 23 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    7 of 7 items passed, 39 s
   PASS  design       14 of 14 items passed, 47 s
   PASS  grid         9 of 9 items passed, 76 s
   PASS  equiv        6 of 6 items passed, 130 s
   PASS  parasitics   3 of 3 items passed, 191 s
   OPEN  electrical   16 of 19 items passed, 205 s
   OPEN  slack        39 of 54 items passed, 206 s
   PASS  corners      14 of 14 items passed, 207 s
   PASS  crossings    14 of 14 items passed, 215 s
   PASS  macros       11 of 11 items passed, 266 s
   PASS  coverage     3 of 3 items passed, 300 s
   PASS  bench        13 of 13 items passed, 327 s
   PASS  lvs          7 of 7 items passed, 371 s
   PASS  clocks       24 of 24 items passed, 392 s
   PASS  constrained  26 of 26 items passed, 393 s
   PASS  exceptions   3 of 3 items passed, 393 s
   PASS  sdc          33 of 33 items passed, 394 s
   PASS  gatesim      18 of 18 items passed, 399 s
   PASS  routing      6 of 6 items passed, 441 s
   PASS  power        4 of 4 items passed, 451 s
   PASS  ir           3 of 3 items passed, 599 s
   PASS  rtl          6 of 6 items passed, 812 s
   PASS  mutants      2 of 2 items passed, 1011 s
   PASS  drc          3 of 3 items passed, 1197 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF OPEN sle_engine (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

``exceptions`` now passes. The two open checks:

- ``electrical``: two pins over 320 ps at SS in every mode, ``_16146_/B``
  335.1 ps and ``_16111_/A`` 327.7 ps. Both are on ``test_mode``, which the
  port drives straight into two gates 45 um apart, from the SDC's BUFx2
  driving cell. The port is under case analysis, and ``repair_design`` leaves
  port nets alone. These are two of the three pins of the second run.
- ``slack``: the plan's ``frst_n`` to ``ahb_hreadyout`` and ``ahb_hresp``
  path (-259.8 ps at SS, -182.2 ps at TT, -143.8 ps at FF, func and evoff),
  and a new hold miss from ``scan_in[20]`` into
  ``u_trace_west.data_out[4]/SI``: -1.0 ps at SS, -1.5 ps at TT, -3.6 ps at
  FF (28 endpoints, -40.0 ps in all), in every mode. The port's budget
  counts from ``u_trace_east.data_out[154]/CLK`` at 143.9 ps at FF, and the
  capturing register's clock arrives at 172.6 ps. The pending row named only
  the ``frst_n`` path, so the hold miss went under the check's row without
  its own reason.

Read again with the ECO's extracted wires, the flow's final database gives
-1.1 ps worst hold at FF, on a synchronizer. With the SDC read once more
after the wires are loaded, it gives -2.6 ps on the ``scan_in[20]`` path: the
flow had referenced the port budgets to another register, picked on the
database's estimate.

Static IR drop, as in the second run: VDD 0.80% (5.63 mV), VDD_EV 0.38%
(2.68 mV), VSS 0.70% (4.92 mV), against 1.9%.

Own checks on this layout
-------------------------

With sign-off's parasitics of both levels from this run:

- ``tests/flat_timing``: PASS in every mode at both corners. Hold across the
  tile pins is +17.0 ps at FF (func, evoff and shift), where the second run
  missed by 9.7 ps; setup +188.8 ps at SS (func).
- ``tests/clock_arrival``: PASS at both corners. Each copy against the
  spine's mean at SS: -6.8 to -11.4 ps, but u_tile3 -27.1 ps and u_tile7
  -29.8 ps; at FF +6.5 to +10.0 ps, but u_tile3 -7.4 ps and u_tile7 -9.9 ps.
  The east half's far column is early by the routed imbalance above, and
  u_tile7 at SS is 0.2 ps inside the bar.
- ``scripts/vt_mix.tcl``: 30,539 logic cells, 58.9% RVT, 41.1% LVT, no SLVT.
- ``tests/four_state``: both runs pass.
- ``tests/scan_shift``: all 22 engine chains and both tile chains shift, with
  ``rail_req`` high and no SRAM chip enable (397 s for the engine).
- ``scripts/check_floorplan.tcl``: passes.

Next
----

Commit 86c1a81 answers the two open items other than the planned path: the
ECO reads the SDC again once the extracted wires are loaded, buffers any
input port whose own net is over the slew limit (``test_mode`` here), and
runs in two rounds, the second on the first one's routed and extracted
layout. The ``slack`` row now names the hold miss too.
