#!/usr/bin/env python3
# Small clock-arrival case of both levels

import os
import re
import subprocess
import sys

folder = sys.argv[1]
late = "--late-tile" in sys.argv[2:]
here = os.path.dirname(os.path.abspath(__file__))
path = os.path.join(folder, "sle_engine.v")

# Write the small scan netlists to start from
subprocess.run([sys.executable, os.path.join(here, "scan_shift_small.py"), folder], check=True, stdout=subprocess.DEVNULL)
with open(path) as handle:
    engine = handle.read()


def replace(pattern, replacement, expected):
    global engine
    engine, count = re.subn(pattern, replacement, engine)
    if count != expected:
        sys.exit(f"clock-arrival: FAIL: {count} matches of {pattern!r} in {path}, {expected} expected")


# Split eclk into a spine branch and a tile branch. The tile branch has the
# stronger root, so the tile pins lead the spine registers by about the tile's
# own insertion delay, the clock gate ahead of half of its flops.
replace(r"(SDFHx1_ASAP7_75t_R top1[6-9]_flop\d \(\.CLK\()eclk\)", r"\1spine_clk)", 18)
replace(r"\.clk\(eclk\)", ".clk(spine_clk)", 1)
replace(r"\.eclk\(eclk\)", ".eclk(tile_clk)", 8)

# Feed the record inputs from a spine register and take each tile's changed
# flag into another, so that register pairs cross the tile pins both ways.
# The live enable also matters because OpenSTA carries no rising edge through
# a clock gate whose enable is tied high.
replace(r"\.rec_data\(128'b0\), \.rec_valid\(1'b1\)", ".rec_data({127'b0, record_valid}), .rec_valid(record_valid)", 8)
replace(r"\.scan_out\(tile(\d)_scan_out\)\);", r".scan_out(tile\1_scan_out), .seq_changed(tile\1_changed));", 8)

# Declare the new nets ahead of the tiles
nets = ["  wire spine_clk, tile_clk, record_valid;"]
nets += [f"  wire tile{index}_changed, changed{index}_qn;" for index in range(8)]
replace(r"(  wire \[63:0\] read_data;\n)", lambda match: match.group(1) + "\n".join(nets) + "\n", 1)

# Add the branch roots and the boundary registers
cells = ["  BUFx12_ASAP7_75t_R spine_clock_root (.A(eclk), .Y(spine_clk));",
         "  BUFx24_ASAP7_75t_R tile_clock_root (.A(eclk), .Y(tile_clk));",
         "  SDFHx1_ASAP7_75t_R record_flop (.CLK(spine_clk), .D(stim_valid), .SE(scan_en), .SI(1'b0), .QN(record_valid));"]
cells += [f"  SDFHx1_ASAP7_75t_R changed_flop{index} (.CLK(spine_clk), .D(tile{index}_changed), .SE(scan_en), .SI(1'b0),"
          f" .QN(changed{index}_qn));" for index in range(8)]

# Delay the clock of u_tile3 by a chain of buffers for the failing case
if late:
    replace(r"(sle_tile u_tile3 \(\.eclk\()tile_clk\)", r"\1tile3_late_clk)", 1)
    stages = 8
    source = "tile_clk"
    for stage in range(stages):
        target = "tile3_late_clk" if stage == stages - 1 else f"tile3_delay{stage}"
        cells.append(f"  wire {target};")
        cells.append(f"  BUFx2_ASAP7_75t_R tile3_delay_buffer{stage} (.A({source}), .Y({target}));")
        source = target

replace(r"endmodule\n", lambda match: "\n".join(cells) + "\n" + match.group(0), 1)

with open(path, "w") as handle:
    handle.write(engine)
print(f"clock-arrival: small netlists written to {folder}{' with u_tile3 clocked late' if late else ''}")
