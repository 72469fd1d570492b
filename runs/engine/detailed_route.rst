Engine detailed routing: where the violations were and why
==========================================================

The first detailed routes of the engine (``first_pass.rst``) left about
19,000 violations after the first iteration and fell slowly in the second.
This record reads the violations by place, finds the cause in the placement,
and compares a route of the fixed placement against the unchanged one.

Violations by place
-------------------

The saved global-route database of commit 2a356da (``5_1_grt.odb``) was routed
again for one iteration with 6 threads, writing the router's violation report
(``detailed_route -droute_end_iter 0 -output_drc``)::

   [INFO DRT-0199]   Number of violations = 19566.

Counted by layer and type, most are on M2 at standard-cell pins::

   layers M2 9840, M3 4080, M4 3319, M6 785, M5 512, V3 291, V4 235, M7 185, M1 100
   types  Lef58EolKeepOut 7171, Recheck 3394, Metal 3342, Short 2981, Lef58SpacingEndOfLine 1627

Counted in 10 um squares, they sit in the middle of the die. The die is
351 um wide, and the spine runs from y = 79 to 169 um; the rows below give the
violations in each 10 um band of y, and the worst squares by their lower-left
corner::

   y band:  80: 1108   90: 1425  100: 1414  110: 3376  120: 3533  130: 4168  140: 1648  150: 1430  160: 1023
   squares: (130,110) 1038  (170,130) 927  (190,130) 776  (180,130) 743  (160,130) 678  (170,120) 545

10,853 of the 19,566 lie in x = 120 to 200 um and y = 100 to 150 um,
an eighth of the spine's area.

Cause: the spine's logic packed into its middle
-----------------------------------------------

Standard-cell area and pins per 10 um square, read from the global-route
database of commit 86d1aad (global placement at a target density of 0.50),
show why. The spine's 31,479 cells (4,610 um2) fill 18% of its area outside the SRAMs, yet
the crossbar, the sequencer and the host port sit together in its middle,
where most squares hold 45 to 67% of cell area and more than 2,000 pins per
100 um2, while the spine's east and west ends beside the SRAMs hold under
10%. Part of that density arrived after placement, as repair and hold
buffers, which the placer's target does not see.

Cell area in percent of each 10 um square at density 0.50 (x from 120 to 200 um)::

   y 130:   9  20  45  43  44  46  38  28
   y 120:  49  53  58  52  44  45  24   3
   y 110:  64  61  60  56  55  56  10   1
   y 100:  34  41  58  59  57  37  24  21

The same squares with the placer's target density at 0.35 (same RTL and
floorplan, build ``engine-d35``)::

   y 130:  35  41  41  37  43  30  30  38
   y 120:  44  39  42  41  33  29  29  31
   y 110:  43  43  43  42  42  28  31  35
   y 100:  23  27  44  43  44  16   4  48

At 0.35 the flow's timing estimate improved rather than worsened (setup at SS
after the clock tree +10.8 ps against +0.8 ps, at global route +10.1 ps against
+1.3 ps, hold +10.0 ps at FF in both, no overflow in both).

Two routes side by side
-----------------------

The route of commit 86d1aad at density 0.50 (8 threads, ``build/engine``) and
the same design placed at 0.35 (6 threads, ``build/engine-d35``) were run side
by side. After the first iteration::

   density 0.50   [INFO DRT-0199]   Number of violations = 19139.   (37 minutes)
   density 0.35   [INFO DRT-0199]   Number of violations = 16454.   (52 minutes, 6 threads)

and the 0.50 route after its second iteration (55 minutes)::

   [INFO DRT-0199]   Number of violations = 6731.

The lower density cut the first iteration's violations by 14%, less than its
halved middle suggested, and its route was one iteration behind. The two routes
took 22 GB and 19 GB of the machine's 47 GB, which left no room for a third
session, so the 0.35 route was stopped and the 0.50 route kept.

The 0.50 route stalls at the edge pins
--------------------------------------

The route of commit 86d1aad at density 0.50 (8 threads) fell quickly for four
iterations and then stalled. The router's own lines::

   iteration   violations   minutes
   0           19,139       37
   1            6,731       55
   2            6,026       35
   3            2,074       22
   4            1,777       11
   5            1,665        8
   8            1,498        7
   10           1,391       19
   12           1,351       19

It was stopped in its thirteenth iteration. The violation report of
iteration 5 (``-drc_report_iter_step 1``), counted by place::

   east edge  M4 Metal Spacing 295    west edge  M4 Metal Spacing 278
   west edge  M6 Metal Spacing 261    east edge  M6 Metal Spacing 260
   north      M7 Rect Only      63    south      M3 EolKeepOut     33
   spine, all layers: about 70

About 1,450 of the 1,665 sit within 5 um of the east and west die edges, on
the trace bus pins, and most of the rest at the stimulus, response and AHB-Lite
pins in the channel mouths. A typical one::

   violation type: Metal Spacing
     srcs: net:trace_in[12] net:trace_in[45]
     bbox = (0.2290, 114.8040) - (0.3160, 114.8160) on Layer M4

The box is 12 nm high, between a trace pin and a wire on the next track.
The engine's pins were drawn at twice their layer's width (M4 pins 48 nm
high on a 48 nm pitch, M6 pins 48 nm on a 64 nm pitch, channel pins on M3,
M5 and M7 at twice the width), so a wire on the track beside a pin stands
12 nm (M4) or 24 nm (M6) from it, against a spacing of 24 and 32 nm. In the
crowded band at the spine's ends the router keeps putting wires there. At the
channel pins the wide pin's end meets a narrower wire, which gives the
end-of-line and rectangle-only violations.

Fix for the next run
--------------------

- Every engine pin is drawn at its layer's own width (M3 18 nm, M4 and M5
  24 nm, M6 and M7 32 nm); ``eclk`` keeps its wider pin, which has no
  neighbour within 0.1 um.
- The placer's target density is 0.35, from the comparison above.
- Detailed routing stops after 20 iterations, so that a stall ends with a
  database and its report instead of running on for hours.
- The layout stages run with 14 threads, the whole machine, pinned as
  ``ENGINE_THREADS``.

The run with these fixes (commit c3f75d5, from the floorplan, 14 threads)
passed global route with no overflow (setup +10.1 ps at SS, hold +10.0 ps at
FF in the flow's estimate) and converged in detail where the last one
stalled. The router's own counts after each iteration::

   iteration    0       1      2      3    4    5    6
   violations   14,668  3,858  3,154  199  18   2    2

The two left after iteration 6 are one M2 short and one M3 spacing. The run
was still in its later iterations, about two minutes each, when this record
was written, so its end (``5_route.odb`` and its report) is not recorded
here.

Trial of the ECO stage
----------------------

The ECO stage (``flow/engine/eco.sh``) was tried on the database written after
the first iteration of the route of commit 2a356da (19,566 violations, so only
a stand-in for a routed layout), with 4 threads. Extracted wires gave::

   == eco_before wns_SS_ps=-7.7 hold_SS_ps=-12.3 wns_FF_ps=237.4 hold_FF_ps=-19.0 tns_ps=-7.7

against -57.1 ps of setup in the global-route estimate of the same RTL.
Repair resized 10 cells (setup +10.6 ps afterwards) and inserted 140 hold
buffers; legalization moved 475 cells by up to 11.1 um, and 964 nets lost
their wires. Faults met and fixed on the way:

- The first version set every placed instance to LOCKED and back to PLACED,
  which also turned the tiles from LOCKED to PLACED; the filler check then
  failed (``[WARNING DPL-0011] Padding check failed (4)`` on ``u_tile4`` to
  ``u_tile7``). Only standard cells are locked now, and only those are
  released.
- Detailed routing stopped on pins of untouched nets beside the patch::

     [ERROR DRT-1231] Pin u_pair4/addr_q\[6\]$_SDFF_PN0_/D does not have access point

  The stage now routes in a session of its own (``eco_route.tcl``), reads
  such pins from the log, frees their nets' wires and tries again, up to five
  times. In the trial the first two attempts named 3 and 2 pins. The third
  attempt was stopped before it ended, to free the machine, so the stage has
  not yet been seen to finish.
