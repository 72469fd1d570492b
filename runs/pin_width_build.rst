Build of the eclk pin width fix
===============================

Commit 643cfe2 draws the engine's ``eclk`` pin on M7 32 nm wide, the layer's minimum width; the release 1.0 build of commit f1057d2 drew it 64 nm wide, which breaks rule M7.W.3 of the design rule manual (``layout_rules.rst``). The change is an input of the engine's floorplan and every stage after it. This record is of one ``make -j2 signoff`` in a fresh clone of 643cfe2 with an empty ``build/`` link, on one machine, with the stage thread counts of the makefiles (8 for the tile, 12 for the engine's layout stages). Before the tile's sign-off ran, the clone took commits e870d54 to f9119bb, which change the testbench, tests, scripts and records and no stage input; the engine's swap stage (commit 49ea9de) was added after the first engine sign-off run, below.

Tile
----

The tile's flow inputs are those of release 1.0, and every stage gave the same results: synthesis 62 s, floorplan 11 s, placement 136 s, clock tree 36 s, route 2,037 s, final 42 s, views 135 s. ``signoff run signoff/sle_tile.toml -j 3 --record`` gave SIGNOFF PASS, 27 checks, with the figures of release 1.0 (setup +22.1 ps at SS, hold +4.9 ps at FF, 3.83 mW, 22,497 synthesized cells); ``runs/signoff.csv`` kept every tile figure. Its DRC ran on 36 of the tile's 64 windows and noted the pending ``tool:`` row.

Engine
------

Synthesis, tile insertion, floorplan, placement and clock tree took 39, 30, 45, 82 and 138 s, and placement and clock tree gave the figures of release 1.0::

   == place wns_SS_ps=9.9 hold_SS_ps=39.7 wns_FF_ps=246.9 hold_FF_ps=-8.7 tns_ps=0.0 cells=31964 area_um2=59962.6 util_pct=68.8
   == cts wns_SS_ps=10.1 hold_SS_ps=10.0 wns_FF_ps=228.5 hold_FF_ps=7.9 tns_ps=0.0 cells=35892 area_um2=60414.3 util_pct=69.3

The route stage took 3,439 s, and each ECO round routed the whole die again in one attempt:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Repair
     - Flow's figures after it (setup SS, hold FF)
   * - route
     - 3,439 s
     - 250 hold buffers
     - +13.5 ps, -11.3 ps (global-route parasitics)
   * - first ECO round
     - 2,736 s
     - 1,696 hold buffers at 942 endpoints, 3,073 nets routed again
     - -3.1 ps, -22.7 ps
   * - second ECO round
     - 2,822 s
     - 145 hold buffers at 146 endpoints, 319 nets
     - +11.2 ps, +9.2 ps
   * - closing ECO round
     - 3,501 s
     - 10 hold buffers at 10 endpoints, no port register moved, ``RSZ-0074`` on net ``_03713_`` as in release 1.0, 21 nets
     - +10.4 ps, -1.7 ps
   * - final
     - 82 s
     -
     - as the closing round

First engine sign-off: one hold miss
------------------------------------

``signoff run signoff/sle_engine.toml -j 12 --record`` on that layout passed 28 checks and failed ``slack`` on one endpoint in every mode::

   hold/func/FF -0.004387 ns (at least 0), trace_in[48] to u_trace_west.data_out[48]$_DFF_P_/D; 1 of 12902 endpoints miss

The path is the input buffer ``input353`` (BUFx2, LVT) and 12.1 ps of wire into the first trace stage's flop. The closing round had found the endpoint at +9.2 ps before its whole-die reroute, and the reroute left it at -1.7 ps by the flow's figures; sign-off reads it 2.7 ps worse, because it takes the port budget's reference from another register (``u_trace_east.data_out[31]``, clocked 2.6 ps earlier than the flow's ``u_trace_west.data_out[35]``).

Swap stage
----------

Commit 49ea9de adds ``engine-swap`` between the closing round and the final stage. On an extraction of the closing round's layout, ``flow/engine/eco_swap.tcl`` swaps the LVT data cells of each endpoint under 5 ps of hold at FF to their RVT twins, and then the capturing flop, keeping a swap only where hold gains and setup into and out of the cell keeps 10 ps. The twins have the same footprint and pins, so no wire changes. A scratch session on the same layout also timed the flop's larger sizes (SDFHx2 to SDFHx4), which have other footprints and are not swapped. The stage took about 4 minutes::

   swap: input353 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R, hold at u_trace_west.data_out[48]$_DFF_P_/D from -1.7 to 1.6 ps
   swap: u_trace_west.data_out[48]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, hold at u_trace_west.data_out[48]$_DFF_P_/D from 1.6 to 4.8 ps
   == swap wns_SS_ps=10.4 hold_SS_ps=15.1 wns_FF_ps=257.0 hold_FF_ps=4.8 tns_ps=0.0 cells=126917 area_um2=60594.3 util_pct=69.5 swapped=2

The final stage then ran again (61 s) on ``5_swap.odb``.

Engine sign-off
---------------

``signoff run signoff/sle_engine.toml -j 12 --record`` on the final layout of the swap stage gave SIGNOFF PASS, 29 checks (about 19 minutes)::

   setup +11.0 ps at SS in func and evoff (resp_ready to u_resp_fifo.filled_q[6]), +711.3 ps in shift
   hold +2.2 ps at FF in every mode (trace_in[48] to u_trace_west.data_out[48]), +9.1 ps at TT, +15.1 ps at SS
   port skew of eclk 41.0 ps at SS, 31.7 ps at TT, 26.5 ps at FF, no port register over
   IR VDD 1.66 %, VDD_EV 0.37 %, VSS 1.30 %; power 111.72 mW
   coverage 99.03 % lines, 98.24 % branches; mutants 29 of 30 and 20 of 20
   drc: the deck ran on 188 of the die's 936 windows; nothing fails under the pending row sle_engine:drc

``runs/signoff.csv`` holds its figures. The layout picture and the three IR maps of ``runs/engine`` are of this layout.

Own checks
----------

``scripts/own_checks.sh`` ran in the same clone, beside and after the sign-off run (the checks that read sign-off's parasitics after it):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``layout_rules`` (commit 51e590b)
     - FAIL: no width fault; short-edge gaps, tile 6,112 markers, engine top 9,696 (``layout_rules.rst``)
   * - ``vt_mix``
     - PASS: SLVT 0% at both levels; the top's 33,301 logic cells 34.7% LVT
   * - ``floorplan``
     - PASS, 29 checks
   * - ``upf``
     - PASS: 344 clamps isolate 344 tile outputs
   * - ``mutant_equivalence``
     - PASS, all seven proofs (509 s)
   * - ``scan_shift``
     - PASS: the tile's 2 chains, and the engine's 22 chains in 1,242 shift cycles (460 s)
   * - ``four_state``
     - PASS: RTL runs, the RTL sweep (360 runs) and the netlist sweep on the final netlist (135 runs, 539 s)
   * - ``flat_timing``
     - PASS in func, evoff and shift: setup +177.7 ps at SS, hold +87.4 ps at SS and +22.7 ps at FF
   * - ``clock_arrival``
     - PASS: every copy's mean within 7.2 ps of the spine's at SS (-7.2 to +5.6 ps) and 12.7 ps at FF (+0.4 to +12.7 ps)

``scripts/cell_count.tcl`` counts 33,302 logic cells in the engine's final layout (126,893 standard cells with taps, fillers and decaps) and 20,752 in the tile's (49,814).

Release runs
------------

``signoff run signoff/sle_tile.toml --release -j 3`` in the same clone, beside the engine's own checks, gave SIGNOFF PASS, 28 checks, the record compared (17 of 17 items). ``signoff run signoff/sle_engine.toml --release -j 8`` gave SIGNOFF PASS, 30 checks, the record compared; its DRC took 1,994 s on 8 threads beside the other runs.

