Whole build from a clean checkout
=================================

``make -j2 signoff`` was started on a new machine, in a fresh clone of
commit bc127e5 with an empty ``build/`` link. The tile ran on 8 threads,
then the engine's layout stages on 12 beside the tile's sign-off run on 3
cores, and the own checks were to follow both sign-off runs. No database,
report or stamp of an earlier build was present.

Tile
----

The tile's stages took 109 s (synthesis), 17 s, 244 s, 66 s, 4,322 s
(routing), 80 s and 102 s (views). Their summaries equal those of the tile's
earlier rebuild from an empty folder::

   == cts wns_SS_ps=78.3 hold_SS_ps=20.0 wns_FF_ps=265.8 hold_FF_ps=5.1 tns_ps=0.0 cells=21716 area_um2=3025.6 util_pct=51.6
   == route wns_SS_ps=47.3 hold_SS_ps=21.5 wns_FF_ps=258.3 hold_FF_ps=5.1 tns_ps=0.0 cells=49814 area_um2=3028.2 util_pct=51.6 overflow=0 drc=0
   == final wns_SS_ps=22.1 hold_SS_ps=21.5 wns_FF_ps=263.5 hold_FF_ps=4.9 tns_ps=0.0 cells=49814 area_um2=3028.2 util_pct=51.6

The tile's sign-off run, ``signoff run signoff/sle_tile.toml -j 3``::

   figures: bench_peak_start_ns=9891.5 bench_peak_end_ns=11660 bench_evaluations_per_cycle=32 synth_cells=22497 die_area_um2=6258.4 core_area_um2=5921.3 cell_area_um2=3028.2 wire_length_um=1.6634e+05 power_mw=3.827 period_ns=1 setup_slack_ns=0.022117 hold_slack_ns=0.004868 timed_endpoints=11672 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS sle_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its ``record`` check found every figure within 2% of ``runs/signoff.csv``,
and the IR maps drawn from its voltage tables are identical, byte for byte,
to those committed from the earlier rebuild. The tile's views in the build
folder are therefore those that the engine was built against before.

Engine
------

The engine's synthesis, floorplan, placement and clock tree took 76 s,
74 s, 214 s and 204 s. The clock tree stage gave the same summary as the
rebuild of the 350 x 250 um outline on 8 threads::

   == cts: final registers at 554.3 ps, tile pins at 322.2 ps, target 334.6 ps
   == cts wns_SS_ps=10.1 hold_SS_ps=12.6 wns_FF_ps=229.4 hold_FF_ps=7.5 tns_ps=0.0 cells=35080 area_um2=60334.5 util_pct=69.2

Detailed routing on 12 threads gave the same passes as the rebuild on 8
threads (18,557, 3,318 and 2,043 violations after the first three, 0 at the
end) and the same summary, in 10,342 s against 6,039 s on the earlier
machine::

   == route wns_SS_ps=-5.7 hold_SS_ps=2.7 wns_FF_ps=201.4 hold_FF_ps=-4.1 tns_ps=-6.4 cells=124331 area_um2=60427.7 util_pct=69.3 overflow=0 drc=0

The tile's routing took 4,322 s here against 2,076 s on the earlier
machine, so this machine routes about 1.7 to 2 times slower, and the thread
count does not change the result. The first ECO round started at 22:52
UTC.

The first ECO round read the route's extraction and made the same choices as
in the earlier rebuild. The tile branch balance (spine mean less the flat
insertion delay, per copy at SS and FF)::

   west before: u_tile0 -46.3/-13.8 u_tile1 -44.0/-11.8 u_tile4 -46.1/-13.6 u_tile5 -44.0/-11.7
   west after (root R, half buffer R, leaves RLRL): u_tile0 +2.6/+4.2 u_tile1 -6.4/+1.3 u_tile4 +2.9/+4.4 u_tile5 -6.4/+1.3
   east before: u_tile2 -29.2/+0.0 u_tile3 -33.6/-3.7 u_tile6 -28.9/+0.3 u_tile7 -33.8/-3.9
   east after (root R, half buffer L, leaves LRLR): u_tile2 -6.0/+7.3 u_tile3 +1.2/+8.7 u_tile6 -5.7/+7.6 u_tile7 +1.0/+8.6

The driver copies on the register tree, before the round's repair::

   eco: clock net clknet_2_1_0_eclk_regs: 13 of 16 leaf buffers behind a copy of clkbuf_2_1_0_eclk_regs at 148.76 132.23 um
   eco: clock net clknet_2_2_0_eclk_regs: 11 of 14 leaf buffers behind a copy of clkbuf_2_2_0_eclk_regs at 219.88 106.25 um
   eco: clock net clknet_2_3_0_eclk_regs: 10 of 14 leaf buffers behind a copy of clkbuf_2_3_0_eclk_regs at 220.64 139.81 um

Legalization moved one cell 81 um: the buffer that the round puts on
``test_mode`` at its pin (79.6, 0.2 um) has no row there, because the rows
are in the spine only, and it lands in the spine's south edge. The round
then routes 902 nets again over the whole die.

The first ECO round's routing met one pin without an access point on its
first attempt (DRT-1231), freed that pin's net and routed clean on the
second. The round took 9,636 s::

   == eco wns_SS_ps=-14.8 hold_SS_ps=-9.2 wns_FF_ps=240.8 hold_FF_ps=-4.1 tns_ps=-22.1 cells=125046 area_um2=60466.1 util_pct=69.3 touched_nets=902 freed_nets=1 drc=0 slew_violations=0 clock_slew_SS_ps=55.0

The work stopped during the second round, and ``make -j2 signoff`` was run
again in the same clone and build folder. The first round was up to date,
the tile's sign-off run repeated (SIGNOFF PASS, 28 checks, the same
figures), and the second round ran from its start in 4,738 s. Its branch
balance left every tile copy within 10.1 ps of the spine's mean at SS and
FF, and its driver copies went on two nets that the first round had made::

   eco: clock net eco_clkcopy_net_1: 6 of 11 leaf buffers behind a copy of eco_clkcopy_1 at 238.81 109.08 um
   eco: clock net eco_clkcopy_net_2: 5 of 10 leaf buffers behind a copy of eco_clkcopy_2 at 251.49 141.51 um
   == eco2 wns_SS_ps=0.1 hold_SS_ps=7.7 wns_FF_ps=240.7 hold_FF_ps=-9.2 tns_ps=0.0 cells=125245 area_um2=60477.3 util_pct=69.4 touched_nets=292 freed_nets=0 drc=0 slew_violations=0 clock_slew_SS_ps=55.0

Sign-off of the second round
----------------------------

The final stage (96 s) and ``signoff run signoff/sle_engine.toml -j 12``
followed. SIGNOFF FAIL, 28 items passed, ``slack`` and ``record`` failed::

   fail setup/func/SS: -0.000667 ns (at least 0), stim_valid to u_stim_skid.remaining_q[5]$_SDFF_PP0_/D; 1 of 12905 endpoints miss, by 0.000667 ns in all
   fail hold/func/FF: -0.009237 ns (at least 0), u_sequencer.settle_count_q[0]$_SDFFE_PN0P_/QN to u_sequencer.outstanding_q[0]$_SDFFE_PP0P_/SI; 5 of 12900 endpoints miss, by 0.02116 ns in all
   fail hold/func/TT: -0.002548 ns (at least 0), u_sequencer.settle_count_q[0]$_SDFFE_PN0P_/QN to u_sequencer.outstanding_q[0]$_SDFFE_PP0P_/SI; 1 of 12900 endpoints miss, by 0.002548 ns in all

The same lines came in ``evoff``, and the hold lines in ``shift``. The
``record`` failures are the figures of the previous outline's fourth run in
``runs/signoff.csv`` (synthesis cells, cell area, wire length, setup slack,
excepted endpoints). Every other item passed, among them both pending rows'
causes:

- ``clocks`` ``port_skew`` of ``eclk``: 37.3 ps at SS, 36.4 ps at TT and
  35.6 ps at FF, against 50 (59.1 ps on the earlier build, before the driver
  copies). No port register is over.
- ``ir`` on the new grid with every tile's own power: ``VDD`` 1.66% (11.6 mV
  at ``u_pair4/u_sram_a``), ``VDD_EV`` 0.37% (2.59 mV at ``u_tile4``),
  ``VSS`` 1.31% (9.16 mV at ``u_pair0/u_sram_a``), against 1.9%.
- ``goals``: the die is 350 x 250 um (87,500 um2).

The five hold misses are scan paths between neighbouring registers on
different leaves. ``u_sequencer.outstanding_q[0]`` hangs on
``clkbuf_leaf_17_eclk_regs`` behind the second round's copy
``eco2_clkcopy_1``, whose leaves take the edge at 330.7 ps at FF, while
``u_sequencer.settle_count_q[0]`` hangs on a leaf behind the first round's
copy at 271.6 ps. The second copy stands at the centroid of its far leaves,
which are spread along the spine, so its own net (40 fF) and the wires to
its leaves (54 ps through the leaf buffer) are long and those leaves came
about 60 ps later than before. The round timed its hold repair on the
placement's estimate of the new clock wires, and the routed wires were
slower. The setup miss is the path that the second round's setup repair
left at +6.7 ps on the estimate (``RSZ-0062``), five half adders of the
skid buffer's count behind the ``stim_valid`` input budget.

A closing ECO round (``engine-eco3``, ``flow/engine/eco_hold.sh`` and
``eco_hold.tcl``) now follows the two timing rounds. It repairs setup, hold
and slew on the second round's extraction with data cells only, and changes
no clock net, so that what sign-off saw of the clock stands. Its first run
stopped in hold repair with ``RSZ-0074`` on net ``_07557_`` (found route to
1 pins, expected 2). The round now reconnects such a net's driver, so that
the incremental global router routes it anew, and repairs again, as the
timing rounds do.

The cause, a driver copy of a net that an earlier round's copy drives, stays
in ``flow/engine/eco.tcl``. Changing that script reruns both timing rounds
(about four hours on this machine), so it was left for a later build and is
listed in the README.

The closing ECO round
---------------------

``make engine`` in the same build folder, with the flow of commit 478d2d5,
found every stage up to the second round up to date and ran the closing
round on the second round's extraction (4,833 s, nearly all of it the
router's passes over the whole die) and the final stage (111 s)::

   eco: before repair, setup 0.1 ps at SS, hold -9.2 ps at FF, 0 pins over the slew limit
   eco: _14628_ INVx1_ASAP7_75t_L to INVx2_ASAP7_75t_L, path to u_stim_skid.remaining_q[5]$_SDFF_PP0_/D at 1.7 ps
   eco: _14632_ INVx1_ASAP7_75t_L to INVx2_ASAP7_75t_L, path to u_stim_skid.remaining_q[5]$_SDFF_PP0_/D at 3.8 ps
   eco: _14634_ INVx1_ASAP7_75t_L to INVx2_ASAP7_75t_L, path to u_stim_skid.remaining_q[5]$_SDFF_PP0_/D at 4.4 ps
   [INFO RSZ-0032] Inserted 16 hold buffers.
   eco: repair_design stopped on RSZ-0074 again on net _07557_, going on without it
   eco: 38 nets to route again
   == eco3 wns_SS_ps=4.1 hold_SS_ps=15.4 wns_FF_ps=240.7 hold_FF_ps=9.9 tns_ps=0.0 cells=125274 area_um2=60478.5 util_pct=69.4 touched_nets=38 freed_nets=0 drc=0 slew_violations=0 clock_slew_SS_ps=55.0

``repair_timing`` found no move for the ``stim_valid`` path (``RSZ-0075``,
rebuffering failed on its three drivers), and the round's own upsizing of
the path's cells gained 4.3 ps. The second slew repair stopped on the same
``RSZ-0074`` net twice and was left. No pin is over the slew limit on the
round's extraction.

Two runs of the round failed before this one and changed nothing in the
build: the first stopped in hold repair on ``RSZ-0074``, the second
(OpenROAD signal 11) on stale path objects in the upsizing step.

A ``make views`` with ``ENGINE_THREADS=4`` on the command line started the
engine's floorplan stage by mistake, because the thread count is part of
each stage's command line. It was stopped within a minute, before it wrote
the floorplan database. It had rewritten the bump table ``2_bumps.csv`` with
the same script and inputs (35 sites: 7 ``VDD``, 11 ``VDD_EV``, 17 ``VSS``,
first site at 25.0, 39.5 um) and the floorplan log. The stage's stamp was
written again from the input record of its last good run, so that no later
stage reran.

Sign-off of the closing round
-----------------------------

``signoff run signoff/sle_engine.toml -j 12 --record`` on that final layout,
in the checkout of commit 478d2d5 (45 minutes on 12 cores beside the own checks and views, most of it ``drc``)::

   figures: bench_peak_start_ns=9891.5 bench_peak_end_ns=11660 bench_evaluations_per_cycle=32 synth_cells=23959 die_area_um2=87500 core_area_um2=87406 cell_area_um2=4632.9 wire_length_um=5.3854e+05 power_mw=111.76 period_ns=1 setup_slack_ns=0.003439 hold_slack_ns=0.009915 timed_endpoints=45101 exceptions=22 excepted_endpoints=6646 max_delays_ns=1.8
   SIGNOFF PASS sle_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable in a ``--record`` run; the run wrote its 16
figures into ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second ECO round
     - Closing round
   * - Setup at SS, worst
     - -0.7 ps
     - +3.4 ps
   * - Hold at FF, worst
     - -9.2 ps (5 endpoints)
     - +9.9 ps
   * - Hold at TT, worst
     - -2.5 ps
     - +14.2 ps
   * - ``port_skew`` of ``eclk`` at SS
     - 37.3 ps
     - 37.5 ps
   * - Static IR, ``VDD``, ``VDD_EV``, ``VSS``
     - 1.66%, 0.37%, 1.31%
     - 1.66%, 0.37%, 1.31%
   * - Cell area (top)
     - 4,631.7 um2
     - 4,632.9 um2
   * - Power
     - 111.76 mW
     - 111.76 mW

Own checks on the final layout
------------------------------

``scripts/own_checks.sh`` of commit 478d2d5, with the tests of commit
cb8b5fd for the four-state run, on the final layouts of both levels and the
sign-off run's parasitics:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``four_state``
     - FAIL on the first run: the final netlist's ``scan_out[21:16]`` were
       unknown in the first three cycles of reset. Those are the top's own
       chains, which the interface table gives no function outside scan
       shift, and chain 21 ends on the trace stage, which no reset clears.
       The testbench judged all 22 bits at once in reset; it now judges the
       tile chains' ``scan_out[15:0]`` at once and the rest after the
       resets (commit cb8b5fd). Then PASS on the RTL (reset, isolation,
       360-run ``erst_n`` sweep) and on the final netlist (5,268 sequential
       outputs). The clamp bypass still fails (577 unknown flop samples).
   * - ``mutant_equivalence``
     - PASS
   * - ``scan_shift``
     - PASS, the tile's 2 chains and the engine's 22 chains (1,242 shift
       cycles)
   * - ``flat_timing``
     - PASS in ``func``, ``evoff`` and ``shift``: setup +216.6 ps at SS,
       hold +85.7 ps at SS and +20.3 ps at FF
   * - ``clock_arrival``
     - PASS: every copy's mean -5.0 to 0.0 ps from the spine's at SS and
       -2.7 to +6.1 ps at FF
   * - ``vt_mix``
     - PASS
   * - ``floorplan``
     - FAIL in the working tree, on a file outside the committed flow: an
       uncommitted routing script set the top layer through a variable,
       which the check cannot read (28 items passed). In a clean clone of
       commit 1d926f3 on the same build: PASS, 29 items.
   * - ``upf``
     - FAIL, two misses::

          upf: MISS: isolation ISO_EV: u_tile2/seq_changed also drives hold4825, outside u_iso2
          upf: MISS: isolation ISO_EV: u_tile6/seq_changed also drives hold5616, outside u_iso6

       Both hold buffers come from the route stage's hold repair and are in
       every database since ``5_route.odb``. The README lists the miss and
       its fix.

Release run of the engine
-------------------------

``signoff run signoff/sle_engine.toml --release -j 12 --out
build/signoff-release/sle_engine``, started in the checkout of commit
06071b0 (after the recorded figures were committed) on the same final
layout::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sle_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's release run on the same build gave SIGNOFF PASS before (above).
The hand-off views of the engine were written by ``make views`` from this
layout.
