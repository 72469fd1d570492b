Integration notes
=================

The engine is delivered as one hardened block, ``sle_engine``, that contains eight placed copies of the hardened tile ``sle_tile`` and 16 ``fakeram7_128x64`` SRAMs. The chip places twelve engines. This document lists what the chip must provide and what it gets.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Engine
     - Tile
     - Made by
   * - GDS
     - ``build/engine/6_final.gds``
     - ``build/tile/6_final.gds``
     - ``make engine``, ``make tile``
   * - LEF abstract
     - ``build/engine/views/sle_engine.lef``
     - ``build/tile/views/sle_tile.lef``
     - ``make views``
   * - Liberty at SS, TT and FF
     - ``build/engine/views/sle_engine_{SS,TT,FF}.lib``
     - ``build/tile/views/sle_tile_{SS,TT,FF}.lib``
     - ``make views``, one corner a session
   * - Netlist
     - ``build/engine/6_final.v``
     - ``build/tile/6_final.v``
     - ``make views``
   * - SPEF
     - ``build/engine/6_final.spef``
     - ``build/tile/6_final.spef``
     - ``make views``
   * - SDC by mode
     - ``flow/engine/sle_engine.sdc`` (``func``, ``evoff``), ``flow/engine/sle_engine_shift.sdc``
     - ``flow/tile/sle_tile.sdc``, ``flow/tile/sle_tile_shift.sdc``
     - committed
   * - UPF
     - ``flow/upf/sle_engine.upf``
     - none
     - committed

The Liberty views are written from an SDC without a driving cell on the clock port, so they do not add the driver's delay to every arc. Each corner's view is written in its own session, because a session with several corners loaded gives the fast view the slow clock-to-output delay.

Supplies
--------

The engine has three supply nets: ``VDD`` (0.7 V, always on), ``VDD_EV`` (0.7 V, switched by the board regulator) and ``VSS``. They are fed from bumps on M9 at a 50 um pitch, each net on its own lattice, ``VSS`` offset by 25 um in both directions. ``VDD_EV`` bumps lie over the tiles and ``VDD`` bumps over the spine. The chip must connect a 16 um pad at every bump position of the engine's LEF.

The engine drives ``rail_req`` to the regulator and takes ``rail_ack`` back through a two-flop synchronizer. The regulator must raise ``rail_ack`` only once ``VDD_EV`` is in regulation, and it must drop ``rail_ack`` at least 10 ns before ``VDD_EV`` leaves regulation. The engine then clamps the tile outputs before the rail fails. In test mode ``rail_req`` is held high, so scan test needs ``VDD_EV`` on.

Clocks and resets
-----------------

``eclk`` (1.0 GHz) and ``fclk`` (500 MHz) are asynchronous to each other. ``eclk`` enters at the centre of the south edge. Both resets are asynchronous, active low, and must stay low for at least 20 ns. The AHB-Lite master must share ``frst_n``, because a transfer whose data phase falls while ``frst_n`` is low completes with OKAY and has no effect, and it must hold ``ahb_hwdata`` through wait states. After a fabric reset, and after every step, read ``STATUS`` before you access the graph store or a step register, because only a ``STATUS`` read that shows no step running clears the slave's busy flag.

Pins
----

The engine is 351.27 um wide and 248.40 um tall. AHB-Lite, the rail handshake, clocks and resets are on the south edge at the mouth of the centre channel (x from 170 to 181 um), and the scan ports at the mouth of the west channel (x from 79 to 91 um). The stimulus and response ports are on the north edge at the mouth of the centre channel. ``trace_in`` is on the west edge and ``trace_out`` on the east edge, both centred on the spine, so that the neighbour's trace bus passes straight through it. Signal pins on the north and south edges are on M3, M5 and M7, and the trace pins on M4 and M6. Port budgets count from the mean clock arrival at the engine's port registers: AHB-Lite 1,000 ps, trace bus 800 ps, stimulus and response 450 ps.

Test
----

The engine has 22 scan chains: chains 2t and 2t+1 run through tile t, chains 16 to 19 through the spine's ``eclk`` flip-flops and chains 20 and 21 through its ``fclk`` flip-flops. Shift at 100 MHz with ``test_mode`` and ``scan_en`` high. The SRAM chip enables are held off while ``scan_en`` is high, so shift does not disturb the graph store.
