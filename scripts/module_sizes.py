#!/usr/bin/env python3
"""Count the engine top by module from Yosys statistics.

Usage: module_sizes.py <hierarchical synth_stat.txt> <flat synth_stat.txt>

The first report comes from make engine-module-sizes, a synthesis that keeps
every module the top instantiates; the second from the layout flow's synthesis
(make engine-synth). Prints, for each module of the top, its standard cells,
its logic cells (every standard cell but buffers and tie cells), its
flip-flops and its clock gates, then the same totals for the flat netlist.
Exits with 1 when a report is missing, when a line of a module's cell list
does not parse, when a cell is neither an ASAP7 standard cell, an SRAM nor the
tile, or when a module of the top is absent.
"""

import re
import sys

# module name prefix, row name, instance names
GROUPS = [
    ("sle_sram_pair", "SRAM pair, with its address, record, write-data and "
     "read-modify-write registers", "``u_pair0`` to ``u_pair7``", 8),
    ("sle_crossbar", "Crossbar and spine registers", "``u_crossbar``", 1),
    ("sle_sequencer", "Sequencer and step registers", "``u_sequencer``", 1),
    ("sle_ahb_bridge", "AHB-Lite bridge, command queue and read return",
     "``u_bridge``", 1),
    ("sle_resp_fifo", "Response queue", "``u_resp_fifo``", 1),
    ("sle_trace_stage", "Trace stages", "``u_trace_west``, ``u_trace_east``", 2),
    ("sle_host_port", "Host port to the graph store", "``u_host_port``", 1),
    ("sle_stim_skid", "Stimulus skid buffer", "``u_stim_skid``", 1),
    ("sle_iso_clamp", "Isolation clamps", "``u_iso0`` to ``u_iso7``", 8),
    ("sle_engine", "Top-level glue", "``sle_engine``", 1),
]

STD = re.compile(r"_ASAP7_75t_[LRS]$")
MACRO = re.compile(r"^(fakeram7_\w+|sle_tile)$")
CELL_LINE = re.compile(r"^\s+(\d+)\s+(\S+)\s+(\S+)$")


def fail(msg):
    print(f"module_sizes: {msg}", file=sys.stderr)
    sys.exit(1)


def parse(path):
    """Return {module: {cell type: count}} from a Yosys stat report."""
    try:
        text = open(path).read()
    except OSError as err:
        fail(f"cannot read {path}: {err}")
    parts = re.split(r"^=== (.*?) ===$", text, flags=re.M)
    modules = {}
    for name, body in zip(parts[1::2], parts[2::2]):
        if name == "design hierarchy":
            continue
        cells = {}
        in_list = False
        for line in body.splitlines():
            if re.match(r"^\s+\d+\s+\S+\s+cells$", line):
                in_list = True
                continue
            if not in_list:
                continue
            if not line.strip() or "submodules" in line or "Chip area" in line:
                break
            m = CELL_LINE.match(line)
            if not m:
                fail(f"{path}: module {name}: line does not parse: {line!r}")
            kind = m.group(3)
            if not (STD.search(kind) or MACRO.match(kind)):
                fail(f"{path}: module {name}: unknown cell {kind}")
            cells[kind] = cells.get(kind, 0) + int(m.group(1))
        if not cells:
            fail(f"{path}: module {name}: no cell list")
        modules[name] = cells
    if not modules:
        fail(f"{path}: no module statistics")
    return modules


def count(cells):
    std = sum(n for k, n in cells.items() if STD.search(k))
    buf = sum(n for k, n in cells.items()
              if k.startswith("BUFx") or k.startswith("TIE"))
    ff = sum(n for k, n in cells.items()
             if k.startswith(("DFF", "SDF", "ASYNC_DFF")))
    icg = sum(n for k, n in cells.items() if k.startswith("ICG"))
    return [std, std - buf, ff, icg]


def main():
    if len(sys.argv) != 3:
        fail("usage: module_sizes.py <hierarchical stat> <flat stat>")
    hier = parse(sys.argv[1])
    flat = parse(sys.argv[2])
    total = [0, 0, 0, 0]
    print(f"{'module':16s} {'copies':>6s} {'cells':>7s} {'logic':>7s} "
          f"{'flops':>6s} {'gates':>6s}  row")
    for prefix, row, insts, copies in GROUPS:
        names = [n for n in hier
                 if n == prefix or n.startswith(prefix + "$")]
        if len(names) != copies:
            fail(f"{sys.argv[1]}: {len(names)} copies of {prefix}, "
                 f"expected {copies}")
        sums = [0, 0, 0, 0]
        for n in names:
            sums = [a + b for a, b in zip(sums, count(hier[n]))]
        total = [a + b for a, b in zip(total, sums)]
        print(f"{prefix:16s} {copies:6d} {sums[0]:7,d} {sums[1]:7,d} "
              f"{sums[2]:6,d} {sums[3]:6,d}  {row} ({insts})")
    print(f"{'total':16s} {'':6s} {total[0]:7,d} {total[1]:7,d} "
          f"{total[2]:6,d} {total[3]:6,d}")
    ftotal = [0, 0, 0, 0]
    for cells in flat.values():
        ftotal = [a + b for a, b in zip(ftotal, count(cells))]
    print(f"{'flat netlist':16s} {'':6s} {ftotal[0]:7,d} {ftotal[1]:7,d} "
          f"{ftotal[2]:6,d} {ftotal[3]:6,d}")


if __name__ == "__main__":
    main()
