Engine global route: spine height and edge pins
===============================================

The first global route of the engine, on the clock-tree database of the
60 um spine, did not finish in 40 minutes. The earlier record put this down
to 78.6% utilization in the spine. That figure was the flow's utilization of
the whole die with the tiles and SRAMs counted as cell area. The top's own
cells cover 4,386 um2, less than a third of the spine's free rows, so cell
density was not the cause.

Cause
-----

A vertical cut through the placed spine was crossed by the bounding boxes of
up to 1,940 nets (a count over every signal and clock net of the clock-tree
database, one cut every 10 um)::

   cut 170 um: 1562 nets
   cut 180 um: 1669 nets
   cut 220 um: 1941 nets

Over an SRAM row only M6 runs east to west, because the SRAMs block M1 to
M4 and M5 and M7 run north to south. The two SRAM rows took 43.2 um of the
60 um spine, so most of these nets had to pass through a middle strip about
13 um tall. With the 25% layer adjustment and the M6 straps, a cut offered
about 1,040 horizontal tracks.

Fix
---

The spine is now 90 um tall (die 351.27 x 248.40 um), which leaves a middle
strip of about 43 um and about 2,100 horizontal tracks at a cut. The pair
channel grew from 14 to 18 um and the pair fences reach 10 um past the SRAMs,
which costs no horizontal track. With the taller spine, global routing ended
in about three minutes, but 156 gcells still overflowed, all of them at the
north and south edges beside the centre channel::

   violation type: Horizontal congestion
     srcs: net:ahb_haddr[4] net:ahb_hwdata[0] ... (32 nets)
     comment: capacity:25 usage:32 overflow:7
     bbox = (183.5400, 0.0000) - (184.1100, 0.5700) on Layer -

The nets of the edge pins caused this. Some M7 pins sat on the M7 power
straps over the tiles, so the pins were moved clear of the straps. The
overflow stayed at the edges (208 gcells), and blocking M1 to M6 over each
tile's whole outline, which the tile's abstract leaves open in its 1.08 um
margins, raised it to 9,560 gcells, now also in the vertical direction.

A global route of five edge nets alone showed why. The router's own grid
gives M7 over a tile no free track at all, although only the M7 power straps
lie there (capacity and usage as the router stores them, three gcells over
``u_tile6`` and one over the spine)::

   cap M7 y=40:  9/9 9/9 9/9 ...
   cap M7 y=120: 9/3 9/3 9/3 ...

The same five nets routed along the M6 margin at the die edge to the channel
beside the tile, then up the tile's M5 or M7 margin::

   ahb_haddr[13]
   181830 570 194940 1140 M6
   181830 570 182400 80370 M7

No M7 obstruction is in the tile's abstract or the block, and the SRAMs,
whose abstract blocks M1 to M4, keep M5 to M7 free, so the cause lies in how
the router reads a hardened block. The north and south pins therefore now sit
at the mouths of the channels between the tiles, on M3, M5 and M7, and no
top net has to cross a tile.

.. list-table::
   :header-rows: 1

   * - Run
     - Spine
     - Global route
     - Overflowed gcells
   * - Clock-tree database, first engine layout
     - 60 um
     - stopped after 40 minutes in maze routing
     - not reported
   * - Taller spine
     - 90 um
     - 3 minutes
     - 156, at the edge pins
   * - Pins clear of straps
     - 90 um
     - 3 minutes
     - 208, at the edge pins
   * - Pins in the channels
     - 90 um
     - about 4 minutes
     - 0

With the pins in the channels, global routing left no overflow. After repair
on its parasitics the stage reported, at the flow's own estimate::

   grt wns_SS_ps=51.3 hold_SS_ps=11.4 wns_FF_ps=326.0 hold_FF_ps=10.0 tns_ps=-19.8 ... overflow=0

and detailed routing started.

First detailed route
--------------------

Detailed routing of that database stopped in its first iteration, after 18
minutes, on nets that the maze router could not join to their pins::

   Failed to find a path between pin u_pair4/u_sram_b.u_ram/rd_out[47] and source aps:
   ( 308 382 3 ) (Idx) / ( 47880 87948 ) (coords)
   [ERROR DRT-0255] Maze Route cannot find path of net u_pair4/rdata_b\[47\] in worker of routeBox ( 47880 87780 ) ( 51870 91770 ).

Of the 31 nets named, 18 ended on SRAM pins and 13 on edge pins. Both kinds of
pin sat off their routing tracks. The SRAM's signal pins are 24 nm squares on
M4 at its edge, and with the SRAM 2 um above the spine edge their centres lay
10 nm off the M4 tracks. The edge pins were placed at a fixed pitch from a
centre point, so ``eclk``, for example, was 0.4 of an M7 pitch off its track.
The SRAMs are now placed on a 48 nm grid in y, which puts every SRAM pin on an
M4 track, and every edge pin is snapped to a track of its layer. A check of
the new floorplan found all 802 signal pins on their tracks.

The same round moved the trace pins on M6 clear of the spine's M6 straps,
where 40 to 44 of them would have shorted to a supply, and reopened the
tile's spine-facing edge (2 um) in the M1 to M6 blockage, so that the tile's
own pins stay reachable.
