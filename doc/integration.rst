Integration notes
=================

The engine is delivered as one hardened block, ``sle_engine``, 350 um wide and 250 um tall, which contains eight placed copies of the hardened tile ``sle_tile`` and 16 ``fakeram7_128x64`` SRAMs. The chip places twelve engines. Each engine needs two clocks, two resets, an AHB-Lite master, a regulator for its switched rail ``VDD_EV`` and 35 bumps on a 50 um lattice. What the engine does at its ports is specified in the interface document (Engine interface and behaviour), and how it is built in the plan (Engine plan).

Views
-----

``make views`` builds the views of both levels from their final layouts (``6_final.odb`` and ``6_final.spef``) into ``build/tile/views`` and ``build/engine/views``. Set ``TILE_BUILD`` or ``ENGINE_BUILD`` to move a level's build folder, and its views with it. Each engine view is a target of its own (``engine-views-SS``, ``-TT``, ``-FF``, ``-func``, ``-evoff``, ``-shift`` and ``-abstract``), and each runs in its own OpenROAD session. The tile's views (``tile-views``) are written by one session a corner.

.. list-table::
   :header-rows: 1

   * - View
     - Engine
     - Tile
   * - GDS
     - ``build/engine/views/sle_engine.gds``
     - ``build/tile/views/sle_tile.gds``
   * - LEF abstract
     - ``build/engine/views/sle_engine.lef``
     - ``build/tile/views/sle_tile.lef``
   * - Liberty at SS, TT and FF
     - ``build/engine/views/sle_engine_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``build/tile/views/sle_tile_SS.lib``, ``_TT.lib``, ``_FF.lib``
   * - Netlist
     - ``build/engine/views/sle_engine.v``
     - ``build/tile/views/sle_tile.v``
   * - SPEF
     - ``build/engine/views/sle_engine.spef``
     - ``build/tile/views/sle_tile.spef``
   * - SDC by mode
     - ``build/engine/views/sle_engine_func.sdc``, ``_evoff.sdc``, ``_shift.sdc``
     - ``build/tile/views/sle_tile_func.sdc``, ``_shift.sdc``
   * - Bump check
     - ``build/engine/views/sle_engine_bumps.rpt``
     - none
   * - UPF
     - ``flow/upf/sle_engine.upf``
     - none

Each level has one SPEF, which serves every corner. The PDK's extraction rules hold a single RC model, so the flow extracts once and the flow and sign-off read the same file at SS, TT and FF.

The tile's constraints of ``func`` and ``shift`` are written back by OpenROAD from its final layout (``tile-views-sdc``, ``sle_tile_func.sdc`` and ``sle_tile_shift.sdc``), so that they read no other file. The tile has no ``evoff`` mode, because it is unpowered and clamped in that mode and only the engine's ``evoff`` constraints apply. The engine's SDC views are written the same way.

The engine's GDS has the tile's layout merged in. Its SRAM cells are empty, because the kit gives ``fakeram7_128x64`` as an abstract only. The netlists leave out fillers, decaps and taps. The engine's netlist instantiates ``sle_tile`` and ``fakeram7_128x64``, so you need the tile's netlist and SPEF as well to time the engine flat.

Each engine Liberty view is one timing model for all three modes. Each mode is characterized on its own, with the case analysis of its constraints and ``scan_en`` free, so the model holds the scan chain and scan enable arcs. An arc that differs between modes carries a ``when`` condition on the ports that the mode's constraints hold: ``test_mode`` high in ``shift`` and ``rail_ack`` low in ``evoff``. The isolation clamps are closed whenever the rail is not acknowledged, so you must hold ``rail_ack`` low when you time ``evoff`` at the chip, and ``test_mode`` high in ``shift``. Each clock-to-output arc comes twice, under ``mode (arrival, "late")`` and ``mode (arrival, "early")``. The late table gives the latest register arrival at the output and the early table the earliest, both at the constraints' 10 fF load, so the chip times setup with one and hold with the other. Outputs carry no pin capacitance, because the tables already hold the engine's own net.

No input has a driving cell in the model, because the chip adds its own driver. Every setup and hold arc is timed again with the constraints' driving cell and derates (5%, and 10% on the SRAM), and loses the delay that a chip timer gives that cell into the lumped pin, because the model is characterized with the derates set aside and the chip derates no check arc. The clock ports are characterized with the edge that the driving cell gives the lumped pin, and every arc of a clock then takes the difference between the registers' arrival behind the driving cell on the routed clock net and behind the lumped pin (about -8 to -12 ps). The arcs of ``rail_ack`` and the two resets have no register check behind them and keep the model's values. ``VDD``, ``VDD_EV`` and ``VSS`` are power pins at the corner's voltage. The SRAM has a typical timing view only, so every arc through an SRAM is an estimate. The clock insertion delays of both clocks are in the views. The view step stops with FAIL if a model lacks the clock arc of an output that registers reach, because ``write_timing_model`` drops such an arc where the last input port also reaches the output through logic.

The check arcs hold one value, for the constraints' driving cell and load, so a chip driver of another strength moves them, and the early table takes the late table's edge. Views written by the flow of commit e759102 or later take the tile's check arcs as tables over the edge at the tile pin, and the scan inputs then read within 5.8 ps of flat timing for setup (79 ps before, run record "Engine Liberty view against flat timing", section With check tables in the tile views). Every data input carries a ``max_transition`` of 320 ps less what its own wire inside the engine adds, which is the kit's limit at the first cell behind the pin, so your timer repairs a net that delivers a slower edge.

The SDC views are the constraints of each mode as read on the final layout and written back, so their port delays carry the reference arrival of this layout. The sources are ``flow/engine/sle_engine.sdc`` (``func`` and ``evoff``, chosen by ``ENGINE_MODE``) and ``flow/engine/sle_engine_shift.sdc``.

The engine's abstract blocks every layer that the layout uses, M1 to M9, over the whole outline. Its supply pins are one 16 um square on M9 for each bump site, taken from the floorplan's bump table. Before it writes the abstract, ``engine-views-abstract`` checks that every pad lies over M9 straps of its own net and of no other, writes the result for each site into ``sle_engine_bumps.rpt``, and stops if a pad fails. (``ENGINE_BUMP_CHECK=report`` writes the abstract anyway, for inspection only.)

Supplies
--------

The engine has three supply nets: ``VDD`` (0.7 V, always on), ``VDD_EV`` (0.7 V, switched by the board regulator) and ``VSS``. ``VDD`` feeds the spine, the SRAMs and the isolation clamps, and ``VDD_EV`` the eight tiles. All three are fed from bumps on one lattice of 50 um pitch in x and y, and each site carries one net. Supply and ``VSS`` sites alternate in both directions, because a site is a supply site where its column and row indices add to an even number. Supply sites over the tiles carry ``VDD_EV`` and those over the spine ``VDD``. You must connect a 16 um pad, centred on the site, at every site below. The engine has M9 of the site's own net, and no other, under each pad, and its LEF gives the same sites as its supply pins.

The table below is written by ``make engine-sources`` from the floorplan's bump table, and is that of the clean-checkout builds of commits f1057d2 (release 1.0) and 643cfe2 (release 1.1), which write the same table. The lattice is set in ``flow/engine/floorplan.tcl``.

.. bump table start

.. Generated by scripts/bump_table.tcl from the floorplan's bump table; do not edit.

The first site (column 0, row 0) is centred at x = 25.0 um, y = 39.5 um from the engine's lower left corner. The 35 sites are 7 ``VDD``, 11 ``VDD_EV`` and 17 ``VSS``.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Row, y (um)
     - Column 0, x = 25.0 um
     - Column 1, x = 75.0 um
     - Column 2, x = 125.0 um
     - Column 3, x = 175.0 um
     - Column 4, x = 225.0 um
     - Column 5, x = 275.0 um
     - Column 6, x = 325.0 um
   * - 4, 239.5
     - ``VDD_EV``
     - ``VSS``
     - ``VDD_EV``
     - ``VSS``
     - ``VDD_EV``
     - ``VSS``
     - ``VDD_EV``
   * - 3, 189.5
     - ``VSS``
     - ``VDD_EV``
     - ``VSS``
     - ``VDD_EV``
     - ``VSS``
     - ``VDD_EV``
     - ``VSS``
   * - 2, 139.5
     - ``VDD``
     - ``VSS``
     - ``VDD``
     - ``VSS``
     - ``VDD``
     - ``VSS``
     - ``VDD``
   * - 1, 89.5
     - ``VSS``
     - ``VDD``
     - ``VSS``
     - ``VDD``
     - ``VSS``
     - ``VDD``
     - ``VSS``
   * - 0, 39.5
     - ``VDD_EV``
     - ``VSS``
     - ``VDD_EV``
     - ``VSS``
     - ``VDD_EV``
     - ``VSS``
     - ``VDD_EV``

.. bump table end

The static drop limit of 3% a rail is spent inside the engine (0.625% in the tile and 2.375% in the top), measured from ideal sources on the M9 straps under each pad. Any drop ahead of the pads, in the package and the chip's bumps, is therefore outside the engine's budget, and you must hold every pad at 0.7 V. In the clean-checkout build of commit f1057d2, sign-off counts 111.73 mW for the engine at TT on the peak workload. The eight tiles draw 30.6 mW of it from ``VDD_EV``, 3.827 mW each, and ``VDD`` carries the top's own 10.4 mW and the sixteen SRAMs' 70.7 mW, at the 4.42 mW that the kit's SRAM view and the limits give each. The static drop on that power is 0.25% inside the tile, and 1.66% on ``VDD``, 0.37% on ``VDD_EV`` and 1.30% on ``VSS`` inside the top. The figures on ``VDD`` and ``VSS`` are estimates, pessimistic by the SRAMs' share, because the plan takes an SRAM at 1.6 mW.

The outline is a whole number of pitches, so engines keep the lattice when they abut east to west, or when they are set apart by whole pitches. Because the engine has an odd number of columns and rows, the sites on either side of a seam between two engines of the same orientation are of the same kind (two supply sites, or two ``VSS`` sites, 50 um apart). The pitch holds across the seam, but the alternation does not.

Power states
------------

The tiles' rail is switched by the board regulator under a four-phase handshake. The engine drives ``rail_req`` from a flip-flop and takes ``rail_ack`` through a two-flip-flop synchronizer into ``eclk``. The host parks and unparks the tiles through ``CTRL`` and sees the state in the ``POWER`` field of ``STATUS``.

.. list-table::
   :header-rows: 1

   * - ``POWER``
     - State
     - ``rail_req``
     - ``rail_ack``
     - ``VDD_EV``
     - Isolation and tile reset
   * - 0
     - parked
     - low
     - low
     - may be off
     - on
   * - 1
     - unparking
     - high
     - low until the rail is in regulation
     - rising
     - on
   * - 2
     - on
     - high
     - high
     - in regulation
     - off
   * - 3
     - parking
     - low
     - high until the regulator drops it
     - in regulation until 10 ns after ``rail_ack`` falls
     - on

An unpark runs as follows.

1. An UNPARK write, taken only when parked, raises ``rail_req``.
2. The regulator brings ``VDD_EV`` into regulation and then raises ``rail_ack``.
3. Once ``rail_ack`` is through the synchronizer, the engine counts 16 ``eclk`` cycles with the tile reset held, then releases the tile reset and turns isolation off at the same edge. ``POWER`` reads 2, and a START can be taken.

A park runs as follows.

1. A PARK write, taken only when on, waits until no step runs (the last response beat accepted).
2. The engine turns isolation on, asserts the tile reset and drops ``rail_req``.
3. The regulator drops ``rail_ack``, and it may take ``VDD_EV`` out of regulation no sooner than 10 ns later.
4. When the engine has seen ``rail_ack`` low, ``POWER`` reads 0.

The regulator must keep the four-phase order: ``rail_ack`` rises only after ``rail_req`` has risen, and falls only after ``rail_req`` has fallen, unless the rail fails. It must raise ``rail_ack`` only once ``VDD_EV`` is in regulation, and it must drop ``rail_ack`` at least 10 ns before ``VDD_EV`` leaves regulation, on a park and on any failure alike. If ``rail_ack`` falls while the tiles are on, the engine treats it as a rail fault. It turns isolation on and asserts the tile reset at once, drops ``rail_req``, cancels any step with the response beats not yet transferred, and sets ``FAULT`` and ``ABORTED``, also with no step running. The 10 ns cover the synchronizer and the isolation register, so that the clamps hold before the rail fails. After an engine reset, and after a fault, ``rail_req`` is low and the engine counts as parked only once it has seen ``rail_ack`` low. In test mode ``rail_req`` is held high and isolation is off, so scan test needs ``VDD_EV`` on.

The engine sets no time limit on the regulator. ``POWER`` stays 1 until ``rail_ack`` rises and 3 until it falls. The engine answers each edge of ``rail_ack`` on the ``eclk`` edges below, counted from the first rising edge after the change. Each can come one edge later where the synchronizer's first stage goes metastable.

.. list-table::
   :header-rows: 1

   * - ``rail_ack`` edge
     - Engine response
   * - rises during an unpark
     - Tile reset released, isolation off and ``POWER`` at 2 from the 19th edge
   * - falls during a park
     - ``POWER`` at 0 from the 3rd edge
   * - falls while the tiles are on (rail fault)
     - Isolation on, tile reset asserted and ``rail_req`` low from the 3rd edge, so the clamps hold within about 4 ns of the fall

The host sees a new ``POWER`` value a few ``fclk`` cycles after the engine, through a two-flip-flop synchronizer.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Frequency
     - Serves
   * - engine clock
     - ``eclk``
     - 1.0 GHz or slower, 100 MHz in shift
     - tiles, sequencer, crossbar, SRAMs, stimulus and response
   * - fabric clock
     - ``fclk``
     - 500 MHz or slower, asynchronous to ``eclk``, 100 MHz in shift
     - AHB-Lite slave, trace stages

Both resets are asynchronous and active low, and each is synchronized inside into every clock that it resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Port
     - Clears
     - Minimum low time
     - Clocks that must run
   * - engine reset
     - ``erst_n``
     - sequencer, step and control registers, crossbar, stimulus and response ports, and through the park state the tiles
     - 20 ``eclk`` cycles (20 ns at 1.0 GHz)
     - ``eclk``
   * - fabric reset
     - ``frst_n``
     - AHB-Lite slave and the host path to the graph store on both clocks
     - 10 ``fclk`` cycles (20 ns at 500 MHz)
     - ``eclk`` and ``fclk``

While ``frst_n`` is low, the ``fclk`` period must be at least twice the ``eclk`` period, so that the command queue is cleared after its last ``eclk`` load. At power-up, hold both resets low for their minimum low times with both clocks running. The outputs are unknown until the synchronizers have settled: ``stim_ready`` and ``resp_valid`` for three ``eclk`` edges, ``rail_req`` for four, and the AHB-Lite outputs for three ``fclk`` edges. Neither reset clears the graph store or the trace bus. The interface document (Resets) gives what each reset does at the ports, cycle by cycle.

The AHB-Lite master must share ``frst_n``, present no transfer while it is low, and hold ``ahb_hwdata`` through wait states. In a system with this slave alone, ``ahb_hready`` can be ``ahb_hreadyout`` itself. After a fabric reset, and after every step, read ``STATUS`` before you access the graph store or a step register, because only a ``STATUS`` read that shows no step running clears the slave's busy flag.

Pins
----

Every signal pin sits on the die edge, 0.4 um deep, on a routing track of its layer and clear of the power straps, at its layer's minimum width (18 nm on M3, 24 nm on M4 and M5, 32 nm on M6 and M7), ``eclk`` too. The north and south pins sit at the mouths of the channels between tiles, because the tiles block M1 to M6 and the router counts M7 over a tile as full, so a pin over a tile would have no path into the spine. AHB-Lite, the rail handshake, clocks and resets take the south mouth of the centre channel (x from 169.4 to 180.6 um), with ``eclk`` on M7 in its middle, and the scan ports the south mouth of the west channel (x from 79.1 to 90.3 um). The stimulus and response ports take the north mouth of the centre channel. Each of these pins takes whichever of M3, M5 and M7 has the next free track, so a bus's bits alternate between the three layers. ``trace_in`` is on the west edge and ``trace_out`` on the east edge at the same heights, centred on the spine, with even bits on M4 and odd bits on M6.

The table gives each port's centre along its edge (x on the north and south edges, y on the west and east edges), from the engine's lower left corner.

The table is written by ``scripts/pin_table.tcl`` from ``2_floorplan.odb``, and is that of the clean-checkout builds of commits f1057d2 (release 1.0) and 643cfe2 (release 1.1), which write the same table.

.. pin table start

.. Generated by scripts/pin_table.tcl from the engine's 2_floorplan.odb; do not edit.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Edge
     - Layers
     - Lowest bit (um)
     - Highest bit (um)
     - Mean pitch (um)
   * - ``test_mode``
     - in
     - south
     - M5
     - 79.596
     - 79.596
     -
   * - ``scan_en``
     - in
     - south
     - M3
     - 79.605
     - 79.605
     -
   * - ``scan_in[21:0]``
     - in
     - south
     - M3, M5, M7
     - 79.632
     - 81.516
     - 0.090
   * - ``scan_out[21:0]``
     - out
     - south
     - M3, M5, M7
     - 81.549
     - 83.277
     - 0.082
   * - ``fclk``
     - in
     - south
     - M7
     - 169.872
     - 169.872
     -
   * - ``frst_n``
     - in
     - south
     - M5
     - 169.884
     - 169.884
     -
   * - ``erst_n``
     - in
     - south
     - M3
     - 169.893
     - 169.893
     -
   * - ``rail_req``
     - out
     - south
     - M3
     - 170.109
     - 170.109
     -
   * - ``rail_ack``
     - in
     - south
     - M5
     - 170.124
     - 170.124
     -
   * - ``ahb_hsel``
     - in
     - south
     - M7
     - 170.192
     - 170.192
     -
   * - ``ahb_hwrite``
     - in
     - south
     - M3
     - 170.325
     - 170.325
     -
   * - ``ahb_hready``
     - in
     - south
     - M5
     - 170.364
     - 170.364
     -
   * - ``ahb_hreadyout``
     - out
     - south
     - M7
     - 170.512
     - 170.512
     -
   * - ``ahb_hresp``
     - out
     - south
     - M3
     - 170.541
     - 170.541
     -
   * - ``ahb_htrans[1:0]``
     - in
     - south
     - M3, M5
     - 170.604
     - 170.757
     - 0.153
   * - ``ahb_hsize[2:0]``
     - in
     - south
     - M3, M5, M7
     - 170.832
     - 170.973
     - 0.071
   * - ``ahb_haddr[15:0]``
     - in
     - south
     - M3, M5, M7
     - 171.084
     - 172.284
     - 0.080
   * - ``ahb_hwdata[31:0]``
     - in
     - south
     - M3, M5, M7
     - 172.432
     - 175.077
     - 0.085
   * - ``eclk``
     - in
     - south
     - M7
     - 174.992
     - 174.992
     -
   * - ``ahb_hrdata[31:0]``
     - out
     - south
     - M3, M5, M7
     - 175.164
     - 177.804
     - 0.085
   * - ``stim_valid``
     - in
     - north
     - M7
     - 169.872
     - 169.872
     -
   * - ``stim_ready``
     - out
     - north
     - M5
     - 169.884
     - 169.884
     -
   * - ``stim_data[39:0]``
     - in
     - north
     - M3, M5, M7
     - 169.893
     - 173.244
     - 0.086
   * - ``resp_valid``
     - out
     - north
     - M3
     - 173.349
     - 173.349
     -
   * - ``resp_ready``
     - in
     - north
     - M7
     - 173.392
     - 173.392
     -
   * - ``resp_data[39:0]``
     - out
     - north
     - M3, M5, M7
     - 173.484
     - 176.844
     - 0.086
   * - ``trace_in[287:0]``
     - in
     - west
     - M4, M6
     - 114.588
     - 138.384
     - 0.083
   * - ``trace_out[287:0]``
     - out
     - east
     - M4, M6
     - 114.588
     - 138.384
     - 0.083

.. pin table end

Port budgets
------------

A port's budget is the external delay that the constraints leave to the chip, on the way in and on the way out. Delays count from the mean clock arrival at the engine's registers of the port's clock, so the chip's registers on these interfaces should see the clock at about the engine's insertion delay. Every input is timed with a BUFx2 driver and every output with a 10 fF load. The minimum external delay is 0 ps for every port, so hold is timed against a chip that adds no delay.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock and period
     - External delay, inputs and outputs
   * - ``ahb_*``
     - ``fclk``, 2.0 ns
     - 1,000 ps
   * - ``trace_in``, ``trace_out``
     - ``fclk``, 2.0 ns
     - 800 ps
   * - ``stim_*``, ``resp_*``
     - ``eclk``, 1.0 ns
     - 450 ps
   * - ``scan_in``, ``scan_out`` in ``func`` and ``evoff``
     - the chain's clock
     - 200 ps on ``eclk`` chains, 400 ps on ``fclk`` chains
   * - every data port and ``scan_en`` in ``shift``
     - ``shift`` or ``shift_fclk``, 10 ns
     - 4,000 ps
   * - ``rail_ack``, ``erst_n``, ``frst_n``
     - asynchronous
     - at most 1.0 ns from the pin to the first synchronizer stage inside, no hold check
   * - ``rail_req``
     - asynchronous
     - at most 1.0 ns from its flip-flop to the pin, no hold check

Scan chains
-----------

The engine has 22 scan chains, each inside one clock domain and one power domain. Every chain starts at ``scan_in[k]`` and ends at ``scan_out[k]`` on the south edge. Shift at 100 MHz on both clock ports with ``test_mode`` and ``scan_en`` high and both resets held high. The SRAM chip enables are held off while ``scan_en`` is high, so shift does not disturb the graph store.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Through
     - Flip-flops a chain
   * - 0 to 15 (2t and 2t+1 for tile t)
     - ``eclk``
     - the tiles
     - 1,146
   * - 16 to 19
     - ``eclk``
     - the spine
     - 1,019, 1,023, 1,023 and 1,016
   * - 20 and 21
     - ``fclk``
     - the spine
     - 527 and 518

The lengths are from the scan chain report that each level's placement writes (``reports/scan_chains.txt``). The figures are those of both levels' placements in the clean-checkout build of commit f1057d2.

What the chip provides
----------------------

Around each engine the chip must provide:

* ``eclk`` at 1.0 GHz or slower and ``fclk`` at 500 MHz or slower, asynchronous to each other, with the ``fclk`` period at least twice the ``eclk`` period while ``frst_n`` is low, and 100 MHz on both in shift
* ``erst_n`` low for at least 20 ``eclk`` cycles and ``frst_n`` for at least 10 ``fclk`` cycles, each with its clocks running, both together at power-up
* an AHB-Lite master on ``fclk`` that shares ``frst_n``, a stimulus source and a response sink on ``eclk``, and the neighbour's trace bus on ``fclk``
* a regulator for the engine's own ``VDD_EV`` that keeps the handshake above, with ``rail_ack`` dropped at least 10 ns before the rail leaves regulation
* ``VDD`` at 0.7 V, always on, and a 16 um pad on each of the 35 bump sites, on the lattice whose origin is given above, held at 0.7 V at every pad because the engine's 3% starts there
* no wire or via of its own over the engine, whose layout uses M1 to M9 across its whole outline, and no pad but those on its sites
* room outside the outline to reach the north and south pins at the channel mouths
* the tester's connections to the 22 chain ends, ``scan_en`` and ``test_mode``, with ``scan_en`` and ``test_mode`` held low in functional use and both resets held high during shift

Engines can abut only east to west, in the same orientation. There the trace pins of the two engines meet at the same height and layer, so the chip's netlist must join ``trace_out[i]`` of the west engine to ``trace_in[i]`` of the east engine, which the abutting pins then connect. The M8 straps run to the west and east edges too, so abutting engines join their ``VDD``, ``VSS`` and ``VDD_EV`` straps at the seam. Engines whose ``VDD_EV`` rails are switched apart, each by its own regulator, must therefore be set one or more 50 um pitches apart instead. The north and south pins face each other at the same x on the same layers (``fclk`` and ``stim_valid`` are both on M7 at x = 169.872 um), so engines must never abut north to south. Leave a routing channel between rows of engines whose height is a whole number of 50 um pitches, so that the bump lattice holds.
