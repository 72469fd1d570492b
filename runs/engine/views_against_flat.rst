Engine Liberty view against flat timing
=======================================

The chip times each engine through one Liberty view a corner, written by
``flow/engine/views.tcl``. ``tests/engine_abstract/run.sh`` times every port
group of the engine in the modes ``func``, ``evoff`` and ``shift`` at SS and
FF twice: through the view (a wrapper around the timing model) and flat
(the engine's netlist and SPEF, each tile linked as its own netlist and
SPEF). A group whose worst slack differs by more than 5 ps fails. The bounds
on ``rail_ack``, ``rail_req`` and the raw resets are ``set_max_delay
-ignore_clock_latency``, which no Liberty arc can carry, so those groups are
printed but not judged.

Both comparisons below ran on the detailed route of the current layout run,
before the ECO rounds (``5_route.odb``). The database was copied to a
folder of its own and extracted there, and the views were written from the
copy as if it were ``6_final.odb``. The tile views are those of the same run,
whose tile signed off. The final layout was not compared.

What was run
------------

With the environment that ``engine.mk`` gives the view step::

   ENGINE_EXTRACT_ODB=<copy>/5_route.odb ENGINE_EXTRACT_SPEF=<copy>/6_final.spef \
     openroad -exit -no_init -threads 3 flow/engine/extract.tcl
   for part in SS FF TT; do
     ENGINE_BUILD_DIR=<copy> VIEW_PART=$part openroad -exit -no_init -threads 3 flow/engine/views.tcl
   done
   ABSTRACT_VIEWS=<copy>/views ABSTRACT_TILE_VIEWS=build/tile/views tests/engine_abstract/run.sh

The netlist and SPEF that the comparison reads were written with the view
step's own ``write_verilog`` line. The abstract part was not run, because
the copy has no GDS. The "before" column is the previous ``views.tcl`` and
comparison of commit bc127e5 on the same copy. A corner takes about 4 min
on three threads, and the comparison 26 min.

Lines from the SS session::

   views: evoff holds 1 at 0, 344 at 0
   views: shift holds 1 at 1, 2 at 1
   views: SS eclk registers -8.7 ps later behind the driving cell on the routed net than on the lumped pin
   views: SS fclk registers -11.8 ps later behind the driving cell on the routed net than on the lumped pin
   views: SS func setup arcs: 818 derated, changed by -33.9 to 92.7 ps
   views: SS func hold arcs: 818 derated, changed by 5.1 to 82.9 ps
   views: SS func clock-to-output tables: 774, moved by -40.4 to 10.4 ps to the latest arrival, earliest 11.8 to 311.1 ps ahead
   views: SS: 403 clock-to-output arcs with an early copy, 53 arcs under a mode condition

Causes
------

Five faults added up. Four were in how the view was written and one was in
the comparison.

The comparison moved each output budget by the wrong arrival of its
reference register. ``sta`` takes a reference pin's arrival on the side of
the data path, the late one for setup at outputs as at inputs, and the
comparison used the early one. At SS the reference of ``eclk`` arrives at
424.95 ps early and 487.32 ps late, so every ``eclk`` output read 62.4 ps
worse for setup and as much worse for hold through the view.

``write_timing_model`` writes one clock-to-output table, from the latest
arrival, and the chip times hold with it too. At SS the earliest arrival
at an output comes 11.8 to 311.1 ps ahead of the latest. It also gives each
output the capacitance of its own net inside the engine, which the chip adds
to its own load, and its tables take the load as a gate load, while the SDC's
10 fF sits behind the resistance of that net. Set to the arrival measured
under the SDC's load, with the clock's lag below, its tables moved by
-40.4 to +10.4 ps at SS.

The single model, written in ``func``, held the arcs of ``func`` only. The
tile chains leave through the isolation clamps, whose enable comes from
``u_sequencer.isolate``. In ``func`` that register's path through the clamps
reaches ``scan_out[0]`` to ``scan_out[15]`` too, and after clock tree
synthesis, on estimated wires, it was the latest (1034.5 against 983.2 ps
at ``scan_out[3]``). In ``shift``, ``test_mode`` holds the clamps open and
the path is gone, and in ``evoff`` the clamps are closed and the tile chains
do not reach the ports at all. The
comparison also read ``evoff`` wrongly through the view, because the mode's
case analysis on the clamp gates names cells that the wrapper does not have.

A Liberty pin is a lumped capacitance. The chip times the SDC's driving
cell into the pin, while flat timing drives the routed net behind the pin,
whose resistance slows the driving cell. The model was characterized with
no driving cell on any port: an ideal edge on the data ports and a fixed
edge on the clock ports (160 and 140 ps at SS), taken on an earlier layout.

The worst output port, ``stim_ready`` at SS, shows the output causes arc by
arc (ps, from ``report_checks -format full_clock_expanded``):

.. list-table::
   :header-rows: 1

   * - Arc
     - View, before
     - View, after
     - Flat
   * - ``eclk`` driving cell
     - 80.01
     - 80.01
     - 94.09
   * - ``eclk`` pin to ``stim_ready``, setup
     - 701.94 (at 15.36 fF)
     - 666.60 (at 10 fF)
     - 655.06
   * - reference arrival in the budget, setup
     - 424.95
     - 487.32
     - 487.32
   * - setup slack
     - 162.99
     - 260.71
     - 258.18
   * - ``eclk`` pin to ``stim_ready``, hold
     - 620.46 (latest table)
     - 574.46 (earliest table)
     - 564.58
   * - hold slack
     - 197.53
     - 213.90
     - 211.37

The worst input, ``ahb_haddr[7]`` hold at SS, shows the lumped pin. The
view takes 16.84 ps for the driving cell into the pin and 56.75 ps for
``fclk``'s, where flat timing takes 21.31 and 68.22 ps. With those, the hold
arc that gives the flat slack of 35.43 ps is 160.1 ps. The view had
179.57 ps and now has 159.71 ps.

``write_timing_model`` has one more fault, which this layout does not hit:
it drops the clock-to-output arc of an output that the last input port also
reaches through logic. A small netlist shows it (an output behind a
register and an AND gate whose other input is the last port loses its clock
arc, and keeps it once that input is held constant).

Fix
---

``flow/engine/views.tcl`` now writes each corner as follows.

- Every mode is characterized on its own, with the case analysis that its
  SDC sets (read from the SDC with every other command ignored), and
  ``scan_en`` free in all three. The modes are merged into one model. An
  arc that differs between modes is written once for each group of modes
  that share it, under a ``when`` condition on the ports that the mode's SDC
  holds at the chip: ``test_mode`` high in ``shift``, and ``rail_ack`` low in
  ``evoff``. The clamps are closed whenever the rail is not acknowledged,
  so at the chip you hold ``rail_ack`` low in ``evoff``. Once one arc
  between two pins has a condition, every arc between them gets one,
  because ``sta`` disables an unconditional arc (of any timing type) when
  another arc between the same pins has a true condition.
- The latest and earliest register arrivals are measured at each output,
  under the SDC's load and without derates. Each clock-to-output table is
  set to the latest at that load and gets a copy set to the earliest. The
  two copies carry ``mode (arrival, "late")`` and ``mode (arrival,
  "early")``, whose mode values have no condition, so the chip keeps both
  and times setup with the late one and hold with the early one. Outputs
  carry no pin capacitance.
- Data ports keep the SDC's driving cell while the check arcs are timed.
  Each arc then loses the delay that a chip timer gives that cell into the
  model's pin (its table at the pin's load less its table with no load,
  read from the cell's Liberty), derated as the check is.
- Clock ports keep no driving cell, so that ``write_timing_model`` counts
  none into the clock arcs. Each gets the edge that the driving cell gives
  the lumped pin. At the end of the session the driving cell goes on the
  clock ports, and the difference between the registers' mean arrival
  behind it and the model's tree behind the lumped pin goes into every arc
  of that clock (-8.7 and -11.8 ps at SS, -8.1 and -8.8 ps at FF, -9.2 and
  -11.2 ps at TT for ``eclk`` and ``fclk``).
- The step stops with FAIL if a model lacks a clock arc at an output that
  registers reach. ``tests/cases/engine_view_dropped_arc.sh`` writes the SS
  view with every arc of ``resp_valid`` dropped from the ``func`` model
  (``VIEW_DROP_ARCS``). Run on the first ECO round of the clean-checkout
  build (``5_eco.odb`` and its extraction, 73 s on three threads), it
  stopped with::

     views: FAIL: the SS model of mode func has no rising_edge arc from eclk to resp_valid, which registers reach

In ``tests/engine_abstract/abstract.tcl``, output budgets now move by the
reference's late arrival for setup and its early arrival for hold, and both
sides of ``evoff`` hold ``rail_ack`` low, as the chip does.

Before and after
----------------

Each cell gives the view's slack less the flat slack in ps, before and
after, worst over the three modes. A positive figure means that the view
reads the group better than flat timing.

.. list-table::
   :header-rows: 1

   * - Group
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``ahb_in``
     - +11.4, +0.3
     - -19.4, +0.5
     - +2.0, -0.3
     - -10.4, -0.1
   * - ``ahb_out``
     - -70.6, +1.0
     - +9.4, +1.1
     - -41.0, +0.3
     - +4.9, +0.3
   * - ``trace_in``
     - +19.4, +0.3
     - -15.7, +0.4
     - +10.8, -0.3
     - -10.9, -0.1
   * - ``trace_out``
     - -78.4, +1.1
     - +13.7, +0.9
     - -43.1, +0.3
     - +7.5, +0.2
   * - ``stim_in``
     - +12.6, +2.1
     - -11.8, +2.1
     - +4.8, +0.4
     - -8.2, +0.4
   * - ``stim_out``
     - -95.2, +2.5
     - -13.9, +2.5
     - -55.0, +0.8
     - -4.8, +0.7
   * - ``resp_in``
     - +23.2, +2.1
     - -16.3, +2.1
     - +11.8, +0.3
     - -9.6, +0.3
   * - ``resp_out``
     - -95.1, +2.6
     - -13.6, +2.6
     - -55.0, +0.7
     - -7.0, +0.8
   * - ``scan_in``
     - +83.8, +77.5
     - -12.1, +2.1
     - +45.8, +44.8
     - -8.5, +0.3
   * - ``scan_out``
     - -392.5, +2.6
     - -14.5, +2.5
     - -343.1, +0.9
     - -7.0, +0.7

``scan_out`` setup by mode, before and after: ``func`` -72.4 and +2.6,
``evoff`` -392.5 and +2.5, ``shift`` -286.5 and +2.6 ps at SS.

Open items
----------

- The comparison still ends in FAIL, on ``scan_in`` setup alone: +77.5 ps
  at SS and +44.8 ps at FF (``func`` and ``evoff``), +57.1 and +39.8 ps in
  ``shift``. The fault is in the tile's view, not the engine's. The worst
  path, ``scan_in[6]`` into ``u_tile3/scan_in[0]``, reaches the tile pin
  with a 392 ps edge, and the tile's check arc there takes an ideal edge
  (see the open items of Tile Liberty view against flat timing). Timed
  through the tile's view, with the comparison's reference register, the
  engine's netlist gives that port within 2 ps of the engine's view.
- The other groups agree within 2.6 ps. The ``eclk`` groups at SS read
  2.1 to 2.6 ps better through the view, because one lag serves every
  register of a clock.
- The check arcs hold one value, for the SDC's driving cell and load. A
  chip driver of another strength moves them, and the early copy of a
  clock-to-output table takes the late table's slope and edge.
- Arcs with no register check behind them (``rail_ack`` and the raw
  resets) and the input-to-output arcs of the raw resets keep
  ``write_timing_model``'s values, with the driving cell on the routed net.
- TT was written (4 min, the same lines) but not compared. The final layout
  and the ECO rounds were not compared, and neither ``signoff`` nor the
  chip-level use of ``rail_ack`` in ``evoff`` was run.

On the final layout
-------------------

``make views`` wrote the views from the final layout of the clean-checkout
build after its closing ECO round (flow of commit 478d2d5), and
``tests/engine_abstract/run.sh`` compared them with flat timing on the
view step's netlist and SPEF (about 40 minutes beside the sign-off runs).
Lines from the SS view session::

   views: SS eclk registers -8.9 ps later behind the driving cell on the routed net than on the lumped pin
   views: SS fclk registers -11.9 ps later behind the driving cell on the routed net than on the lumped pin
   views: SS func clock-to-output tables: 774, moved by -40.4 to 10.6 ps to the latest arrival, earliest 11.8 to 223.0 ps ahead

The result, view less flat in ps, worst over the modes:

.. list-table::
   :header-rows: 1

   * - Group
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``ahb_in``, ``ahb_out``
     - +1.0
     - +1.1
     - +0.3
     - +0.3
   * - ``trace_in``, ``trace_out``
     - +1.0
     - +0.9
     - +0.3
     - +0.2
   * - ``stim_in``, ``stim_out``
     - +2.6
     - +2.7
     - +0.7
     - +0.7
   * - ``resp_in``, ``resp_out``
     - +2.6
     - +2.6
     - +0.8
     - +0.8
   * - ``scan_in``
     - +78.9 (``func``, ``evoff``), +59.0 (``shift``)
     - +2.2
     - +45.5, +40.8
     - +0.3
   * - ``scan_out``
     - +2.6
     - +2.6
     - +0.8
     - +0.7

The script ends in FAIL on ``scan_in`` setup alone, as on the route. The
view is optimistic there: flat, the worst ``scan_in`` setup slack is
+221.3 ps at SS in ``func`` and the view gives +300.2 ps. No other group
differs by more than 2.7 ps.

With check tables in the tile views
-----------------------------------

The tile views now give each check arc as a table over the edge at the tile
pin (record "Tile Liberty view against flat timing", section "Check arcs over
the data edge"). The engine's SS, FF, TT and abstract views were written again
from the same final layout with those tile views, in a folder of their own,
and ``tests/engine_abstract/run.sh`` compared them with flat timing (25
minutes)::

   for part in SS FF TT abstract; do
     ENGINE_BUILD_DIR=<copy> VIEW_PART=$part ENGINE_TILE_LIB_SS=<new views>/sle_tile_SS.lib ... \
       openroad -exit -no_init -threads 3 flow/engine/views.tcl
   done
   ABSTRACT_VIEWS=<copy>/views ABSTRACT_TILE_VIEWS=<new views> tests/engine_abstract/run.sh

   abstract: func SS: scan_in   setup      221.3    226.8       +5.5  DIFF
   abstract: func FF: scan_in   setup      442.0    444.4       +2.4  ok
   abstract: FAIL: a session failed or a port group differs by more than 5 ps

Only the check arcs at ``scan_in`` and ``scan_en`` moved in the engine's
views. The flat side and every other group read exactly as on the final
layout above. View less flat, ``scan_in`` setup, in ps:

.. list-table::
   :header-rows: 1

   * - Modes
     - SS, old tile views
     - SS, new tile views
     - FF, old tile views
     - FF, new tile views
   * - ``func``, ``evoff``
     - +78.9
     - +5.5
     - +45.5
     - +2.4
   * - ``shift``
     - +59.0
     - +5.8
     - +40.8
     - +2.5

The script still ends in FAIL, on ``scan_in`` setup at SS alone, which lies
0.5 to 0.8 ps beyond the 5 ps tolerance. The path crosses both views, so
their errors add. Through the tile views, with the flat session's reference
register, the engine's netlist reads ``u_tile3/scan_in[0]`` 1.6 ps better
than flat. The engine's view step adds 3.9 ps on this path, where it adds
2.1 ps on the ``eclk`` input groups that end at top registers. That extra
1.8 ps was not traced. The ``scan_in`` hold groups are unchanged (+2.2 ps
at SS, +0.3 ps at FF).

Capture clock of each check arc
-------------------------------

The remaining 5.5 ps at ``scan_in`` was traced arc by arc on its worst path,
``scan_in[6]`` through ``u_tile3/scan_in[0]`` to a scan flop inside the tile
(``func`` at SS), in the same folder as the section above. The data side
agrees to 0.00 ps between the two timings, and the whole difference lies in
the capture clock:

.. list-table::
   :header-rows: 1

   * - Cause
     - ps
   * - one lag per clock, the mean of early and late arrivals, where setup captures on the early one
     - +2.17
   * - the tile clock pins sit behind root buffers of their own (``tile_eclk_root_east`` and ``_west``), whose delay moves unlike the register tree's
     - +1.77
   * - the tile view: the top's leaf buffer drives the tile's lumped 7.98 fF clock pin, not its wires
     - +0.98
   * - the tile view: the tile's first clock buffer characterized behind an ideal edge
     - +0.60

The capture clock at ``u_tile3/eclk`` in the view step, first with the
lumped pin's edge alone and then with the SDC's driving cell on the routed
net::

   lumped:  21.59 168.72    0.00 1000.00 ^ eclk (in)
            19.94  36.48   78.22 1078.22 ^ tile_eclk_root_east/Y (BUFx16f_ASAP7_75t_R)
                           1.26 1192.13 ^ u_tile3/eclk (sle_tile)
   routed:  21.59 175.60   74.90 1074.90 ^ eclk (in)
            19.94  35.17   63.14 1138.04 ^ tile_eclk_root_east/Y (BUFx16f_ASAP7_75t_R)
                           1.26 1251.79 ^ u_tile3/eclk (sle_tile)

The pin comes 59.66 ps later behind the routed net. Less the 72.50 ps that
the chip gives the driving cell into the lumped pin (0.95 of 76.31 ps), the
arc needs -12.83 ps, where the clock's one lag gave -8.90 ps.

``flow/engine/views.tcl`` now puts the driving cell on the clock ports before
the check arcs are timed again, so that each arc holds the early (setup) or
late (hold) arrival at its own capture pins. Each arc then gains the delay
that the chip gives the clock port's driving cell into the lumped pin, as it
loses the data port's, derated as the check takes them. The lag is measured
as before and serves only the clock-to-output and clock tree arcs. In the
written Liberty files only ``setup_rising`` and ``hold_rising`` values
changed. Lines of the SS session::

   views: SS func setup arcs: 818 derated, changed by -31.5 to 100.2 ps
   views: SS func hold arcs: 818 derated, changed by 6.7 to 84.9 ps

``tests/engine_abstract/run.sh`` on the SS and FF views written so, with
the tile's check-table views::

   abstract: func SS: scan_in   setup      221.3    222.9       +1.6  ok
   abstract: shift SS: scan_in   setup     2493.2   2495.0       +1.8  ok
   abstract: func FF: scan_in   setup      442.0    443.0       +1.0  ok
   abstract: PASS

View less flat in ps, worst over the modes, before and after:

.. list-table::
   :header-rows: 1

   * - Group
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``ahb_in``
     - +0.3, 0.0
     - +0.4, 0.0
     - -0.3, 0.0
     - -0.2, 0.0
   * - ``ahb_out``
     - +1.0, +1.0
     - +1.1, +1.1
     - +0.3, +0.3
     - +0.3, +0.3
   * - ``trace_in``
     - +0.3, 0.0
     - +0.4, 0.0
     - -0.3, 0.0
     - -0.1, 0.0
   * - ``trace_out``
     - +1.0, +1.0
     - +0.9, +0.9
     - +0.4, +0.4
     - +0.2, +0.2
   * - ``stim_in``
     - +2.1, 0.0
     - +2.1, 0.0
     - +0.4, 0.0
     - +0.3, 0.0
   * - ``stim_out``
     - +2.6, +2.6
     - +2.7, +2.7
     - +0.7, +0.7
     - +0.7, +0.7
   * - ``resp_in``
     - +2.1, 0.0
     - +2.1, 0.0
     - +0.3, 0.0
     - +0.3, 0.0
   * - ``resp_out``
     - +2.6, +2.6
     - +2.6, +2.6
     - +0.8, +0.8
     - +0.8, +0.8
   * - ``scan_in``
     - +5.8, +1.8
     - +2.2, 0.0
     - +2.5, +1.1
     - +0.3, 0.0
   * - ``scan_out``
     - +2.6, +2.6
     - +2.6, +2.6
     - +0.8, +0.8
     - +0.7, +0.7

The 1.6 ps left at ``scan_in`` is the tile view's lumped clock pin, which
probably also gives the 1.4 to 1.7 ps that the tile record finds at every
tile pin. It was not changed. TT was written but not compared, the abstract
part was not written, and the "before" column is the comparison of the
section above.

Clock-to-output arcs
--------------------

The clock-to-output tables still took the clock's one lag, so the ``eclk``
output groups read 2.6 ps and the ``fclk`` ones 1.0 ps better through the
view at SS, for setup and hold alike. Early and late arrivals differ by more
than the derates, because flat timing gives early paths the low end of each
pin's capacitance range in the Liberty (the ``eclk`` port net is 21.59 fF
early and 23.15 fF late), while the lumped pin has one value. Flat timing at
``stim_ready`` (``func``, SS)::

   late:   23.15  188.07   94.49   94.49 ^ eclk (in)      ... 749.07 data arrival time
   early:  21.59  175.60   79.94   79.94 ^ eclk (in)      ... 645.84 data arrival time

The table that gives those arrivals at the chip is 749.07 / 1.05 - 76.31 =
637.09 ps for the late copy and 645.84 / 0.95 - 76.31 = 603.52 ps for the
early one, where the lag gave 634.6 and 606.3 ps.

``views.tcl`` now measures each output's latest and earliest register
arrival in every mode as flat timing takes them, with the driving cell on
the clock ports and the derates set, and writes each copy as that arrival
taken out of the derate that the chip puts on it, less the chip's
driving-cell delay into the lumped clock pin. This also covers outputs
launched inside the tiles, whose clock pins sit behind root buffers of
their own, and paths through an SRAM with its own derate. The lag now serves
the clock tree arcs alone. In the SS, FF and TT files only the 806
clock-to-output tables changed. The SS session::

   views: SS func clock-to-output tables: 774, moved by -39.5 to 13.0 ps to the latest arrival, earliest 13.7 to 230.2 ps ahead

and the comparison, view less flat in ps, worst over the modes, before and
after (input groups unchanged, within 0.0 ps except ``scan_in`` setup above):

.. list-table::
   :header-rows: 1

   * - Group
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``ahb_out``
     - +1.0, 0.0
     - +1.1, 0.0
     - +0.3, 0.0
     - +0.3, 0.0
   * - ``trace_out``
     - +1.0, 0.0
     - +0.9, 0.0
     - +0.4, 0.0
     - +0.2, 0.0
   * - ``stim_out``
     - +2.6, 0.0
     - +2.7, 0.0
     - +0.7, 0.0
     - +0.7, 0.0
   * - ``resp_out``
     - +2.6, 0.0
     - +2.6, 0.0
     - +0.8, 0.0
     - +0.8, 0.0
   * - ``scan_out``
     - +2.6, +0.3
     - +2.6, 0.0
     - +0.8, +0.5
     - +0.7, 0.0

The ``scan_out`` figures left are ``shift`` paths launched inside
``u_tile3``, timed through the tile's view in the view step. The dropped-arc
case (``tests/cases/engine_view_dropped_arc.sh``) still stops the SS view as
it must. TT was written and not compared, and the abstract part was not
written.

