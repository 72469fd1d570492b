Engine: tile clock arrival, port skew and a third ECO round
===========================================================

This record follows ``outline_rebuild.rst``. Its second ECO round, which
that record reports as unfinished, did finish before the work stopped, and
the final stage ran on it (commit 36941c8 flow)::

   eco2 wns_SS_ps=9.7 hold_SS_ps=11.2 wns_FF_ps=246.6 hold_FF_ps=9.0 tns_ps=0.0 cells=125135 area_um2=60469.2 util_pct=69.3 touched_nets=519 freed_nets=0 drc=0 slew_violations=0 clock_slew_SS_ps=54.5

Sign-off of the second ECO round
--------------------------------

``signoff run signoff/sle_engine.toml -j 6 --record``, in a separate
checkout of 0cadc43 with copies of that final layout, gave SIGNOFF FAIL,
26 items passed. Every timing, electrical, routing, DRC, LVS, grid, power
and IR item passed, and three failed:

- ``clocks``, ``port_skew`` of ``eclk`` in ``func`` and ``evoff`` at every
  corner::

     fail port_skew/func/SS/eclk: 0.059073 ns (at most 0.05), u_resp_fifo.filled_q[2]$_SDFFE_PP0P_/CLK at 0.5447, mean 0.4857; 13 of 448 port registers over

  The thirteen registers hang on three leaf nets of the register tree; the
  latest, ``clknet_leaf_16_eclk_regs``, has ten sinks and its buffer stands
  62 um from its driver, so its registers take the edge about 60 ps after
  the mean of the port registers.
- ``crossings``: ``u_bridge.u_cmd_fifo.write_binary[3]`` (``fclk``) to its
  synchronizer was unlisted. A Gray count's top bit equals its binary
  count's, and since the reset change of DR-25 and DR-28 synthesis keeps one
  register for ``write_gray[3]`` under the name ``write_binary[3]``, as it
  did before for ``read_gray[3]``. The name joins the Gray pointers' entry.
- ``levels``: the separate checkout had no tile sign-off folder, so the run
  could not see that the tile's GDS was judged, and it counted the tiles
  without their own power: ``power_mw`` 81.2 against 111.7 on the old
  layout, and no drop on ``VDD_EV``. Its IR figures are therefore not used.

Clock arrival, measured
-----------------------

``tests/clock_arrival/run.sh`` with the flow's extraction of that final
layout (``ARRIVAL_ENGINE_SPEF``) and the tile's sign-off parasitics:

.. list-table::
   :header-rows: 1

   * - Copy
     - SS, tile minus spine
     - FF, tile minus spine
   * - u_tile0, u_tile1, u_tile4, u_tile5 (west)
     - -46.0 to -48.7 ps (FAIL)
     - -20.1 to -22.4 ps
   * - u_tile2, u_tile6 (east, column 2)
     - -27.6 and -27.8 ps
     - -4.8 and -5.0 ps
   * - u_tile3, u_tile7 (east, column 3)
     - -32.3 and -32.5 ps (FAIL)
     - -9.0 ps (and u_tile7 alike)

Two causes, both traced on this layout:

- The copies' registers come 206.1 ps (SS) and 123.0 ps (FF) after their
  clock pins in flat timing. The clock-tree stage aimed the pins with the
  Liberty view's ``max_clock_tree_path`` (224.2 ps), which carries the 5%
  late derate and the engine's clock edge. A new stage,
  ``flow/engine/tile_insertion.tcl``, measures the flat figure on the tile's
  final netlist and parasitics (209.3 ps SS and 126.5 ps FF with a 5 ps
  edge at the pin), and the clock-tree stage aims with it.
- The west half's pins take the edge 16 to 20 ps before the east half's. The
  trace from each pin back to the port (``arrival_max_rise`` at each stage,
  SS, extracted wires) puts the whole difference on the two trunk nets and
  the half nets: root output 132.4 ps west and 131.2 ps east, half buffer
  input 149.5 ps (slew 59.8 ps) against 157.7 ps (slew 86.7 ps), pins 245 to
  247 ps against 261 to 266 ps. The wires have the same length and layers
  (west 136.0 and 261.9 um, east 134.8 and 265.4 um, M5 and M6), the same
  resistance (2.09 and 2.08 kohm for the trunks), but the east trunk carries
  19.4 fF against 16.0 fF, from 40 coupling capacitances against 18: the
  difference is the neighbours' coupling.

Balance by threshold swap
-------------------------

A routed wire's coupling is known only after routing, so each ECO round now
balances the branch on its extracted wires (``flow/engine/branch_balance.tcl``).
The branch buffers are LVT; the RVT cell of the same name has the same
footprint and pins, so a swap needs no new wire. For each half it tries the
root and the half buffer in both flavours and each leaf in both, and keeps
the choice whose worst copy is nearest the spine's mean at SS and FF
(the flat insertion figures added to the pin arrivals, derates taken out).

Tried on the second ECO round's layout, in a session that timed it on the
flow's extraction (figures in ps, SS/FF, copy minus spine)::

   west before: u_tile0 -52.1/-18.1 u_tile1 -49.6/-15.8 u_tile4 -51.9/-17.9 u_tile5 -49.6/-15.8
   west after (root R, half buffer R, leaves RRRR): u_tile0 -4.0/-0.7 u_tile1 -1.0/+1.9 u_tile4 -3.7/-0.4 u_tile5 -1.0/+1.9
   east before: u_tile2 -31.9/-1.3 u_tile3 -36.4/-5.1 u_tile6 -31.7/-1.1 u_tile7 -36.6/-5.3
   east after (root R, half buffer L, leaves LRLR): u_tile2 -9.6/+5.6 u_tile3 -2.5/+7.0 u_tile6 -9.4/+5.8 u_tile7 -2.7/+6.8

Port skew
---------

Each ECO round now finds the ``eclk`` port registers (the registers at the
end of a timed path from a stream or chain input, or at the start of one to
a stream or chain output: 448, the count sign-off gives) and moves each one
more than 40 ps after their mean at SS one level up the tree, onto the net
that drives its leaf buffer. On the second round's layout it picked the same
13 registers that sign-off failed.

Third ECO round on the second round's layout
--------------------------------------------

``flow/engine/eco.sh`` ran a third round (``5_eco2`` to ``5_eco3``, 6
threads) with the branch balance and the port register move, then the final
stage, in the separate checkout (the ``eco.tcl`` of commit f14cff8 on the flow of
0cadc43). The balance swapped 9 buffers (west: root, half buffer and all four
leaves to RVT; east: root and the leaves of ``u_tile3`` and ``u_tile7``). The
port register step moved the 13 registers onto ``clknet_2_1_0_eclk_regs``.
Setup repair then stopped on ``RSZ-0074`` (no global route tree for net
``_07310_``) at every one of five tries, although each try had the net's
driver disconnected and connected again; the second slew repair stopped the
same way on ``_07557_``. Hold repair added 41 buffers. 80 nets were routed
again, with no violation after three passes (527, 432, 1, 0), in about an
hour. On the round's own extraction::

   eco3 wns_SS_ps=-13.6 hold_SS_ps=11.2 wns_FF_ps=246.3 hold_FF_ps=-11.5 tns_ps=-44.3 cells=125173 area_um2=60472.4 util_pct=69.3 touched_nets=80 freed_nets=0 drc=0 slew_violations=0 clock_slew_SS_ps=251.1

The moved registers hang on a net that spans 62 um from its driver, so their
clock slew reached 251 ps at SS and the paths around them missed setup and
hold. The move is wrong at its cause: it trades a late edge for a slow one.
It was taken out of the ECO (commit 2aa6932), which now only lists late port
registers, and the sign-off run started on this layout was stopped. Port
skew stays open (pending row ``port_skew``).

The clock arrival check on this final layout (``tests/clock_arrival/run.sh``
with the round's extraction for the engine and the tile's sign-off
parasitics) passes at both corners, every copy within 6 ps of the spine:

.. list-table::
   :header-rows: 1

   * - Copy
     - SS
     - FF
   * - u_tile0
     - -0.3 ps
     - -4.5 ps
   * - u_tile1
     - +2.7 ps
     - -1.9 ps
   * - u_tile2
     - -5.6 ps
     - +2.0 ps
   * - u_tile3
     - +2.0 ps
     - +3.3 ps
   * - u_tile4
     - +0.0 ps
     - -4.2 ps
   * - u_tile5
     - +2.8 ps
     - -1.8 ps
   * - u_tile6
     - -5.4 ps
     - +2.2 ps
   * - u_tile7
     - +1.8 ps
     - +3.1 ps
   * - all copies
     - -0.3 ps
     - -0.2 ps

The copies spread over 8.4 ps at SS and 7.8 ps at FF, inside the 10 ps aim.
This is the flow's extraction, not sign-off's, and the layout fails timing
for the reason above, so the pending row ``clock_arrival`` stays until a
layout built by the present flow passes sign-off and this check.

The register tree behind port skew
----------------------------------

On the second round's layout (``5_eco2.odb`` with its extraction), the
leaves of ``clkbuf_2_1_0_eclk_regs`` show the cause. The tree runs from
``clkbuf_0_eclk_regs`` at x = 168.4 um west to ``clkbuf_1_0_0_eclk_regs`` at
x = 133.3 um and on to ``clkbuf_2_1_0_eclk_regs`` at x = 101.5 um, which
then drives 16 leaf buffers from x = 100 to 168 um. Its near leaves take the
edge at 480 to 494 ps with 86 to 117 ps of slew, its far leaves at 513 to
519 ps with 154 to 177 ps of slew (SS, derated), and their registers at up
to 582 ps. Each ECO round now gives every clock net that feeds only buffers,
with over 100 ps of slew at one of them, a copy of its driver, driven from
the driver's input net and placed at the centroid of the loads farther than
half the farthest (commit 1ef9a80). On this layout the rule copies the
drivers of ``clknet_2_1_0``, ``2_2_0`` and ``2_3_0`` (13, 11 and 10 of 16,
14 and 14 leaf buffers). It has not yet run in a routed round.

Double-width branch wires, tried and dropped
--------------------------------------------

The rebuild from the floorplan first routed the branch with a rule of twice
the width and three times the spacing on M5 and M6, to halve the trunks'
resistance. The router then left M5 and M6: each trunk ran 90 um on M4, and
45 um of the west half's branch on M2 (route log, ``GRT-0240``). That route
was stopped, and the branch went back to single width.

Grid clearance in the floorplan
-------------------------------

The cut of the spine's M5 and M6 at the tile pin edges moved from a stage on
the routed database into ``pdn.tcl`` (``flow/engine/grid_clear.tcl``); on
the new floorplan it cut the same shapes: 150 M5 straps shortened, 359 M5
and M6 shapes and vias removed, 2 edge pin shapes removed.

Rebuild from the floorplan
-------------------------

``make engine-route`` (8 threads) rebuilt the engine from the floorplan with
the grid clearance, the flat insertion delay (``ENGINE_TILE_LEAD`` 10 ps) and
the single-width branch. The clock-tree stage built the same register tree
as before and chose BUFx16f roots::

   == cts: tile insertion 219.8 ps at SS, derated; pins aimed 10.0 ps early
   == cts: final registers at 554.3 ps, tile pins at 322.2 ps, target 334.6 ps
   == cts wns_SS_ps=10.1 hold_SS_ps=12.6 wns_FF_ps=229.4 hold_FF_ps=7.5 tns_ps=0.0 cells=35080 area_um2=60334.5 util_pct=69.2

Detailed routing ended with no violation (18,557, 3,318 and 2,043 after its
first three passes, 0 at the end) in 6,039 s for the whole stage; the spine
grid no longer blocks the north tiles' pins. On the flow's estimate::

   == route wns_SS_ps=-5.7 hold_SS_ps=2.7 wns_FF_ps=201.4 hold_FF_ps=-4.1 tns_ps=-6.4 cells=124331 area_um2=60427.7 util_pct=69.3 overflow=0 drc=0

The first ECO round (branch balance and driver copies) had started at this
landing; its results, the second round, the final stage and sign-off are
not in this record.

What was not run
----------------

No sign-off run of a layout built by the present flow; the one started on
the third round's layout was stopped. No flat timing, scan shift or IR on the
new layouts. The engine's IR figures of the second round's sign-off run are
without the tiles' own power and are not used.
