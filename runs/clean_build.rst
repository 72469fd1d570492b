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
