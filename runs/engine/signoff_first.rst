Engine: ECO on the routed layout and the first whole sign-off run
=================================================================

This record covers the ECO stage and the final stage on the route of commit
c3f75d5 (no violation after seven iterations, ``detailed_route.rst``), the
first whole ``signoff run signoff/sle_engine.toml`` on that layout, and the
fixes of commit b5172c6 that the run called for. The layout stages ran with
``ENGINE_THREADS = 14``.

ECO stage
---------

Extraction in its own session, then timing on the extracted wires
(``build/engine/reports/eco_before.summary``)::

   == eco_before wns_SS_ps=-11.6 hold_SS_ps=-1.4 wns_FF_ps=248.8 hold_FF_ps=0.4 tns_ps=-18.7 cells=121958

The global-route estimate of the same layout was +10.1 ps at SS, so extracted
wires cost about 22 ps on the worst eclk path (crossbar ``cross_q`` inputs).
Repair resized 38 cells (setup +10.3 ps afterwards) and inserted 90 hold
buffers; 540 nets lost their wires. The patch routed on the first attempt,
with no DRT-1231 stop::

   iteration    0      1      2    3   4  5  6
   violations   2,007  1,006  970  24  2  2  0

Iteration 0 walks the whole die, which is why the stage took 5,679 s for 540
nets. On fresh extraction afterwards (``eco.summary``)::

   == eco wns_SS_ps=9.8 hold_SS_ps=10.5 wns_FF_ps=248.9 hold_FF_ps=0.6 tns_ps=0.0 cells=122222 ... drc=0

The final stage (94 s) wrote the database, netlist, SPEF and GDS.

First whole sign-off run
------------------------

``signoff run signoff/sle_engine.toml -j 8 --record`` took 3,043 s, most of
it in drc (180 of the die's 900 windows). The lines that decided something::

   FAIL  placement    4 of 5 items passed      (only: a pending row with nothing left to fail)
   OPEN  structure    5 of 6 items passed
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": ahb_htrans[0]
   OPEN  grid         8 of 9 items passed
           fail connected/VDD_EV: 168 pins and shapes are cut off: u_tile0/VDD_EV, u_tile1/VDD_EV, u_tile2/VDD_EV, u_tile3/VDD_EV, ...
   OPEN  crossings    8 of 13 items passed
           fail unlisted/func: 3 crossings with no [[crossing]] entry: u_bridge.u_cmd_fifo.read_binary[3] (eclk) to ..., u_sequencer.power_on (eclk) to ..., u_sequencer.power_parked (eclk) to ...
           fail unlisted/shift: 7 crossings with no [[crossing]] entry: erst_n (asynchronous) to u_bridge.u_engine_reset_eclk.first_stage (shift), ...
           fail reset/erst_n: erst_n to u_crossbar.g_dest[0].cross_q[0]: logic between stage 1 ... and u_crossbar.g_dest[0].spine_q[0] takes ...
   OPEN  electrical   16 of 19 items passed
           fail slew/func/SS: 27 pins over; worst _21852_/A 0.438 ns (at most 0.32), input77/Y 0.4139 ns (at most 0.32)
   OPEN  slack        45 of 54 items passed
           fail output_setup/func/SS: -0.25767 ns (at least 0), frst_n to ahb_hresp; 2 of 387 endpoints miss
           fail output_setup/shift/SS: -3.3504 ns (at least 0), erst_n to stim_ready; 4 of 386 endpoints miss
   OPEN  clocks       21 of 24 items passed
           fail slew/func/TT: 81.433 ps (at most 60), u_crossbar.g_dest[3].spine_beat_q[0]$_DFF_P_/CLK; 6 of 5127 pins over
   OPEN  macros       10 of 11 items passed
           fail supply/sle_tile: 4 faults: u_tile0/VDD_EV does not reach the grid of VDD_EV, ...
   OPEN  ir           2 of 3 items passed
           error drop/VDD_EV: VDD_EV is not in one piece; see the check grid
   FAIL  drc          3 of 4 items passed      (only: a pending row with nothing left to fail)
           note: 196080 markers lie in 15 rules that stock blocks break too, and are not judged
   OPEN  levels       0 of 1 items passed
           fail sle_tile: build/signoff/sle_tile/report.json says PASS, but changed since: rtl/sle_sram_pair.sv, ...
   SIGNOFF FAIL sle_engine (not signed off)

Every other check (equiv, rtl, gatesim, lvs, routing, power, parasitics,
corners, sdc, constrained, exceptions, bench, coverage, mutants, design,
size, goals) passed on its items and failed only because its pending row had
nothing left to fail. Register-to-register setup and hold passed in every
mode and corner; the worst hold was +2.0 ps (``hold_slack_ns=0.002031``).

Diagnosis and fixes (commit b5172c6)
------------------------------------

- **VDD_EV in two pieces.** ``grid/VDD_EV.log`` lists every VDD_EV shape of
  the upper tile row as unconnected (``[ERROR PSM-0069] Check connectivity
  failed on VDD_EV``). The floorplan's M9 mesh cuts each supply strap where
  the tile rows meet the spine, so the two rows' VDD_EV met only through
  their bumps, which the check does not see. The final stage now sources
  ``flow/engine/grid_join.tcl``: the outermost supply column at each die edge
  (x = 0.835 and 348.835 um, neither holding a source point) carries VDD_EV
  over its whole height; the two VDD strap pieces over the spine and the 30
  V8 arrays under them go. On a copy of this final database,
  ``check_power_grid -dont_require_terminals`` then reported every shape of
  VDD_EV, VDD and VSS connected (``PSM-0040``). The mesh itself is drawn in
  the floorplan stage; the join is left out of ``pdn.tcl`` until the next
  change that reruns the engine from its floorplan.
- **Data slew.** The flow's last slew repair ran on estimated wires; the 27
  pins over 320 ps were long nets (an input port's buffer ``input77`` among
  them). OpenROAD's own ``report_check_types -max_slew`` on sign-off's SS
  parasitics gave the same 27 pins. The ECO stage now runs ``repair_design``
  with a 10% slew and capacitance margin before timing repair.
- **Clock slew.** The worst pins hang on one leaf net of the crossbar's
  gated spine clock that spans 74 um (x 266 to 340 um): 85.9 ps at SS on the
  farthest flops. The limit is at TT (60 ps), where this tree reads a little
  under SS. The ECO stage now splits each clock net with a pin over 55 ps at
  SS: sinks farther than half the farthest one move behind a new buffer of
  the driver's kind at their centroid. A first try also split the four tile
  clock column nets, whose two tile pins stand equally far on either side of
  the driver, so the buffer would only have added delay to every tile's
  clock; it was stopped during routing, and such nets are now left alone.
- **ahb_htrans[0].** The slave decodes a transfer from ``ahb_htrans[1]``
  alone (the specification's AHB-Lite section), so bit 0 has no load; it is
  listed under ``[[allow]]``.
- **Crossings.** Synthesis keeps ``read_gray[3]`` under the name
  ``read_binary[3]`` (a Gray count's top bit equals the binary one's), and
  the power state registers carry their output ports' names, so both entries
  name the netlist's registers now. The raw ``erst_n`` closes the isolation
  clamps at once, as the plan's isolation rule wants, so the eclk registers
  that take tile outputs see it; that is listed as scheme ``other`` with its
  reason, which the command prints as not verified.
- **Shift mode resets.** The shift SDC bounds ``erst_n`` and ``frst_n`` to
  1 ns as asynchronous inputs, while sign-off's shift mode gives the outputs a
  4 ns budget, so ``erst_n`` to ``stim_ready`` read -3.35 ns. The tester holds
  both resets high for the whole shift, as ``tests/scan_shift`` does, so
  sign-off's shift mode now adds ``flow/engine/sle_engine_shift_resets.sdc``,
  which holds them by case analysis. The flow's SDC is unchanged, so its
  stages keep their inputs.
- **Levels.** The tile's report predates the engine's RTL changes, because
  the tile's bench is the engine's; the tile's whole run is repeated.
- **frst_n to ahb_hresp** (-257.7 ps at SS in func and evoff) is the known
  combinational path of the plan and stays open in ``signoff/pending``.

Checks run after the fixes were committed
-----------------------------------------

On the same first final layout, with the configuration of commit b5172c6:

- ``signoff run signoff/sle_engine.toml --only structure,crossings,slack -j 2``
  (own ``--out``): structure and crossings pass on every item (they failed
  only on their pending rows, now removed); ``other/erst_n`` is printed as
  listed and not verified. Slack passes 48 of 54 items: the shift mode has no
  miss left, and the six left are ``frst_n`` to ``ahb_hresp`` in func and
  evoff at SS, TT and FF.
- ``tests/scan_shift``: all 22 engine chains and both tile chains shift, with
  ``rail_req`` high and no SRAM chip enable (591 s for the engine).
- ``scripts/vt_mix.tcl``: 30,423 logic cells, 59.2% RVT, 40.8% LVT, no SLVT.
- ``tests/four_state``: both runs pass.
- ``tests/clock_arrival`` on sign-off's parasitics of both levels: each tile
  copy's mean register arrival lies -23.8 to +14.6 ps from the spine's at SS
  and -3.5 to +29.9 ps at FF (u_tile7), inside the 30 ps bar. Single pairs
  across a tile pin span -43.1 to +57.3 ps at FF.
- ``tests/flat_timing`` on sign-off's parasitics of both levels::

     flat-timing: func   SS setup WNS    199.0 ps  TNS        0.0 ps    1721 endpoints  PASS
     flat-timing: func   FF hold  WNS     -4.9 ps  TNS      -21.2 ps    1721 endpoints  FAIL
     flat-timing: evoff  FF hold  WNS     -4.9 ps  TNS      -21.2 ps    1344 endpoints  FAIL
     flat-timing: shift  FF hold  WNS     -4.9 ps  TNS      -21.2 ps   20393 endpoints  FAIL

  The five misses run from ``u_pair3/rec_data[54..60]`` into
  ``u_tile3/record_q``: launch at 225.5 ps on the pair's record clock, capture
  at 310.1 ps inside tile 3, 92.7 ps of data path with three of the tile's
  hold buffers. The engine's own timing, with the tile as its Liberty view,
  gives these paths +2.0 ps or more, so the view reads hold about 7 ps better
  than flat timing. The worst setup across a tile pin, +199.0 ps at SS
  (u_tile1 ``xb_export`` into the crossbar), leaves the review's concern F-3
  (little common-path credit across tile pins) without a miss on extracted
  wires. Sign-off's port register skew items passed in every mode, so the
  30 ps rule holds at the engine's ports.
