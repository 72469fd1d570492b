#!/usr/bin/env python3
# Sequential cells of a gate-level netlist

import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)")
MACROS = {"sle_tile", "fakeram7_128x64"}
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "parameter",
            "localparam", "defparam", "specify", "endspecify", "always", "initial", "genvar"}


def fail(message):
    print(f"four-state: FAIL: {message}")
    sys.exit(1)


def read_modules(file_name):
    with open(file_name) as handle:
        text = handle.read()

    # drop comments and attributes
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)

    # split into modules at line starts, because escaped names may hold the word module
    modules = {}
    for match in re.finditer(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)(.*?)^\s*endmodule\b", text, flags=re.S | re.M):
        modules[match.group(1).lstrip("\\")] = match.group(2)
    return modules


def instances(body):
    # one statement per instance: TYPE [#(...)] NAME (
    found = []
    for statement in body.split(";"):
        match = re.match(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s*(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\]\s*)?\(",
                         statement, flags=re.S)
        if match is None or match.group(1) in KEYWORDS:
            continue
        found.append((match.group(1).lstrip("\\"), match.group(2).lstrip("\\")))
    return found


def walk(modules, top):
    # list every leaf instance under top with its path
    leaves = []
    stack = [(top, [])]
    while stack:
        module, path = stack.pop()
        for kind, name in instances(modules[module]):
            if kind in modules:
                stack.append((kind, path + [name]))
            else:
                leaves.append((kind, path + [name]))
    return leaves


def reference(path):
    parts = []
    for part in path:
        if re.fullmatch(r"[A-Za-z_][\w$]*", part):
            parts.append(part)
        else:
            parts.append("\\" + part + " ")
    return "dut." + ".".join(parts)


def read_models(files):
    # output ports and state of every cell model
    models = {}
    for file_name in files:
        with open(file_name) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\S+?)\s*\((.*?)^endmodule", text, flags=re.S | re.M):
            body = match.group(2)
            outputs = re.findall(r"^\s*output\s+(?:reg\s+|wire\s+)?(\w+)\s*[;,)]", body, flags=re.M)
            models[match.group(1)] = (sorted(set(outputs)), bool(re.search(r"\balways\b", body)))
    return models


def main():
    if len(sys.argv) < 5 or sys.argv[1] not in ("cells", "check"):
        fail("give cells NETLIST TOP CELLS_FILE or check NETLIST TOP SVH_FILE MODEL...")
    mode, netlist, top = sys.argv[1], sys.argv[2], sys.argv[3]
    modules = read_modules(netlist)
    if top not in modules:
        fail(f"{netlist} holds no module {top}")
    leaves = walk(modules, top)
    kinds = sorted({kind for kind, _ in leaves})

    if mode == "cells":
        tiles = sum(1 for kind, _ in leaves if kind == "sle_tile")
        srams = sum(1 for kind, _ in leaves if kind == "fakeram7_128x64")
        print(f"four-state: {len(leaves)} leaf instances of {len(kinds)} cell types in {len(modules)} modules, "
              f"{tiles} tiles stubbed, {srams} SRAMs modelled")
        if tiles == 0:
            fail(f"{netlist} holds no sle_tile instance to stub")
        with open(sys.argv[4], "w") as out:
            out.write("".join(kind + "\n" for kind in kinds if kind not in MACROS))
        return

    # match the name pattern against the models
    models = read_models(sys.argv[5:])
    missing = [kind for kind in kinds if kind not in MACROS and kind not in models]
    if missing:
        fail(f"no simulation model for {' '.join(missing)}")
    for kind in kinds:
        if kind in MACROS:
            continue
        outputs, stateful = models[kind]
        if stateful and not SEQUENTIAL.match(kind):
            fail(f"{kind} holds state but its name is not in the sequential cell list")
        if SEQUENTIAL.match(kind) and not stateful:
            fail(f"{kind} is named as sequential but its model holds no state")
        if SEQUENTIAL.match(kind) and not outputs:
            fail(f"{kind} has no output in its model")

    # write one check per output pin of every sequential cell
    counts = {}
    checks = []
    probes = []
    for kind, path in sorted(leaves, key=lambda leaf: leaf[1]):
        if kind in MACROS or not SEQUENTIAL.match(kind):
            continue
        counts[kind] = counts.get(kind, 0) + 1
        label = "/".join(path).replace("\\", "\\\\").replace('"', '\\"')
        for pin in models[kind][0]:
            checks.append(f"  if ((^{reference(path)}.{pin}) === 1'bx) begin unknown++; if (!flop_seen[{len(checks)}]) begin "
                          f"flop_seen[{len(checks)}] = 1'b1; report_unknown(\"{label}/{pin}\"); end end\n")
            probes.append(f"  if ((^{reference(path)}.{pin}) === 1'bx) unknown++;\n")
    flops = sum(counts.values())
    for kind in sorted(counts):
        print(f"four-state: {counts[kind]:6d} {kind}")
    print(f"four-state: {flops} sequential cells, {len(checks)} output pins to check")
    if flops == 0:
        fail(f"no sequential cell found in {netlist}")

    with open(sys.argv[4], "w") as out:
        out.write(f"// Generated by tests/four_state/netlist_flops.py from {netlist}; do not edit\n")
        out.write(f"localparam int TOP_FLOP_WIRES = {len(checks)};\n")
        out.write(f"localparam int TOP_FLOP_CELLS = {flops};\n\n")
        out.write("// report each output once\n")
        out.write("bit flop_seen [TOP_FLOP_WIRES];\n\n")
        out.write("task automatic check_top_flops(inout int unknown);\n")
        out.writelines(checks)
        out.write("endtask\n\n")
        out.write("function automatic int count_unknown_flops();\n")
        out.write("  int unknown = 0;\n")
        out.writelines(probes)
        out.write("  return unknown;\n")
        out.write("endfunction\n")


if __name__ == "__main__":
    main()
