Engine ECO: routing only the nets that the ECO touched
======================================================

An ECO round of the engine (``flow/engine/eco.sh``, with ``eco.tcl`` for
the timing rounds and ``eco_hold.tcl`` for the closing round) repairs the routed database, strips the wires of the nets
whose pins were added, moved or resized, and then runs ``detailed_route``
over the whole die in ``eco_route.tcl``. The router has no per-net mode, so
each round spends 1.5 to 2.5 hours in passes over every net of the engine for
a few hundred touched ones. In the clean build's first ECO round
(``build/engine/logs/eco_route.log``) the first iteration alone took
27 minutes and 21.6 GB on 12 threads::

   [INFO DRT-0267] cpu time = 04:59:47, elapsed time = 00:27:07, memory = 18612.09 (MB), peak = 21598.23 (MB)

``flow/engine/eco_route_incremental.tcl`` routes the touched nets alone. On
the engine's closing round it routed the patch in 15 minutes on 4 threads,
against 1 h 15 min on 12 threads for the whole die, and changed the wires of
4 untouched nets instead of 257. Sign-off's DRC fails on that layout,
however, with nine corner-to-corner spacing markers between new wires and
held ones, which the router does not check against held wires. A check after
each round and a reroute of the nets in its markers passed sign-off's DRC
and LVS, but took the routing to about 60 minutes. The script is therefore
not part of the repository, and the ECO rounds still route the whole die. Its text, in the corrected form of the
second engine run, is kept with the trial's data outside the repository, and
the commands below name it by its place in the flow of the trial.

How it works
------------

The script reads the placed database (``${out}_placed.odb``) beside the
routing session and records a digest of the wire shapes of every net that is
not on the touched list (``${out}_touched.txt``). It writes the placed design
as DEF and reads that DEF with the kit's LEFs into the routing session. There
every held net that comes within about 5 um of the box around a touched net's
pins becomes a special net whose special wires repeat its own shapes, and
held nets farther away lose their wires in that session only.
``global_route`` and ``detailed_route`` then route nothing but the touched
nets and treat the held wires as fixed. A net of more than one pin that has
no wires but is not on the list is routed too. The new wires are copied by
layer, via and rule name into the placed database, whose other nets are
never edited, and the result is written as ``${out}.odb``.

A new cell often stands under a held wire, so that its pin has no free
access, and the router cannot move that wire. Each route therefore stops
after five iterations (``-droute_end_iter 4``). When violations remain, the
held nets in them and the touched nets in them go into another round, which
starts from the wires of the first and runs in a new OpenROAD session. The
script stops with an error when a violation has no held net in it or after
four rounds.

Before writing, the script checks that:

- the held nets read back from DEF with the same shapes as in the database,
- every copied wire decodes to the same shapes as the routed one,
- every held net's shapes are unchanged in the placed database,
- every copied net joins all its pins (boxes of one layer that touch,
  including pin shapes and via enclosures), and
- every copied wire lies inside the window in which held wires were kept.

You call it as eco.sh calls ``eco_route.tcl``, with the engine's variables
set by ``engine.mk`` and ``eco.sh``::

   ENGINE_ECO_OUT=5_eco openroad -exit -no_init -threads 12 flow/engine/eco_route_incremental.tcl

.. list-table:: Settings (environment)
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - ``ECO_ROUTE_IN``
     - ``$ENGINE_BUILD_DIR/${ENGINE_ECO_OUT}_placed.odb``
     - placed database
   * - ``ECO_ROUTE_TOUCHED``
     - ``..._touched.txt``
     - nets to route, as a Tcl list
   * - ``ECO_ROUTE_OUT``
     - ``$ENGINE_BUILD_DIR/$ENGINE_ECO_OUT.odb``
     - routed database
   * - ``ECO_ROUTE_WORK``
     - ``..._incremental``
     - DEF, violation report and database of each round, ``routed.txt``
   * - ``ECO_ROUTE_TOP_LAYER``
     - ``M7``
     - top routing layer (``M6`` for the tile)
   * - ``ECO_ROUTE_WINDOW``
     - 5
     - distance in um around each routed net's pins in which held wires stay
   * - ``ECO_ROUTE_ITERATIONS``
     - 4
     - ``-droute_end_iter`` of each round
   * - ``ECO_ROUTE_ROUNDS``
     - 4
     - rounds before the script gives up
   * - ``ENGINE_TILE_LEF``
     - set by ``engine.mk``
     - when set, the SRAM and tile LEFs are read as well

``routed.txt`` lists every net that received new wires, the held nets of
later rounds included. The script writes no timing report, so the extraction
and report that ``eco_route.tcl`` runs after ``write_db`` must follow it.

Closing round of the engine
---------------------------

The trial repeated the clean build's closing round (``5_eco2`` to
``5_eco3``) in a copy of the repository and of ``build/tile`` and
``build/engine``, with the variables that ``engine.mk`` exports and every
OpenROAD session on 4 threads. The extraction and ``eco_hold.tcl`` ran as
``eco.sh`` runs them::

   ENGINE_ECO_IN=5_eco2 ENGINE_ECO_OUT=5_eco3 \
     ENGINE_EXTRACT_ODB=build/engine/5_eco2.odb ENGINE_EXTRACT_SPEF=build/engine/5_eco2.spef \
     openroad -exit -no_init -threads 4 flow/engine/extract.tcl
   ENGINE_ECO_IN=5_eco2 ENGINE_ECO_OUT=5_eco3 openroad -exit -no_init -threads 4 flow/engine/eco_hold.tcl

They wrote a ``5_eco3_placed.odb`` and a touched list identical byte for byte
to the clean build's, so the routes below start from the same placed
database as the clean build's whole-die route::

   [INFO RSZ-0032] Inserted 16 hold buffers.
   eco: 38 nets to route again

The incremental route followed, then the extraction and report part of
``eco_route.tcl``, ``final.tcl`` and ``stream_gds.sh`` as ``engine-final``
runs them, and sign-off's physical checks::

   ENGINE_ECO_IN=5_eco2 ENGINE_ECO_OUT=5_eco3 openroad -exit -no_init -threads 4 flow/engine/eco_route_incremental.tcl
   signoff run signoff/sle_engine.toml --only drc,lvs,antenna --out $scratch/signoff -j 4

First run: shorts to nets left out of the session
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first run used the script as it stands in the repository. It routed
with no violation left and its checks passed, but sign-off's LVS found two
shorts::

   eco_route: 18 unlisted nets without wires are routed too: stim_valid _01272_ _03630_ ...
   eco_route:    29 s  7332 nets held as special wires, 25783 outside the window, 56 nets to route
   eco_route: round 2: 33176 held nets, 0 changed; 8 nets routed, 0 without wires, 0 open groups; 0 violations
   FAIL  lvs          6 of 7 items passed, 657 s
           fail shorts: 2 shorts: net503 to stim_data[11] to stim_data[12] to stim_data[13], _00043_ to _01485_ to _01526_ to _02932_

``eco_hold.tcl`` leaves 18 nets without wires that it does not list
(``net503`` and ``_12114_`` among them). The script finds such nets inside
the loop that sorts the other nets into held and left out, and marks their
windows as it meets them. Nets sorted before that, ``stim_data[11]`` among
them, had already lost their wires in the routing session, so the router drew
``net503`` over them and saw no violation. The window test of the copy
passed, because by then the window covered the new wires. Its own checks
compare digests and pins, and cannot see a short to another net.

For the second run the trial's copy of the script was corrected in two
ways. It finds the unlisted nets before it marks the window, and before
writing it checks the result against the first round's placed database. That
check fails on a net of more than one pin without wires, a held net with
other wires, a routed net whose pins are apart, and a box of a routed net's
wire that touches a wire or pin of another net on the same layer (coordinates
in database units, 1,000 per um). Run alone on the first result, it found
both shorts and the nets behind them (15 faults)::

   eco_route: FAIL: nets _12114_ and _00043_ touch on M3 at (170064, 149989)
   eco_route: FAIL: nets net503 and stim_data[11] touch on M2 at (170829, 168930)
   eco_route: FAIL: nets stim_valid and stim_ready touch on V3 at (170064, 249120)
   eco_route: result against .../5_eco3_placed.odb: 33124 held nets, 60 routed nets, 15 faults

On a copy of the second result with one routed net cut to an M2 segment over
a neighbour's wire and one held net cut to a single segment, the same check
failed on the open pins, the held net's digest and the short::

   eco_route: FAIL: held net _00010_ has other wires
   eco_route: FAIL: net _00296_: pins not joined to the rest: _17337_/A1
   eco_route: FAIL: nets _00296_ and _00211_ touch on M2 at (178123, 90396)

Neither correction is in the repository's copy of the script, and that case
is not in ``tests/cases``. The DRC of the first run was stopped after 32 of
its 188 windows.

Second run
~~~~~~~~~~

The first round routed the 38 listed nets and the 18 unlisted ones with
8,244 nets held in the session. It left four shorts on M2, each between a new
hold buffer's net and a held wire over the buffer, and the second round
routed those held nets again and cleared them::

   eco_route:    35 s  8244 nets held as special wires, 24871 outside the window, 56 nets to route
   violation type: Short
   	srcs: net:net2467 net:net6456
   	bbox = (142.3390, 115.5960) - (142.4030, 115.6140) on Layer M2
   eco_route: round 1: 33128 held nets, 52 nets routed, 0 faults, 4 violations
   eco_route: round 2: 33176 held nets, 8 nets routed, 0 faults, 0 violations
   eco_route: result against .../5_eco3_placed.odb: 33124 held nets, 60 routed nets, 0 faults
   == eco3 wns_SS_ps=14.1 hold_SS_ps=15.1 wns_FF_ps=256.3 hold_FF_ps=9.7 tns_ps=0.0 cells=125274 area_um2=60478.5 util_pct=69.4 ...

Both routes were compared with the placed database by the wire shapes of
every net other than the 56 without wires, in a session apart from the
script. Neither changed a special wire, an instance or a placement.

.. list-table:: Closing round of the clean build, routed over the whole die and incrementally
   :header-rows: 1

   * - Figure
     - Whole die (clean build)
     - Incremental (second run)
   * - Threads
     - 12
     - 4
   * - Nets on the touched list, and without wires
     - 38, 56
     - 38, 56
   * - Nets routed
     - all
     - 60 (the 56, then 4 held nets and 4 of the 56 again)
   * - Violations left by the router
     - 0
     - 0
   * - Elapsed time of the routing
     - 1 h 14 min 52 s (``detailed_route``)
     - 14 min 50 s (both rounds and the checks)
   * - CPU time of the routing
     - 12 h 49 min (``detailed_route``)
     - 46 min (both rounds and the checks)
   * - Peak memory of the routing
     - 21.6 GB
     - 7.5 GB
   * - Whole round
     - 1 h 20 min 33 s
     - 18 min 45 s
   * - Untouched nets with other wires
     - 257 (208 clock nets)
     - 4 (no clock net)
   * - Setup at SS (ps)
     - 4.1
     - 14.1
   * - Hold at SS (ps)
     - 15.4
     - 15.1
   * - Setup at FF (ps)
     - 240.7
     - 256.3
   * - Hold at FF (ps)
     - 9.9
     - 9.7
   * - Slew violations
     - 0
     - 0
   * - Sign-off antenna
     - N/A
     - N/A
   * - Sign-off LVS
     - pass
     - pass
   * - Sign-off DRC
     - pass
     - fail (9 markers)

The whole-die figures are the clean build's ``eco3`` summary line, its
``logs/eco3_route.log``, the stage time in ``reports/summary.txt`` and its
sign-off report::

   [INFO DRT-0267] cpu time = 12:48:45, elapsed time = 01:14:52, memory = 17887.97 (MB), peak = 21645.07 (MB)

The incremental ones come from the trial's summary line and from
``/usr/bin/time -v`` of each call (extraction 38 s, repair 1 min 50 s,
routing 14 min 50 s, report 1 min 27 s). Timing is that of the round's
report on the flow's own extraction, not sign-off's. The worst setup path of
the whole-die result (``stim_valid`` to ``u_stim_skid.remaining_q[5]``,
4.1 ps) is not among the five worst of its group in the incremental result,
whose worst setup endpoint is ``u_crossbar.g_dest[7].cross_q[26]`` at
14.1 ps. ``stim_valid`` is one of the nets that both routes drew anew.

Sign-off's physical checks on the second run's GDS::

   N/A   antenna      the kit has no antenna rules
   PASS  lvs          7 of 7 items passed, 498 s
   FAIL  drc          3 of 5 items passed, 3897 s
           fail rule/M2.S.6: 3 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (172.32, 123.87) in sle_engine, (180.16, 134.29) in sle_engine, (183.75, 134.09) in sle_engine; stock blocks have none
           fail rule/M3.S.6: 6 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (172.00, 123.63) in sle_engine, (180.71, 129.79) in sle_engine, (181.90, 127.91) in sle_engine and 3 more; stock blocks have none

Corner spacing at held line ends
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every one of the nine markers lies between the end of a new wire and the end
of a held wire on the neighbouring track. The two wires are 18 nm apart
across the tracks, which meets the minimum spacing, and their ends are 3 to
5 nm apart along them, so their corners are about 18.3 nm apart against the
20 nm of the tech LEF's ``LEF58_CORNERSPACING`` on M2 and M3. For example,
at the last M3 marker (database units)::

   _01114_ (routed)  M3  189576 101052 189594 101278
   _08176_ (held)    M3  189612 101281 189630 101412

The router reported none of them. The whole-die route of the same placed
database passed the same DRC, on the same 188 windows. This trial did not
find out whether the router leaves this rule unchecked against special wires
or altogether (the next section answers it). Widening the held wires' ends by
2 nm in the routing session would keep new corners 20 nm away on M2 and M3,
but M4 to M7 carry other corner rules (``CORNERONLY 0.048`` and ``0.075``),
and the window test, the rounds and the whole DRC would have to be run again.

Corner spacing checked after each round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A third trial, on a further copy of the same data, looked for the cause of
the nine markers with the router's own checker (``drt::check_drc``) on a
2 x 2 um box around the last M3 marker of the second run's layout:

.. list-table:: Router check of the same two wires, held in different ways
   :header-rows: 1

   * - How the nets are held
     - ``drt::check_drc``
   * - both regular (the routed database)
     - ``Corner Spacing  srcs: net:_01114_ net:_08176_ ... on Layer M3``
   * - ``_08176_`` made special, as the script holds it
     - no violation
   * - ``_01114_`` made special instead
     - no violation

The router checks ``LEF58_CORNERSPACING`` (``CORNERSPACING CONVEXCORNER
WIDTH 0.0 SPACING 0.02`` on M2 and M3) between regular wires but not
between a regular wire and a special one, while it still reports shorts
against special wires. The source line behind this was not found, because
no router source is on this machine, so the cause rests on the router's
behaviour. With every net regular, the checker found exactly nine markers
at routed nets, all of them corner spacing at the nine places that sign-off
had reported.

The trial's copy of the script therefore gained a check after each round that
ends without a router violation. The round's database is written, a separate
session reads it with every net regular and runs ``drt::check_drc`` in
20 um tiles within 1 um of the wires of the nets routed since the last
check, and every net in a marker that touches one of them is routed again
in the next round, held nets included. The round limit went up to eight.

.. list-table:: Check-and-reroute rounds on the closing round (after rounds 1 and 2 of the second run)
   :header-rows: 1

   * - Round
     - Threads
     - Nets routed
     - Router
     - Check
     - Markers found
   * - check of round 2
     - 3
     - (60 checked)
     - 
     - 5 min 47 s
     - 9 corner spacing
   * - 3
     - 3
     - 16
     - 244 s, 0 violations
     - 385 s
     - 6 corner spacing (5 on M2 and M3, 1 on M4)
   * - 4
     - 3
     - 9
     - 258 s, 0 violations
     - 426 s
     - 1
   * - 5
     - 3
     - 2
     - 301 s, 0 violations
     - 204 s
     - 1
   * - 6
     - 3
     - 2
     - 249 s, 0 violations
     - 138 s
     - 0

Sign-off's physical checks then passed on that layout (``--only drc,lvs``,
4 threads, 1 h 6 min)::

   PASS  lvs          7 of 7 items passed, 514 s
   PASS  drc          3 of 3 items passed, 3938 s
           note: the deck ran on 188 of the die's 936 windows; --seed draws others

On the same 188 windows M3.S.6 fell from 6 markers to none and M2.S.6 from
7 to 2. Neither sign-off run judged the two that stay, and at one of them
the wires are the same in both layouts. The flow's report on its own
extraction gave setup +14.2 ps and hold +15.1 ps at SS, and +256.2 and
+9.7 ps at FF. The incremental route changed the wires of 17 untouched nets,
none of them a clock net.

The loop does not make the router see held line ends, it finds them
afterwards, and each reroute can meet another held end (9, 6, 1, 1 and 0
markers over five checks). Each round costs 3.5 to 5 minutes of routing
even for two nets, because the first iterations pass over the whole die,
and 2 to 7 minutes of checking. Routing took about 60 minutes on 3 to 4
threads against 1 h 15 min on 12 threads for the whole die, and 2 h 33 min
of CPU against 12 h 49 min. The saving in elapsed time is too small to take
the risk into the flow, so the ECO rounds still route the whole die.

This trial was not run end to end. Rounds 1 and 2 are those of the second
run, rounds 3 and 4 ran with a version that checked every routed net, and
the route list of round 5 was carried over by hand after that version
stopped at its limit of four rounds. A checker over the whole box of the
routed nets once took 24.4 GB, so the check works in tiles. A marker that
the router cannot clear would use up the rounds and stop the script. The
check's bad input is the second run's database, on which it found the nine
markers; it is not a file in ``tests/cases``. Sign-off timing, IR, the own
checks and the views were not run on this layout.

Floorplan check
~~~~~~~~~~~~~~~

The floorplan check reads the ``set_routing_layers`` lines of
``flow/engine`` as text, and the script's line
``set_routing_layers -signal M2-$top_layer -clock M4-$top_layer`` makes its
engine item fail. Run as ``scripts/own_checks.sh`` runs it, in the trial's
copy with the script as it stands and with the layers written out
(``-signal M2-M7 -clock M4-M7``)::

   floorplan: sle_engine routing layer limit                FAIL  flow sets $top_layer, limit M7
   floorplan: 28 passed, 1 failed

   floorplan: sle_engine routing layer limit                PASS  flow sets M7, limit M7
   floorplan: 29 passed, 0 failed

The corrected copy writes the layers out.

Trial on the tile
-----------------

A copy of the tile's routed database of the clean-checkout build
(``build/tile/6_final.odb``, 18,198 cells and 20,890 signal nets) took a hold
ECO built the way ``eco.tcl`` builds the engine's: extraction from
``6_final.spef``, fillers removed, every placed cell ``LOCKED``,
``repair_timing -hold -hold_margin 8 -skip_pin_swap -skip_gate_cloning
-skip_buffer_removal``, ``detailed_placement`` of the new cells only, wires
of the nets of new cells stripped, ``global_route -end_incremental``, fillers
placed again. It added 78 ``BUFx2_ASAP7_75t_R`` and touched 156 nets::

   [INFO RSZ-0032] Inserted 78 hold buffers.
   make_eco: 78 new cells, 0 resized or moved cells, 156 nets to route again

The incremental route ran on 3 threads from the repository root, with the
other settings at their defaults (``$scratch`` is the trial's folder)::

   env -u ENGINE_TILE_LEF ASAP7_USE_VT="LVT RVT" \
     ECO_ROUTE_IN=$scratch/tile_eco_placed.odb ECO_ROUTE_TOUCHED=$scratch/tile_eco_touched.txt \
     ECO_ROUTE_OUT=$scratch/tile_eco.odb ECO_ROUTE_WORK=$scratch/work ECO_ROUTE_TOP_LAYER=M6 \
     openroad -exit -no_init -threads 3 flow/engine/eco_route_incremental.tcl

The first round left eight shorts on M2, each between a new buffer's net and
a held wire over the buffer::

   violation type: Short
   	srcs: net:_02310_ net:net3902
   	bbox = (15.0390, 5.7060) - (15.0760, 5.7240) on Layer M2
   eco_route: round 1: 20734 held nets, 0 changed; 148 nets routed, 0 without wires, 0 open groups; 8 violations

The second round routed those eight held nets (among them two clock leaf
nets) and the eight touched nets beside them, and left one more such short,
which the third round cleared::

   eco_route: round 3: 20888 held nets, 0 changed; 2 nets routed, 0 without wires, 0 open groups; 0 violations

.. list-table:: Incremental route of the tile patch (3 threads)
   :header-rows: 1

   * - Round
     - Nets routed
     - Held nets in the session
     - First iteration
     - detailed_route
     - Violations left
   * - 1
     - 156
     - 15,503
     - 4 min 18 s
     - 10 min 9 s
     - 8
   * - 2
     - 16
     - 10,712
     - 2 min 18 s
     - 5 min 54 s
     - 5
   * - 3
     - 2
     - 7,995
     - 1 min 6 s
     - 3 min 7 s
     - 0

The whole call took 22 minutes 15 seconds at a peak of 5.7 GB. Each round's
first two iterations still pass over the whole die, and they take most of the
time even for two nets.

The result was compared with the placed database by the raw wire encoding of
every net, in a session apart from the script. The 20,725 nets that were
never routed are identical, and so are the power grid and every instance.
Taking only the 156 touched nets out of the comparison, the same check finds
the nine held nets that later rounds routed again, which shows that it sees a
changed wire.

The script's own open-pin check and shape digest were run on a copy of the
result in which one touched net was cut down to a single M2 segment at its
first pin. Both flagged it::

   good: 165 routed nets, 0 open groups
   bad: net xb_import[6]: open groups {{xb_import[6]}}
   bad: net xb_import[6]: digest before 4213829957, after 2655712671

That copy was made in the scratch folder and is not kept in ``tests/cases``.

Timing was extracted with ``rcx_patterns.rules`` as ``flow/tile/final.tcl``
does, on the database before the ECO and on the result:

.. list-table:: Tile timing on extracted wires
   :header-rows: 1

   * - Database
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
     - Slew violations
   * - before the ECO
     - 22.1
     - 21.5
     - 263.5
     - 4.9
     - 0
   * - after the incremental route
     - 22.1
     - 25.2
     - 263.6
     - 7.8
     - 0

Hold at FF reached 7.8 ps against the repair's 8 ps margin.

Plain route of the same patch
-----------------------------

The same placed database was routed as ``eco_route.tcl`` does it, with
``detailed_route`` over the whole die. On 3 threads it could not finish
within the 8 GB that this machine leaves to such a run: its first iteration
reached 20% after 5 minutes at 6.6 GB and passed 7.8 GB soon after, where it
was stopped, twice (the second time with ``MALLOC_ARENA_MAX=2``)::

       Completing 20% with 0 violations.
       elapsed time = 00:04:56, memory = 6630.35 (MB).

On 1 thread it stayed at 7.6 GB and finished with no violation after five
iterations::

   [INFO DRT-0199]   Number of violations = 420.
   [INFO DRT-0267] cpu time = 01:17:53, elapsed time = 01:18:07, memory = 7144.44 (MB), peak = 7452.73 (MB)
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 03:23:38, elapsed time = 03:23:57, memory = 7144.47 (MB), peak = 7455.84 (MB)

Both results were extracted as above and compared with the placed database
by wire shapes, the 156 touched nets aside.

.. list-table:: Plain and incremental route of the tile patch
   :header-rows: 1

   * - Figure
     - Plain
     - Incremental
   * - Threads
     - 1
     - 3
   * - Elapsed time of the routing call
     - 3 h 43 min
     - 22 min
   * - CPU time of the whole call
     - 3 h 42 min
     - 58 min
   * - Peak memory
     - 7.6 GB
     - 5.7 GB
   * - Pin access
     - 17 min 29 s (5 min 12 s on 3 threads)
     - 19 s (round 1)
   * - Violations left
     - 0
     - 0
   * - Untouched nets with other wires
     - 225 (103 clock nets)
     - 9 (2 clock nets)
   * - Hold at FF (ps)
     - 7.0
     - 7.8
   * - Setup at SS (ps)
     - 22.1
     - 22.1

What failed or was not checked
------------------------------

- Sign-off's DRC fails on the incremental route of the closing round
  (M2.S.6 and M3.S.6, nine markers). With a check after each round it passes,
  but routing then takes about 60 minutes against 75 for the whole die, so
  ``eco.sh`` still calls the whole-die ``detailed_route``, no ECO round uses
  the script, and the script is not in the repository.
- The DRC ran on 188 of the die's 936 windows, as sign-off samples it. Other
  windows of the patch may hold more such markers.
- The script's open-pin check and digest were seen to fail on a bad copy on
  the tile and on the corrected copy, and no such case is in
  ``tests/cases``, because the script is not landed.
- The timing rounds (``engine-eco`` and ``engine-eco2``, with clock nets among
  their 902 and 292 touched nets) were not tried, and neither was a route
  that stops on ``DRT-1231``, which the whole-die rounds retry.
- Timing of the trial is the flow report's, on its own extraction. Sign-off
  timing, IR, the own checks and the views were not run on the trial's
  layout.
- The tile trial ran with the script as it stands, and its counts add up to
  the 156 listed nets, so no unlisted net was routed and the window fault did
  not arise there. LVS, antennas and the sign-off DRC were not run on it.
- The plain route of the tile patch ran on 1 thread, because on 3 threads it
  passed 8 GB. Its elapsed time is therefore not a like-for-like figure, and
  the CPU times are the fairer comparison.
- In a session that reads the placed ``.odb`` and makes the held nets special
  there, ``detailed_route`` stopped with ``[ERROR DRT-0218] Guide is not
  connected to design`` for the held nets, whose guides from the ECO's global
  route stay in the database. Clearing those guides was not tried to the
  end, so the script goes through DEF.
- On the tile, more iterations took the router into its stubborn-tiles
  iteration and past 8 GB, which is why each round stops after five. On the
  engine the fifth iteration is already a stubborn-tiles one, and it peaked
  at 7.3 GB.
- Held nets that are routed again lose their old wires, so a round can move a
  clock leaf net, as the plain router does. Their timing is only seen in the
  extraction.
