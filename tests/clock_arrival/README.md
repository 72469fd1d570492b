# Clock arrival across the tile boundary

The engine's `eclk` reaches its registers through two levels of clock tree. The top's tree serves the spine registers, the 16 SRAM clock pins and the eight tile clock pins, and each tile's own tree carries the edge from its pin to its registers. Each tile clock pin is driven earlier than the spine registers by the tile's insertion delay, so that the registers on both sides of a tile pin see about the same arrival (Engine plan, section Clocks). Sign-off times each level alone and cannot see whether the two trees agree. This check links the engine netlist with the tile netlist in all eight copies, reads both levels' parasitics and measures the arrival at every register clock pin, in one OpenSTA session at SS and one at FF.

## Running it

```
tests/clock_arrival/run.sh                 # SS and FF on the final netlists
tests/clock_arrival/run.sh --corner FF     # one corner
scripts/own_checks.sh clock_arrival        # as one of the project's own checks
```

The constraints are those of the `func` mode in `signoff/sle_engine.toml`, with every clock propagated. The other inputs are found as follows, and each can be replaced through the environment.

| Input | Default | Variable |
|---|---|---|
| Engine netlist | `build/engine/6_final.v` | `ARRIVAL_ENGINE_NETLIST` |
| Tile netlist | `build/tile/6_final.v` | `ARRIVAL_TILE_NETLIST` |
| Engine parasitics | `build/signoff/sle_engine/parasitics/<corner>.spef`, else `build/engine/6_final.spef` | `ARRIVAL_ENGINE_SPEF` |
| Tile parasitics | `build/signoff/sle_tile/parasitics/<corner>.spef`, else `build/tile/6_final.spef` | `ARRIVAL_TILE_SPEF` |
| Results | `build/own/clock_arrival` | `ARRIVAL_OUT` |

The tile's parasitics are read once for every copy. The results folder holds `summary.txt` with the tables of both corners, and for each corner its sta log, its table, its figures and its list of drivers without parasitics.

## What it reports

An arrival is the latency of the rising edge from the `eclk` port, taken midway between the early and the late arrival. The 5% derates of the constraints are symmetric, so this is the arrival without derates, and the late arrival is 5% higher. For every group below, the check gives the count, mean, earliest and latest arrival.

| Group | Clock pins |
|---|---|
| Spine eclk registers | every `eclk` register of the top except the SRAMs |
| `u_tile0` to `u_tile7` registers | the registers of one tile copy, found by instance path |
| All tile registers | the eight copies together |
| SRAM clock pins | `clk` of the `fakeram7_128x64` instances (16 expected) |
| Tile eclk pins | each copy's `eclk`, read at the first cells behind the pin because OpenSTA keeps no arrival on a hierarchical pin |
| fclk registers | the registers of the top on `fclk` |

Across the levels it gives the mean of each tile copy, and of all copies, minus the mean of the spine registers, and the earliest and latest `eclk` register of both levels. For every tile pin other than `eclk`, the spine registers in its fan-in or fan-out (SRAMs included) are paired with the copy's registers on the other side. The table lists the lowest and highest difference, tile minus spine, for each copy, and the two extreme pairs are named. A positive difference means that the tile register is clocked later, so a transfer into the tile gains setup time and loses hold time by that amount, and a transfer out of the tile does the reverse.

## Pass and fail

The check passes when, at both corners, the mean register arrival of every tile copy is within 30 ps of the mean arrival of the spine's `eclk` registers. Every path across a tile pin is one register-to-register transfer, and both levels count their port budgets from their own mean clock arrival, so an offset between the two means appears as skew on every such transfer. The bar is the 30 ps of setup uncertainty that `eclk` carries for clock error. It is also the distance from the mean within which sign-off keeps the port registers of each level on ASAP7 at this period, so an offset inside the bar is no larger than a skew that either level already accepts at its own ports. Each copy is held to the bar on its own, because one late copy moves the mean of all eight by only an eighth.

The boundary pairs are reported for the timing work and are not judged. The check also fails when:

* a netlist, a parasitics file, the constraints, `sta` or the platform is missing
* a tile copy, a group, or a register pair across a copy's pins is not found, or the SRAM count is not 16 (one in the small cases)
* a register gets no clock, or no rising arrival
* a clock driver with loads has no parasitics, or the parasitics name a net or node that the netlists lack
* `sta` exits with an error, or its figures file has a missing figure or a line that does not parse

Note that OpenSTA reads a SPEF node `name:index` as a pin of an instance when an instance of that name exists. A buffer that has the same name as its output net therefore loses that net's parasitics with warning 1652, and the check fails on it.

## Small cases

`--small` runs the check on small netlists without parasitics, and `--bad` runs it on the same netlists with one tile clocked late. Both are written by `tests/cases/clock_arrival_small.py` from the small scan netlists of `tests/cases/scan_shift_small.py`. The case splits `eclk` into a spine branch (a BUFx12 root) and a tile branch (a BUFx24 root), and adds one spine register that feeds the record inputs of every tile and one that takes each tile's changed flag. With `--bad`, eight BUFx2 cells delay the clock of `u_tile3`. Results go to `build/own/clock_arrival/small` and `build/own/clock_arrival/bad`.

| Case | Corner | All tiles minus spine | Worst copy | Verdict |
|---|---|---|---|---|
| `--small` | SS | +1.7 ps | +1.7 ps | PASS |
| `--small` | FF | +2.9 ps | +2.9 ps | PASS |
| `--bad` | SS | +25.3 ps | `u_tile3` +200.1 ps | FAIL |
| `--bad` | FF | +14.7 ps | `u_tile3` +102.6 ps | FAIL |

The mean of all copies stays inside the bar in the failing case, and only the check on each copy catches the late tile.
