# kniphofia-sle

kniphofia-sle is the switch-level relaxation engine of a transistor-circuit emulator. It holds a compiled graph of up to 4,096 switch records in 16 SRAMs and resolves 32 of them in every cycle of its 1.0 GHz clock, in eight evaluator tiles (`sle_tile`) around a spine with the graph store, crossbar, sequencer and AHB-Lite slave (`sle_engine`). It is built in ASAP7 as two hardened levels, and the tiles run on their own switched rail, `VDD_EV`.

![The routed engine: eight tiles (blue) either side of the 90 um spine with the 16 SRAMs (orange), the power grid and the top's cells](runs/engine/sle_engine.png)

The routed tile is in [runs/tile/sle_tile.png](runs/tile/sle_tile.png). The engine's picture and its static IR maps (drawn by `scripts/ir_map.py` from sign-off's voltage tables) are of the engine's final layout of the clean-checkout build below: [runs/engine/sle_engine_ir_VDD.png](runs/engine/sle_engine_ir_VDD.png), [runs/engine/sle_engine_ir_VDD_EV.png](runs/engine/sle_engine_ir_VDD_EV.png) and [runs/engine/sle_engine_ir_VSS.png](runs/engine/sle_engine_ir_VSS.png).

**Status: the clean-checkout rebuild of the current RTL and flow gives SIGNOFF PASS at both levels (engine: 29 items, setup +21.0 ps at SS, hold +8.2 ps at FF, with the port-skew fix of commit 7baf61e); flat timing, clock arrival, the views and the release runs have not yet run on it.** A formal proof written for the last surviving engine mutant found a fault in the sequencer: an ABORT taken in the settle phase's marker cycle left the marker's pass end running, so that a stop decision acted with no step running, set `CONVERGED` beside `ABORTED` and could send a whole response. Commit 1bdecfc fixes it, and the bench test `abort` now sweeps an ABORT over that cycle ([record](runs/verification.rst)). Commits b91ca39 to 79f5ed7 changed the flow at the causes of the previous build's open items: no repair on the nets between the tile outputs and their isolation clamps (UPF miss), the tile's check arcs as tables over the data edge with an edge limit at each tile input (the `scan_in` view was 79 ps optimistic, and five cells behind tile pins took edges over the kit's 320 ps limit), a clock driver copied at most once in the ECO rounds, and one ECO script for every round.

The rebuild runs as one `make -j2 signoff` in a fresh clone with an empty `build/` link. Its tile stages ran from commit 8b0c494 and their inputs are unchanged at c1053dd, so `make` reused them; the tile's views and its sign-off ran at b91ca39 and again at c1053dd, and the tile gave **SIGNOFF PASS** with 28 checks (outline goal included); with `--record` in the rebuild's `make signoff`, at 9e2d082 and again at 2cc923f, it gave SIGNOFF PASS with 27 checks, the record written and not compared. The engine's synthesis ran at c1053dd and its stages from the floorplan on run in the checkout of 79f5ed7, after the route stage of c1053dd stopped on a net that the UPF fix keeps from repair ([record](runs/rebuild.rst)). Its route stage, run again at 9e2d082 after the first one ended with its session, gave no DRC violation with setup -5.5 ps at SS and hold -3.9 ps at FF before the ECO rounds. The first ECO round stopped five times on a pin without an access point (`DRT-1231`) next to its patch, and its last attempt ended with its session. Commit 2cc923f keeps the freed pins for a rerun of the same patch, so the round ran again at 2cc923f and routed on its first attempt. The second round left setup +20.2 ps at SS and hold +8.2 ps at FF with no DRC violation, and it is the first round in which the copy-once rule for clock drivers acted. The closing round and the final stage followed, with setup +19.9 ps at SS, hold +8.2 ps at FF and no DRC violation on the flow's own timing. The engine's sign-off on that layout (`make signoff` at 4689dc1, stages of 2cc923f) fails on `clocks`: the port skew of `eclk` is 53.6 ps at SS against 50 ps, from one register, `u_bridge.u_fabric_reset_eclk.sync_out`, the last flop of scan chain 17 ahead of `scan_out[17]`. It sits on a leaf net of four sinks whose edge comes about 30 ps after that of the neighbouring leaves; every ECO round lists it as more than 40 ps late but none moves it. The run gave **SIGNOFF FAIL** with 28 items passed, setup +19.9 ps at SS, hold +8.2 ps at FF, DRC, LVS and IR (VDD 1.67%, VDD_EV 0.37%, VSS 1.31%) among them. The UPF check, scan shift, four-state runs (with the new netlist sweep), equivalence proofs, floorplan and threshold checks pass on the rebuild's final layout; flat timing and clock arrival have not run on it. Commit 7baf61e makes the closing ECO round move such a register to a nearby leaf that takes the edge earlier; a run of the round's repair alone on the second round's layout moved it to `clknet_leaf_41_eclk_regs`, and the closing round run again with it (4,550 s, setup +21.0 ps, hold +8.2 ps, no DRC violation), the final stage and the engine's sign-off with `--record` then gave **SIGNOFF PASS** with 29 items; its figures are in `runs/signoff.csv`. On this machine the engine's route stage takes about 2.7 hours and each ECO round about 1.4 to 1.6 hours, so the rebuild goes on from its stage stamps in the next session.

The engine figures below are from the previous build (clean checkout of bc127e5, closing round from the flow of 478d2d5), whose engine gave SIGNOFF PASS with 29 checks and passed its release run. That build has the RTL before 1bdecfc and the two hold buffers ahead of tile clamps, so it stands for the current design only as a reference until the rebuild's sign-off replaces it.

## Targets

| Target | Specification | Measured | Source |
|---|---|---|---|
| Evaluations per cycle | at least 32 | 32.0 | bench `+test=workload` under `signoff` |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, outline goal 6,258.4 um2 (the release run of the previous build passed too; the rebuild's is still to run) | `signoff run signoff/sle_tile.toml -j 3` in the rebuild's `make -j2 signoff`, clean checkout of c1053dd |
| Engine sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, outline goal 87,500 um2 (350 x 250 um); the release run (`--release`) gives SIGNOFF PASS, 30 checks | `signoff run signoff/sle_engine.toml --record` on the closing ECO round of the clean build, flow of 478d2d5, [record](runs/clean_build.rst) |
| Tile setup at SS and hold at FF | no violation | +22.1 ps and +4.9 ps, both modes; tile IR 0.25%, power 3.83 mW | tile sign-off run of the rebuild |
| Engine setup and hold, every mode | no violation | setup +3.4 ps at SS (`stim_valid` to the skid buffer's count), hold +9.9 ps at FF, in func, evoff and shift at SS, TT and FF, estimates on every path through an SRAM; the raw `frst_n` path of the previous outline is gone (DR-25) | engine sign-off run above |
| Tile cells | about 26,000 (limit 52,000) | 22,497 synthesized, 20,752 in the final layout | tile sign-off run; `scripts/cell_count.tcl` |
| Engine top cells | about 15,000 (limit 30,000) | 23,959 synthesized (sign-off's count); 31,833 logic cells in the final layout with the trees, buffers and repair | engine sign-off run; `scripts/cell_count.tcl` |
| Whole engine | about 223,000 instances | 197,849 logic cells (eight tiles and the top), 523,762 with taps, fillers and decaps, and 16 SRAMs | `scripts/cell_count.tcl` on both final databases |
| SLVT share | at most 25% | 0% at both levels (LVT and RVT only) | `scripts/vt_mix.tcl`, on both final databases |
| Static IR, tile | 0.5% at measured power | 0.25% (1.76 mV) | tile sign-off run |
| Static IR, engine top | 1.9% at measured power | VDD 1.66% (11.6 mV) and VSS 1.31% (9.16 mV), both estimates, VDD_EV 0.37% (2.59 mV), with every tile's own power, on the one 50 um bump lattice | engine sign-off run above |
| Port skew of `eclk` | at most 50 ps | 37.5 ps at SS, 35.8 ps at FF (59.1 ps before the register tree's driver copies) | engine sign-off run above |
| Record write to a later read | at most 4 cycles | 1 cycle (the next group) | design, held by the reference model |
| Boundary value to destination | at most 5 cycles | 5 cycles from the beat select | design, bench `boundary` |
| Changed flags to every tile's stop | at most 4 cycles | 4 cycles | design, bench against the model |
| Four-state run with isolation on | no unknown top flop or output | passes on the RTL, with the `erst_n` sweep (360 runs), and on the engine's final netlist with the tiles as unknown sources (5,268 sequential outputs) | `tests/four_state/run.sh` of commit cb8b5fd |
| Scan shift through every chain | every chain shifts, `rail_req` high, no SRAM enable | passes on both final netlists of the rebuild: the tile's 2 chains, and the engine's 22 chains (573 s) | `tests/scan_shift/run.sh` on the final netlists |
| UPF against the final layout | every domain element, isolation instance and supply resolves; each tile output isolated | PASS on the rebuild's final layout: every name resolves, 344 clamps isolate 344 tile outputs, and no repair cell stands ahead of a clamp (the previous build failed: two tile outputs drove a hold buffer ahead of their clamp) | `tests/upf/run.sh` (OpenROAD `read_upf`) on the rebuild's final database |
| Flat timing across tile pins, every mode, SS and FF | no violation | passes in func, evoff and shift: setup +216.6 ps at SS, hold +85.7 ps at SS and +20.3 ps at FF | `tests/flat_timing/run.sh` on the final layout with sign-off's parasitics |
| Tile against spine register arrival | mean within 30 ps for every copy | passes: every copy's mean within 5.0 ps of the spine's at SS (-5.0 to 0.0 ps) and 6.1 ps at FF (-2.7 to +6.1 ps) | `tests/clock_arrival/run.sh` on the final layout |
| Coverage and mutants | 90% lines and branches, 26 of 30 and 14 of 20 | pass at both levels: engine 99.0% lines, 97.9% branches, 29 of 30 mutants caught (the survivor proved equivalent by `tests/mutant_equivalence`) and 20 of 20 control mutants on the RTL of 1bdecfc; tile 28 of 30 and 19 of 20 | engine: CI of commit 64d264d; tile: [record](runs/verification.rst) |

The figures marked as estimates rest on the kit's SRAM, `fakeram7_128x64`, which has a typical view only. Every path through it is timed from that view with its delays derated by 10% each way, and its power in the IR check (4.42 mW an SRAM) is that view's power plus the 1.6 mW that the limits add to each instance.

`NODES` is 160, the top of its accepted range, because 128 entries gave 17,674 tile cells against the plan's 26,000. No logic was added to reach the planned size.

## Release

Release 1.0 is not made. The previous build passed both release runs (the tile with `signoff run signoff/sle_tile.toml --release` on the clean checkout of bc127e5, SIGNOFF PASS, 28 checks; the engine with `--release -j 12` on the closing round of the flow of 478d2d5, SIGNOFF PASS, 30 checks), but its engine layout was not made by one `make signoff`, its UPF check failed, and its RTL predates the fix of commit 1bdecfc. Release 1.0 will be the rebuild of commit 79f5ed7 or later once both levels give SIGNOFF PASS, both release runs pass and every own check passes. The hand-off views (`make views`) in the previous build come from its signed-off layouts.

## Open items

- The engine rebuild of commit 79f5ed7 is not finished (above). Until its sign-off, the engine's figures in the targets table are those of the previous build and RTL.
- The engine's sign-off on the rebuild fails on the port skew of `eclk` (53.6 ps at SS against 50 ps), from `u_bridge.u_fabric_reset_eclk.sync_out` alone, whose leaf net `clknet_leaf_50_eclk_regs` (four sinks) takes the edge about 30 ps after the neighbouring leaves. Commit 7baf61e moves such a register in the closing ECO round, before its hold repair, to the nearest leaf within 25 um whose sinks take the edge within 40 ps of the port registers' mean; here that is `clknet_leaf_41_eclk_regs`, about 30 ps earlier, which would leave it some 25 ps after the mean. With it the rebuild's engine sign-off passes, every port register within 50 ps ([record](runs/rebuild.rst)). The closing round's list of port registers repeats that of the timing rounds in `flow/engine/eco.tcl`, because moving it into the shared ECO script would have rerun every round.
- ECO rounds on a database that earlier ECO rounds routed stop the resizer with `RSZ-0074` (no global route tree for a net) on a few nets; the round routes such a net anew and goes on when it repeats. The previous closing round met it on net `_07557_` in its last slew repair; sign-off found no slew or capacitance violation.
- An ECO round's detailed route can stop on `DRT-1231` (a pin without an access point) on an untouched net beside the patch, after up to an hour; `eco.sh` frees that net and routes again, at most ten times, and keeps the freed pins for a rerun of the same patch (commit 2cc923f). The rebuild's first round stopped five times on four pins and then routed on the first attempt of its rerun. A run of `pin_access` alone on the placed database gave those pins access points, so no check ahead of routing finds them yet ([record](runs/rebuild.rst)).
- Each ECO round routes over the whole die (1.3 to 2.7 hours). Routing the touched nets alone, with the others held as special wires, took 15 minutes on the previous closing round and passed LVS, but sign-off's DRC found nine corner-to-corner spacing markers between new and held wires (M2.S.6, M3.S.6), because the router does not check that rule against special wires. A check with every net regular after each round, and a reroute of the nets in its markers, passed sign-off's DRC and LVS after six rounds, but took about 60 minutes against 75 for the whole die, so it is not landed ([record](runs/engine/eco_incremental_route.rst)).
- Engine setup at SS was +3.4 ps on one input path in the previous build, `stim_valid` through five half adders of the skid buffer's count, behind the 450 ps stimulus budget. `repair_timing` finds no move there (`RSZ-0075`); the closing round upsizes the path's cells.
- Engine views against flat timing (`tests/engine_abstract`): the check arcs now hold the capture clock's own early or late arrival (they took one mean lag per clock, which read `scan_in` setup 5.5 ps better than flat at SS), and the clock-to-output tables each output's own early and late arrival; the comparison passes on the previous build's final layout, every group within 1.8 ps ([record](runs/engine/views_against_flat.rst)); it has not yet run on the rebuild's views. The tile views read setup into the tiles 1.4 to 1.7 ps better than flat ([record](runs/tile/views_against_flat.rst)). The tile's early views (`flow/tile/early_views.tcl`, used by CI only) still take single values at an ideal edge.
- The raw `frst_n` reaches the address-phase valid flag's capture enable; it is a crossing of scheme `other`, argued and exercised by bench `fabric_release`, but zero-delay simulation never shows metastability.
- The four-state runs on the final netlist are zero-delay, and the netlist's `erst_n` sweep takes 135 of the RTL sweep's 360 cases; it passed on the previous build's netlist and on the rebuild's ([record](runs/verification.rst)). Its check of `scan_out` in reset covers the tile chains' outputs `scan_out[15:0]` only, as the interface table defines them.
- Engine mutant `sle_sequencer.sv:438 outstanding_dropped[0]` (line 436 before commit 1bdecfc) stuck at 1 is now proved equivalent at the response port (`tests/mutant_equivalence`, proof `response_credit`) under the slave's busy rule, but `signoff` still counts it as a survivor; two more proofs show that the tile snapshot holds still through a response (`export_snapshot`, `response_snapshot`). The proofs leave `resp_data` outside valid cycles uncompared, and they end at the tile export pins: a beat read after `erst_n` falls carries 0 from the closed clamps and can still be taken up to E3, so the mutant, which reads some beats later, could send 0 where the sequencer sends tile values. The interface specification now says that such beats can carry 0 and that a response cut short by an engine reset must be discarded, and no test reaches that case ([record](runs/verification.rst)).
- The bench workload meets the peak workload's two conditions exactly but is the quietest such graph; a busier graph raised tile power by 22% in a trial ([record](runs/power.rst)). The SRAMs are counted at 4.42 mW each by the kit's view plus the limits' macro power, against the plan's 1.6 mW, so the top's IR figures on `VDD` and `VSS` are pessimistic by that share.
- Abutting engines east to west joins their M8 supply straps, which shorts `VDD_EV` rails of engines on separate regulators; north-south abutment is not possible with the present pins (integration notes).
- Hold inside the tile is +4.9 ps. PASS_WORDS starts at 10, not 8 (review R-1).

RTL freeze: the RTL under `rtl/` was frozen as of commit 86d1aad. Two changes were made since, each named in its commit: the reset change of commit ebac4c8, for the sign-off line of the `frst_n` path and review findings DR-25 and DR-28 to DR-30, and the marker fix of commit 1bdecfc, for the bench failure `resp_valid high with no response owed` after an ABORT in the marker cycle.

## Using it

You need the machine image's tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS counts as signed off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and OpenSTA, and the ASAP7 kit in `$FLOW_HOME/platforms/asap7`. Make `build/` a link to a folder with room for the databases (about 20 GB).

| Command | What it does |
|---|---|
| `make ci` | the test command, run by `.ci/run` on every landing: lock, design, testbench, coverage and mutants under `signoff`; the tile flow through placement; early sign-off of the placed tile, and of the engine's netlist on that tile's early views; floorplan and scan targets |
| `make bench` | the testbench on the RTL under the sign-off rules |
| `make tile` | the tile from RTL to GDS and its views |
| `make engine` | the engine top from RTL to GDS |
| `make signoff` | every level from a clean build, then `signoff run --record` on each (figures to `runs/signoff.csv`) and the project's own checks |
| `make own-checks` | four-state runs, scan shift, flat timing, threshold mix, floorplan targets |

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
| `tests/`, `scripts/` | the project's own checks |
| `runs/` | run tables and run records |
