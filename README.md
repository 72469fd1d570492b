# kniphofia-sle

kniphofia-sle is the switch-level relaxation engine of a transistor-circuit emulator. It holds a compiled graph of up to 4,096 switch records in 16 SRAMs and resolves 32 of them in every cycle of its 1.0 GHz clock, in eight evaluator tiles (`sle_tile`) around a spine with the graph store, crossbar, sequencer and AHB-Lite slave (`sle_engine`). It is built in ASAP7 as two hardened levels, and the tiles run on their own switched rail, `VDD_EV`.

![The routed engine: eight tiles (blue) either side of the 90 um spine with the 16 SRAMs (orange), the power grid and the top's cells](runs/engine/sle_engine.png)

The routed tile is in [runs/tile/sle_tile.png](runs/tile/sle_tile.png). The engine's static IR maps are in [runs/engine/sle_engine_ir_VDD.png](runs/engine/sle_engine_ir_VDD.png), [runs/engine/sle_engine_ir_VDD_EV.png](runs/engine/sle_engine_ir_VDD_EV.png) and [runs/engine/sle_engine_ir_VSS.png](runs/engine/sle_engine_ir_VSS.png).

**Status: the engine is not signed off.** The evaluator tile gives SIGNOFF PASS on its whole run, repeated on commit b5172c6 with the tile's layout of commit 9bebe7e. The engine is routed with no violation (route of commit c3f75d5), repaired on extracted wires by the ECO stage of commit b5172c6 and streamed to GDS. Its second whole sign-off run ([record](runs/engine/signoff_second.rst)) passes every check but these: `electrical` (3 pins over the slew limit at SS, worst 348.7 ps against 320), `slack` (the plan's combinational `frst_n` to `ahb_hresp` path, -257.7 ps at SS), and `exceptions` (two reset bounds of the flow's shift SDC match no path under sign-off's shift mode). Its verdict was SIGNOFF FAIL: five checks that now pass (grid, macros, ir, clocks, levels) still had pending rows, and `exceptions`, a new miss, had none. Those rows are removed and `exceptions` is listed in the same commit as the run's record; the run has not been repeated with them. Register-to-register setup and hold pass in every mode and corner. The first whole run and the fixes it called for are in [runs/engine/signoff_first.rst](runs/engine/signoff_first.rst). The RTL is frozen as of commit 86d1aad. Every open item is in `signoff/pending`. The figures below come from the runs named in the last column.

Since that run, the engine flow has changed in ways that rerun it from its floorplan, and those changes have not yet been through layout or sign-off: each tile clock pin gets its own BUFx12 a few microns away (for the east column's late clock), the flow repairs hold into the tiles against 20 ps of clock uncertainty at their clock pins in place of 8 (for the flat-timing hold miss), `repair_design` runs again after hold repair in the route and ECO stages (for the slew misses), and the shift SDC holds both resets high in place of bounding them (for `exceptions`). The figures below are still those of the second whole run.

## Targets

| Target | Specification | Measured | Source |
|---|---|---|---|
| Evaluations per cycle | at least 32 | 32.0 | bench `+test=workload` under `signoff` |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks | `signoff run signoff/sle_tile.toml`, repeated on commit b5172c6, [record](runs/tile/signoff.rst) |
| Engine sign-off | SIGNOFF PASS | SIGNOFF FAIL on the second whole run: 21 checks pass, electrical, slack and exceptions miss, and five more failed only on pending rows with nothing left to fail, removed since | second whole run, ECO of b5172c6, [record](runs/engine/signoff_second.rst) |
| Tile setup at SS and hold at FF | no violation | +22.1 ps and +4.9 ps, both modes | tile sign-off run |
| Engine setup and hold, every mode | no violation | every register-to-register path passes at SS, TT and FF in func, evoff and shift (worst hold +1.9 ps at FF); the ECO stage's own figures on fresh extraction +3.5 ps setup at SS and +3.9 ps hold at FF; output setup of the raw `frst_n` to `ahb_hresp` -257.7 ps at SS (open) | second whole run |
| Tile cells | about 26,000 (limit 52,000) | 22,497 synthesized, 20,752 placed | tile sign-off run |
| Engine top cells | about 15,000 (limit 30,000) | 23,310 synthesized (sign-off's count); 30,520 logic cells in the final layout with the trees, buffers and repair | second whole run; `scripts/vt_mix.tcl` on its final database |
| SLVT share | at most 25% | 0% at both levels (LVT and RVT only) | `scripts/vt_mix.tcl`, on both final databases |
| Static IR, tile | 0.5% at measured power | 0.25% (1.76 mV) | tile sign-off run |
| Static IR, engine top | 1.9% at measured power | VDD 0.80% (5.63 mV), VDD_EV 0.38% (2.68 mV), VSS 0.70% (4.92 mV) | second whole run |
| Record write to a later read | at most 4 cycles | 1 cycle (the next group) | design, held by the reference model |
| Boundary value to destination | at most 5 cycles | 5 cycles from the beat select | design, bench `boundary` |
| Changed flags to every tile's stop | at most 4 cycles | 4 cycles | design, bench against the model |
| Four-state run with isolation on | no unknown top flop or output | passes | `tests/four_state/run.sh` |
| Scan shift through every chain | every chain shifts, `rail_req` high, no SRAM enable | tile: 2 chains of 1,146 flops pass; engine: 22 chains pass on the second final netlist | `tests/scan_shift/run.sh` |
| Flat timing across tile pins, every mode, SS and FF | no violation | setup passes (worst +200.0 ps at SS, func); hold misses at FF by -9.7 ps (TNS -119.2 ps) in every mode, on u_pair3 `rec_data` into u_tile3 `record_q`, which pass in the engine's own timing through the tile's Liberty view | `tests/flat_timing/run.sh` on the second final layout with sign-off's parasitics, [record](runs/engine/signoff_second.rst) |
| Tile against spine register arrival | mean within 30 ps for every copy | misses at FF: u_tile3 +34.0 ps and u_tile7 +34.6 ps (the east column); the other copies -3.6 to +18.9 ps at FF and -24.0 to +20.0 ps at SS | `tests/clock_arrival/run.sh` on the second final layout with sign-off's parasitics |
| Coverage and mutants | 90% lines and branches, 26 of 30 and 14 of 20 | pass at both levels (engine 30 and 20, tile 28 and 19) | [record](runs/verification.rst) |

`NODES` is 160, the top of its accepted range, because 128 entries gave 17,674 tile cells against the plan's 26,000. No logic was added to reach the planned size.

## Open items

- Three pins over the 320 ps slew limit at SS (`_16146_/B` 348.7 ps, `_16111_/A` 340.6 ps, `_22091_/A` 329.1 ps), left by the ECO's `repair_design`, which judges new and changed nets on its own estimate. A second ECO round on the final database has not been run.
- `exceptions` failed on the second whole run, because the flow's shift SDC bounded `erst_n` and `frst_n` while sign-off's shift mode held them high. The shift SDC now holds them high itself and has no reset bounds; no sign-off run has read it yet.
- Clock arrival misses at FF for the east tile column: u_tile3 and u_tile7 take their registers' clock 34.0 and 34.6 ps after the spine's mean, against a 30 ps bar (29.3 and 29.9 ps on the first final layout, before the ECO's clock splits and extra hold buffers). The flat-timing hold misses below end in u_tile3, so both point to that column's tile clock tap arriving late at FF.
- Flat timing misses hold at FF by 9.7 ps on the record bus from the SRAM pair into tile 3 (u_pair3 `rec_data` to u_tile3 `record_q`, TNS -119.2 ps), in func, evoff and shift; on the first final layout it was 4.9 ps. The engine's own timing, where the tile is its Liberty view, passes those paths, so the view reads hold several picoseconds better than flat timing does. The ECO stage repairs hold against the view with a 10 ps margin; a margin on the tiles' record inputs, or a view that reads hold as flat timing does, has not been tried.
- The plan makes `ahb_hreadyout` and `ahb_hresp` follow the raw `frst_n` pin at once. That combinational path misses the specification's 1.0 ns bound on asynchronous inputs together with the 1.0 ns AHB-Lite output budget by 257.7 ps at SS, in func and evoff.
- The raw `erst_n` reaches the eclk registers behind the isolation clamps. It is listed as a crossing of scheme `other` with its reason, which the command takes without verifying it.
- The VDD_EV join sits in the final stage (`flow/engine/grid_join.tcl`), not in the floorplan's `pdn.tcl`. The IR source points are written from the floorplan's mesh, which the join changes, so moving it needs the sources rewritten and checked, which has not been done. The filler list is written twice: once for the engine's route and ECO stages, once in the tile's route stage, whose change would rerun the signed-off tile.
- The common `flow_slack` procedure reads only the first path group, so the tile's stage summaries may show a better slack than the worst group. The engine overrides it; the tile's figures in this README come from its sign-off run, not from those summaries.
- Three tile mutants survive; each is argued in the verification record as invisible at the ports, without a formal proof.
- Hold inside the tile is +4.9 ps, at the bottom of the 4 to 6 ps that flat timing can take away.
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
