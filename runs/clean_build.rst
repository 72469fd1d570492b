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

Not run at this landing
-----------------------

The first ECO round was routing when this record was written. The second
ECO round, the final stage, the engine's sign-off run, the own checks and
the engine's release run have not run in this build. The ECO rounds'
figures on the route's extraction are estimates; the clock arrival and port
skew of this layout are known only once the final stage and sign-off have
run.
