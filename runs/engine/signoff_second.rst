Engine: the ECO of commit b5172c6 and the second whole sign-off run
===================================================================

This record follows ``signoff_first.rst``. The ECO stage ran again from the
same routed database (route of c3f75d5) with the slew repair and the clock
net split of commit b5172c6, and the final stage with the VDD_EV join. Then
``signoff run signoff/sle_engine.toml -j 10 --record`` ran on the result.

ECO stage
---------

Before repair, on the same extracted wires as before::

   eco: before repair, setup -11.6 ps at SS, hold 0.4 ps at FF, 28 pins over the slew limit, 7 clock nets over 55 ps at a clock pin
   eco: clock net clknet_2_1__leaf_u_crossbar.g_dest[7].spine_clk: 4 of 15 sinks behind eco_clkbuf_0 (BUFx12_ASAP7_75t_L) at 250.74 89.97 um
   eco: clock net clknet_2_2__leaf_u_crossbar.g_dest[3].spine_clk: 4 of 11 sinks behind eco_clkbuf_1 (BUFx12_ASAP7_75t_L) at 332.90 150.66 um
   eco: clock net clknet_2_3_0_u_crossbar.g_dest[4].cross_clk: 2 of 10 sinks behind eco_clkbuf_2 (BUFx12_ASAP7_75t_L) at 178.27 112.86 um
   eco: clock net tile_eclk_column0: every sink is as far as the farthest, left as it is

(the same for the other three tile clock columns). ``repair_design`` found
54 slew violations on its own estimate, resized 5 cells and inserted 79
buffers in 52 nets. Setup repair resized 39 cells, and hold repair inserted
235 buffers, against 90 in the first ECO. 704 nets lost their wires.

The first routing attempt stopped after about 75 minutes, past its third
iteration::

   [ERROR DRT-1231] Pin u_resp_fifo.entry_q\[0\]\[120\]$_DFF_P_/SE does not have access point

The stage freed that pin's net and routed again. The second attempt's counts
after each iteration::

   iteration    0      1      2    3   4   5   6  7  8
   violations   3,166  1,014  980  23  13  12  7  7  0

The stage took 10,329 s in all. On fresh extraction (``eco.summary``)::

   == eco wns_SS_ps=3.5 hold_SS_ps=10.5 wns_FF_ps=248.8 hold_FF_ps=3.9 tns_ps=0.0 cells=122387 ... drc=0 slew_violations=3 clock_slew_SS_ps=73.2

The clock slew of 73.2 ps at SS is at the tile clock pins, which the split
leaves alone; sign-off's clock slew limit is at TT and passed (below). The
final stage (157 s) joined VDD_EV::

   grid_join: VDD_EV joined across the spine on M9 at x 0.835 and 348.835 um; 2 VDD straps and 30 V8 via arrays removed

Second whole sign-off run
-------------------------

The command's lines, with the notes shortened (``[open: ...]`` texts cut)::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 54 s
   PASS  placement    4 of 4 items passed, 57 s
   PASS  design       14 of 14 items passed, 67 s
   PASS  structure    7 of 7 items passed, 76 s
   PASS  equiv        6 of 6 items passed, 159 s
   PASS  parasitics   3 of 3 items passed, 167 s
   OPEN  electrical   16 of 19 items passed, 167 s
           fail slew/func/SS: 3 pins over; worst _16146_/B 0.3487 ns (at most 0.32), _16111_/A 0.3406 ns (at most 0.32)
           fail slew/evoff/SS: 3 pins over; worst _16146_/B 0.3487 ns (at most 0.32), _16111_/A 0.3406 ns (at most 0.32)
           fail slew/shift/SS: 3 pins over; worst _16146_/B 0.3487 ns (at most 0.32), _16111_/A 0.3406 ns (at most 0.32)
   OPEN  slack        48 of 54 items passed, 169 s
           fail output_setup/func/SS: -0.25767 ns (at least 0), frst_n to ahb_hresp; 2 of 387 endpoints miss, by 0.5089 ns in all
           fail output_setup/func/TT: -0.18438 ns (at least 0), frst_n to ahb_hresp; 2 of 387 endpoints miss, by 0.3604 ns in all
           fail output_setup/func/FF: -0.14645 ns (at least 0), frst_n to ahb_hresp; 2 of 387 endpoints miss, by 0.282 ns in all
           fail output_setup/evoff/SS: -0.25767 ns (at least 0), frst_n to ahb_hresp; 2 of 371 endpoints miss, by 0.5089 ns in all
           fail output_setup/evoff/TT: -0.18438 ns (at least 0), frst_n to ahb_hresp; 2 of 371 endpoints miss, by 0.3604 ns in all
           fail output_setup/evoff/FF: -0.14645 ns (at least 0), frst_n to ahb_hresp; 2 of 371 endpoints miss, by 0.282 ns in all
   PASS  corners      14 of 14 items passed, 170 s
   FAIL  grid         9 of 10 items passed, 193 s
           fail pending/*: nothing fails under the pending row sle_engine:grid: remove the row
   PASS  crossings    14 of 14 items passed, 485 s
   FAIL  macros       11 of 12 items passed, 575 s
           fail pending/*: nothing fails under the pending row sle_engine:macros: remove the row
   PASS  bench        13 of 13 items passed, 616 s
   PASS  gatesim      18 of 18 items passed, 624 s
   PASS  power        4 of 4 items passed, 644 s
   PASS  coverage     3 of 3 items passed, 652 s
   FAIL  clocks       24 of 25 items passed, 897 s
           fail pending/*: nothing fails under the pending row sle_engine:clocks: remove the row
   FAIL  exceptions   2 of 3 items passed, 897 s
           fail paths: 2 of 24 exceptions match no path in any mode: set_max_delay at flow/engine/sle_engine_shift.sdc:87, set_false_path at flow/engine/sle_engine_shift.sdc:88
   PASS  constrained  26 of 26 items passed, 897 s
   PASS  sdc          33 of 33 items passed, 901 s
   FAIL  ir           3 of 4 items passed, 942 s
           fail pending/*: nothing fails under the pending row sle_engine:ir: remove the row
   PASS  lvs          7 of 7 items passed, 966 s
   PASS  routing      6 of 6 items passed, 1188 s
   PASS  rtl          6 of 6 items passed, 1596 s
   PASS  mutants      2 of 2 items passed, 2294 s
   PASS  drc          3 of 3 items passed, 2989 s
   FAIL  levels       1 of 2 items passed, 0 s
           fail pending/*: nothing fails under the pending row sle_engine:levels: remove the row
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL sle_engine (not signed off): 21 passed; failed: macros, grid, ir, clocks, exceptions, levels; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The verdict is SIGNOFF FAIL: five checks (grid, macros, ir, clocks, levels)
passed every item and failed only on pending rows that had nothing left to
fail, and ``exceptions`` failed with no row. The rows are removed and
``exceptions`` is listed with the commit of this record; the run was not
repeated with them, so the open verdict that they give is not yet the
command's own line. The worst hold is +1.9 ps at FF (``hold_slack_ns``).

Against the first run: grid, macros, ir and clocks now pass on every item
(they fail only on their pending rows, removed with this record);
structure and crossings pass; slack keeps only the planned ``frst_n`` path;
slew misses fell from 27 pins to 3. Static IR drop: VDD 0.80% (5.63 mV),
VDD_EV 0.38% (2.68 mV), VSS 0.70% (4.92 mV), against 1.9%. The VDD_EV map at
the top holds only the eight tile supply pins, since each tile's own drop
comes from its own run.

New in this run: ``exceptions`` fails on the two reset bounds of the flow's
shift SDC (lines 87 and 88), which match no path once sign-off's shift mode
holds both resets high. They stay in the flow's SDC until the next change
that reruns the engine from its floorplan, and the item stays open.

Own checks on this layout
-------------------------

With sign-off's parasitics of both levels from this run:

- ``tests/flat_timing``: setup passes in every mode (worst +200.0 ps at SS,
  func). Hold misses at FF in func, evoff and shift::

     flat-timing: func   FF hold  WNS     -9.7 ps  TNS     -119.2 ps    1721 endpoints  FAIL

  on the same paths as before, ``u_pair3/rec_data`` into
  ``u_tile3/record_q`` (-4.9 ps on the first final layout).
- ``tests/clock_arrival``: at SS every copy passes (-24.0 to +20.0 ps); at FF
  u_tile3 (+34.0 ps) and u_tile7 (+34.6 ps) miss the 30 ps bar, where they
  read +29.3 and +29.9 ps on the first final layout. Both are the east
  column, and the flat-timing hold misses end in u_tile3: that column's tile
  clock tap arrives late at FF. The ECO's hold repair works against the
  tile's Liberty view and does not see it.
- ``scripts/vt_mix.tcl``: 30,520 logic cells, 59.1% RVT, 40.9% LVT, no SLVT.
- ``tests/four_state``: both runs pass.
- ``tests/scan_shift``: all 22 engine chains and both tile chains shift, with
  ``rail_req`` high and no SRAM chip enable (629 s for the engine).
