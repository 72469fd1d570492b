# kniphofia-sle

kniphofia-sle is the switch-level relaxation engine of a transistor-circuit emulator. It holds a compiled graph of up to 4,096 switch records in 16 SRAMs and resolves 32 of them in every cycle of its 1.0 GHz clock, in eight evaluator tiles (`sle_tile`) around a spine with the graph store, crossbar, sequencer and AHB-Lite slave (`sle_engine`). It is built in ASAP7 as two hardened levels, and the tiles run on their own switched rail, `VDD_EV`.

![The routed engine: eight tiles (blue) either side of the 90 um spine with the 16 SRAMs (orange), the power grid and the top's cells](runs/engine/sle_engine.png)

The routed tile is in [runs/tile/sle_tile.png](runs/tile/sle_tile.png). The engine's picture and its static IR maps (drawn by `scripts/ir_map.py` from sign-off's voltage tables) are of the engine's final layout of the clean-checkout build below: [runs/engine/sle_engine_ir_VDD.png](runs/engine/sle_engine_ir_VDD.png), [runs/engine/sle_engine_ir_VDD_EV.png](runs/engine/sle_engine_ir_VDD_EV.png) and [runs/engine/sle_engine_ir_VSS.png](runs/engine/sle_engine_ir_VSS.png).

**Status: not signed off at the current RTL.** Commit 1bad434 changed the engine's RTL: a stimulus beat that the port transferred in the cycle in which an ABORT reached the sequencer was lost, and the bench sweep `abort last beat` now covers that cycle ([record](runs/verification.rst)). The engine was built again from synthesis with `make -j2 signoff` in a fresh clone with an empty `build/` link, and its sign-off gives **SIGNOFF FAIL** with 27 checks passed: `crossings` fails because this synthesis kept the command queue's Gray bit 3 under the other of its two names, and `slack` on one shift-mode hold path of `scan_en` (-2.6 ps at FF), which the flow had never timed. Setup is +8.1 ps at SS, and DRC, LVS, IR, clocks and gate-level simulation pass. Commits eae0fe5 (the crossing entry takes either name) and 08bb593 (the flow times `scan_en` for hold) fix both, and `--only crossings` passes on that layout. On the way, commit 30f9fab made every ECO round route the whole die again from its guides, after the patch route stopped twice on a pin without an access point (`DRT-1231`), and commit 8c7b072 gives the ECO hold repair 50 ps of setup margin, after its first round put three hold buffers on the `stim_valid` input (-104.5 ps, recovered by the second round). A build with those four commits has not run ([record](runs/stimulus_fix_build.rst)). The tile's RTL and flow did not change. Its rebuild in that clone gave the same layout and figures as before and **SIGNOFF PASS** (27 checks with the lock compared, `--record`), and its release run passed (28 checks).

The last signed-off engine is the clean-checkout rebuild of commit 41ac517, whose RTL is the one before 1bad434: **SIGNOFF PASS**, 29 checks, setup +21.0 ps at SS and hold +8.2 ps at FF ([record](runs/rebuild.rst)). Its databases are not kept. The engine rows of the table below come from that rebuild, or from the previous build where the row says so, and stand for the current RTL only until a build of it signs off. On this machine the engine's route stage takes about 2.7 hours and each of its three ECO rounds 1.3 to 1.6 hours.

## Targets

| Target | Specification | Measured | Source |
|---|---|---|---|
| Evaluations per cycle | at least 32 | 32.0 | bench `+test=workload` under `signoff` |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks with the lock compared, outline goal 6,258.4 um2 ; the release run (`--release`) gives SIGNOFF PASS, 28 checks | `signoff run signoff/sle_tile.toml -j 3 --record` in `make -j2 signoff`, clean checkout of 1bad434 |
| Engine sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, outline goal 87,500 um2 (350 x 250 um), on the RTL before 1bad434; the new build is still to run | `signoff run signoff/sle_engine.toml -j 12 --record` on the rebuild of 41ac517, [record](runs/rebuild.rst) |
| Tile setup at SS and hold at FF | no violation | +22.1 ps and +4.9 ps, both modes; tile IR 0.25%, power 3.83 mW | tile sign-off run above |
| Engine setup and hold, every mode | no violation | setup +21.0 ps at SS, hold +8.2 ps at FF, in func, evoff and shift at SS, TT and FF, estimates on every path through an SRAM | engine sign-off run above |
| Tile cells | about 26,000 (limit 52,000) | 22,497 synthesized, 20,752 in the final layout | tile sign-off run; `scripts/cell_count.tcl` |
| Engine top cells | about 15,000 (limit 30,000) | 23,964 synthesized (sign-off's count); 32,226 logic cells in the final layout with the trees, buffers and repair | engine sign-off run above; `scripts/cell_count.tcl` on the rebuild's layout before the port-register move |
| Whole engine | about 223,000 instances | 198,242 logic cells (eight tiles and the top), 524,648 with taps, fillers and decaps, and 16 SRAMs | `scripts/cell_count.tcl` on the rebuild's final databases, before the port-register move |
| SLVT share | at most 25% | 0% at both levels (LVT and RVT only) | `scripts/vt_mix.tcl` on the rebuild's final databases |
| Static IR, tile | 0.5% at measured power | 0.25% (1.76 mV) | tile sign-off run |
| Static IR, engine top | 1.9% at measured power | VDD 1.67% and VSS 1.31%, both estimates, VDD_EV 0.37%, with every tile's own power, on the one 50 um bump lattice | the rebuild's first engine sign-off run, before the port-register move |
| Port skew of `eclk` | at most 50 ps | every port register within 50 ps (53.6 ps at SS before the port-register move of commit 7baf61e) | engine sign-off run above |
| Record write to a later read | at most 4 cycles | 1 cycle (the next group) | design, held by the reference model |
| Boundary value to destination | at most 5 cycles | 5 cycles from the beat select | design, bench `boundary` |
| Changed flags to every tile's stop | at most 4 cycles | 4 cycles | design, bench against the model |
| Four-state run with isolation on | no unknown top flop or output | passes on the RTL, with the `erst_n` sweep (360 runs), and on the engine's final netlist with the tiles as unknown sources and the netlist's own `erst_n` sweep (135 runs) | `tests/four_state/run.sh` on the rebuild's layout before the port-register move |
| Scan shift through every chain | every chain shifts, `rail_req` high, no SRAM enable | passes on both final netlists: the tile's 2 chains, and the engine's 22 chains (573 s) | `tests/scan_shift/run.sh` on the rebuild's final netlists, before the port-register move |
| UPF against the final layout | every domain element, isolation instance and supply resolves; each tile output isolated | passes: every name resolves, 344 clamps isolate 344 tile outputs, and no repair cell stands ahead of a clamp | `tests/upf/run.sh` (OpenROAD `read_upf`) on the rebuild's final database, before the port-register move |
| Flat timing across tile pins, every mode, SS and FF | no violation | passes in func, evoff and shift: setup +216.6 ps at SS, hold +85.7 ps at SS and +20.3 ps at FF; not run on the rebuild | `tests/flat_timing/run.sh` on the previous build's final layout (bc127e5) with sign-off's parasitics |
| Tile against spine register arrival | mean within 30 ps for every copy | passes: every copy's mean within 6.1 ps of the spine's at SS (-6.1 to +0.6 ps) | `tests/clock_arrival/run.sh` on the rebuild's final layout |
| Coverage and mutants | 90% lines and branches, 26 of 30 and 14 of 20 | pass at both levels: engine 99.0% lines, 97.9% branches, 29 of 30 mutants caught (the survivor proved equivalent by `tests/mutant_equivalence`) and 20 of 20 control mutants on the RTL of 1bad434; tile 29 of 30 and 19 of 20 | engine: `signoff run --only coverage,mutants` on 1bad434, [record](runs/verification.rst); tile: sign-off run above |

The figures marked as estimates rest on the kit's SRAM, `fakeram7_128x64`, which has a typical view only. Every path through it is timed from that view with its delays derated by 10% each way, and its power in the IR check (4.42 mW an SRAM) is that view's power plus the 1.6 mW that the limits add to each instance.

`NODES` is 160, the top of its accepted range, because 128 entries gave 17,674 tile cells against the plan's 26,000. No logic was added to reach the planned size.

## Release

Release 1.0 is not made. It will be the build of commit 1bad434 or later once both levels give SIGNOFF PASS from one `make signoff`, both release runs pass and every own check passes. The previous build passed both release runs (the tile on the clean checkout of bc127e5, SIGNOFF PASS, 28 checks; the engine with `--release -j 12` on the closing round of the flow of 478d2d5, SIGNOFF PASS, 30 checks), but its RTL predates the fixes of commits 1bdecfc and 1bad434, its engine layout was not made by one `make signoff`, and its UPF check failed.

## Open items

- The engine of the current RTL is not signed off (above). Until a build with commits 8c7b072, eae0fe5 and 08bb593 signs off, the engine's figures in the targets table are those of the RTL before 1bad434.
- The closing ECO round moves an `eclk` port register that takes the edge more than 40 ps after the port registers' mean to the nearest leaf within 25 um whose sinks are within 40 ps of the mean (commit 7baf61e). On the rebuild of 41ac517 it moved `u_bridge.u_fabric_reset_eclk.sync_out` from a four-sink leaf 30 ps late, which had failed sign-off's port skew at 53.6 ps ([record](runs/rebuild.rst)). Its list of port registers repeats that of the timing rounds in `flow/engine/eco.tcl`, because moving it into the shared ECO script would have rerun every round.
- ECO rounds on a database that earlier ECO rounds routed stop the resizer with `RSZ-0074` (no global route tree for a net) on a few nets; the round routes such a net anew and goes on when it repeats. The previous closing round met it on net `_07557_` in its last slew repair; sign-off found no slew or capacitance violation.
- Each ECO round now drops every signal wire and routes the whole die again from the global-route guides (commit 30f9fab), because a route of the patch alone stopped on `DRT-1231` (a pin without an access point) on untouched nets beside the patch, five times in the rebuild's first round and twice in the first round of the stimulus fix's build, and each stop cost 10 to 70 minutes. In the build of 1bad434 all three rounds then routed in one attempt each, in 51 to 57 minutes of detailed route; how the reroute moves slack against a route of the patch alone was not compared. `eco.sh` keeps its retry loop for the stop. Routing the touched nets alone, with the others held as special wires, took 15 minutes on an earlier closing round but left corner-to-corner spacing markers (M2.S.6, M3.S.6) against the held wires, so it is not landed ([record](runs/engine/eco_incremental_route.rst)).
- In the previous build the worst engine setup path at SS (+3.4 ps) ran from `stim_valid` through the skid buffer's count, behind the 450 ps stimulus budget, and `repair_timing` finds no move there (`RSZ-0075`). The fix of commit 1bad434 brings its close signal into the ready decision where the flush was, so that path is not longer. In the build of 1bad434 it had +33.4 ps after the route stage, on sign-off's extraction, before the first ECO round's hold buffers took it to -104.5 ps (above).
- Engine views against flat timing (`tests/engine_abstract`): the check arcs now hold the capture clock's own early or late arrival (they took one mean lag per clock, which read `scan_in` setup 5.5 ps better than flat at SS), and the clock-to-output tables each output's own early and late arrival; the comparison passes on the previous build's final layout, every group within 1.8 ps ([record](runs/engine/views_against_flat.rst)); it has not yet run on the rebuild's views. The tile views read setup into the tiles 1.4 to 1.7 ps better than flat ([record](runs/tile/views_against_flat.rst)). The tile's early views (`flow/tile/early_views.tcl`, used by CI only) still take single values at an ideal edge.
- The raw `frst_n` reaches the address-phase valid flag's capture enable; it is a crossing of scheme `other`, argued and exercised by bench `fabric_release`, but zero-delay simulation never shows metastability.
- The four-state runs on the final netlist are zero-delay, and the netlist's `erst_n` sweep takes 135 of the RTL sweep's 360 cases; it passed on the previous build's netlist and on the rebuild's ([record](runs/verification.rst)). Its check of `scan_out` in reset covers the tile chains' outputs `scan_out[15:0]` only, as the interface table defines them.
- Engine mutant `sle_sequencer.sv:447 outstanding_dropped[0]` (line 438 before commit 1bad434) stuck at 1 is now proved equivalent at the response port (`tests/mutant_equivalence`, proof `response_credit`) under the slave's busy rule, but `signoff` still counts it as a survivor; two more proofs show that the tile snapshot holds still through a response (`export_snapshot`, `response_snapshot`). The proofs leave `resp_data` outside valid cycles uncompared, and they end at the tile export pins: a beat read after `erst_n` falls carries 0 from the closed clamps and can still be taken up to E3, so the mutant, which reads some beats later, could send 0 where the sequencer sends tile values. The interface specification now says that such beats can carry 0 and that a response cut short by an engine reset must be discarded, and no test reaches that case ([record](runs/verification.rst)).
- The bench workload meets the peak workload's two conditions exactly but is the quietest such graph; a busier graph raised tile power by 22% in a trial ([record](runs/power.rst)). The SRAMs are counted at 4.42 mW each by the kit's view plus the limits' macro power, against the plan's 1.6 mW, so the top's IR figures on `VDD` and `VSS` are pessimistic by that share.
- Abutting engines east to west joins their M8 supply straps, which shorts `VDD_EV` rails of engines on separate regulators; north-south abutment is not possible with the present pins (integration notes).
- No bench run fills the stimulus skid buffer's second entry, because the sequencer pops every cycle of the stimulus phase, and the sweep `abort last beat` meets the ABORT with the last of two beats only ([record](runs/verification.rst)).
- The bench task `start_across_reset` reaches a START that the engine takes after an engine reset only with the command queue held full, in a window of 0 to 2 `fclk` cycles before `erst_n` falls; a change in the queue's drain rate would move the window and fail the task's check that each case occurs. The slow-clock reset task tries two clock ratios and no phase sweep ([record](runs/verification.rst)).
- Hold inside the tile is +4.9 ps. PASS_WORDS starts at 10, not 8 (review R-1).

RTL freeze: the RTL under `rtl/` was frozen as of commit 86d1aad. Three changes were made since, each named in its commit: the reset change of commit ebac4c8, for the sign-off line of the `frst_n` path and review findings DR-25 and DR-28 to DR-30, the marker fix of commit 1bdecfc, for the bench failure `resp_valid high with no response owed` after an ABORT in the marker cycle, and the stimulus fix of commit 1bad434, for the bench failure `abort last beat, offset 11, beat 1 transferred, read back` (a beat transferred in the ABORT's cycle was lost).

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
