Rebuild from a clean checkout
=============================

The previous clean-checkout build (``clean_build.rst``) left three faults in
the flow and one in the RTL. Each is fixed at its cause, and both levels are
being built again with ``make -j2 signoff`` in a fresh clone with an empty
``build/`` link.

.. list-table::
   :header-rows: 1

   * - Fault
     - Fix
     - Commit
   * - Two route-stage hold buffers stood on tile outputs ahead of their
       isolation clamps (UPF check)
     - every engine stage marks the 344 nets from tile outputs to clamps
       ``dont_touch`` when it opens the database
     - b91ca39
   * - The tile's check arcs held one value at an ideal data edge, so the
       engine's view read ``scan_in`` setup 79 ps better than flat timing,
       and the view gave the tile inputs no edge limit, so five cells behind
       tile pins took edges up to 430 ps at SS unseen
     - check arcs as tables over the data edge (0 to 480 ps), and a
       ``max_transition`` on each tile input (``tile/views_against_flat.rst``)
     - b91ca39
   * - The second ECO round copied a clock driver that the first round's copy
       made, and its leaves came about 60 ps late
     - a driver is copied once; the rounds share their steps
       (``flow/engine/eco_common.tcl``) and one script, ``eco.sh``
     - b91ca39, c1053dd
   * - An ABORT in the settle phase's marker cycle let the marker's pass end
       reach a stop decision with no step running
     - the marker is held back in that cycle; bench test ``abort`` sweeps it
       (``verification.rst``)
     - 1bdecfc

What was run
------------

The tile's stages up to its final layout ran first, in a clone of commit
8b0c494 (``make tile-final``, 8 threads), while the changes above were
written. None of them touches an input of those stages. The clone was then
moved to each later commit with ``git pull`` and ``make -j2 signoff-tile
engine-route`` started again, and the stage runner reported the tile's
stages up to date each time. The RTL fix arrived while the engine's first
detailed route of b91ca39 was running (49 minutes in), so that route was
stopped and the engine's stages ran again from synthesis in the checkout of
c1053dd (below, the route stage of that checkout stopped, and the engine's
stages from the floorplan on then ran in the checkout of 79f5ed7)::

   == synth: up to date
   == floorplan: up to date
   == place: up to date
   == cts: up to date
   == route: up to date
   == final: up to date
   == views: up to date
   < rtl/sle_sequencer.sv e123b7c52f0566083e4410d801b79a880c4c094292ed8563049f1fd0233b6c63
   > rtl/sle_sequencer.sv c6c2010408c5ab6d097f5d4c8e36f8f7fc5e0f7dacf2b744b4abf5b2b878ba66
   == synth: running, log in build/engine/logs/synth.log

The tile's views took 231 s. The tile's sign-off ran once at b91ca39 and
once at c1053dd, on the same layout and views, and both gave::

   SIGNOFF PASS sle_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

with the same figures as the previous build: setup +22.1 ps at SS, hold
+4.9 ps at FF, IR 0.25%, power 3.83 mW.

In the checkout of c1053dd the engine's synthesis, floorplan, placement and
clock tree took 53, 69, 168 and 217 s. Every stage printed the nets it keeps
from repair::

   engine: 344 tile output nets kept from repair

Placement's slew repair found 644 violations, against 609 in the previous
build (2,164 buffers against 2,057). The new edge limit at the tile inputs is
the one change that adds slew limits, but the extra nets were not traced one
by one. In the checkout of 79f5ed7 the floorplan and placement ran again (75
and 137 s) and gave the same placement, so the clock tree stage was up to
date. The summaries, against the previous build's:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold FF
     - Cells
     - Previous build: setup SS, hold FF, cells
   * - placement
     - +10.3 ps
     - -8.4 ps
     - 31,884
     - +12.4 ps, -7.9 ps, 31,774
   * - clock tree
     - +9.8 ps
     - +9.7 ps
     - 35,408
     - +10.1 ps, +7.5 ps, 35,080

Route stage stopped on a kept net
---------------------------------

The route stage of c1053dd stopped 7 minutes in, in its setup repair on
global-route parasitics::

   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net tile_export_raw\[144\]
   Error: route.tcl, 80 ODB-0373

The worst setup paths at that point run from the tile exports through the
clamps into the crossbar (-65.8 ps at ``u_crossbar.g_dest[4].cross_q[39]``),
and the resizer connects a pin to a net when it swaps a gate's inputs or
clones a gate, which it tried on a clamp. It stops on a kept net instead of
skipping the move. Marking the clamps kept as well (commit 65b9c1f) stopped
the placement instead, because the clamps' enable net needs buffers before
their pins::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_iso7.g_clamp\[15\].u_and/B' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net clamp_enable

Commit 79f5ed7 keeps the nets alone, as before, and gives the route stage's
setup repair ``-skip_pin_swap -skip_gate_cloning``, as the ECO rounds already
have. The placement and clock tree repairs ran clean with the kept nets, so
they keep both moves. The engine's stages from the floorplan on ran again in
the checkout of 79f5ed7; synthesis and insertion were up to date.

Route stage
-----------

The first route of 79f5ed7 ended with its session in the detailed route's
second iteration. ``make -j2 signoff`` was started again at 9e2d082, whose
changes after 79f5ed7 are records and the README, and the clone was later
moved to ab45fc2, whose further changes are in the view step, not an input
of any stage up to the final layout. It reported synthesis to the
clock tree up to date, and ran the route stage anew in 9,661 s. The tile's
sign-off, which the make target runs each time, gave SIGNOFF PASS again with
``--record``. The route stage's summary, against the previous build's::

   == route wns_SS_ps=-5.5 hold_SS_ps=10.9 wns_FF_ps=229.7 hold_FF_ps=-3.9 tns_ps=-5.5 cells=125375 area_um2=60465.8 util_pct=69.3 overflow=0 drc=0
   == route wns_SS_ps=-5.7 hold_SS_ps=2.7 wns_FF_ps=201.4 hold_FF_ps=-4.1 tns_ps=-6.4 cells=124331 area_um2=60427.7 util_pct=69.3 overflow=0 drc=0

The detailed route took 2 h 21 min on 12 threads and left no violation
after thirteen iterations.

First ECO round
---------------

The first ECO round's repair inserted 340 hold buffers and resized 13 cells,
and left 824 nets to route again::

   eco: 448 eclk port registers, 1 more than 40.0 ps late
   [INFO RSZ-0032] Inserted 340 hold buffers.
   eco: 824 nets to route again

Its detailed route stopped five times on ``DRT-1231``, each time on a pin
of an untouched net beside the patch, after 10 to 70 minutes, and
``eco.sh`` freed that net and started again::

   u_bridge.u_engine_reset_eclk.sync_out$_DFF_P_/SE
   u_pair7/rec_data\[0\]$_SDFF_PN0_/D
   u_pair7/rec_data\[97\]$_SDFF_PN0_/SE
   u_sequencer.export_beat\[11\]$_SDFFE_PP0P_/SE

The previous build's first round met it once. All four are pins of scan
flops (SDFHx1). The first abuts a new hold buffer, the others stand up to
3.8 um from the nearest new or resized cell. To find such pins before
routing, ``pin_access`` was run alone on the round's placed database (10
minutes on 2 threads), and every instance pin on a signal net was asked for
its preferred access points. Only 4,008 pins of the SRAMs and tiles have
none, and the pins above have them, so this check does not predict the
stop. Freeing every routed net within 2 um of a changed cell ahead of the
route would free 11,824 nets, so that was not tried.

The fifth attempt was still routing when its session ended, and a rerun of
the round would have met the same pins again, because the router repeats
exactly at a fixed thread count and ``eco.sh`` cleared its list of freed
pins at the start of each round. Commit 2cc923f keeps the list when the
round's input database and touched-net list are the same as the run that
wrote it (a hash of both, kept beside the list), and allows ten attempts.
The round ran again in the clone of 2cc923f. Its repair gave the same 824
nets, byte for byte, and the router took the four nets as freed from the
start and finished on its first attempt, in 5,868 s for the whole round
(the tile's sign-off ran beside it for the first 45 minutes)::

   eco: 4 pins freed by an earlier run of this patch
   eco: routing attempt 1
   == eco wns_SS_ps=18.1 hold_SS_ps=-3.2 wns_FF_ps=259.7 hold_FF_ps=-6.6 tns_ps=0.0 cells=125976 area_um2=60500.4 util_pct=69.4 touched_nets=824 freed_nets=4 drc=0 slew_violations=0 clock_slew_SS_ps=55.7

Against the previous build's first round, setup at SS ends 32.9 ps better
(+18.1 against -14.8 ps) and hold at FF 2.5 ps worse (-6.6 against
-4.1 ps), which the later rounds repair.

Second ECO round
----------------

The second round's repair met the register tree driver that the first round
had copied, and left it alone, which is the copy-once rule of
``flow/engine/eco.tcl`` acting for the first time in a build. It inserted
147 hold buffers and 8 slew buffers::

   eco: clock net eco_clkcopy_net_0: eco_clkcopy_0 already copies its driver, left as it is
   [INFO RSZ-0032] Inserted 147 hold buffers.
   eco: 304 nets to route again

Its first routing attempt stopped after 9 minutes on ``DRT-1231`` at
``u_bridge.u_engine_reset_eclk.sync_out$_DFF_P_/SE``, the first of the four
pins of the first round, and the second attempt routed the patch. The round
took 5,901 s::

   == eco2 wns_SS_ps=20.2 hold_SS_ps=14.0 wns_FF_ps=259.8 hold_FF_ps=8.2 tns_ps=0.0 cells=126157 area_um2=60511.7 util_pct=69.4 touched_nets=304 freed_nets=1 drc=0 slew_violations=0 clock_slew_SS_ps=55.7

Closing ECO round
-----------------

The closing round found no setup path under its margin and 5 hold
endpoints under its margin, inserted 3 hold buffers, and met ``RSZ-0074``
twice on one net, which it routes anew::

   [INFO RSZ-0032] Inserted 3 hold buffers.
   eco: repair_design stopped on RSZ-0074 again on net _05892_, going on without it
   eco: 8 nets to route again

For 8 nets the round still routes over the whole die. Its first attempt
stopped after 8 minutes on ``DRT-1231`` at the same scan enable pin of the
engine reset synchronizer, so that pin stopped the router in every round of
this build. Each round frees it only after the stop, because the freed pins
are kept for a rerun of the same patch and not carried into the next round. The second attempt
routed the patch, and the round took 4,931 s. The final stage took 93 s::

   == eco3 wns_SS_ps=19.9 hold_SS_ps=14.1 wns_FF_ps=259.8 hold_FF_ps=8.2 tns_ps=0.0 cells=126160 area_um2=60511.9 util_pct=69.4 touched_nets=8 freed_nets=1 drc=0 slew_violations=0 clock_slew_SS_ps=55.7

Engine sign-off
---------------

``make signoff`` ran the engine's sign-off on the final layout with
``--record``, in the clone moved to 4689dc1, whose changes after 2cc923f
are tests, records and the interface specification, none of them an input
of a stage. It gave SIGNOFF FAIL with 28 items passed and one failed::

   FAIL  clocks       18 of 24 items passed, 506 s
        fail port_skew/func/SS/eclk: 0.05357 ns (at most 0.05), u_bridge.u_fabric_reset_eclk.sync_out$_DFF_P_/CLK at 0.5256, mean 0.472; 1 of 448 port registers over
   SIGNOFF FAIL sle_engine (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

Every other item passed, among them slack (setup +19.9 ps at SS, hold
+8.2 ps at FF), DRC, LVS, IR (VDD 1.67%, VDD_EV 0.37%, VSS 1.31% against
1.9%), gate-level simulation and the outline goal. The run wrote its 16
figures to ``runs/signoff.csv`` in the clone, which is not committed,
because the level is not signed off::

   figures: synth_cells=23964 die_area_um2=87500 cell_area_um2=4666.4 wire_length_um=5.3481e+05 power_mw=111.84 setup_slack_ns=0.019913 hold_slack_ns=0.008208 timed_endpoints=45099


The same register fails in every mode and corner (53.4 ps at TT, 53.1 ps at
FF). It is the second flop of the fabric reset's ``eclk`` synchronizer, and
the last flop of scan chain 17, so it drives ``scan_out[17]`` and counts as
a port register. Every ECO round listed it::

   eco: port register u_bridge.u_fabric_reset_eclk.sync_out$_DFF_P_: 561.0 ps against the port mean 493.4 at SS, on clknet_leaf_50_eclk_regs
   eco: 448 eclk port registers, 1 more than 40.0 ps late

The rounds only list such registers, because moving them one level up the
tree failed in an earlier trial (``engine/arrival_balance.rst``). A probe
on the final layout with the flow's parasitics shows the cause. Its leaf net
has four sinks (a clock load cell, ``u_pair5/seq_stop`` and both flops of
the synchronizer), and the whole net takes the edge at about 560 ps at SS,
where the leaf nets around it take it at 525 to 533 ps::

   clknet_leaf_50_eclk_regs  driver at 157.95 88.83   4 sinks  mean 560.5 ps
   clknet_leaf_41_eclk_regs  driver at 188.03 96.93  11 sinks  mean 531.6 ps
   clknet_leaf_45_eclk_regs  driver at 183.38 106.92  6 sinks  mean 531.9 ps

The register stands at (173.66, 96.66) um, 14.6 um from the driver of
``clknet_leaf_41_eclk_regs``. Moving its clock pin to that net would bring
it about 30 ps earlier, to some 25 ps after the sign-off mean. The paths
that it launches would then gain 30 ps of setup and lose up to 30 ps of
hold, and in the flow's timing their worst hold slack at FF is 72.5 ps
today. The capture from the first synchronizer flop gains hold. The move
belongs in the closing round, before its hold repair, so only the closing
round, the final stage and the sign-off run again.

Commit 7baf61e adds it to ``flow/engine/eco_hold.tcl``. A port register of
``eclk`` that takes the edge more than 40 ps after the port registers' mean
moves to the nearest leaf net within 25 um whose sinks take the edge within
40 ps of that mean, and both clock nets join the patch. The flow's timing
reads this register 67.8 ps after the mean, against 53.6 ps in sign-off,
so 40 ps leaves room. A run of the round's repair alone (2 threads, on a
copy of the second round's layout) gave::

   eco: port register u_bridge.u_fabric_reset_eclk.sync_out$_DFF_P_: 561.1 ps against the port mean 493.3 at SS, from clknet_leaf_50_eclk_regs to clknet_leaf_41_eclk_regs (mean 531.6 ps, 15.2 um)
   [INFO RSZ-0032] Inserted 3 hold buffers.
   eco: 10 nets to route again

The hold repair made the same 3 buffers as before, and the patch is the
8 nets of the first closing round and the two clock nets. The closing round
was then run again in the clone of 7baf61e, with the scan enable pin that
stopped every round entered as freed for this patch (``eco.sh`` kept it,
because the hash of the input database and the touched nets matched), and
the engine's sign-off with ``--record`` follows it. The tile's sign-off was
not run again for this, because its stages and views are unchanged.

Because the sign-off failed, ``make signoff`` stopped before its own
checks. The UPF check, scan shift, floorplan, threshold and four-state
checks of ``make own-checks`` were run by hand on the final layout beside
the sign-off and passed, the four-state run with the new netlist sweep
(1,025 s for the whole check). The equivalence proofs, run by hand after them, stopped on an
elaboration error in their last task, because the clone was moved to
7baf61e while they ran and a proof file took its new include under them.
Run again in the clone of 7baf61e, they passed in 752 s.
The UPF check, which failed on the previous build, now finds every name and
344 clamps isolating 344 tile outputs with nothing ahead of them::

   upf: isolation ISO_EV: 344 cells isolate 344 outputs
   upf: PASS

Sign-off after the port-register move
-------------------------------------

The closing round ran again in 4,550 s with one routing attempt, and the
final stage in 150 s::

   eco: port register u_bridge.u_fabric_reset_eclk.sync_out$_DFF_P_: 561.1 ps against the port mean 493.3 at SS, from clknet_leaf_50_eclk_regs to clknet_leaf_41_eclk_regs (mean 531.6 ps, 15.2 um)
   == eco3 wns_SS_ps=21.0 hold_SS_ps=14.1 wns_FF_ps=259.8 hold_FF_ps=8.2 tns_ps=0.0 cells=126160 area_um2=60511.9 util_pct=69.4 touched_nets=10 freed_nets=1 drc=0 slew_violations=0 clock_slew_SS_ps=55.7

The engine's sign-off with ``--record`` on that layout passed, and its
figures are committed in ``runs/signoff.csv``::

   PASS  clocks       24 of 24 items passed, 914 s
   SIGNOFF PASS sle_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Not run on this rebuild
-----------------------

Flat timing, the views, the comparison of the engine's views with flat
timing and both release runs did not run on this layout. Commit 1bad434
changed the engine's RTL, and the build of that commit
(``stimulus_fix_build.rst``) takes the place of this one.
