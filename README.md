# kniphofia-sle

kniphofia-sle is the switch-level relaxation engine of a transistor-circuit emulator. It holds a compiled graph of up to 4,096 switch records in 16 SRAMs and resolves 32 of them in every cycle of its 1.0 GHz clock, in eight evaluator tiles (`sle_tile`) around a spine with the graph store, crossbar, sequencer and AHB-Lite slave (`sle_engine`). It is built in ASAP7 as two hardened levels, and the tiles run on their own switched rail, `VDD_EV`.

![The routed engine: eight tiles (blue) either side of the 90 um spine with the 16 SRAMs (orange), the power grid and the top's cells](runs/engine/sle_engine.png)

The routed tile is in [runs/tile/sle_tile.png](runs/tile/sle_tile.png). The engine's picture and its static IR maps (drawn by `scripts/ir_map.py` from sign-off's voltage tables) are of the fourth whole run's layout. The IR maps are in [runs/engine/sle_engine_ir_VDD.png](runs/engine/sle_engine_ir_VDD.png), [runs/engine/sle_engine_ir_VDD_EV.png](runs/engine/sle_engine_ir_VDD_EV.png) and [runs/engine/sle_engine_ir_VSS.png](runs/engine/sle_engine_ir_VSS.png).

**Status: the tile is signed off and passes its release run; the engine on its 350 x 250 um outline is not signed off, and release 1.0 is not made.** A whole build from a clean checkout (`make -j2 signoff` in a fresh clone of commit bc127e5 with an empty `build/` link, on a new machine) rebuilt the tile to the same layout as before: its sign-off run gave SIGNOFF PASS with 28 checks, the outline goal included, and `signoff run signoff/sle_tile.toml --release` on the same build gave SIGNOFF PASS too ([record](runs/clean_build.rst)). The engine's stages of that build repeat the previous rebuild of the new outline exactly up to the first pass of detailed routing (same clock tree summary, 18,557 violations after the first pass); they were still routing when this README was written, so its ECO rounds (branch balance and clock driver copies), final stage, sign-off run, own checks and release run have not completed. The engine's last sign-off run, on the second ECO round of an earlier build of the new outline, gave SIGNOFF FAIL with 26 items passed ([record](runs/engine/arrival_balance.rst)): `clocks` failed on `port_skew` of `eclk` (59.1 ps against 50; pending row `port_skew`), `crossings` on a register name since listed, and `levels` only because that run had no tile sign-off folder. The tile clock arrival fix (flat insertion delay in the clock tree stage, threshold-swap balance in each ECO round) passed on a trial third ECO round but is not yet shown on a layout of the present flow (pending row `clock_arrival`). The engine picture and IR maps below are of the previous outline's fourth whole run (commit 86c1a81).

## Targets

| Target | Specification | Measured | Source |
|---|---|---|---|
| Evaluations per cycle | at least 32 | 32.0 | bench `+test=workload` under `signoff` |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, outline goal 6,258.4 um2; the release run (`--release`) gives SIGNOFF PASS too | `make -j2 signoff` from a clean checkout of commit bc127e5, [record](runs/clean_build.rst) |
| Engine sign-off | SIGNOFF PASS | SIGNOFF FAIL on the second ECO round of the 350 x 250 um outline: 26 items pass; `clocks` (`port_skew` 59.1 ps against 50), `crossings` (one unlisted register name, listed since) and `levels` (separate checkout) fail. The previous outline's fourth whole run was SIGNOFF OPEN on the planned `frst_n` path only | flow of 0cadc43, [record](runs/engine/arrival_balance.rst); previous outline: [record](runs/engine/signoff_fourth.rst) |
| Tile setup at SS and hold at FF | no violation | +22.1 ps and +4.9 ps, both modes | tile sign-off run of the clean build |
| Engine setup and hold, every mode | no violation | every path passes at SS, TT and FF in func, evoff and shift (worst hold +8.7 ps) but the raw `frst_n` to `ahb_hreadyout` output path, -259.4 ps at SS (open); the second ECO round's own figures on fresh extraction +8.1 ps setup at SS and +3.8 ps hold at FF | fourth whole run |
| Tile cells | about 26,000 (limit 52,000) | 22,497 synthesized, 20,752 placed | tile sign-off run |
| Engine top cells | about 15,000 (limit 30,000) | 23,310 synthesized (sign-off's count); 30,748 logic cells in the final layout with the trees, buffers and repair | fourth whole run; `scripts/vt_mix.tcl` on its final database |
| SLVT share | at most 25% | 0% at both levels (LVT and RVT only) | `scripts/vt_mix.tcl`, on both final databases |
| Static IR, tile | 0.5% at measured power | 0.25% (1.76 mV) | tile sign-off run |
| Static IR, engine top (old outline and bumps) | 1.9% at measured power | VDD 0.80% (5.63 mV), VDD_EV 0.38% (2.68 mV), VSS 0.70% (4.92 mV) | fourth whole run (the second and third gave the same) |
| Record write to a later read | at most 4 cycles | 1 cycle (the next group) | design, held by the reference model |
| Boundary value to destination | at most 5 cycles | 5 cycles from the beat select | design, bench `boundary` |
| Changed flags to every tile's stop | at most 4 cycles | 4 cycles | design, bench against the model |
| Four-state run with isolation on | no unknown top flop or output | passes on the RTL, with the `erst_n` sweep (360 runs) | `tests/four_state/run.sh` on commit ebac4c8's RTL |
| Scan shift through every chain | every chain shifts, `rail_req` high, no SRAM enable | tile: 2 chains of 1,146 flops pass; engine: 22 chains pass on the fourth run's final netlist | `tests/scan_shift/run.sh` |
| Flat timing across tile pins, every mode, SS and FF | no violation | passes: setup +190.9 ps at SS, hold +16.9 ps at FF (it missed by 9.7 ps on the second run) | `tests/flat_timing/run.sh` on the fourth run's layout with sign-off's parasitics, [record](runs/engine/signoff_fourth.rst) |
| Tile against spine register arrival | mean within 30 ps for every copy | new outline, second ECO round: FAIL, west copies -46.0 to -48.7 ps and east -27.6 to -32.5 ps at SS; after the branch balance of a trial third round: PASS, -5.6 to +2.8 ps at SS and -4.5 to +3.3 ps at FF (that layout fails timing for another change) | `tests/clock_arrival/run.sh` with the flow's extraction, [record](runs/engine/arrival_balance.rst) |
| Coverage and mutants | 90% lines and branches, 26 of 30 and 14 of 20 | pass at both levels (engine 30 and 20, tile 28 and 19) | [record](runs/verification.rst) |

`NODES` is 160, the top of its accepted range, because 128 entries gave 17,674 tile cells against the plan's 26,000. No logic was added to reach the planned size.

## Open items

- The engine on the new outline is not signed off. `port_skew` of `eclk` fails by 9.1 ps: the register tree's late leaf (`clknet_leaf_16_eclk_regs`, its buffer 62 um from its driver) clocks seven response FIFO registers about 60 ps after the port registers' mean. Moving them one level up the tree was tried and failed (clock slew 251 ps). The cause is the tree's shape: `clkbuf_2_1_0_eclk_regs` stands at x = 101.5 um and drives leaf buffers out to x = 168 um at up to 176 ps of slew. Each ECO round now gives such a net a copy of its driver at its far leaves (commit 1ef9a80); no layout has been built with it yet. The tile clock arrival fix is in the flow but not yet shown on a layout of the present flow.
- ECO rounds on a database that earlier ECO rounds routed stop the resizer with `RSZ-0074` (no global route tree for a net) on a few nets, the same nets at every try; the round repeats the repair up to five times and goes on, and what is left is judged by its summary and sign-off. Routing the net anew did not clear it.
- `make signoff` from a clean checkout has not yet finished in one go. The build of commit bc127e5 on a new machine signed off the tile (and its release run passed) and was routing the engine at this landing; the engine's stages resume from their stamps with `make -j2 signoff`. Its detailed route took over 40 minutes a pass on 12 threads on this machine, and each ECO round routes over the whole die again, so the engine's part needs more than one session of eight hours.
- Each ECO round still routes over the whole die: the installed `detailed_route` has no per-net option and its first pass visits every tile of the die (about an hour for 80 nets in the trial third round, on 6 threads).
- Tile views: hold into the tiles reads 3 to 46 ps worse than flat timing at FF (safe), setup into the tiles up to 83 ps better at SS, and output hold 5.4 to 23.6 ps better at FF; flat timing covers these. The views' clock edges (21, 16 and 13 ps) match the new layout's leaf buffers at SS (19.5 to 20.4 ps); FF was not measured. Engine views against flat (on the old layout, `tests/engine_abstract`): output hold up to 13.9 ps optimistic at SS, and the single `func` model misreads `scan_out` in `evoff` and `shift`; the script ends in FAIL.
- Static IR of the new grid is not measured: the only sign-off run on it lacked the tiles' own power (VDD 1.66%, VSS 1.30% without the tiles).
- The raw `frst_n` reaches the address-phase valid flag's capture enable; it is a crossing of scheme `other`, argued and exercised by bench `fabric_release`, but zero-delay simulation never shows metastability.
- The four-state isolation run on the engine's netlist (tiles as unknown sources) passes on the synthesized netlist; it has not run on a final netlist of the present flow. It is zero-delay and has no `erst_n` sweep, unlike the RTL run.
- Engine mutant `sle_sequencer.sv:436 outstanding_dropped[0]` stuck at 1 survives: it keeps at most one response credit short, and seven credits already cover the six-cycle issue loop, so the ports show no difference (model search and simulation, not a proof). The bars pass.
- The bench workload meets the peak workload's two conditions exactly but is the quietest such graph; a busier graph raised tile power by 22% in a trial ([record](runs/power.rst)). The SRAMs are counted at 4.42 mW each by the kit's view plus the limits' macro power, against the plan's 1.6 mW.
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
