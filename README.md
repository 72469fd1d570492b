# kniphofia-sle

kniphofia-sle is the switch-level relaxation engine of a transistor-circuit emulator. It holds a compiled graph of up to 4,096 switch records in 16 SRAMs and resolves 32 of them in every cycle of its 1.0 GHz clock, in eight evaluator tiles (`sle_tile`) around a spine with the graph store, crossbar, sequencer and AHB-Lite slave (`sle_engine`). It is built in ASAP7 as two hardened levels, and the tiles run on their own switched rail, `VDD_EV`.

![The routed engine: eight tiles (blue) either side of the 90 um spine with the 16 SRAMs (orange), the power grid and the top's cells](runs/engine/sle_engine.png)

The routed tile is in [runs/tile/sle_tile.png](runs/tile/sle_tile.png). The engine's picture and its static IR maps (drawn by `scripts/ir_map.py` from sign-off's voltage tables) are of the engine's final layout of the clean-checkout build below: [runs/engine/sle_engine_ir_VDD.png](runs/engine/sle_engine_ir_VDD.png), [runs/engine/sle_engine_ir_VDD_EV.png](runs/engine/sle_engine_ir_VDD_EV.png) and [runs/engine/sle_engine_ir_VSS.png](runs/engine/sle_engine_ir_VSS.png).

**Status: both levels are signed off (SIGNOFF PASS) and both pass their release runs; release 1.0 is not made, because the engine's layout does not come from one clean-checkout build and the UPF check fails (see Release).** The tile and the engine's stages through its second ECO round come from one `make -j2 signoff` in a fresh clone of commit bc127e5 with an empty `build/` link, on a new machine ([record](runs/clean_build.rst)). The tile's sign-off run gave SIGNOFF PASS with 28 checks and its release run SIGNOFF PASS. The engine's sign-off run on its second ECO round failed on `slack` alone (hold -9.2 ps at FF on five scan paths, setup -0.7 ps at SS on one input path), so a closing ECO round that changes no clock net was added to the flow (commits 1d20319 to 478d2d5) and run with `make engine` in the same build folder. `signoff run signoff/sle_engine.toml -j 12 --record` on that final layout, in the checkout of commit 478d2d5, gave **SIGNOFF PASS** with 29 checks, the outline goal (350 x 250 um) included: setup +3.4 ps at SS, hold +9.9 ps at FF (+15.4 ps at SS), `port_skew` of `eclk` 37.5 ps against 50, and static IR VDD 1.66%, VDD_EV 0.37% and VSS 1.31% against 1.9%. The engine's layout is therefore not the product of a single `make signoff` run from a clean checkout: the closing round and the final stage ran from a later commit on the clean build's second round, and a whole rebuild on this machine takes longer than one session (open item below).

## Targets

| Target | Specification | Measured | Source |
|---|---|---|---|
| Evaluations per cycle | at least 32 | 32.0 | bench `+test=workload` under `signoff` |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, outline goal 6,258.4 um2; the release run (`--release`) gives SIGNOFF PASS too | `make -j2 signoff` from a clean checkout of commit bc127e5, [record](runs/clean_build.rst) |
| Engine sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, outline goal 87,500 um2 (350 x 250 um); the release run (`--release`) gives SIGNOFF PASS, 30 checks | `signoff run signoff/sle_engine.toml --record` on the closing ECO round of the clean build, flow of 478d2d5, [record](runs/clean_build.rst) |
| Tile setup at SS and hold at FF | no violation | +22.1 ps and +4.9 ps, both modes | tile sign-off run of the clean build |
| Engine setup and hold, every mode | no violation | setup +3.4 ps at SS (`stim_valid` to the skid buffer's count), hold +9.9 ps at FF, in func, evoff and shift at SS, TT and FF; the raw `frst_n` path of the previous outline is gone (DR-25) | engine sign-off run above |
| Tile cells | about 26,000 (limit 52,000) | 22,497 synthesized, 20,752 in the final layout | tile sign-off run; `scripts/cell_count.tcl` |
| Engine top cells | about 15,000 (limit 30,000) | 23,959 synthesized (sign-off's count); 31,833 logic cells in the final layout with the trees, buffers and repair | engine sign-off run; `scripts/cell_count.tcl` |
| Whole engine | about 223,000 instances | 197,849 logic cells (eight tiles and the top), 523,762 with taps, fillers and decaps, and 16 SRAMs | `scripts/cell_count.tcl` on both final databases |
| SLVT share | at most 25% | 0% at both levels (LVT and RVT only) | `scripts/vt_mix.tcl`, on both final databases |
| Static IR, tile | 0.5% at measured power | 0.25% (1.76 mV) | tile sign-off run |
| Static IR, engine top | 1.9% at measured power | VDD 1.66% (11.6 mV), VDD_EV 0.37% (2.59 mV), VSS 1.31% (9.16 mV), with every tile's own power, on the one 50 um bump lattice | engine sign-off run above |
| Port skew of `eclk` | at most 50 ps | 37.5 ps at SS, 35.8 ps at FF (59.1 ps before the register tree's driver copies) | engine sign-off run above |
| Record write to a later read | at most 4 cycles | 1 cycle (the next group) | design, held by the reference model |
| Boundary value to destination | at most 5 cycles | 5 cycles from the beat select | design, bench `boundary` |
| Changed flags to every tile's stop | at most 4 cycles | 4 cycles | design, bench against the model |
| Four-state run with isolation on | no unknown top flop or output | passes on the RTL, with the `erst_n` sweep (360 runs), and on the engine's final netlist with the tiles as unknown sources (5,268 sequential outputs) | `tests/four_state/run.sh` of commit cb8b5fd |
| Scan shift through every chain | every chain shifts, `rail_req` high, no SRAM enable | passes on both final netlists: the tile's 2 chains, and the engine's 22 chains in 1,242 shift cycles | `tests/scan_shift/run.sh` on the final netlists |
| UPF against the final layout | every domain element, isolation instance and supply resolves; each tile output isolated | FAIL: every name resolves and 344 clamps isolate 344 tile outputs, but two tile outputs also drive a hold buffer ahead of their clamp (open item) | `tests/upf/run.sh` (OpenROAD `read_upf`) on the engine's final database |
| Flat timing across tile pins, every mode, SS and FF | no violation | passes in func, evoff and shift: setup +216.6 ps at SS, hold +85.7 ps at SS and +20.3 ps at FF | `tests/flat_timing/run.sh` on the final layout with sign-off's parasitics |
| Tile against spine register arrival | mean within 30 ps for every copy | passes: every copy's mean within 5.0 ps of the spine's at SS (-5.0 to 0.0 ps) and 6.1 ps at FF (-2.7 to +6.1 ps) | `tests/clock_arrival/run.sh` on the final layout |
| Coverage and mutants | 90% lines and branches, 26 of 30 and 14 of 20 | pass at both levels (engine 30 and 20, tile 28 and 19) | [record](runs/verification.rst) |

`NODES` is 160, the top of its accepted range, because 128 entries gave 17,674 tile cells against the plan's 26,000. No logic was added to reach the planned size.

## Release

Release 1.0 is not made. The release bars were applied to both levels, and both pass:

| Level | Release run | Build | Verdict |
|---|---|---|---|
| `sle_tile` | `signoff run signoff/sle_tile.toml --release` | clean checkout of commit bc127e5 (`make -j2 signoff`) | SIGNOFF PASS, 28 checks |
| `sle_engine` | `signoff run signoff/sle_engine.toml --release -j 12 --out build/signoff-release/sle_engine`, started in the checkout of commit 06071b0 | clean checkout of commit bc127e5 through the second ECO round, closing ECO round and final stage with the flow of commit 478d2d5 | SIGNOFF PASS, 30 checks, `record` within 2% of `runs/signoff.csv` |

Two conditions of the release are not met. The engine's layout is not the product of one `make signoff` from a clean checkout, and the own check of the UPF against the final layout fails on two hold buffers ahead of tile clamps. Both are open items below. The hand-off views (`make views`) come from the signed-off layouts of both levels.

## Open items

- Release 1.0 is not made from a clean checkout in one go. The engine's layout took one `make -j2 signoff` of commit bc127e5 through its second ECO round, then the closing ECO round and final stage from the flow of commit 478d2d5 in the same build folder. On this machine the engine's detailed route takes 2.9 hours and each ECO round 1.3 to 2.7 hours, so a whole rebuild needs more than one session.
- The UPF check (`tests/upf`) fails on the final layout with two misses: the route stage's hold repair put a buffer on the tile output `seq_changed` of `u_tile2` and of `u_tile6` ahead of its isolation clamp (`hold4825`, `hold5616`, present since the detailed route). Those top cells sit on `VDD` with their input on a `VDD_EV` tile pin, so their input floats when the tile is off, although the clamp behind them still holds the sequencer's input low. `signoff` does not check this. The fix, for the next build, is to keep repair off the nets between the tile pins and the clamps (`set_dont_touch` in every stage that repairs), and it needs the engine rebuilt from its route.
- The second ECO round copies a clock driver that the first round's copy made (`eco2_clkcopy_1` behind `eco_clkcopy_1`); the new copy stands at the centroid of leaves spread along the spine, and its leaves came about 60 ps later than their neighbours, which left five scan paths 9.2 ps short of hold at FF. The closing round repairs the misses with data cells. The cause stays in `flow/engine/eco.tcl`, because changing it reruns both timing rounds; a later build should copy a driver only once, or only where the copy brings its leaves earlier. For the same reason the closing round repeats, in `eco_hold.tcl` and `eco_hold.sh`, about 35 lines of the timing round's cell locking, touched-net collection and routing retries (`duplicates` lists them) instead of sharing them with `eco.tcl` and `eco.sh`; they should be merged when the timing rounds are next rebuilt.
- ECO rounds on a database that earlier ECO rounds routed stop the resizer with `RSZ-0074` (no global route tree for a net) on a few nets. The closing round met it on net `_07557_` in its second slew repair and went on without that repair; sign-off found no slew or capacitance violation. Routing the net anew did not clear it.
- Each ECO round still routes over the whole die, because the installed `detailed_route` has no per-net option: 4,833 s for 38 nets in the closing round. A method that routes the touched nets alone in a scratch session, with the other nets held as special wires, was being tried on a copy of the tile at this landing; it is not part of the flow, and neither it nor its record is landed.
- Engine setup at SS is +3.4 ps on one input path, `stim_valid` through five half adders of the skid buffer's count, behind the 450 ps stimulus budget. `repair_timing` finds no move there (`RSZ-0075`); the closing round upsized three inverters for 4.3 ps.
- Engine views against flat timing (`tests/engine_abstract` on the final layout): every port group in every mode at SS and FF agrees within 2.7 ps but `scan_in` setup, which the view reads 78.9 ps (SS) and 45.5 ps (FF) better than flat, so the script ends in FAIL ([record](runs/engine/views_against_flat.rst)). The cause is in the tile's view (below).
- Tile views: hold into the tiles reads 3 to 46 ps worse than flat timing at FF (safe), setup into the tiles up to 83 ps better at SS, and output hold 5.4 to 23.6 ps better at FF; flat timing covers these. The tile's check arcs at `scan_in` assume an ideal edge, so the engine's own view reads `scan_in` setup up to 79 ps better than flat timing (optimistic; flat slack +221 ps at SS). Fixing the tile's views changes the engine's inputs and needs an engine rebuild.
- The raw `frst_n` reaches the address-phase valid flag's capture enable; it is a crossing of scheme `other`, argued and exercised by bench `fabric_release`, but zero-delay simulation never shows metastability.
- The four-state run on the final netlist is zero-delay and has no `erst_n` sweep, unlike the RTL run. Its check of `scan_out` in reset now covers the tile chains' outputs `scan_out[15:0]` only, as the interface table defines them; the top's own chains end on registers that a synchronized reset clears, or none, and were unknown for the first three cycles of reset on the final netlist.
- Engine mutant `sle_sequencer.sv:436 outstanding_dropped[0]` stuck at 1 survives: it keeps at most one response credit short, and seven credits already cover the six-cycle issue loop, so the ports show no difference (model search and simulation, not a proof). The bars pass.
- The bench workload meets the peak workload's two conditions exactly but is the quietest such graph; a busier graph raised tile power by 22% in a trial ([record](runs/power.rst)). The SRAMs are counted at 4.42 mW each by the kit's view plus the limits' macro power, against the plan's 1.6 mW, so the top's IR figures on `VDD` and `VSS` are pessimistic by that share.
- Abutting engines east to west joins their M8 supply straps, which shorts `VDD_EV` rails of engines on separate regulators; north-south abutment is not possible with the present pins (integration notes).
- Hold inside the tile is +4.9 ps. PASS_WORDS starts at 10, not 8 (review R-1).

RTL freeze: the RTL under `rtl/` was frozen as of commit 86d1aad. The reset change of commit ebac4c8 is the one change since, made for the sign-off line of the `frst_n` path and review findings DR-25 and DR-28 to DR-30, named in its commit.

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
