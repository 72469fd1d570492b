Build of the stimulus fix
=========================

Commit 1bad434 changes the engine's sequencer and stimulus skid buffer
(``verification.rst``, Stimulus beat in the ABORT's cycle), so the engine's
layout of the rebuild of 41ac517 (``rebuild.rst``) no longer matches the RTL.
The engine is built again from synthesis, with no ECO on the old database,
because that database was not kept and ``make`` would have had to rebuild it
first. Both levels run as one ``make -j2 signoff`` in a fresh clone with an
empty ``build/`` link, on the same thread counts as before (8 for the tile,
12 for the engine's layout stages).

Tile
----

The tile's stages ran in a clone of 41ac517 with ``make -j2 signoff-tile``,
and the clone was then moved to 1bad434, whose changes touch no input of a
tile stage; ``make -j2 signoff`` reported them up to date. Stage times were
69, 12, 175, 38, 2,354 (route), 46 and 150 s (views). The summaries equal
those of the rebuild of 41ac517, cell for cell::

   == place wns_SS_ps=131.4 hold_SS_ps=7.9 wns_FF_ps=266.2 hold_FF_ps=-0.4 tns_ps=0.0 cells=20685 area_um2=2901.3 util_pct=49.5
   == route wns_SS_ps=47.3 hold_SS_ps=21.5 wns_FF_ps=258.3 hold_FF_ps=5.1 tns_ps=0.0 cells=49814 area_um2=3028.2 util_pct=51.6 overflow=0 drc=0
   == final wns_SS_ps=22.1 hold_SS_ps=21.5 wns_FF_ps=263.5 hold_FF_ps=4.9 tns_ps=0.0 cells=49814 area_um2=3028.2 util_pct=51.6

The tile's sign-off ran once in the clone of 41ac517, where the locked
limits were not compared, and once in ``make -j2 signoff`` at 1bad434 with
them compared. The first gave::

   SIGNOFF PASS sle_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

with setup +22.1 ps at SS, hold +4.9 ps at FF, power 3.83 mW and 22,497
synthesized cells, the figures of the earlier builds. The second, with
``--record``, gave the same figures and::

   SIGNOFF PASS sle_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its mutant run caught 29 of 30 mutants (5 more proved equivalent) and 19 of
20 control mutants. The tile's release run, ``signoff run
signoff/sle_tile.toml --release -j 3`` in the same clone at 574a831, whose
changes after 1bad434 are in the testbench and documents, compared the
record and passed::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sle_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Engine
------

The engine's synthesis, floorplan, placement and clock tree took 31, 24
(tile insertion), 60 and 114 s, against the rebuild of 41ac517::

   == place wns_SS_ps=9.9 hold_SS_ps=39.7 wns_FF_ps=246.9 hold_FF_ps=-8.7 tns_ps=0.0 cells=31964 area_um2=59962.6 util_pct=68.8
   == cts wns_SS_ps=10.1 hold_SS_ps=10.0 wns_FF_ps=228.5 hold_FF_ps=7.9 tns_ps=0.0 cells=35892 area_um2=60414.3 util_pct=69.3

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold FF
     - Cells
     - Rebuild of 41ac517: setup SS, hold FF, cells
   * - placement
     - +9.9 ps
     - -8.7 ps
     - 31,964
     - +10.3 ps, -8.4 ps, 31,884
   * - clock tree
     - +10.1 ps
     - +7.9 ps
     - 35,892
     - +9.8 ps, +9.7 ps, 35,408

The route stage took 3,660 s, of which the detailed route was 54 minutes
(five iterations, no violation left). Setup at SS is 19 ps better than in
the rebuild of 41ac517, and hold at FF 7 ps worse::

   == route wns_SS_ps=13.5 hold_SS_ps=-17.5 wns_FF_ps=250.3 hold_FF_ps=-11.3 tns_ps=0.0 cells=124526 area_um2=60450.7 util_pct=69.3 overflow=0 drc=0
   == route wns_SS_ps=-5.5 hold_SS_ps=10.9 wns_FF_ps=229.7 hold_FF_ps=-3.9 tns_ps=-5.5 cells=125375 area_um2=60465.8 util_pct=69.3 overflow=0 drc=0

First ECO round and the whole-die reroute
-----------------------------------------

On sign-off's extraction the first round found 940 endpoints with hold
misses at FF (-14.1 ps) and inserted 1,685 hold buffers, five times as many
as in the rebuild of 41ac517, and left 3,066 nets to route::

   eco: before repair, setup 1.2 ps at SS, hold -14.1 ps at FF, 26 pins over the slew limit, 3 clock nets over 55 ps at a clock pin
   [INFO RSZ-0046] Found 940 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1685 hold buffers.
   eco: 3066 nets to route again

Its detailed route stopped on ``DRT-1231`` after 28 and then 25 minutes,
each time on a pin of an untouched net beside the patch
(``u_pair3/wdata_q[22]$_SDFF_PN0_/D``, ``u_pair7/rec_data[46]$_SDFF_PN0_/D``),
and each attempt starts the route from the beginning. The rebuild of 41ac517
had stopped five times in its first round with 340 buffers, and ``eco.sh``
gives up after ten attempts. The third attempt was stopped after a few
minutes. The route stage's detailed route of the whole die from its guides
took 54 minutes, no longer than one patch route that does not stop (about
75 minutes in the rebuild), and no route stage has met ``DRT-1231``. The
round's placed database holds a guide for 34,465 of its 34,478 signal nets,
and the other 13 have no wire. Commit 30f9fab therefore makes every ECO
round drop the wire of every signal net that has a guide (31,399 nets here)
and route the whole die again from the guides. The retry loop of ``eco.sh``
stays as a fallback. The change is an input of every ECO stage, so the three
rounds run again, and the repair gives the same patch.

First ECO round, whole-die reroute
----------------------------------

Run again with commit 30f9fab, the round's repair gave the same patch
(3,066 nets, the two freed pins kept), and the router took every signal net
from its guide and finished in one attempt, in 50 min 50 s of detailed
route and 3,279 s for the round, without ``DRT-1231``::

   eco: 31397 routed nets lose their wires and are routed again from their guides
   == eco wns_SS_ps=-104.5 hold_SS_ps=-5.7 wns_FF_ps=205.7 hold_FF_ps=-6.0 tns_ps=-3613.2 cells=126686 area_um2=60580.9 util_pct=69.5 touched_nets=3066 freed_nets=2 drc=0 slew_violations=3 clock_slew_SS_ps=55.3

Setup at SS fell to -104.5 ps, TNS -3.6 ns. The worst path runs from
``stim_valid`` to the skid buffer's count through three new hold buffers::

   63.84 1084.73 v hold7198/Y (BUFx2_ASAP7_75t_R)
   24.55 1109.28 v input122/Y (BUFx12f_ASAP7_75t_L)
   52.70 1161.98 v hold7199/Y (BUFx2_ASAP7_75t_R)
   ...
   30.31 1232.32 v hold7200/Y (BUFx2_ASAP7_75t_R)
   -104.51   slack (VIOLATED)

On the route stage's database and extraction, the round's input, the
``stim_valid`` paths had +33.4 ps of setup at SS and +23.4 ps of hold at FF,
so no hold repair was due on them. The hold repair runs with no estimated
parasitics for new nets (``EST-0027 no estimated parasitics. Using wire
load models.``) and without a setup margin, and the round's own session,
with the patch and the earlier parasitics, already reads -42 ps through
those buffers. The reroute is not the cause: the patch is the one that the
route of the patch alone would have had. A run of the same repair with
``-setup_margin 50`` on the hold repair, on the same input, inserted 1,683
hold buffers, left every hold endpoint at 10 ps or more at FF, kept setup at
SS at +11.1 ps by the session's estimate, and left the ``stim_valid`` paths
at +69.5 ps. Commit 8c7b072 gives the hold repair of every round that margin
(``ENGINE_HOLD_SETUP_MARGIN``, 50 ps).

Second ECO round
----------------

The build in progress did not take that commit. Its second round resized
61 cells and repaired setup to -12.7 ps by its own estimate (``RSZ-0075`` on
the ``stim_valid`` cone), added 181 hold buffers, and routed the whole die
again in one attempt (57 minutes of detailed route, 3,713 s for the round).
On its extraction the setup loss was gone::

   == eco2 wns_SS_ps=9.9 hold_SS_ps=8.1 wns_FF_ps=251.1 hold_FF_ps=1.7 tns_ps=0.0 cells=126937 area_um2=60596.3 util_pct=69.5 touched_nets=500 freed_nets=0 drc=0 slew_violations=0 clock_slew_SS_ps=55.2

Closing round, final stage and sign-off
---------------------------------------

The closing round moved no port register, upsized nothing, met
``RSZ-0074`` once (net ``_03713_``, left as it was when it repeated) and
routed 26 touched nets with the whole die in one attempt (3,645 s). The
final stage took 76 s::

   == eco3 wns_SS_ps=7.6 hold_SS_ps=13.0 wns_FF_ps=252.2 hold_FF_ps=9.0 tns_ps=0.0 cells=126951 area_um2=60597.1 util_pct=69.5 touched_nets=26 freed_nets=0 drc=0 slew_violations=0 clock_slew_SS_ps=55.2

``signoff run signoff/sle_engine.toml -j 12 --record`` on that layout (in
``make -j2 signoff``, clone at 574a831) failed on two checks and passed the
other 27, DRC, LVS, IR, clocks, gate-level simulation and equivalence among
them::

   FAIL  crossings    14 of 15 items passed, 128 s
           fail synchroniser/u_bridge.u_cmd_fifo.write_gray*: u_bridge.u_cmd_fifo.write_binary[3]: matches no crossing that an earlier entry has not taken
   FAIL  slack        53 of 54 items passed, 149 s
           fail hold/shift/FF: -0.002642 ns (at least 0), scan_en to u_pair4/seq_stop$_SDFF_PN0_/SE; 1 of 18179 endpoints miss, by 0.002642 ns in all
   SIGNOFF FAIL sle_engine (not signed off): 27 passed; failed: crossings, slack; not applicable: frozen, antenna, rebuilt, faults, record

Its figures: setup +8.1 ps at SS, 24,021 synthesized cells, power
111.74 mW, wire 525,850 um. ``runs/signoff.csv`` keeps the figures of the
rebuild of 41ac517, since this level is not signed off.

Crossings. The top bits of a Gray count and its binary count are equal
registers, and synthesis keeps one of them. The earlier builds kept
``write_binary[3]`` and ``read_binary[3]``, this one ``write_gray[3]`` and
``read_binary[3]``, so the entry's explicit ``write_binary[3]`` matched
nothing. Commit eae0fe5 lists ``*_binary[3]`` beside the Gray patterns,
which matches either outcome; ``--only crossings`` on this layout then
passed, 15 of 15.

Shift-mode hold. The flow cut every path from ``scan_en``, so no stage
repaired the scan enable's hold, which earlier builds met with a few ps to
spare. Commit 08bb593 times ``scan_en`` for hold in the flow (minimum input
delay 0 on both clocks, setup cut), the same check as shift mode's. Read on
this final layout with sign-off's parasitics, it shows the same endpoint at
-3.2 ps at FF::

   258.65 v input external delay
    23.46  295.78 v input59/Y (BUFx12_ASAP7_75t_R)
    17.90  313.68 v wire2999/Y (BUFx24_ASAP7_75t_R)
    18.54  332.22 v u_pair4/seq_stop$_SDFF_PN0_/SE (SDFHx1_ASAP7_75t_L)
   323.82 ^ u_pair4/seq_stop$_SDFF_PN0_/CLK, 8.00 uncertainty, 3.58 hold
    -3.18   slack (VIOLATED)

Own checks on this layout (``scripts/own_checks.sh``, run beside and after
the sign-off) all passed: UPF check (344 clamps isolate 344 tile outputs),
threshold mix (top 33,332 logic cells, SLVT 0%), floorplan targets (29
passed), scan shift (the engine's 22 chains in 469 s), four-state runs
(627 s, the netlist's ``erst_n`` sweep 135 of 135), flat timing (757 s) and
clock arrival (161 s). The equivalence proofs ran on the RTL of 1bad434
(``verification.rst``).

.. list-table::
   :header-rows: 1

   * - Flat timing, worst slack
     - func
     - evoff
     - shift
   * - setup SS
     - +179.9 ps
     - +237.3 ps
     - +3,233.3 ps
   * - hold SS
     - +86.9 ps
     - +86.9 ps
     - +86.9 ps
   * - hold FF
     - +22.8 ps
     - +22.8 ps
     - +22.8 ps

Clock arrival: every tile's mean within 10.9 ps of the spine's at SS
(-10.9 to +6.1 ps) and 12.8 ps at FF (-0.1 to +12.8 ps).

Build with the hold repair margin
---------------------------------

The build with commits 8c7b072 (hold repair setup margin), eae0fe5
(crossing entry) and 08bb593 (``scan_en`` timed for hold) ran as
``make -j2 signoff`` in the same clone at f1057d2, whose changes after
08bb593 are records only. The SDC change reran the engine from synthesis.
Placement, clock tree and route stage gave the same summaries as above
(route 3,617 s).

The first round found 945 hold endpoints at FF (940 in the build of
1bad434, whose flow did not time ``scan_en`` for hold), and with 50 ps of setup margin its hold repair
inserted 1,689 buffers. The ``stim_valid`` paths kept their setup, and the
round's worst path at SS runs from ``resp_ready`` into the response FIFO's
fill flags, 3.3 ps short::

   450.00  969.87 ^ input external delay
    52.77 1022.64 ^ resp_ready (in)
   ...
    24.54 1406.97 v _13375_/Y (BUFx2_ASAP7_75t_L)
    -3.27   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Round
     - Time
     - Setup SS
     - Hold FF
     - Hold buffers
     - Nets routed again
     - Build of 1bad434: setup SS, hold FF
   * - first
     - 2,787 s
     - -3.3 ps
     - -5.4 ps
     - 1,689
     - 3,072
     - -104.5 ps, -6.0 ps
   * - second
     - 3,032 s
     - +11.8 ps
     - -1.0 ps
     - 174
     - 390
     - +9.9 ps, +1.7 ps
   * - closing
     - 2,994 s
     - +8.3 ps
     - +9.4 ps
     - 14
     - 29
     - +7.6 ps, +9.0 ps

Every round routed the whole die again in one attempt, with no violation
left. The closing round moved no port register and met ``RSZ-0074`` on net
``_03713_`` again, which it left as it was. The final stage took 65 s::

   == final wns_SS_ps=8.3 hold_SS_ps=13.7 wns_FF_ps=256.3 hold_FF_ps=9.4 tns_ps=0.0 cells=126950 area_um2=60596.7 util_pct=69.5

``signoff run signoff/sle_engine.toml -j 12 --record`` in the same
``make -j2 signoff`` passed every check in 1,238 s, after the tile's run had
passed (27 checks, the same figures as before)::

   PASS  crossings    15 of 15 items passed, 116 s
   PASS  slack        54 of 54 items passed, 143 s
   PASS  drc          3 of 3 items passed, 1238 s
   SIGNOFF PASS sle_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - This build
     - Build of 1bad434
   * - Setup, SS
     - +8.3 ps, ``u_sequencer.isolate`` to ``u_crossbar.g_dest[5].cross_q[11]``
     - +8.1 ps
   * - Hold, FF
     - +6.7 ps, ``trace_in[77]`` to ``u_trace_west.data_out[77]``
     - -2.6 ps (shift, ``scan_en``)
   * - Port skew of ``eclk``, SS
     - 39.0 ps
     - not recorded
   * - Static IR, ``VDD``, ``VDD_EV``, ``VSS``
     - 1.66%, 0.37%, 1.30%
     - not recorded
   * - Power, TT
     - 111.73 mW
     - 111.74 mW
   * - Synthesized top cells
     - 24,021
     - 24,021

The ``stim_valid`` paths into the skid buffer, read in an OpenROAD
session on the final layout with the flow SDC and sign-off's parasitics,
have +21.4 ps of setup at SS (``u_stim_skid.head_data[23]``) and +45.2 ps
of hold at FF, so the stimulus fix did not lengthen them.

The shift-mode hold of ``scan_en`` is met (the worst shift hold is the
``trace_in`` path above, the same in every mode). Branch coverage is
98.24% (97.89% on 1bad434), because the bench tasks of commit e7f59d2 reach
more branches, and the mutant run caught 29 of 30 and 20 of 20 as before.
``runs/signoff.csv`` holds this run's figures.

The release runs on the same layouts, ``signoff run ... --release`` with
their own ``--out`` folders, compared the record and passed::

   SIGNOFF PASS sle_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sle_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks and views
--------------------

``make -j2 signoff`` then ran every own check (``scripts/own_checks.sh``),
and all eight passed: four-state runs (795 s, the RTL sweep 360 of 360 and
the netlist's ``erst_n`` sweep 135 of 135), the mutant equivalence proofs
(551 s), scan shift (540 s, the engine's 22 chains in 1,242 shift cycles,
``rail_req`` never low, no SRAM enable), flat timing (688 s), clock arrival
(185 s), threshold mix (top 33,334 logic cells, 34.7% LVT, SLVT 0%),
floorplan targets (29 passed) and the UPF check (344 clamps isolate 344
tile outputs).

.. list-table::
   :header-rows: 1

   * - Flat timing, worst slack
     - func
     - evoff
     - shift
   * - setup SS
     - +174.4 ps
     - +241.9 ps
     - +3,081.5 ps
   * - hold SS
     - +88.1 ps
     - +88.1 ps
     - +88.1 ps
   * - hold FF
     - +22.3 ps
     - +22.3 ps
     - +22.3 ps

Clock arrival: every tile's mean within 11.9 ps of the spine's at SS
(-11.9 to -2.4 ps) and 7.8 ps at FF (+0.1 to +7.8 ps).

``make views`` wrote every hand-off view of both levels from these layouts,
and ``ABSTRACT_VIEWS=build/engine/views tests/engine_abstract/run.sh``
compared the engine's views with flat timing and passed. Of its 120
judged comparisons, the largest difference is ``scan_in`` setup in shift
mode at SS::

   abstract: shift SS: scan_in   setup     3081.5   3083.2       +1.7  ok
   abstract: PASS

The 12 comparisons of groups that only ``set_max_delay`` bounds
(``rail_ack``, ``rail_req``, the raw resets) are printed and not judged,
as ``engine/views_against_flat.rst`` describes. This layout is release 1.0.
