# kniphofia-sle

kniphofia-sle is the switch-level relaxation engine of a transistor-circuit emulator. It holds a compiled graph of up to 4,096 switch records in 16 SRAMs and resolves 32 of them in every cycle of its 1.0 GHz clock, in eight evaluator tiles (`sle_tile`) around a spine with the graph store, crossbar, sequencer and AHB-Lite slave (`sle_engine`). It is built in ASAP7 as two hardened levels, and the tiles run on their own switched rail, `VDD_EV`.

![The routed engine: eight tiles (blue) either side of the 90 um spine with the 16 SRAMs (orange), the power grid and the top's cells](runs/engine/sle_engine.png)

The routed tile is in [runs/tile/sle_tile.png](runs/tile/sle_tile.png). The engine's picture and its static IR maps (drawn by `scripts/ir_map.py` from sign-off's voltage tables) are of the engine's final layout of the clean-checkout build below: [runs/engine/sle_engine_ir_VDD.png](runs/engine/sle_engine_ir_VDD.png), [runs/engine/sle_engine_ir_VDD_EV.png](runs/engine/sle_engine_ir_VDD_EV.png) and [runs/engine/sle_engine_ir_VSS.png](runs/engine/sle_engine_ir_VSS.png).

**Status: not signed off.** The own check `layout_rules` fails at both levels, on gaps at short edges of M1 and M3, and stands in `signoff/pending` under that key with its figures. Sign-off itself gives **SIGNOFF PASS** at both levels on the build of release 1.1: the tile with 27 checks and the engine with 29, each run with the locked limits compared and `--record` written. That build is one `make -j2 signoff` in a fresh clone of commit 643cfe2 with an empty `build/` link, which rebuilt both levels from RTL to GDS, the engine's three ECO rounds included; the engine's swap stage (commit 49ea9de) was added to that clone after its first engine sign-off run, so no clean-checkout `make signoff` has run the present flow whole. The other own checks pass on that build. The figures below come from it ([record](runs/pin_width_build.rst)) unless a row names another run. On this machine the engine's route stage takes about an hour, each of its three ECO rounds 46 to 58 minutes, and its sign-off run about 20 minutes.

## Targets

| Target | Specification | Measured | Source |
|---|---|---|---|
| Evaluations per cycle | at least 32 | 32.0 | bench `+test=workload` under `signoff` |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks with the lock compared, outline goal 6,258.4 um2; the release run (`--release`) gives SIGNOFF PASS, 28 checks, record compared | `signoff run signoff/sle_tile.toml -j 3 --record` in `make -j2 signoff`, clean checkout of 643cfe2 |
| Engine sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks with the lock compared, outline goal 87,500 um2 (350 x 250 um); the release run gives SIGNOFF PASS, 30 checks, record compared | `signoff run signoff/sle_engine.toml -j 12 --record` in the same clone, after the swap stage |
| Tile setup at SS and hold at FF | no violation | +22.1 ps and +4.9 ps, both modes; tile IR 0.25%, power 3.83 mW | tile sign-off run above |
| Engine setup and hold, every mode | no violation | setup +11.0 ps at SS (func and evoff), hold +2.2 ps at FF (func, evoff and shift), at SS, TT and FF, estimates on every path through an SRAM; power 111.7 mW, an estimate | engine sign-off run above |
| Tile cells | about 26,000 (limit 52,000) | 22,497 synthesized, 20,752 in the final layout | tile sign-off run; `scripts/cell_count.tcl` |
| Engine top cells | about 15,000 (limit 30,000) | 24,021 synthesized (sign-off's count); 33,302 logic cells in the final layout with the trees, buffers and repair | engine sign-off run above; `scripts/cell_count.tcl` on the final layout |
| Whole engine | about 223,000 instances | 199,318 logic cells (eight tiles and the top), 525,405 with taps, fillers and decaps, and 16 SRAMs | `scripts/cell_count.tcl` on both final databases |
| SLVT share | at most 25% | 0% at both levels (LVT and RVT only); the top's 33,301 logic cells are 34.7% LVT | `scripts/vt_mix.tcl` on both final databases |
| Static IR, tile | 0.5% at measured power | 0.25% (1.76 mV) | tile sign-off run |
| Static IR, engine top | 1.9% at measured power | VDD 1.66% and VSS 1.30%, both estimates, VDD_EV 0.37%, with every tile's own power, on the one 50 um bump lattice | engine sign-off run |
| Port skew of `eclk` | at most 50 ps | 41.0 ps at SS, 31.7 ps at TT and 26.5 ps at FF, no port register over | engine sign-off run |
| Record write to a later read | at most 4 cycles | 1 cycle (the next group) | design, held by the reference model |
| Boundary value to destination | at most 5 cycles | 5 cycles from the beat select | design, bench `boundary` |
| Changed flags to every tile's stop | at most 4 cycles | 4 cycles | design, bench against the model |
| Four-state run with isolation on | no unknown top flop or output | passes on the RTL, with the `erst_n` sweep (360 runs), and on the engine's final netlist with the tiles as unknown sources and the netlist's own `erst_n` sweep (135 runs) | `tests/four_state/run.sh` on the final layout |
| Scan shift through every chain | every chain shifts, `rail_req` high, no SRAM enable | passes on both final netlists: the tile's 2 chains, and the engine's 22 chains in 1,242 shift cycles (460 s) | `tests/scan_shift/run.sh` on both final netlists |
| UPF against the final layout | every domain element, isolation instance and supply resolves; each tile output isolated | passes: every name resolves, 344 clamps isolate 344 tile outputs, and no repair cell stands ahead of a clamp | `tests/upf/run.sh` (OpenROAD `read_upf`) on the engine's final database |
| Flat timing across tile pins, every mode, SS and FF | no violation | passes in func, evoff and shift: setup +177.7 ps at SS, hold +87.4 ps at SS and +22.7 ps at FF | `tests/flat_timing/run.sh` on the final layout with sign-off's parasitics |
| Tile against spine register arrival | mean within 30 ps for every copy | passes: every copy's mean within 7.2 ps of the spine's at SS (-7.2 to +5.6 ps) and 12.7 ps at FF (+0.4 to +12.7 ps) | `tests/clock_arrival/run.sh` on the final layout |
| Metal width and gaps at short edges over each whole layout | no marker of rules M4.W.3 to M7.W.3 and M1 to M3 S.2 to S.5 of the design rule manual | width: none at either level (the `eclk` pin is 32 nm wide); gaps: **a miss**, tile 6,112 markers (M1 5,118, M3 994), engine top 9,696 (M1), all at the M1 landing pads of the router's V1 vias and the M3 pads of the tile's power via stacks | `tests/layout_rules/run.sh` on both final layouts ([record](runs/layout_rules.rst)) |
| Coverage and mutants | 90% lines and branches, 26 of 30 and 14 of 20 | pass at both levels: engine 99.0% lines, 98.2% branches, 29 of 30 mutants caught (the survivor proved equivalent by `tests/mutant_equivalence`) and 20 of 20 control mutants; tile 29 of 30 and 19 of 20 | both sign-off runs above |

The figures marked as estimates rest on the kit's SRAM, `fakeram7_128x64`, which has a typical view only. Every path through it is timed from that view with its delays derated by 10% each way, and its power in the IR check (4.42 mW an SRAM) is that view's power plus the 1.6 mW that the limits add to each instance.

`NODES` is 160, the top of its accepted range, because 128 entries gave 17,674 tile cells against the plan's 26,000. No logic was added to reach the planned size.

## Release

Release 1.1 is the design of commit 643cfe2 with the swap stage of commit 49ea9de, on the build that the status above describes ([record](runs/pin_width_build.rst)). It is not signed off. It differs from release 1.0 (commit f1057d2, [record](runs/stimulus_fix_build.rst)) in the `eclk` pin's width, the engine's routing and ECO repair, and the two swapped cells; the tile's layout is the same. The other commits after 643cfe2 change the testbench, tests, scripts and records, and feed no layout stage.

| Level | Sign-off run (`--record`) | Release run (`--release`) |
|---|---|---|
| `sle_tile` | SIGNOFF PASS, 27 checks | SIGNOFF PASS, 28 checks, record compared |
| `sle_engine` | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks, record compared |

The own checks (`scripts/own_checks.sh`) ran on that build in the same clone, beside and after the engine's sign-off. `make views` and `tests/engine_abstract` were not run on it, so this build has no hand-off views and no comparison of them with flat timing yet. `runs/signoff.csv` holds the figures of both sign-off runs.

## Open items

- The closing ECO round moves an `eclk` port register that takes the edge more than 40 ps after the port registers' mean to the nearest leaf within 25 um whose sinks are within 40 ps of the mean (commit 7baf61e). On the rebuild of 41ac517 it moved `u_bridge.u_fabric_reset_eclk.sync_out` from a four-sink leaf 30 ps late, which had failed sign-off's port skew at 53.6 ps ([record](runs/rebuild.rst)). In the builds of f1057d2 and 643cfe2 no port register was that late, and it moved none. Its list of port registers repeats that of the timing rounds in `flow/engine/eco.tcl`, because moving it into the shared ECO script would have rerun every round.
- ECO rounds on a database that earlier ECO rounds routed stop the resizer with `RSZ-0074` (no global route tree for a net) on a few nets; the round routes such a net anew and goes on when it repeats. The closing rounds of the builds of 1bad434, f1057d2 and 643cfe2 met it on net `_03713_` in their slew repair, and sign-off found no slew or capacitance violation.
- Each ECO round now drops every signal wire and routes the whole die again from the global-route guides (commit 30f9fab), because a route of the patch alone stopped on `DRT-1231` (a pin without an access point) on untouched nets beside the patch, five times in the rebuild's first round and twice in the first round of the stimulus fix's build, and each stop cost 10 to 70 minutes. In the builds of 1bad434, f1057d2 and 643cfe2 every round then routed in one attempt. The reroute moves slack on paths that the round did not touch: in the build of 643cfe2 the closing round found `trace_in[48]` into the first trace stage at +9.2 ps of hold at FF before its repair and left it at -1.7 ps after the reroute (sign-off: -4.4 ps), which the swap stage then mended to +2.2 ps at sign-off by threshold swaps ([record](runs/pin_width_build.rst)). How the reroute moves slack against a route of the patch alone was not compared. `eco.sh` keeps its retry loop for the stop. Routing the touched nets alone, with the others held as special wires, took 15 minutes on an earlier closing round but left corner-to-corner spacing markers (M2.S.6, M3.S.6) against the held wires, so it is not landed ([record](runs/engine/eco_incremental_route.rst)).
- The engine's hold margin at FF is +2.2 ps, on `trace_in[48]` into the first trace stage, after the swap stage's two threshold swaps; the flow's own figure for that path is 2.7 ps better than sign-off's, because sign-off takes the trace input budget's reference from another register. The worst setup path at SS, in `func` and `evoff`, is `resp_ready` into the response FIFO's fill flags (+11.0 ps), where the ECO rounds' `repair_timing` found no buffering move in the build of f1057d2 (`RSZ-0075` on the input buffer). In that build the `stim_valid` paths into the stimulus skid buffer, the worst at SS in the build before the stimulus fix (+3.4 ps), had +21.4 ps on the final layout (OpenROAD session with the flow SDC and sign-off's SS parasitics); they were not read on the build of 643cfe2. The first ECO round's hold repair takes 50 ps of setup margin (commit 8c7b072); without it, the build of 1bad434 put three hold buffers on `stim_valid` and fell to -104.5 ps until the second round recovered ([record](runs/stimulus_fix_build.rst)).
- Engine views against flat timing (`tests/engine_abstract`): the check arcs hold the capture clock's own early or late arrival, and the clock-to-output tables each output's own early and late arrival. On the views that `make views` wrote from the final layout of the build of f1057d2 (neither `make views` nor this test was run on the build of 643cfe2), the worst setup and hold slack of every judged port group in `func`, `evoff` and `shift` at SS and FF is within 1.7 ps of flat timing (120 comparisons; `scan_in` setup in shift mode at SS differs most), and the 12 comparisons of groups bounded by `set_max_delay` alone (`rail_ack`, `rail_req`, the raw resets) are printed but not judged, because no Liberty arc carries such a bound ([record](runs/stimulus_fix_build.rst)). The tile views read setup into the tiles 1.4 to 1.7 ps better than flat ([record](runs/tile/views_against_flat.rst)). The tile's early views (`flow/tile/early_views.tcl`, used by CI only) still take single values at an ideal edge.
- The raw `frst_n` reaches the address-phase valid flag's capture enable; it is a crossing of scheme `other`, argued and exercised by bench `fabric_release`, but zero-delay simulation never shows metastability.
- The four-state runs on the final netlist are zero-delay, and the netlist's `erst_n` sweep takes 135 of the RTL sweep's 360 cases; it passed on the final netlists of the builds of f1057d2 ([record](runs/stimulus_fix_build.rst)) and 643cfe2 ([record](runs/pin_width_build.rst)). Its check of `scan_out` in reset covers the tile chains' outputs `scan_out[15:0]` only, as the interface table defines them.
- Engine mutant `sle_sequencer.sv:447 outstanding_dropped[0]` (line 438 before commit 1bad434) stuck at 1 is now proved equivalent at the response port (`tests/mutant_equivalence`, proof `response_credit`) under the slave's busy rule, but `signoff` still counts it as a survivor; two more proofs show that the tile snapshot holds still through a response (`export_snapshot`, `response_snapshot`). The proofs leave `resp_data` outside valid cycles uncompared, and they end at the tile export pins: a beat read after `erst_n` falls carries 0 from the closed clamps and can still be taken up to E3, so the mutant, which reads some beats later, could send 0 where the sequencer sends tile values. The interface specification now says that such beats can carry 0 and that a response cut short by an engine reset must be discarded, and no test reaches that case ([record](runs/verification.rst)).
- The bench workload meets the peak workload's two conditions exactly but is the quietest such graph; a busier graph raised tile power by 22% in a trial ([record](runs/power.rst)). The SRAMs are counted at 4.42 mW each by the kit's view plus the limits' macro power, against the plan's 1.6 mW, so the top's IR figures on `VDD` and `VSS` are pessimistic by that share.
- Abutting engines east to west joins their M8 supply straps, which shorts `VDD_EV` rails of engines on separate regulators; north-south abutment is not possible with the present pins (integration notes).
- The stimulus skid buffer's second entry is never filled in the engine. Proof `stimulus_skid_depth` of `tests/mutant_equivalence` shows that the sequencer pops a held head in every cycle of the stimulus phase, under the slave's rule that `STIM_BEATS` is not written while a step runs (without that rule the entry fills, as the proof's bad case shows). Its tail write (`sle_stim_skid.sv:102`) therefore stays an uncovered branch in the coverage figures, and the sweep `abort last beat` meets the ABORT with the last of two beats only ([record](runs/verification.rst)). The proof was added after release 1.0, whose own checks ran the other six proofs; the own checks of the build of 643cfe2 ran all seven.
- The bench task `start_across_reset` reaches a START that the engine takes after an engine reset only with the command queue held full, in a window of 0 to 2 `fclk` cycles before `erst_n` falls; a change in the queue's drain rate would move the window and fail the task's check that each case occurs. The slow-clock reset task tries two clock ratios and no phase sweep ([record](runs/verification.rst)).
- Gaps at short edges on M1 to M3 (own check `layout_rules`, in `signoff/pending`; its figures are in the targets table): the design rule manual asks 25 nm from an edge of 36 nm or less to a longer one (S.2) and 27 or 31 nm between two such edges (S.3 to S.5). The M1 markers lie where the M1 landing pad of a V1 via juts past a cell pin or shortens one of its edges, 18 to 25 nm from a neighbouring shape; the M3 markers where the 34 nm end of the M3 pad of the tile's power via stacks (M2 to M5) stands 21 nm from a signal wire. M2 has none. The router keeps the kit's technology LEF, whose end-of-line rules (18 nm from an end narrower than 25 nm) are looser than the manual's, and the stock `gcd` design of the flow, built here, has 113 M1 and 8 M3 markers of the same two kinds. Mending them needs a run-time copy of the technology LEF with the manual's end-of-line rules and power via stacks whose M3 pads keep 25 nm, then a new route of both levels; neither was tried ([record](runs/layout_rules.rst)).
- Sign-off's `drc` check runs the flow's deck on 188 of the engine's 936 windows and 36 of the tile's 64, its deck tests rule W.3 of M4 to M7 only on shapes shorter than the layer's maximum width and reads no pin shapes, and its M1 to M3 short-edge rules drop nearly every marker. Each level's `drc` check has a pending row whose reason starts with `tool:`; `tests/layout_rules` measures those rules over both whole layouts, and the rest of the deck's rules are checked only in sign-off's windows. CI builds no routed layout, so it runs the check's planted-fault case (`tests/layout_rules/run.sh --case`), and the check itself runs with the own checks after `make signoff`.
- Hold inside the tile is +4.9 ps. PASS_WORDS starts at 10, not 8 (review R-1).

RTL freeze: the RTL under `rtl/` was frozen as of commit 86d1aad. Three changes were made since, each named in its commit: the reset change of commit ebac4c8, for the sign-off line of the `frst_n` path and review findings DR-25 and DR-28 to DR-30, the marker fix of commit 1bdecfc, for the bench failure `resp_valid high with no response owed` after an ABORT in the marker cycle, and the stimulus fix of commit 1bad434, for the bench failure `abort last beat, offset 11, beat 1 transferred, read back` (a beat transferred in the ABORT's cycle was lost).

## Using it

You need the machine image's tools: the `signoff` command (the project's sign-off; the design is signed off when one `make signoff` gives SIGNOFF PASS at every level and the own checks pass), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and OpenSTA, and the ASAP7 kit in `$FLOW_HOME/platforms/asap7`. Make `build/` a link to a folder with room for the databases (about 20 GB).

| Command | What it does |
|---|---|
| `make ci` | the test command, run by `.ci/run` on every landing: lock, design, testbench, coverage and mutants under `signoff`; the tile flow through placement; early sign-off of the placed tile, and of the engine's netlist on that tile's early views; floorplan and scan targets |
| `make bench` | the testbench on the RTL under the sign-off rules |
| `make tile` | the tile from RTL to GDS and its views |
| `make engine` | the engine top from RTL to GDS |
| `make signoff` | every level from a clean build, then `signoff run --record` on each (figures to `runs/signoff.csv`) and the project's own checks |
| `make own-checks` | four-state runs, mutant proofs, scan shift, flat timing, clock arrival, threshold mix, floorplan targets, UPF, metal width and short-edge gaps over both final layouts |
| `make engine-module-sizes` | the engine top counted by module, in a synthesis that keeps its modules whole, against the flow's flat netlist (the size table of the engine plan) |

Each flow stage reruns only when the content of its inputs, its settings or its command line changed. The runs repeat exactly at a fixed thread count, so keep `THREADS` at 8 (the tile, synthesis and CI) and `ENGINE_THREADS` at 12 (the engine's layout stages).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | testbench, reference model, SRAM model |
| `doc/` | plan, interface specification, design review, integration notes |
| `flow/` | synthesis settings, constraints by mode, UPF and the Tcl stages of each level |
| `signoff/` | sign-off configurations, the specification's locked limits, open items |
| `designs/` | design descriptions of both levels |
| `tests/`, `scripts/` | the project's own checks, and scripts that write tables for the documents |
| `runs/` | run tables and run records |
