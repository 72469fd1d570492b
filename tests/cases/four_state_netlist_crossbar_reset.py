#!/usr/bin/env python3
# Deliberate test bug: the crossbar's registers take the fabric reset

import re
import sys

OUTPUTS = {"Y", "QN", "GCLK", "SN", "CON", "H", "L"}
STOPS = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG|sle_tile$|fakeram)")
BUFFERS = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTERS = re.compile(r"^(INV|CKINV)")


def read_cells(text):
    # name, type and pin connections of every instance with scalar nets
    cells = {}
    drivers = {}
    loads = {}
    pattern = r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);"
    for match in re.finditer(pattern, text, flags=re.S | re.M):
        kind, name, body = match.group(1), match.group(2), match.group(3)
        if kind in ("module", "input", "output", "wire"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\)", body):
            pins[pin] = net.strip()
        cells[name] = (kind, pins, match.start(), match.end())
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = name
            else:
                loads.setdefault(net, []).append((name, pin))
    return cells, drivers, loads


def reset_tree(root, cells, drivers, loads):
    # follow buffers and inverters both ways, noting each net's polarity
    polarity = {root: 1}
    stack = [root]
    while stack:
        net = stack.pop()
        neighbours = []
        if net in drivers:
            neighbours.append((drivers[net], "A"))
        neighbours += [(name, "Y") for name, _ in loads.get(net, [])]
        for name, pin in neighbours:
            kind, pins, _, _ = cells[name]
            if not BUFFERS.match(kind) or pin not in pins:
                continue
            other = pins[pin]
            if other not in polarity:
                polarity[other] = -polarity[net] if INVERTERS.match(kind) else polarity[net]
                stack.append(other)
    return polarity


def first_registers(start, cells, loads):
    # registers reached from one gate through logic alone
    seen = {start}
    found = set()
    stack = [start]
    while stack:
        kind, pins, _, _ = cells[stack.pop()]
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                continue
            for name, _ in loads.get(net, []):
                if STOPS.match(cells[name][0]):
                    found.add(name.lstrip("\\"))
                elif name not in seen:
                    seen.add(name)
                    stack.append(name)
    return found


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        text = handle.read()
    cells, drivers, loads = read_cells(text)
    for net in ("eclk_rst_n", "fabric_rst_eclk_n"):
        if net not in drivers:
            sys.exit(f"four-state: no driver of {net} in {source}")
    engine = reset_tree("eclk_rst_n", cells, drivers, loads)
    fabric = reset_tree("fabric_rst_eclk_n", cells, drivers, loads)
    substitute = {}
    for sign in (1, -1):
        nets = sorted(net for net, value in fabric.items() if value == sign)
        if not nets:
            sys.exit(f"four-state: the fabric reset has no net of polarity {sign}")
        substitute[sign] = "fabric_rst_eclk_n" if sign == 1 else nets[0]

    # find the gates that take the engine reset into a crossbar register, shared ones included
    edits = {}
    moved = set()
    for net, sign in engine.items():
        for name, pin in loads.get(net, []):
            kind = cells[name][0]
            if BUFFERS.match(kind) or STOPS.match(kind):
                continue
            registers = first_registers(name, cells, loads)
            if any(register.startswith("u_crossbar.") for register in registers):
                edits.setdefault(name, []).append((pin, substitute[sign]))
                moved |= registers
    if not edits:
        sys.exit(f"four-state: no engine reset gate reaches a crossbar register in {source}")

    # reconnect their reset pins to the fabric reset, from the end of the file back
    for name in sorted(edits, key=lambda name: cells[name][2], reverse=True):
        _, _, start, end = cells[name]
        gate = text[start:end]
        for pin, net in edits[name]:
            connection = f".{pin}({net} )" if net.startswith("\\") else f".{pin}({net})"
            gate, count = re.subn(r"\.%s\s*\([^()]*\)" % pin, lambda _: connection, gate)
            if count != 1:
                sys.exit(f"four-state: {name} has {count} pins {pin}, 1 expected")
        text = text[:start] + gate + text[end:]
    with open(target, "w") as out:
        out.write(text)
    crossbar = sum(1 for register in moved if register.startswith("u_crossbar."))
    print(f"four-state: {len(edits)} engine reset gates moved to the fabric reset in {target}, "
          f"reaching {crossbar} crossbar and {len(moved) - crossbar} other registers")


if __name__ == "__main__":
    main()
