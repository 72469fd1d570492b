Power at both levels and the workload's activity
=================================================

Both levels take their power from one testbench run, ``+test=workload``,
over the sustained passes that it marks with ``FIGURE peak_start_ns`` and
``FIGURE peak_end_ns``: 9,891.5 to 11,660.5 ns, so 1,769 ``eclk`` cycles or
13.8 passes of 128 words, at 32.0 evaluations per cycle. Sign-off's
``power`` check times the final netlist with its extracted parasitics at the
typical corner (TT) in mode ``func``, on activity from a zero-delay run, so
glitch power is left out. The ``ir`` check then takes that power at each
level.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
     - Sources
   * - Tile
     - ``signoff run signoff/sle_tile.toml -j 3 --record`` in ``make -j2
       signoff`` on a clean checkout of commit f1057d2
     - SIGNOFF PASS
     - the tile's final layout of that build
   * - Engine top
     - ``signoff run signoff/sle_engine.toml -j 12 --record`` in the same
       ``make -j2 signoff``
     - SIGNOFF PASS
     - the engine's final layout after its closing ECO round; the tiles
       counted with the tile's run

Power
-----

The lines below are the command's own::

   power  PASS  total: 3.827 mW on the run test=workload, mode func, corner TT
   power  note: activity is counted from 9891.5 to 11660.5 ns of the run's 11863.5
   power  note: activity comes from a run without cell delays, so glitch power is left out

The split is that of the report's figures. Clock, sequential,
combinational and macro power add up to the total, and leakage is part of
them.

.. list-table::
   :header-rows: 1

   * - Group
     - Tile ``sle_tile``
   * - Clock
     - 1.046 mW
   * - Sequential
     - 1.000 mW
   * - Combinational
     - 1.780 mW
   * - Macro
     - 0
   * - Total
     - 3.827 mW
   * - Leakage, within the above
     - 0.012 mW

The engine's run gives, from its report's figures::

   power  PASS  total: 111.7 mW on the run test=workload, mode func, corner TT
   power  note: each sle_tile counts with the 3.827 mW of its own run

.. list-table::
   :header-rows: 1

   * - Group
     - Engine ``sle_engine``
   * - Clock
     - 4.285 mW
   * - Sequential
     - 3.327 mW
   * - Combinational
     - 2.762 mW
   * - Macro: eight tiles at 3.827 mW
     - 30.62 mW
   * - Macro: sixteen SRAMs at 4.42 mW
     - 70.74 mW
   * - Total
     - 111.73 mW
   * - Leakage, within the above
     - 2.093 mW

The top's own cells take 10.37 mW, a third of them in its clock trees.
The macro figure (101.36 mW) is the sum of the two macro rows.

At the engine each tile counts with these 3.827 mW, and each SRAM with
4.42 mW rather than the 1.6 mW that the plan's section "Power grid and IR
budget" takes at measured power. The kit's Liberty view of
``fakeram7_128x64`` charges 1.345 pJ on each edge of ``clk``, which is
2.69 mW at 1 GHz whether the macro is enabled or not, and 0.129 mW of
leakage. ``power.macro_mw`` adds its 1.6 mW to that, because the command
adds it to each instance. The sixteen SRAMs then load ``VDD`` and ``VSS``
with 70.7 mW where the plan has 25.6 mW, so the top's drop on those two
rails is pessimistic by up to that share.

Power density
-------------

The tile is planned as the densest draw in the engine, fed by ``VDD_EV``
alone. Over its core of 5,921 um2 it draws 0.65 uW/um2. One SRAM as
counted draws 4.42 mW on 361 um2, or 12.2 uW/um2, and still 4.4 uW/um2 at
the plan's 1.6 mW. The SRAMs, not the tiles, are the densest loads of the
engine. The spine (350 x 91.8 um, 32,130 um2) carries the top's 10.37 mW
and the SRAMs' 70.74 mW on ``VDD``, 2.5 uW/um2 on average, four times the
tile's density, so the tile is not the densest draw of the engine as
counted here. At the plan's 1.6 mW an SRAM, the spine would still draw
1.1 uW/um2.

Activity against the peak workload
----------------------------------

The peak workload is a compiled graph in which every lane conducts in every
cycle and every node toggles in every pass. The activity below is read from
sign-off's own annotation of the tile's run (``activity/activity.tcl``),
which gives every pin of the final netlist its transitions per second over
the window. It is the activity of ``u_tile0``. The annotation of the
earlier engine run, on the same RTL and testbench, shows the ports of all
eight copies toggling alike (15.06 transitions per cycle on each copy's
``rec_data``), so the one tile's power stands for all eight.

.. list-table::
   :header-rows: 1

   * - Registers
     - Bits
     - Peak workload requires
     - Measured in the window
   * - Node entries, value bit 0, all 160 entries
     - 160
     - at least one toggle a pass, 13 in the window
     - 13 for slots 0 to 63, 14 for slots 64 to 159, on every entry
   * - Node entries, value bit 1 (X)
     - 160
     - no toggle, because a node that toggles never goes to X
     - none
   * - Entry clock gates, one per 8 entries
     - 20
     - one pulse a pass at least
     - 0.057 pulses per cycle on average, 0.0073 to 0.071
   * - Lane read and resolve clock gates
     - 2
     - open in every cycle
     - open in every cycle
   * - Lane operand registers ``read_state_q``, gate operand
     - 8
     - no figure
     - 0.0037 toggles per bit per cycle
   * - Lane operand registers, source and drain operands
     - 40
     - no figure
     - 0.011 and 0.017
   * - Lane result ``write_state_q``
     - 20
     - no figure
     - 0.0044
   * - Lane drain address ``write_node_q``
     - 32
     - no figure
     - 0.24
   * - Forward and cross-word match registers
     - 52
     - no figure
     - never set

The workload reaches both conditions of the peak workload exactly: every
node value toggles once a pass and no more, and both lane clocks run in
every cycle. Within those conditions it is the quietest graph that the
lanes can see. Every record is an always-on switch whose gate is the same
node, and in each lane consecutive records take sources of equal value, so
a lane's result changes about once a pass. The forwarding and merge paths
are never used.

To put a figure on that, the same final netlist was run through
``signoff run signoff/sle_tile.toml --only power`` on a copy of the
testbench in which the 384 home records (words 32 to 127) take their gate
from node (37r + 11) mod 160 and their source from slot
32 + (5 floor((r mod 96) / 4) + r mod 4) mod 32, for record r. Every lane
still conducts in every cycle and every node still toggles once a pass (the
testbench's own checks pass, and the node entries toggle as in the table
above), but consecutive records in a lane now alternate in value.

.. list-table::
   :header-rows: 1

   * - Tile
     - Workload of the testbench
     - Graph with varied gates and sources
   * - Clock
     - 1.046 mW
     - 1.046 mW
   * - Sequential
     - 1.000 mW
     - 1.098 mW
   * - Combinational
     - 1.780 mW
     - 2.526 mW
   * - Total
     - 3.827 mW
     - 4.671 mW
   * - Lane result ``write_state_q``, toggles per bit per cycle
     - 0.0044
     - 0.152
   * - Gate operand registers, toggles per bit per cycle
     - 0.0037
     - 0.243

The graph of the testbench therefore falls short of a peak workload by at
least 22% of the tile's power (0.84 mW a tile, 6.7 mW on ``VDD_EV`` for
the eight). Counted over the fan-in of each register in the final netlist,
the twelve read ports take 0.49 mW of the rise (1.23 to 1.72 mW), the
write data to the node entries 0.16 mW, and the lane and record registers
0.10 mW. The clock network does not change.

Static drop is linear in current, so the tile's drop would rise by the same
22% on such a graph, to about 0.30% on ``VDD_EV`` and 0.31% on ``VSS``
against 0.5%. The top's ``VDD_EV`` drop carries only tile current and
would rise by 22% too. These stay within the limits, but the check is still
not the specification's condition, which is the power of the peak workload
and not of the graph that the testbench happens to run.

Static IR drop
--------------

The limits are the specification's shares at measured power: 0.5% at the
tile and 1.9% at the engine top. Lines from the tile's run::

   ir  PASS  drop/VDD_EV: 0.247 % (at most 0.5), 1.73 mV at g_lane[2].u_lane.write_slot_q[2]$_DFF_P_ (25.191, 14.85)
   ir  PASS  drop/VSS: 0.25071 % (at most 0.5), 1.76 mV at g_lane[2].u_lane.write_slot_q[2]$_DFF_P_ (25.191, 14.58)
   ir  note: static, with ideal supplies: VDD_EV over its 15 pin shapes on M6; VSS over its 15 pin shapes on M6

.. list-table::
   :header-rows: 1

   * - Level
     - Rail
     - Worst drop
     - Limit
     - Place
     - Map
   * - Tile
     - ``VDD_EV``
     - 0.247% (1.73 mV)
     - 0.5%
     - lane 2 write register
     - ``tile/sle_tile_ir_VDD_EV.png``
   * - Tile
     - ``VSS``
     - 0.251% (1.76 mV)
     - 0.5%
     - lane 2 write register
     - ``tile/sle_tile_ir_VSS.png``
   * - Engine top
     - ``VDD``
     - 1.66% (11.6 mV)
     - 1.9%
     - SRAM ``u_pair4/u_sram_a``
     - ``engine/sle_engine_ir_VDD.png``
   * - Engine top
     - ``VDD_EV``
     - 0.37% (2.59 mV)
     - 1.9%
     - ``u_tile4``
     - ``engine/sle_engine_ir_VDD_EV.png``
   * - Engine top
     - ``VSS``
     - 1.30% (9.13 mV)
     - 1.9%
     - SRAM ``u_pair0/u_sram_a``
     - ``engine/sle_engine_ir_VSS.png``

The engine's drops are from its sign-off run above, on the one 50 um bump
lattice, with each source point on the M9 straps under a pad. The worst
``VDD`` and ``VSS`` drops sit at SRAMs of the south and north rows, between
pads, and carry the SRAMs' 4.42 mW each; at the plan's 1.6 mW they would be
lower. The engine maps were drawn with::

   python3 scripts/ir_map.py build/signoff/sle_engine/ir/VDD.voltage.csv runs/engine/sle_engine_ir_VDD.png --die 350 250
   python3 scripts/ir_map.py build/signoff/sle_engine/ir/VDD_EV.voltage.csv runs/engine/sle_engine_ir_VDD_EV.png --die 350 250 --mark 8

The maps are drawn by ``scripts/ir_map.py`` from the voltage tables of the
``ir`` check (``ir/NET.voltage.csv``), over the whole die, with the worst
drop of each 0.54 um bin of pins::

   python3 scripts/ir_map.py build/signoff/sle_tile/ir/VSS.voltage.csv runs/tile/sle_tile_ir_VSS.png --die 79.11 79.11 --step 0.54 --scale 4

The colour runs from no drop (dark blue) to the map's own worst drop (red),
so compare maps by the table, not by colour. Both tile maps put the worst
drop in the lower left, where the lanes sit near the pins.

Two faults of the map script were found and fixed. A filled empty bin fed
the next one, so a peak was carried along an empty row to the die edge. The
tile's earlier ``VSS`` map shows red lines from the worst pins to the east
edge, and the engine's earlier maps show the south row of SRAMs as solid red
blocks, and neither is in the data. The map also ended at the last pin
rather than at the die edge, which cut the south tile row off the engine's
maps. The option ``--die`` now sets the extent, and ``--mark`` draws each
row of a sparse table as a square. At the engine a tile or an SRAM is one
row of the table, and the ``VDD_EV`` table holds only the eight tiles, so
that map needs ``--mark``.

Not checked
-----------

- Power and drop at TT only, without glitch power.
- The graph with varied gates and sources ran on a copy of the testbench
  outside the repository. The testbench's own workload is unchanged, so
  sign-off still measures the quieter graph.
- No map combines the two levels' ``VDD_EV`` drops.
