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

Its detailed route stopped three times on ``DRT-1231``, each time on a pin
of an untouched net beside the patch, after 10 to 70 minutes, and
``eco.sh`` freed that net and started again::

   u_bridge.u_engine_reset_eclk.sync_out$_DFF_P_/SE
   u_pair7/rec_data\[0\]$_SDFF_PN0_/D
   u_pair7/rec_data\[97\]$_SDFF_PN0_/SE

The previous build's first round met it once. The first instance abuts a new
hold buffer, the other two stand 3.2 and 3.8 um from the nearest new or
resized cell. To find such pins before routing, ``pin_access`` was run alone
on the round's placed database (10 minutes on 2 threads), and every
instance pin on a signal net was asked for its preferred access points. Only
4,008 pins of the SRAMs and tiles have none, and the three pins above have
them, so this check does not predict the stop, and the flow still retries.
Each stop costs up to an hour of routing, and ``eco.sh`` gives up after five
attempts.

Not yet run
-----------

At this record's commit the first ECO round's fourth routing attempt is
running. The other ECO
rounds, the final stage, the engine's sign-off, the own checks, the views
and both release runs are still to come, and ``make`` will go on from the
stage stamps in the same build folder.
