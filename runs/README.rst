Runs
====

One row for each run that decided something, at both levels. Slacks are at SS for setup and at FF for hold. Figures before routing are the flow's own estimates, and the sign-off figures are the command's. The records beside this file hold the tool's lines, the diagnosis and the fix.

.. list-table::
   :header-rows: 1

   * - Level and run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area
     - Record
   * - tile, NODES 128, LVT RVT SLVT
     - placement
     - -28.5 ps
     - -2,980 ps
     - -0.2 ps
     - not run
     - not run
     - 2,443 um2
     - ``tile/thresholds_and_scan_enable.rst``
   * - tile, NODES 128, LVT RVT
     - clock tree
     - +68.5 ps
     - 0
     - +5.1 ps
     - not run
     - not run
     - 2,558 um2
     - ``tile/thresholds_and_scan_enable.rst``
   * - tile, NODES 160, LVT RVT
     - sign-off, SIGNOFF PASS
     - +22.1 ps
     - 0
     - +4.9 ps
     - 0
     - 0
     - 3,028 um2
     - ``tile/signoff.rst``
   * - engine, stand-in tile, tiles on the tree
     - clock tree, hold repair stopped
     - -216 ps
     - -2,255 ps
     - -305 ps
     - not run
     - not run
     - about 3,900 um2
     - ``engine/first_layout.rst``
   * - engine, stand-in tile, tiles from the port
     - clock tree
     - -233 ps
     - -1,624 ps
     - +6.3 ps
     - not run
     - not run
     - about 4,700 um2
     - ``engine/first_layout.rst``
   * - engine, real tile views, 60 um spine
     - global route, stopped after 40 minutes
     - +3.2 ps
     - -36.5 ps
     - +9.9 ps
     - not reported
     - not run
     - see the record
     - ``engine/clock_tree.rst``
   * - engine, 90 um spine, pins over the tiles
     - global route
     - not read
     - not read
     - not read
     - 156 and 208 gcells
     - not run
     - not read
     - ``engine/spine_routing.rst``
   * - engine, 90 um spine, pins in the channels
     - detailed route, stopped with DRT-0255 (pins off track)
     - +51.3 ps (path delay group)
     - -19.8 ps
     - +10.0 ps
     - 0
     - not reported
     - 4,472 um2
     - ``engine/spine_routing.rst``
   * - engine, pins and SRAMs on track (commit 08ee0b0)
     - detailed route, stopped in its second iteration
     - -57.1 ps (eclk, at global route)
     - -1,478 ps
     - +9.9 ps
     - 0
     - 15,681 (second iteration, 40%)
     - 4,492 um2
     - ``engine/first_pass.rst``
   * - engine, RTL of 86d1aad, density 0.50
     - global route
     - +1.3 ps
     - 0
     - +10.0 ps
     - 0
     - not run
     - 4,610 um2
     - ``engine/timing_rtl.rst``
   * - engine, RTL of 86d1aad, density 0.35
     - first detailed-route iteration, stopped
     - +10.1 ps
     - 0
     - +10.0 ps
     - 0
     - 16,454 after iteration 0
     - not read
     - ``engine/detailed_route.rst``
   * - engine, RTL of 86d1aad, density 0.50
     - detailed route, stalled and stopped in iteration 13
     - +1.3 ps (global route)
     - 0
     - +10.0 ps (global route)
     - 0
     - 1,351 after iteration 12, most at the edge pins
     - 4,610 um2
     - ``engine/detailed_route.rst``
   * - engine, commit c3f75d5, pins at layer width, density 0.35
     - detailed route, 0 violations after 7 iterations
     - +10.1 ps (global route estimate)
     - 0
     - +10.0 ps (global route estimate)
     - 0
     - 0
     - not read
     - ``engine/detailed_route.rst``
   * - engine, c3f75d5 route, ECO and final, first whole sign-off run
     - sign-off, SIGNOFF FAIL (7 open checks)
     - every register path passes; frst_n to ahb_hresp -257.7 ps
     - 0 on register paths
     - +2.0 ps
     - 0
     - 0 outside the stock rules
     - 4,487 um2 (top cells)
     - ``engine/signoff_first.rst``
   * - engine, ECO of b5172c6 on the c3f75d5 route, second whole sign-off run
     - sign-off, SIGNOFF FAIL (3 misses, 5 stale pending rows)
     - every register path passes; frst_n to ahb_hresp -257.7 ps
     - 0 on register paths
     - +1.9 ps
     - 0
     - 0 outside the stock rules
     - 4,495 um2 (top cells)
     - ``engine/signoff_second.rst``
   * - tile, rebuilt from an empty build folder at 8 threads, whole sign-off run repeated
     - sign-off, SIGNOFF PASS
     - +22.1 ps
     - 0
     - +4.9 ps
     - 0
     - 0
     - 3,028 um2
     - ``engine/signoff_third.rst``
   * - engine, b685102, a column buffer and a pin buffer for each tile
     - detailed route, stopped in its first iterations (tile lead 28 ps over its aim)
     - +9.3 ps (global route)
     - 0
     - +7.4 ps (global route, mode flow)
     - 0
     - not run to the end
     - not read
     - ``engine/signoff_third.rst``
   * - engine, 2859d66, one branch a half, route, ECO and final, third whole sign-off run
     - sign-off, SIGNOFF OPEN (slack and electrical open)
     - every register path passes; frst_n to ahb_hreadyout -259.8 ps
     - 0 on register paths
     - -3.6 ps (scan_in[20] into u_trace_west)
     - 0
     - 0 outside the stock rules
     - 4,501 um2 (top cells)
     - ``engine/signoff_third.rst``

   * - engine, 2859d66 route, two ECO rounds of 86c1a81, fourth whole sign-off run and its repeat
     - sign-off, SIGNOFF FAIL on a stale pending row, then SIGNOFF OPEN (slack open)
     - every path passes but frst_n to ahb_hreadyout -259.4 ps
     - 0 on register paths
     - +8.7 ps
     - 0
     - 0 outside the stock rules
     - 4,517 um2 (top cells)
     - ``engine/signoff_fourth.rst``
   * - tile, rebuilt from an empty folder with derated views (b04b7c0), whole sign-off run
     - sign-off, SIGNOFF PASS, 27 items
     - +22.1 ps
     - 0
     - +4.9 ps
     - 0
     - 0
     - 3,028 um2
     - ``tile/views_against_flat.rst``
   * - engine, 350 x 250 um outline, route of 5beee3e
     - detailed route, stalled
     - -25.5 ps (extracted)
     - -107.1 ps
     - -3.5 ps
     - 0
     - 188
     - 60,422 um2 (with tiles)
     - ``engine/outline_rebuild.rst``
   * - engine, grid trim and first ECO round of 36941c8
     - first ECO round; second round not finished, no sign-off
     - -7.0 ps
     - -10.9 ps
     - -9.1 ps
     - 0
     - 0
     - 60,450 um2 (with tiles)
     - ``engine/outline_rebuild.rst``
   * - engine, second ECO round of 36941c8 on the 350 x 250 um outline, final, sign-off run
     - sign-off, SIGNOFF FAIL, 26 items pass (clocks port_skew, crossings, levels)
     - +9.7 ps
     - 0
     - +9.0 ps
     - 0
     - 0
     - 60,469 um2 (with tiles)
     - ``engine/arrival_balance.rst``
   * - engine, trial third ECO round (branch balance, port registers moved)
     - final; sign-off stopped; clock arrival PASS
     - -13.6 ps
     - -44.3 ps
     - -11.5 ps
     - 0
     - 0
     - 60,472 um2 (with tiles)
     - ``engine/arrival_balance.rst``
   * - engine, rebuild from the floorplan with the present flow (route of 9b1f9eb)
     - detailed route; ECO rounds running at landing
     - -5.7 ps (estimate)
     - -6.4 ps
     - -4.1 ps
     - 0
     - 0
     - 60,428 um2 (with tiles)
     - ``engine/arrival_balance.rst``
   * - tile, clean checkout of bc127e5 on a new machine (make -j2 signoff), whole sign-off run and release run
     - sign-off, SIGNOFF PASS, 28 items; release run SIGNOFF PASS
     - +22.1 ps
     - 0
     - +4.9 ps
     - 0
     - 0
     - 3,028 um2
     - ``clean_build.rst``
   * - engine, clean checkout of bc127e5 (12 threads)
     - detailed route, same result as the rebuild on 8 threads; first ECO round running at landing
     - -5.7 ps (estimate)
     - -6.4 ps
     - -4.1 ps
     - 0
     - 0
     - 60,428 um2 (with tiles)
     - ``clean_build.rst``
   * - engine, clean checkout of bc127e5, second ECO round and final stage
     - sign-off, SIGNOFF FAIL on ``slack`` (and ``record`` against the previous outline's figures), 28 items passed; port skew 37.3 ps, IR with the tiles' power passes
     - -0.7 ps
     - -0.7 ps
     - -9.2 ps
     - 0
     - 0
     - 60,477 um2 (with tiles)
     - ``clean_build.rst``
   * - engine, closing ECO round (flow of 478d2d5) on the clean build's second round
     - sign-off with ``--record``, SIGNOFF PASS, 29 items; release run SIGNOFF PASS, 30 items
     - +3.4 ps
     - 0
     - +9.9 ps
     - 0
     - 0
     - 60,479 um2 (with tiles)
     - ``clean_build.rst``
   * - tile, rebuild (clean checkout, stages of 8b0c494 reused, views and sign-off at c1053dd)
     - sign-off, SIGNOFF PASS, 28 items
     - +22.1 ps
     - 0
     - +4.9 ps
     - 0
     - 0
     - 3,028 um2
     - ``rebuild.rst``
   * - engine, rebuild, synthesis at c1053dd, floorplan on at 79f5ed7 (12 threads)
     - clock tree (the route stage of c1053dd stopped with ODB-0373)
     - +9.8 ps
     - 0
     - +9.7 ps
     - not run
     - not run
     - 60,373 um2 (with tiles)
     - ``rebuild.rst``
   * - engine, rebuild, route stage of 79f5ed7 run again at 9e2d082 (12 threads)
     - detailed route
     - -5.5 ps
     - -5.5 ps
     - -3.9 ps
     - 0
     - 0
     - 60,466 um2 (with tiles)
     - ``rebuild.rst``
   * - engine, rebuild, first ECO round run again at 2cc923f with the four freed pins (12 threads)
     - ECO round 1 of 3, 340 hold buffers, 824 nets routed again, 5,868 s
     - +18.1 ps
     - 0
     - -6.6 ps
     - 0
     - 0
     - 60,500 um2 (with tiles)
     - ``rebuild.rst``
   * - engine, rebuild, second ECO round at 2cc923f (12 threads)
     - ECO round 2 of 3, 147 hold buffers, 304 nets routed again (one DRT-1231 stop), 5,901 s
     - +20.2 ps
     - 0
     - +8.2 ps
     - 0
     - 0
     - 60,512 um2 (with tiles)
     - ``rebuild.rst``
   * - engine, rebuild, closing ECO round and final stage at 2cc923f (12 threads)
     - ECO round 3 of 3, 3 hold buffers, 8 nets routed again (one DRT-1231 stop), 4,931 s; final stage 93 s
     - +19.9 ps
     - 0
     - +8.2 ps
     - 0
     - 0
     - 60,512 um2 (with tiles)
     - ``rebuild.rst``
   * - engine, rebuild, sign-off with ``--record`` on the closing round's layout (clone at 4689dc1)
     - sign-off, SIGNOFF FAIL on ``clocks`` (eclk port skew 53.6 ps, one register), 28 items passed
     - +19.9 ps
     - 0
     - +8.2 ps
     - 0
     - 0
     - 60,512 um2 (with tiles)
     - ``rebuild.rst``
   * - engine, rebuild, closing round with the port-register move (7baf61e), final stage and sign-off with ``--record``
     - sign-off, SIGNOFF PASS, 29 items
     - +21.0 ps
     - 0
     - +8.2 ps
     - 0
     - 0
     - 60,512 um2 (with tiles)
     - ``rebuild.rst``
   * - tile, build of the stimulus fix (clone of 41ac517, moved to 1bad434)
     - sign-off, SIGNOFF PASS, the same figures as the rebuild; release run at 574a831, SIGNOFF PASS, 28 checks
     - +22.1 ps
     - 0
     - +4.9 ps
     - 0
     - 0
     - 3,028 um2
     - ``stimulus_fix_build.rst``
   * - engine, build of the stimulus fix from synthesis at 1bad434 (12 threads)
     - detailed route, 3,660 s
     - +13.5 ps
     - 0
     - -11.3 ps
     - 0
     - 0
     - 60,451 um2 (with tiles)
     - ``stimulus_fix_build.rst``
   * - engine, build of the stimulus fix, first ECO round routing the patch alone
     - stopped: 1,685 hold buffers, 3,066 nets to route, DRT-1231 after 28 and 25 minutes; the whole-die reroute of 30f9fab replaces it
     - +1.2 ps before repair
     - 0
     - -14.1 ps before repair
     - not run
     - not run
     - 60,451 um2 (with tiles)
     - ``stimulus_fix_build.rst``
   * - engine, build of the stimulus fix, first ECO round with the whole-die reroute (30f9fab)
     - ECO round 1 of 3, 1,685 hold buffers, 31,399 nets routed again in one attempt, 3,279 s
     - -104.5 ps (three hold buffers on ``stim_valid``)
     - -3,613 ps
     - -6.0 ps
     - 0
     - 0
     - 60,581 um2 (with tiles)
     - ``stimulus_fix_build.rst``
   * - engine, build of the stimulus fix, second ECO round (30f9fab)
     - ECO round 2 of 3, 181 hold buffers, 500 nets touched, whole die routed again in one attempt, 3,713 s
     - +9.9 ps
     - 0
     - +1.7 ps
     - 0
     - 0
     - 60,596 um2 (with tiles)
     - ``stimulus_fix_build.rst``
   * - engine, build of the stimulus fix, closing ECO round, final stage and sign-off with ``--record`` (30f9fab)
     - sign-off, SIGNOFF FAIL on ``crossings`` (a Gray bit kept under the other name) and ``slack`` (shift hold -2.6 ps at FF, ``scan_en``), 27 items passed
     - +8.1 ps
     - 0
     - -2.6 ps (shift mode)
     - 0
     - 0
     - 60,597 um2 (with tiles)
     - ``stimulus_fix_build.rst``
   * - engine, build of f1057d2, first ECO round with 50 ps of setup margin on the hold repair (8c7b072)
     - ECO, 1,689 hold buffers, 3,072 nets routed again
     - -3.3 ps
     - -3.3 ps
     - -5.4 ps
     - 0
     - 0
     - 60,581 um2 (with tiles)
     - ``stimulus_fix_build.rst``
   * - engine, build of f1057d2, second ECO round
     - ECO, 174 hold buffers, 390 nets routed again
     - +11.8 ps
     - 0
     - -1.0 ps
     - 0
     - 0
     - 60,596 um2 (with tiles)
     - ``stimulus_fix_build.rst``
   * - engine, build of f1057d2, closing ECO round, final stage and sign-off with ``--record``
     - sign-off, SIGNOFF PASS, 29 checks; release run SIGNOFF PASS, 30 checks
     - +8.3 ps
     - 0
     - +6.7 ps
     - 0
     - 0
     - 60,597 um2 (with tiles)
     - ``stimulus_fix_build.rst``
   * - tile, build of 643cfe2 (same flow inputs as the build of f1057d2), sign-off with ``--record``
     - sign-off, SIGNOFF PASS, 27 checks, every figure as in the build of f1057d2; release run SIGNOFF PASS, 28 checks
     - +22.1 ps
     - 0
     - +4.9 ps
     - 0
     - 0
     - 3,028 um2
     - ``pin_width_build.rst``
   * - engine, build of 643cfe2 (``eclk`` pin 32 nm), three ECO rounds and final stage, sign-off with ``--record``
     - sign-off, SIGNOFF FAIL, 28 of 29 checks: hold at one endpoint
     - +11.0 ps
     - 0
     - -4.4 ps (``trace_in[48]``, every mode)
     - 0
     - 0
     - 60,594 um2 (with tiles)
     - ``pin_width_build.rst``
   * - engine, build of 643cfe2, swap stage (49ea9de, two threshold swaps), final stage and sign-off with ``--record``
     - sign-off, SIGNOFF PASS, 29 checks; release run SIGNOFF PASS, 30 checks
     - +11.0 ps
     - 0
     - +2.2 ps
     - 0
     - 0
     - 60,594 um2 (with tiles)
     - ``pin_width_build.rst``

``tile/runs.rst`` has the tile's stage-by-stage table, from the build of f1057d2, whose tile the build of 643cfe2 repeats, and ``signoff.csv`` the figures that the last recorded sign-off run of each level wrote, from the build of 643cfe2.
