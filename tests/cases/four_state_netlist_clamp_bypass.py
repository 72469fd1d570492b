#!/usr/bin/env python3
# Deliberate test bug: tile 0's changed flag bypasses its isolation clamp

import re
import sys

CLAMP = re.compile(r"\\?u_iso0[./]g_clamp\[0\][./]u_and\s")


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        text = handle.read()

    # find the clamp gate of bit 0, the changed flag
    matches = list(CLAMP.finditer(text))
    if len(matches) != 1:
        sys.exit(f"four-state: {len(matches)} clamp gates u_iso0.g_clamp[0].u_and in {source}, 1 expected")
    start = matches[0].start()
    end = text.index(";", start)

    # tie its enable high, so the unknown flag passes at all times
    gate, count = re.subn(r"\.B\s*\([^()]*\)", ".B(1'b1)", text[start:end])
    if count != 1:
        sys.exit(f"four-state: the clamp gate has {count} B pins, 1 expected")
    with open(target, "w") as out:
        out.write(text[:start] + gate + text[end:])
    print(f"four-state: tied B of u_iso0.g_clamp[0].u_and high in {target}")


if __name__ == "__main__":
    main()
