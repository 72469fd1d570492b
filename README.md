# kniphofia-sle

kniphofia-sle is the switch-level relaxation engine of a transistor-circuit emulator. It holds a compiled graph of up to 4,096 switch records in 16 SRAMs and resolves 32 of them in every cycle of its 1.0 GHz clock, in eight evaluator tiles (`sle_tile`) around a spine with the graph store, crossbar, sequencer and AHB-Lite slave (`sle_engine`). It is built in ASAP7 as two hardened levels, and the tiles run on their own switched rail, `VDD_EV`.

![The routed engine: eight tiles (blue) either side of the 90 um spine with the 16 SRAMs (orange), the power grid and the top's cells](runs/engine/sle_engine.png)

The routed tile is in [runs/tile/sle_tile.png](runs/tile/sle_tile.png). The engine's static IR maps of its first whole run are in [runs/engine/sle_engine_ir_VDD.png](runs/engine/sle_engine_ir_VDD.png) and [runs/engine/sle_engine_ir_VSS.png](runs/engine/sle_engine_ir_VSS.png).

**Status: the engine is not signed off.** The evaluator tile gives SIGNOFF PASS on its whole run, repeated on commit b5172c6 with the tile's layout of commit 9bebe7e. The engine is routed with no violation (route of commit c3f75d5), repaired on extracted wires by the ECO stage and streamed to GDS, and its first whole sign-off run gave SIGNOFF FAIL ([record](runs/engine/signoff_first.rst)). That run passed drc, lvs, equiv, rtl, gatesim, routing, power, bench, coverage and mutants, and every register-to-register setup and hold check in every mode and corner (worst hold +2.0 ps). It named nine open items: VDD_EV in two pieces, 27 data pins and 6 clock pins over their slew limits, an unread `ahb_htrans[0]`, unlisted crossings, the shift mode's reset paths, the tile's stale report, and the known `frst_n` to `ahb_hresp` path. Commit b5172c6 answers all but the last. Its configuration and constraint changes were checked on that same layout with `--only structure,crossings,slack`; its layout changes (a slew and clock repair in the ECO stage, and a VDD_EV join in the final stage) had not yet made a finished layout when this README was written. The RTL is frozen as of commit 86d1aad. Every open item is in `signoff/pending`. The figures below come from the runs named in the last column.

## Targets

| Target | Specification | Measured | Source |
|---|---|---|---|
| Evaluations per cycle | at least 32 | 32.0 | bench `+test=workload` under `signoff` |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks | `signoff run signoff/sle_tile.toml`, repeated on commit b5172c6, [record](runs/tile/signoff.rst) |
| Engine sign-off | SIGNOFF PASS | SIGNOFF FAIL on the first whole run: 7 checks with open items, 2 that need their pending rows removed (structure and crossings, both passing since on `--only`) | first whole run, layout of c3f75d5 with its ECO, [record](runs/engine/signoff_first.rst) |
| Tile setup at SS and hold at FF | no violation | +22.1 ps and +4.9 ps, both modes | tile sign-off run |
| Engine setup and hold, every mode | no violation | every register-to-register path passes at SS, TT and FF in func, evoff and shift; worst hold +2.0 ps; the ECO stage's own figures on fresh extraction +9.8 ps setup at SS and +0.6 ps hold at FF; output setup of the raw `frst_n` to `ahb_hresp` -257.7 ps at SS (open) | first whole run, [record](runs/engine/signoff_first.rst) |
| Tile cells | about 26,000 (limit 52,000) | 22,497 synthesized, 20,752 placed | tile sign-off run |
| Engine top cells | about 15,000 (limit 30,000) | 23,310 synthesized (sign-off's count), 30,423 logic cells in the final layout with the trees, buffers and repair | first whole run; `scripts/vt_mix.tcl` on its final database |
| SLVT share | at most 25% | 0% at both levels (LVT and RVT only) | `scripts/vt_mix.tcl`, on the final tile and the first final engine database |
| Static IR, tile | 0.5% at measured power | 0.25% (1.76 mV) | tile sign-off run |
| Static IR, engine top | 1.9% at measured power | VDD 0.80% (5.63 mV), VSS 0.70% (4.92 mV); VDD_EV not measured, since it stood in two pieces | first whole run |
| Record write to a later read | at most 4 cycles | 1 cycle (the next group) | design, held by the reference model |
| Boundary value to destination | at most 5 cycles | 5 cycles from the beat select | design, bench `boundary` |
| Changed flags to every tile's stop | at most 4 cycles | 4 cycles | design, bench against the model |
| Four-state run with isolation on | no unknown top flop or output | passes | `tests/four_state/run.sh` |
| Scan shift through every chain | every chain shifts, `rail_req` high, no SRAM enable | tile: 2 chains of 1,146 flops pass; engine: 22 chains pass on the first final netlist | `tests/scan_shift/run.sh` |
| Flat timing across tile pins, every mode, SS and FF | no violation | setup passes (worst +199.0 ps at SS, func); hold misses at FF by -4.9 ps (TNS -21.2 ps) in every mode, on u_pair3 `rec_data` into u_tile3 `record_q`, where the tile's Liberty view gave +2.0 ps or more | `tests/flat_timing/run.sh` on the first final layout with sign-off's parasitics, [record](runs/engine/signoff_first.rst) |
| Tile against spine register arrival | mean within 30 ps for every copy | -23.8 to +14.6 ps at SS, -3.5 to +29.9 ps at FF | `tests/clock_arrival/run.sh` on the first final layout with sign-off's parasitics |
| Coverage and mutants | 90% lines and branches, 26 of 30 and 14 of 20 | pass at both levels (engine 30 and 20, tile 28 and 19) | [record](runs/verification.rst) |

`NODES` is 160, the top of its accepted range, because 128 entries gave 17,674 tile cells against the plan's 26,000. No logic was added to reach the planned size.

## Open items

- The engine's second whole sign-off run. Commit b5172c6 changes the ECO stage (slew repair with a 10% margin, and a split of each clock net with a pin over 55 ps at SS) and the final stage (VDD_EV joined across the spine on M9 at both die edges). The ECO stage was rerunning with them when this README was written: its first routing attempt stopped on a pin without access point (`u_resp_fifo.entry_q[0][120]$_DFF_P_/SE`) after about 75 minutes, and the second attempt, with that pin's net freed, was routing.
- Flat timing misses hold at FF by 4.9 ps on the record bus from the SRAM pair into tile 3 (u_pair3 `rec_data` to u_tile3 `record_q`, five bits, TNS -21.2 ps), in func, evoff and shift. At the top, where the tile is its Liberty view, the same paths pass with +2.0 ps or more, so the view reads hold about 7 ps better than flat timing does. The ECO stage repairs hold against the view with a 10 ps margin, and fresh extraction left +0.6 ps of it.
- The plan makes `ahb_hreadyout` and `ahb_hresp` follow the raw `frst_n` pin at once. That combinational path misses the specification's 1.0 ns bound on asynchronous inputs together with the 1.0 ns AHB-Lite output budget by 257.7 ps at SS, in func and evoff.
- The raw `erst_n` reaches the eclk registers behind the isolation clamps. It is listed as a crossing of scheme `other` with its reason, which the command takes without verifying it.
- The VDD_EV join sits in the final stage, not in the floorplan's `pdn.tcl`, so that the routed layout stays; it moves there with the next change that reruns the engine from its floorplan, as does the filler list, which is written three times (engine route, engine ECO, tile route).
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
