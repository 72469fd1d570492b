# kniphofia-sle

kniphofia-sle is the switch-level relaxation engine of a transistor-circuit emulator. It holds a compiled graph of up to 4,096 switch records in 16 SRAMs and resolves 32 of them in every cycle of its 1.0 GHz clock, in eight evaluator tiles (`sle_tile`) around a spine with the graph store, crossbar, sequencer and AHB-Lite slave (`sle_engine`). It is built in ASAP7 as two hardened levels, and the tiles run on their own switched rail, `VDD_EV`.

![The routed engine: eight tiles (blue) either side of the 90 um spine with the 16 SRAMs (orange), the power grid and the top's cells](runs/engine/sle_engine.png)

The routed tile is in [runs/tile/sle_tile.png](runs/tile/sle_tile.png). The engine's picture and its static IR maps (drawn by `scripts/ir_map.py` from sign-off's voltage tables) are of the fourth whole run's layout. The IR maps are in [runs/engine/sle_engine_ir_VDD.png](runs/engine/sle_engine_ir_VDD.png), [runs/engine/sle_engine_ir_VDD_EV.png](runs/engine/sle_engine_ir_VDD_EV.png) and [runs/engine/sle_engine_ir_VSS.png](runs/engine/sle_engine_ir_VSS.png).

**Status: the engine is not signed off. Its only open sign-off item is the plan's combinational `frst_n` to `ahb_hreadyout` and `ahb_hresp` path, which misses its bound by 259.4 ps at SS and is listed in `signoff/pending`.** The evaluator tile gives SIGNOFF PASS on its whole run, repeated on commit b685102 after the tile was rebuilt from an empty build folder, with the same figures as before. The engine was rebuilt from its floorplan with the flow of commit 2859d66 (a symmetric clock branch for each half of the tiles, a buffer beside each tile clock pin, a flow-only hold margin at the tile clock pins), routed with no violation, repaired by the two ECO rounds of commit 86c1a81 on extracted wires and streamed to GDS. Its fourth whole sign-off run ([record](runs/engine/signoff_fourth.rst)) passes 27 checks; every electrical item passes, and `slack` keeps only the `frst_n` path (worst hold +8.7 ps). That run's verdict was SIGNOFF FAIL only because `electrical` still had a pending row with nothing left under it; the row is removed, and the whole run repeated on the same layout gave SIGNOFF OPEN: 28 checks pass, and `slack` is open on that path alone. Flat timing and the clock arrival check pass on this layout. The earlier runs and the fixes they called for are in [runs/engine/signoff_first.rst](runs/engine/signoff_first.rst), [runs/engine/signoff_second.rst](runs/engine/signoff_second.rst) and [runs/engine/signoff_third.rst](runs/engine/signoff_third.rst). The RTL is frozen as of commit 86d1aad. The figures below come from the runs named in the last column.

## Targets

| Target | Specification | Measured | Source |
|---|---|---|---|
| Evaluations per cycle | at least 32 | 32.0 | bench `+test=workload` under `signoff` |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks | `signoff run signoff/sle_tile.toml`, repeated on commit b685102 after a rebuild, [record](runs/tile/signoff.rst), [repeat](runs/engine/signoff_third.rst) |
| Engine sign-off | SIGNOFF PASS | SIGNOFF OPEN on the repeat of the fourth whole run: 28 checks pass; `slack` is open, on the planned `frst_n` path only, with its pending row | fourth whole run and its repeat, ECO of 86c1a81, [record](runs/engine/signoff_fourth.rst) |
| Tile setup at SS and hold at FF | no violation | +22.1 ps and +4.9 ps, both modes | tile sign-off run |
| Engine setup and hold, every mode | no violation | every path passes at SS, TT and FF in func, evoff and shift (worst hold +8.7 ps) but the raw `frst_n` to `ahb_hreadyout` output path, -259.4 ps at SS (open); the second ECO round's own figures on fresh extraction +8.1 ps setup at SS and +3.8 ps hold at FF | fourth whole run |
| Tile cells | about 26,000 (limit 52,000) | 22,497 synthesized, 20,752 placed | tile sign-off run |
| Engine top cells | about 15,000 (limit 30,000) | 23,310 synthesized (sign-off's count); 30,748 logic cells in the final layout with the trees, buffers and repair | fourth whole run; `scripts/vt_mix.tcl` on its final database |
| SLVT share | at most 25% | 0% at both levels (LVT and RVT only) | `scripts/vt_mix.tcl`, on both final databases |
| Static IR, tile | 0.5% at measured power | 0.25% (1.76 mV) | tile sign-off run |
| Static IR, engine top | 1.9% at measured power | VDD 0.80% (5.63 mV), VDD_EV 0.38% (2.68 mV), VSS 0.70% (4.92 mV) | fourth whole run (the second and third gave the same) |
| Record write to a later read | at most 4 cycles | 1 cycle (the next group) | design, held by the reference model |
| Boundary value to destination | at most 5 cycles | 5 cycles from the beat select | design, bench `boundary` |
| Changed flags to every tile's stop | at most 4 cycles | 4 cycles | design, bench against the model |
| Four-state run with isolation on | no unknown top flop or output | passes | `tests/four_state/run.sh` |
| Scan shift through every chain | every chain shifts, `rail_req` high, no SRAM enable | tile: 2 chains of 1,146 flops pass; engine: 22 chains pass on the fourth run's final netlist | `tests/scan_shift/run.sh` |
| Flat timing across tile pins, every mode, SS and FF | no violation | passes: setup +190.9 ps at SS, hold +16.9 ps at FF (it missed by 9.7 ps on the second run) | `tests/flat_timing/run.sh` on the fourth run's layout with sign-off's parasitics, [record](runs/engine/signoff_fourth.rst) |
| Tile against spine register arrival | mean within 30 ps for every copy | passes: -7.0 to -11.4 ps at SS and +6.6 to +9.8 ps at FF for six copies; u_tile3 and u_tile7 -27.1 and -29.9 ps at SS, -7.2 and -9.8 ps at FF | `tests/clock_arrival/run.sh` on the fourth run's layout with sign-off's parasitics |
| Coverage and mutants | 90% lines and branches, 26 of 30 and 14 of 20 | pass at both levels (engine 30 and 20, tile 28 and 19) | [record](runs/verification.rst) |

`NODES` is 160, the top of its accepted range, because 128 entries gave 17,674 tile cells against the plan's 26,000. No logic was added to reach the planned size.

## Open items

- On the routed layout the tile clock branch of the east half is uneven: the pin buffers of column 2 take the edge 13 to 14 ps after those of column 3, against 2.2 ps on the placement's wires, so u_tile3 and u_tile7 sit 20 ps earlier against the spine than the other copies, and u_tile7 is 0.1 ps inside the 30 ps bar at SS on the fourth run's layout. The west half stays within 1 ps.
- The plan makes `ahb_hreadyout` and `ahb_hresp` follow the raw `frst_n` pin at once. That combinational path misses the specification's 1.0 ns bound on asynchronous inputs together with the 1.0 ns AHB-Lite output budget by 259.4 ps at SS, in func and evoff (fourth whole run).
- The raw `erst_n` reaches the eclk registers behind the isolation clamps. It is listed as a crossing of scheme `other` with its reason, which the command takes without verifying it.
- The VDD_EV join sits in the final stage (`flow/engine/grid_join.tcl`), not in the floorplan's `pdn.tcl`. The IR source points are written from the floorplan's mesh, which the join changes, so moving it needs the sources rewritten and checked, which has not been done. The filler list is written twice: once for the engine's route and ECO stages, once in the tile's route stage, whose change would rerun the signed-off tile.
- The common `flow_slack` procedure reads only the first path group, so the tile's stage summaries may show a better slack than the worst group. The engine overrides it; the tile's figures in this README come from its sign-off run, not from those summaries.
- Three tile mutants survive; each is argued in the verification record as invisible at the ports, without a formal proof.
- Hold inside the tile is +4.9 ps, at the bottom of the 4 to 6 ps that flat timing can take away. Flat timing, which times the tile's own netlist and wires in every copy, passes on the third and fourth runs' layouts.
- The flow repairs hold into the tiles against 20 ps of clock uncertainty at their clock pins (mode `flow` only), because the engine's own timing through the tile's Liberty view read hold into tile 3 at least 13 ps better than flat timing on the second run's layout. Why the view reads better has not been found.
- The ECO's routing sessions and the final stage report their closing figures with the SDC read before the extracted wires, so the port budgets' reference register is picked on the estimate and their port figures can differ from sign-off's by a few picoseconds; only the start of each ECO round reads the SDC again on extracted wires. Each ECO round also spends most of its time in the router's passes over the whole die (2,031 s for 73 nets in the second round).
- PASS_WORDS starts at 10, not 8 (review R-1), and the bump plan (review S-5) stays open.

RTL freeze: the RTL under `rtl/` is frozen as of commit 86d1aad, as the specification states under RTL freeze. A later RTL change needs a reason from a report, a review finding or a failing test, named in its commit.

## Using it

You need the machine image's tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS counts as signed off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and OpenSTA, and the ASAP7 kit in `$FLOW_HOME/platforms/asap7`. Make `build/` a link to a folder with room for the databases (about 20 GB).

| Command | What it does |
|---|---|
| `make ci` | the test command, run by `.ci/run` on every landing: lock, design, testbench, coverage and mutants under `signoff`; the tile flow through placement; early sign-off of both levels; floorplan and scan targets |
| `make bench` | the testbench on the RTL under the sign-off rules |
| `make tile` | the tile from RTL to GDS and its views |
| `make engine` | the engine top from RTL to GDS |
| `make signoff` | every level from a clean build, then `signoff run` on each and the project's own checks |
| `make own-checks` | four-state runs, scan shift, flat timing, threshold mix, floorplan targets |

Each flow stage reruns only when the content of its inputs, its settings or its command line changed. The runs repeat exactly at a fixed thread count, so keep `THREADS` at 8 (the tile, synthesis and CI) and `ENGINE_THREADS` at 14 (the engine's layout stages).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | testbench, reference model, SRAM model |
| `doc/` | plan, interface specification, design review, integration notes |
| `flow/` | synthesis settings, constraints by mode, UPF and the Tcl stages of each level |
| `signoff/` | sign-off configurations, the specification's locked limits, open items |
| `designs/` | design descriptions of both levels |
| `tests/`, `scripts/` | the project's own checks |
| `runs/` | run tables and run records |
