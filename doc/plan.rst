Engine plan
===========

kniphofia-sle is the switch-level relaxation engine of a transistor-circuit emulator. It holds a compiled graph of up to 4,096 switch records in 16 SRAMs and resolves 32 records in every cycle of its 1.0 GHz clock in eight evaluator tiles, each with its own node-state file. The engine is built in ASAP7 as two hardened levels, and the chip carries twelve engines. What the engine does at its ports is specified in the interface document (Engine interface and behaviour). This document gives the structure, the floorplan, the clocks, the power plan and the budgets that the implementation keeps to.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Copies
     - Planned size
     - Synthesized
     - Limit of the specification
   * - Evaluator tile
     - ``sle_tile``
     - 8 (``u_tile0`` to ``u_tile7``)
     - about 26,000 instances
     - 22,497 cells
     - 52,000 cells
   * - Engine top
     - ``sle_engine``
     - 1
     - about 15,000 instances and 16 SRAMs
     - 24,021 cells and 16 SRAMs
     - 30,000 cells

The tile is hardened once and placed eight times. Its size is set by the package constant ``NODES``, which the top never overrides. The accepted range is 96 to 160. The first synthesis gave 17,674 cells at 128 entries, so ``NODES`` is 160, the value in the range that comes nearest 26,000 instances a tile. At 160 entries the tile synthesizes to 22,497 cells, 13% under its estimate, and no logic is added to make up the difference. The top synthesizes to 24,021 cells, 60% over its estimate and under the specification's limit of 30,000. Both synthesized figures are sign-off's ``synth_cells`` count of the netlists in ``build/tile/1_2_yosys.v`` and ``build/engine/1_synth.v``, in the clean-checkout build of commit f1057d2 that the size table below also counts.

Size as built
-------------

The top's excess over its estimate lies in the registers that the pipeline puts beside the SRAMs and in the crossbar, not in control logic. The table counts the top by module in a synthesis of the same RTL that keeps every module the top instantiates, with the flow's libraries, don't-use list and clock period (``make engine-module-sizes`` on the build of commit f1057d2, output in ``runs/engine/module_sizes.rst``). Cells are standard cells, buffers and tie cells included. The table maps 24,781 cells, 760 more than the 24,021 of the flow's flat netlist, because the flat synthesis optimizes across the module edges; without buffers and tie cells the two count 22,485 and 21,845. Both hold 5,126 flip-flops and 143 clock gates.

.. list-table::
   :header-rows: 1

   * - Module
     - Instances
     - Cells
     - Flip-flops
     - Clock gates
   * - SRAM pair, with its address, record, write-data and read-modify-write registers
     - ``u_pair0`` to ``u_pair7``
     - 10,048
     - 1,776
     - 24
   * - Crossbar and spine registers
     - ``u_crossbar``
     - 4,546
     - 845
     - 18
   * - Sequencer and step registers
     - ``u_sequencer``
     - 3,459
     - 669
     - 77
   * - AHB-Lite bridge, command queue and read return
     - ``u_bridge``
     - 1,712
     - 573
     - 19
   * - Response queue
     - ``u_resp_fifo``
     - 2,042
     - 329
     - 1
   * - Trace stages
     - ``u_trace_west``, ``u_trace_east``
     - 1,152
     - 576
     - 0
   * - Host port to the graph store
     - ``u_host_port``
     - 909
     - 269
     - 3
   * - Stimulus skid buffer
     - ``u_stim_skid``
     - 559
     - 89
     - 1
   * - Isolation clamps
     - ``u_iso0`` to ``u_iso7``
     - 344
     - 0
     - 0
   * - Top-level glue
     - ``sle_engine``
     - 10
     - 0
     - 0
   * - Total
     -
     - 24,781
     - 5,126
     - 143

Each SRAM pair holds 222 flip-flops: the 128-bit record register, the 64-bit write data, the address and enables, and the pass markers and tile inputs that travel with the records. The crossbar holds a 40-bit crossbar register and a 40-bit spine register for each of the eight tiles, and one register each for the stimulus and the response beat. The two trace stages are 288 flip-flops each, and the response queue is 8 entries of 40 bits. These registers alone are 3,526 flip-flops, and every one is a scan flop after the floorplan.

The whole engine is counted below as eight times the tile plus the top. Logic cells are every standard cell but taps, fillers and decaps. The 16 SRAMs and the eight tile instances are not counted as cells.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Synthesized
     - Placed, logic cells
     - Routed, logic cells
     - Routed, with taps, fillers and decaps
   * - Tile, one copy
     - 26,000
     - 22,497
     - 19,685
     - 20,752
     - 49,814
   * - Top
     - 15,000
     - 24,021
     - 27,019
     - 33,335
     - 126,926
   * - Engine, eight tiles and the top
     - 223,000
     - 203,997
     - 184,499
     - 199,351
     - 525,438

The figures come from the clean-checkout build of commit f1057d2 (``make -j2 signoff``), the placed ones from ``3_place.odb`` of each level and the routed ones from the final layouts (``6_final.odb``, the engine's after its closing ECO round), counted by ``scripts/cell_count.tcl``. The top's synthesized figure is sign-off's count. The tile drops its synthesis buffers at the floorplan and placement adds its own, so it places fewer cells than it synthesizes. The top's count grows from placement to the final layout by the clock trees, the hold buffers, the repair of the long spine wires and the three ECO rounds. With their taps, the placed levels hold 20,685 cells a tile and 31,940 in the top, 197,420 in the engine. In the routed rows the tile adds 1,000 taps, 13,068 fillers and 14,994 decaps to its logic, and the top 4,921 taps, 21,553 fillers and 67,117 decaps. The final engine therefore counts 199,351 logic instances against the estimate of 223,000, and 525,438 with the taps, fillers and decaps that fill its rows, beside its 16 SRAMs.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Function
   * - Tile
     - ``sle_tile``
     - ``eclk``
     - Four lanes, node file with 12 read and 4 write ports, snapshot, changed flag, export and import
   * - Sequencer
     - ``sle_sequencer``
     - ``eclk``
     - Steps, passes, exchange phases, changed-flag reduction, stop, power and rail control, step registers
   * - Host port
     - ``sle_host_port``
     - ``eclk``
     - Carries out queued commands: graph read-modify-writes and reads, register accesses
   * - SRAM pair
     - ``sle_sram_pair``
     - ``eclk``
     - Two ``sle_sram`` of one tile with address, record and write-data registers
   * - Crossbar
     - ``sle_crossbar``
     - ``eclk``
     - Nine 40-bit ports, crossbar and spine registers
   * - Stimulus and response
     - ``sle_stim_skid``, ``sle_resp_fifo``
     - ``eclk``
     - Two-entry skid buffer, 8-entry response queue
   * - AHB-Lite bridge
     - ``sle_ahb_bridge``
     - ``fclk``, ``eclk``
     - Slave, ERROR decisions, busy flag, 8-entry asynchronous command queue, read return
   * - Trace stages
     - ``sle_trace_stage``
     - ``fclk``
     - The neighbour's 288-bit trace bus, two stages
   * - Isolation
     - ``sle_iso_clamp``
     - none
     - Kit AND gates on ``VDD`` that clamp tile outputs low

SRAMs, clock gates, synchronizers and clamps sit behind the wrappers ``sle_sram``, ``sle_clock_gate``, ``sle_sync`` and ``sle_iso_clamp``.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Place
     - Work
   * - S0
     - sequencer
     - word address and pass markers
   * - S1
     - SRAM pair
     - address and chip enable register
   * - S2
     - SRAM pair
     - SRAM read, record register
   * - T0
     - tile
     - record input register
   * - T1
     - tile
     - node-file read, 12 ports, with a bypass from the write register, decay for the first three groups of a pass
   * - T2
     - tile
     - forward from the write register (decayed for the first group of a pass), resolve, cross-word merge
   * - T3
     - tile
     - write register, node file written at its end

A record issued at S0 at edge e is written at edge e+7. The node file decays its home slots at the edge at which the first group of a pass is written, and the first three groups of the pass, which read before that edge, apply the decay to what they read. Because T1 and T2 both forward from the write register, every group sees the state after all earlier groups, so the record-to-record window is one cycle. The tile keeps a snapshot of the node file at every pass end. It serves the changed flag, the exports and the stop, and it is why the cut passes after a stop decision leave no trace.

Floorplan
---------

The engine is two rows of four tiles on either side of a horizontal spine. The spine holds the SRAMs, the crossbar, the sequencer, the bridge and the trace stages.

::

                  north edge: stim_*, resp_*
    +---------+----+---------+----+---------+----+---------+
    | u_tile0 | ch | u_tile1 | ch | u_tile2 | ch | u_tile3 |   R0, pins down
    +---------+----+---------+----+---------+----+---------+
    |  [A0|B0]        [A1|B1]        [A2|B2]        [A3|B3] |
  W |  trace west     crossbar, sequencer, bridge  trace east | E
    |  [A4|B4]        [A5|B5]        [A6|B6]        [A7|B7] |
    +---------+----+---------+----+---------+----+---------+
    | u_tile4 | ch | u_tile5 | ch | u_tile6 | ch | u_tile7 |   MX, pins up
    +---------+----+---------+----+---------+----+---------+
             south edge: clocks, resets, ahb_*, rail_*, scan

The sizes follow from the tile and the 50 um bump pitch. The outline is a whole number of bump pitches, so that the chip can abut its twelve engines on one bump lattice. ``flow/engine/floorplan.tcl`` derives every size below from the tile and SRAM views.

.. list-table::
   :header-rows: 1

   * - Size
     - Derivation
     - Value
   * - Tile side
     - square core at 52% utilization of the cell area after scan insertion (3,078 um2 / 0.52), plus a 1.08 um margin a side
     - 79.11 um
   * - Die width
     - smallest whole number of bump pitches that holds four tiles (316.44 um)
     - 350 um
   * - Tile pitch
     - (350 − 79.11) / 3, rounded down to the 0.432 um step that puts every tile on a site with its M5 pins on track
     - 90.288 um
   * - Channel between tiles
     - tile pitch less the tile, at most 12 um
     - 11.178 um
   * - Die height
     - smallest whole number of bump pitches that holds two tiles and a spine of at least 90 um
     - 250 um
   * - Spine height
     - rows of 0.27 um up to 249.75 um (250 um is no whole number of rows), less two tiles
     - 91.53 um

The south tiles are placed at x = 0, 90.288, 180.576 and 270.864 um with y = 0 (MX), and the north tiles at the same x with y = 170.64 um (R0), on the top row's edge. That leaves 0.25 um of die above the north tiles and 0.026 um east of the last column. The floorplan stops with an error if a tile's signal pin or an SRAM pin misses the top's tracks of its layer (M5 for the tiles, M4 for the SRAMs).

Each tile's SRAMs sit in the spine half next to it, centred under its record pins, A mirrored (MY) and B at R0, so that their pin edges face a shared channel that holds the address, record and write-data registers. A pair is 2 × 16.72 um plus its channel of 18.7 um (18 um snapped to the grid), well inside the 79 um of a tile, and the record bus runs straight into the tile and never along the spine. The SRAM rows stand 2 um inside the spine, the south row from y = 81.07 to 102.67 um and the north row from 147.02 to 168.62 um, so the middle strip between them is 44.35 um high. Pair 0 and pair 4 have their A SRAMs at x = 13.39 um and their B SRAMs at 48.82 um, and each further column is one tile pitch east.

Placement keeps some cells in fenced regions, which are released before the clock tree is built.

.. list-table::
   :header-rows: 1

   * - Cells
     - Region
   * - Each pair's registers (``u_pair0`` to ``u_pair7``)
     - the pair's channel between its SRAMs, reaching 10 um past them towards the spine's centre (x = 30.1 to 48.8 um for pairs 0 and 4)
   * - Each tile's clamps (``u_iso0`` to ``u_iso7``)
     - a strip 9.4 um deep beside the tile's ``xb_export`` pins (x = 8.4 to 19.9 um for tiles 0 and 4)
   * - Trace stages (``u_trace_west``, ``u_trace_east``)
     - 28 um wide around a quarter and three quarters of the width (x = 73.5 to 101.5 um and 248.5 to 276.5 um), between the SRAM rows (y = 103.7 to 146.0 um)

The crossbar, sequencer and bridge are not fenced and settle at the centre of the middle strip. The trace bus keeps its own band on M4 and M6. No top cell is placed over a tile or in a channel, because the floorplan keeps rows only in the spine. M1 to M6 are blocked over each tile, except a 2 um strip along the edge that faces the spine, where the tile's pins are. Tiles route signals on M2 to M6, and the top on M2 to M7, so top nets cross the tiles on M7 only.

The spine height is set by its horizontal tracks, not by its cell area. Over an SRAM row only M6 runs east to west, so nearly every net that crosses the spine lengthwise must use the middle strip. In the placed top, up to 1,940 nets cross a vertical cut through the spine. A 60 um spine leaves a middle strip of about 13 um and about 1,040 horizontal tracks at such a cut, and its global route overflowed. At 91.5 um the strip is about 44 um, and the cut has over 2,100 tracks. The top's cells fill less than a third of the spine's free rows either way. The north and south pins sit at the mouths of the channels between tiles, on M3, M5 and M7 clear of the power straps. The global router counts M7 over a tile's abstract as full, so a pin over a tile found no path to the spine, and its net ran along the die edge to the nearest channel. The south edge holds the clocks, resets, rail handshake and AHB-Lite in the centre channel (``eclk`` on M7 in its middle) and the test ports in the west channel. The north edge holds the stimulus and response ports in the centre channel.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Setup and hold uncertainty
     - Domain
   * - ``eclk``
     - ``eclk``
     - 1.0 ns
     - 30 and 8 ps
     - tiles, sequencer, crossbar, SRAMs, stimulus and response
   * - ``fclk``
     - ``fclk``
     - 2.0 ns, asynchronous
     - 60 and 8 ps
     - AHB-Lite slave, command queue write side, trace stages
   * - ``shift``
     - ``eclk`` in test mode
     - 10 ns
     - 60 and 8 ps
     - ``eclk`` scan chains
   * - ``shift_fclk``
     - ``fclk`` in test mode
     - 10 ns
     - 60 and 8 ps
     - ``fclk`` scan chains

The ``eclk`` trunk enters at the centre of the south edge, climbs the centre channel and runs along the spine with taps for the SRAM pairs, the spine registers and the eight tile clock pins. A tile's clock pin is driven earlier than the spine registers by the tile's own insertion delay, so that registers on both sides of a tile pin see about the same arrival. The clock tree stage builds it in four steps.

1. The SRAM and tile clock pins are taken off the net, and the register tree is built from BUFx12 cells with sink clustering. Left on the net, the tile pins made the builder delay every register to match the tile's insertion delay.
2. Each SRAM pair gets its own BUFx12, driven from the net that clocks the pair's address clock gate, so that both SRAMs see the edge ahead of the registers behind that gate and their inputs meet the SRAM's 50 ps hold at the fast corner with few buffers.
3. The tile branch is three buffer stages from the port: a root for each half of the die where the trunk enters the spine, a BUFx24 in the middle of the spine midway between the half's two columns of tiles, as far from each of its four tile pins, and a BUFx12 3 um from each tile clock pin, so that every copy gets the edge alike.
4. BUFx12 stages ahead of the register tree's root delay it until the tile pins lead their target by the aimed lead (``ENGINE_TILE_LEAD``, 10 ps at SS). The two branch roots then take, of six buffer sizes, the one that brings the lead nearest the aimed one.

The target is the mean spine register arrival less the tile's insertion delay measured flat (``flow/engine/tile_insertion.tcl``: the tile's final netlist and parasitics, 209.3 ps at SS and 126.5 ps at FF). The Liberty view's insertion delay (224.2 ps at SS) carries the 5% late derate and the engine's clock edge, and aimed with it the copies came about 18 ps early. The lead is set early because routing moves the copies further ahead, and the ECO rounds can only delay them: each round balances the branch on its extracted wires by swapping its LVT buffers to the RVT cells of the same footprint (``flow/engine/branch_balance.tcl``), and keeps, for each half, the choice of root, half buffer and leaves whose worst copy is nearest the spine's mean at SS and FF. No wire changes. Each round also moves every ``eclk`` port register that takes the edge more than 40 ps after the port registers' mean one level up the tree, because sign-off holds each within 50 ps of that mean. Linked flat, tile registers run later against the spine at FF than at SS. Routing takes the tile branch first, on M5 and M6 only, with three times the usual spacing and every other net hidden, so that both halves get the same layers. The clock tree of the release build (the clean-checkout build of commit f1057d2) has four delay stages ahead of the register tree and BUFx24 branch roots. The table gives its arrivals at SS with the late derate, as the clock tree stage estimates them from placement (``reports/cts_latency.rpt`` of that build).

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Mean
     - Range
   * - ``eclk`` registers of the top
     - 4,081
     - 558.0 ps
     - 516.3 to 602.6 ps
   * - SRAM clock pins
     - 16
     - 555.7 ps
     - 535.8 to 581.3 ps
   * - Tile clock pins
     - 8
     - 327.8 ps
     - 326.4 to 329.2 ps
   * - ``fclk`` registers
     - 1,045
     - 317.7 ps
     - 301.2 to 342.8 ps

With the tile's flat insertion delay derated to 219.8 ps, the estimate puts the tile registers 10.4 ps ahead of the mean spine register, against the aimed 10 ps. On the routed wires before any ECO round, read by the first ECO round on the route stage's extraction without derates, the tile registers ran ahead of the mean spine register by 38.4 to 40.6 ps at SS in the west half (``u_tile0``, ``u_tile1``, ``u_tile4``, ``u_tile5``) and by 20.6 to 28.4 ps in the east half, and at FF from 10.9 ps ahead to 5.6 ps behind. That round's threshold swaps in the branch brought every copy within 5.5 ps of the spine at SS and 12.8 ps at FF. On the final layout the clock arrival check puts every tile's mean within 11.9 ps of the spine's at SS (-11.9 to -2.4 ps) and within 7.8 ps at FF (+0.1 to +7.8 ps). ``fclk`` serves the bridge's slave side and the two trace stages, and its tree is built by the same stage without further steps.

Every crossing between ``eclk`` and ``fclk`` has a bound of ``set_max_delay -ignore_clock_latency`` (1.0 ns, and 0.8 ns on Gray pointer bits launched by ``eclk``) with ``set_false_path -hold``. No clock groups are used. Commands cross in an asynchronous queue with Gray pointers, read data returns through a handshake with held data, and ``rail_ack`` and the resets are synchronized by two flip-flops. The slave's view of the power state crosses as two single-bit levels, on and parked, each through its own synchronizer, because no 2-bit code of ``POWER`` changes one bit in every transition.

.. list-table::
   :header-rows: 1

   * - Reset
     - Pin
     - Synchronized into
     - Clears
     - Minimum low time
   * - engine reset
     - ``erst_n``
     - ``eclk``
     - sequencer, step and control registers, crossbar, pass reads of the graph store, stimulus and response ports, and through the park state the tiles
     - 20 ``eclk`` cycles
   * - fabric reset
     - ``frst_n``
     - ``fclk`` and ``eclk``
     - AHB-Lite slave, command queue and read return on both sides, the host's read-modify-write stages beside the SRAMs
     - 10 ``fclk`` cycles
   * - tile reset
     - tile port ``rst_n``
     - driven by the sequencer
     - node files, lanes
     - 16 cycles

Flip-flops use synchronous resets, because no ASAP7 scan flop has an asynchronous reset, and every clock-gate enable includes the reset of the flops behind it. No reset pin reaches an output port. ``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata`` come from ``fclk`` flip-flops, and the master shares ``frst_n``. The address-phase register has no reset, and a transfer sampled while the synchronized fabric reset is still asserted waits until the slave is out of reset. The whole host path to the graph store is in the fabric reset's domain on both clocks, so an engine reset alone never resets one side of a crossing, and posted writes drain into the SRAMs while the sequencer is in reset. The engine reset reaches its logic one ``eclk`` cycle after the stimulus and response ports have been forced idle, and leaves it one cycle before they are released. The registers beside the SRAMs that carry both pass reads and host writes are cleared only while both resets are asserted. Two raw pins reach logic without a synchronizer, both to hold a state from power-up before any synchronizer has settled. The isolation clamp enable takes the raw ``erst_n`` pin, so that the clamps hold with no clock running. The slave's address-phase valid flag samples the bus at every ``fclk`` edge while the raw ``frst_n`` and its synchronized copy are both low, so that it starts from the idle bus even where ``ahb_hready`` is the slave's own ``ahb_hreadyout``. That flag cannot go metastable, because the term changes only with the rising pin while the bus is idle and the flag already clear. The interface specification gives the cycle timing of each reset at the ports and how the minimum low times follow from it.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Name
     - Settings
   * - functional
     - ``func``
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - evaluator off
     - ``evoff``
     - as ``func``, isolation enable held on by case analysis
   * - scan shift
     - ``shift``
     - ``test_mode`` = 1 by case analysis, ``scan_en`` timed as an input

The tile has ``func`` and ``shift`` only.

Timing budget
-------------

The targets hold at SS, 0.63 V and 100 C, and hold also at FF. An ``eclk`` stage has 1,000 ps less 30 ps of uncertainty and 5% derate, about 920 ps of logic and wire. Every tile pin is registered on both sides, so every path across a tile edge is one register-to-register hop. The tile's port budget gives 60% of the period (600 ps) to the top's side and keeps 400 ps for its own pin-to-register and register-to-pin paths. At the top the ports count from the mean clock arrival: AHB-Lite 1,000 ps, trace bus 800 ps, stimulus and response 450 ps. SLVT cells are held to at most 25% of the cells of each level. Hold margin inside the tile is 5 ps, because hold inside a block reads 4 to 6 ps worse in flat timing than alone. The SRAM has a typical timing view only, so the constraints derate its delays by 10% each way, and every figure through an SRAM is an estimate.

Power
-----

.. list-table::
   :header-rows: 1

   * - Domain
     - Supply
     - Contents
   * - ``PD_TOP``
     - ``VDD``
     - everything but the tiles, SRAMs included
   * - ``PD_EV``
     - ``VDD_EV``, switched off-chip
     - the eight tiles

Both rails are 0.7 V and share ``VSS``. There are no level shifters. Each tile output is clamped low by a kit AND gate on ``VDD`` beside the tile's pins. The clamp enable is the sequencer's isolation register ORed with the raw ``erst_n`` pin, and ``test_mode`` turns it off. Each tile has its own ``VDD_EV`` and ``VSS`` grid up to M6, with pins on M6. The top adds M7 straps, and M8 and M9 from the bumps.

Every bump stands on one lattice of 50 um pitch in x and y, so no two bumps are closer than 50 um, and each site carries one rail. A site is a supply site where its column and row indices add to an even number and a ``VSS`` site elsewhere, so supply and ``VSS`` alternate in both directions. A supply site is ``VDD_EV`` where its 16 um pad lies over a tile row and ``VDD`` where it lies over the spine. The floorplan fits as many sites as the die holds (7 columns and 5 rows) and derives the lattice origin from the die and the placed tiles. Every row of pads must lie over a tile row or over the spine alone, the spine must hold two rows, and every tile must have a ``VDD_EV`` pad wholly over it. Of the origins that meet these rules, in 0.1 um steps, it takes the middle of the window that centres the lattice best on the die. The first site is then at x = 25.0 um and y = 39.5 um, and the 35 sites are 7 ``VDD``, 11 ``VDD_EV`` and 17 ``VSS``. (A second window, with the first row at 8.0 to 12.6 um, meets the rules too, with two rows over the south tiles and one over the north tiles. Its lattice sits 0.2 um further off centre.) One row of pads lies over the south tiles, two over the spine and two over the north tiles. Every tile has a ``VDD_EV`` pad wholly over it, and ``u_tile0`` and ``u_tile3`` have two. The bump table of the release build's floorplan (``2_floorplan.odb`` of the clean-checkout build of commit f1057d2) has exactly these sites.

The floorplan writes the sites to a bump table (``2_bumps.csv`` in the build folder, one line a site: site, net, column, row and pad centre in um). The M8 and M9 straps, the IR source points, the supply pins of the abstract and the table of sites in the integration notes (Supplies) are all written from it, and the floorplan check holds it to these rules.

.. list-table::
   :header-rows: 1

   * - Layer
     - Nets
     - Straps
   * - M1, M2 in each tile
     - ``VDD_EV``, ``VSS``
     - rails of the tile's rows
   * - M5, M6 in each tile
     - ``VDD_EV``, ``VSS``
     - 0.12 um (M5) and 0.288 um (M6) at a 5.4 um pitch, with the tile's supply pins on M6
   * - M1, M2
     - ``VDD``, ``VSS``
     - rails of the spine's rows
   * - M5
     - ``VDD``, ``VSS``
     - 0.12 um at a 2.16 um pitch in the spine, joined to the SRAMs' M4 rails
   * - M6
     - ``VDD``, ``VSS``
     - 0.288 um at a 4.32 um pitch in the spine
   * - M7
     - ``VDD``, ``VSS`` over the spine and channels, ``VDD_EV``, ``VSS`` over each tile
     - 0.544 um at a 10.8 um pitch, joined to the spine's M6 and to the tiles' M6 pins
   * - M8
     - ``VSS`` and the supply below, in turn
     - 1.6 um at a 3.0 um pitch across the whole width, ``VDD_EV`` over the tile rows and ``VDD`` over the spine, no supply strap across the edge of a tile row
   * - M9
     - the site's net
     - six 1.6 um straps at a 3.0 um pitch under each pad, up to 24 um either side of its centre (a supply site's end 1 um inside its band), and one ``VDD_EV`` strap along each of the west and east edges

The floorplan's grid stage cuts the spine's M5 and M6 straps back to 0.5 um from every tile edge that faces the spine (``flow/engine/grid_clear.tcl``). The spine grid's last M6 strap stopped 0.13 um short of the north tiles' pin edge, and the router could not reach the tile pins beside it (188 spacing and end-of-line violations on M5 after the first route of the 350 x 250 um outline).

The two edge straps on M9 join the ``VDD_EV`` of the north and south tile rows, which would otherwise meet only through their bumps. They are part of the floorplan's grid, so the IR source points are written from the grid that sign-off reads. The drop is computed from source points on the M9 straps under each pad: on each of the six straps, at the pad's centre and 6 um either side. ``make engine-sources`` writes them into ``signoff/sle_engine.sources.toml`` from the floorplan's bump table and straps, and rewrites the bump table of the integration notes.

The static drop limit is 3% per rail at 1.25 times the peak workload's power with each SRAM at 2.0 mW. Drop is linear in current, so the check runs at measured power with each SRAM at 1.6 mW (2.0 / 1.25), against the shares divided by 1.25. The drops of the two levels add on ``VDD_EV`` and ``VSS``, so the 3% is shared out.

.. list-table::
   :header-rows: 1

   * - Level
     - Share at the required condition
     - Limit at measured power
   * - Tile
     - 0.625%
     - 0.5%
   * - Engine top
     - 2.375%
     - 1.9%

The peak workload is a compiled graph in which every lane conducts and every node toggles in every pass. The testbench run ``+test=workload`` runs it and marks the sustained passes for the power check.

Scan and clock gating
---------------------

Every flip-flop is a scan flop. Chains stay inside one clock domain and one power domain, so the tile chains (two a tile), the top's ``eclk`` chains (four) and its ``fclk`` chains (two) are separate, 22 in all, and each ends on a top port. No chain ends on a synchronizer's first stage, because a synchronizer's second stage always follows its first. Scan flops replace plain flops at the floorplan, and chains are stitched by location after global placement: each domain's flops are cut by position from west to east into four (``eclk``) or two (``fclk``) shares, and each chain runs up one strip and down the next.

The integration notes (Scan chains) give the chains and their lengths as placed. Clock gates (ICG cells behind ``sle_clock_gate``, test enable on ``scan_en``) gate node-file entries in groups of eight, the snapshot, the lane stages when no group is in flight, the SRAM pair registers, the crossbar and the register banks. Every gate enable includes the reset of the flops behind it. The platform marks ``SDF*`` and ``ICG*`` as don't-use, so the flow overrides that list.

Risks
-----

.. list-table::
   :header-rows: 1

   * - Risk
     - Plan
   * - Node file with 12 read and 4 write ports at 1 GHz, the densest logic and current in the engine
     - written first, placed density judged at placement, own dense grid, tile IR measured early
   * - 1,024 record bits and the crossbar leaving the spine for the tiles
     - record bus straight into the adjacent tile, channels carry only clock, reset and scan, trace bus in its own band
   * - Tile and spine clock arrivals
     - tile insertion delay allowed for at the top, flat timing across both levels
