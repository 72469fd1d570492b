# kniphofia-sle

kniphofia-sle is the switch-level relaxation engine of a transistor-circuit emulator. It holds a compiled graph of up to 4,096 switch records in 16 SRAMs and resolves 32 of them in every cycle of its 1.0 GHz clock, in eight evaluator tiles (`sle_tile`) around a spine with the graph store, crossbar, sequencer and AHB-Lite slave (`sle_engine`). It is built in ASAP7 as two hardened levels, and the tiles run on their own switched rail, `VDD_EV`.

![The engine after global routing, before detailed routing: eight tiles (blue) either side of the 90 um spine with the 16 SRAMs (orange), the power grid and the top's cells](runs/engine/sle_engine_global_route.png)

The routed tile is in [runs/tile/sle_tile.png](runs/tile/sle_tile.png).

**Status: the engine is not signed off.** The evaluator tile gives SIGNOFF PASS on its whole run, last made on commit 6ad7fff with the tile's RTL unchanged since. The engine's RTL changed in three places that global-route timing called for (commits 1cf1f16 and 86d1aad, [record](runs/engine/timing_rtl.rst)); after them the engine routes globally with no overflow and no setup or hold miss in the flow's estimate. Its detailed routing then fell from 19,139 violations to 1,351 in 13 iterations and stalled, most of them beside the edge pins, which were drawn at twice their layer's width ([record](runs/engine/detailed_route.rst)). With the pins drawn at their layers' width and the placer's density at 0.35 (commit c3f75d5), the next route ended with no violation after seven iterations (build of commit c3f75d5). Extraction, the ECO and final stages, the GDS and the engine's whole sign-off run have not run on it yet. Every open item is in `signoff/pending`. The figures below come from the runs named in the last column.

## Targets

| Target | Specification | Measured | Source |
|---|---|---|---|
| Evaluations per cycle | at least 32 | 32.0 | bench `+test=workload` under `signoff` |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks | `signoff run signoff/sle_tile.toml`, [record](runs/tile/signoff.rst) |
| Engine sign-off | SIGNOFF PASS | not run: no routed engine | open, `signoff/pending` |
| Tile setup at SS and hold at FF | no violation | +22.1 ps and +4.9 ps, both modes | tile sign-off run |
| Engine setup and hold, every mode | no violation | after global routing, flow estimate: worst eclk path +1.3 ps at SS (power state into a crossbar clock gate), TNS 0, hold +10.0 ps at FF; on the extracted wires of an earlier, partly routed layout (RTL of 2a356da) -7.7 ps and -19.0 ps before the ECO's repair | engine flow on commit 86d1aad, [record](runs/engine/timing_rtl.rst) |
| Tile cells | about 26,000 (limit 52,000) | 22,497 synthesized, 20,752 placed | tile sign-off run |
| Engine top cells | about 15,000 (limit 30,000) | 22,643 synthesized (22,619 cells, 16 SRAMs, 8 tiles), 34,636 after the clock tree | engine flow on commit 08ee0b0 |
| SLVT share | at most 25% | 0% at both levels (LVT and RVT only) | `scripts/vt_mix.tcl`, on the final tile and the globally routed engine |
| Static IR, tile | 0.5% at measured power | 0.25% (1.76 mV) | tile sign-off run |
| Static IR, engine top | 1.9% at measured power | not measured | open |
| Record write to a later read | at most 4 cycles | 1 cycle (the next group) | design, held by the reference model |
| Boundary value to destination | at most 5 cycles | 5 cycles from the beat select | design, bench `boundary` |
| Changed flags to every tile's stop | at most 4 cycles | 4 cycles | design, bench against the model |
| Four-state run with isolation on | no unknown top flop or output | passes | `tests/four_state/run.sh` |
| Scan shift through every chain | every chain shifts, `rail_req` high, no SRAM enable | tile: 2 chains of 1,146 flops pass; engine: 22 chains pass on the netlist of the globally routed database | `tests/scan_shift/run.sh`, [record](runs/engine/first_pass.rst) |
| Flat timing across tile pins, every mode, SS and FF | no violation | worst setup +0.7 ps (SS), worst hold +8.5 ps (FF), with estimated top-level wires; shift passes after a constraint fix | `tests/flat_timing/run.sh`, [record](runs/engine/first_pass.rst) |
| Tile against spine register arrival | within 30 ps for every copy | -15.8 to +1.9 ps at SS, +2.9 to +18.1 ps at FF, estimated wires | `tests/clock_arrival/run.sh` |
| Coverage and mutants | 90% lines and branches, 26 of 30 and 14 of 20 | pass at both levels (engine 30 and 20, tile 28 and 19) | [record](runs/verification.rst) |

`NODES` is 160, the top of its accepted range, because 128 entries gave 17,674 tile cells against the plan's 26,000. No logic was added to reach the planned size.

## Open items

- The engine's detailed routing, final database, GDS and whole sign-off run. The last route stalled at 1,351 violations beside the edge pins; the pins are now drawn at their layers' width, the placer's density is 0.35, routing stops after 20 iterations, and a timing ECO stage on the routed database (`flow/engine/eco.tcl`, `eco_route.tcl`, `eco.sh`) repairs what extracted wires show, retrying where the router finds a pin without access. The ECO stage has been tried only on a partly routed database of the older RTL: its repair and placement passed, two routing attempts stopped on pins without access points and freed their nets, and the third attempt was stopped before it finished, so the stage is not yet shown to end ([record](runs/engine/detailed_route.rst)).
- The common `flow_slack` procedure reads only the first path group, so the tile's stage summaries may show a better slack than the worst group. The engine overrides it; the tile's figures in this README come from its sign-off run, not from those summaries.
- Paths across a tile pin get almost no common-path credit, because the tile branch leaves the clock tree at the port (review F-3). Flat timing with estimated wires gives those paths +0.7 ps of setup at SS, so the tile's port budget holds with nothing to spare until extracted wires confirm it.
- Port-register skew at the engine: after the tree the eclk registers span 488 to 603 ps at SS around a mean of 534 ps, so some port registers may fall outside the 30 ps rule.
- The plan makes `ahb_hreadyout` and `ahb_hresp` follow the raw `frst_n` pin at once. That combinational path cannot meet the specification's 1.0 ns bound on asynchronous inputs together with the 1.0 ns AHB-Lite output budget, so it is expected to stay an open slack item.
- Flat timing, the clock arrival check, the engine's scan shift and its threshold mix passed on the globally routed engine with estimated wires; they must run again on the final netlist and extracted parasitics.
- RTL freeze is not declared: it waits for the routed and extracted engine timing, which decides whether the ECO stage suffices.
- Three tile mutants survive; each is argued in the verification record as invisible at the ports, without a formal proof.
- Hold inside the tile is +4.9 ps, at the bottom of the 4 to 6 ps that flat timing can take away.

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
