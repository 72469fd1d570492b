"""Measure two groups of ASAP7 metal rules over a whole GDS.

check.py GDS [--top NAME] [--block CELL] [--limit N]

Both groups are rules that sign-off's DRC leaves out: it runs the flow's deck
on some 10 um windows of a large die only, the deck tests the width rule of M4
to M7 on shapes shorter than the layer's maximum width only, and its spacing
rules for short edges on M1 to M3 drop every marker that touches an edge
longer than 36 nm, which every tip-to-side and most tip-to-tip gaps do.

Width (design rule manual, M4-M5 and M6-M7 rules, W.3): the width of an M4 to
M7 shape across its routing direction may not be an even multiple of the
layer's minimum width. Each pair of opposite edges along the routing direction
closer than the layer's maximum width is measured, whatever the shape's length.

Gaps at short edges on M1 to M3 (M1-M3 rules), between edges that face each
other (projection metric):
  S.2  one edge <= 36 nm, the other longer      25 nm
  S.3  both edges 24 to 36 nm                   27 nm
  S.4  both edges < 24 nm                       31 nm
  S.5  one edge 24 to 36 nm, the other < 24 nm  31 nm

A marker whose place is reached only by the shapes of the kit's cells (names
*_ASAP7_75t_* and fakeram*) is counted apart as the cells' own and not judged:
the kit's cell layouts are taken as right. Every other marker is judged. The
script prints a line for each rule, the first places of each judged marker,
and ends with 'layout-rules: PASS' or 'layout-rules: FAIL'. It exits 1 on a
judged marker and 2 on a file, layer or cell it can't read.

With --block CELL, a judged marker that lies wholly inside the outline of a
placed copy of CELL (a hardened block that its own run checks) is counted
apart and not judged again.
"""

import argparse
import re
import sys

import klayout.db as db

KIT_CELL = re.compile(r".*_ASAP7_75t_(R|L|SL|SRAM)$|^fakeram.*")

LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}
# the flow's GDS puts pin shapes on this datatype of their metal layer
PIN_DATATYPE = 251

# minimum and maximum width, and routing direction, of M4 to M7
WIDTH_RULES = {
    "M4": (24, 480, "horizontal"),
    "M5": (24, 480, "vertical"),
    "M6": (32, 640, "horizontal"),
    "M7": (32, 640, "vertical"),
}


def fail_read(message):
    print(f"layout-rules: ERROR: {message}")
    print("layout-rules: FAIL")
    sys.exit(2)


def nm(value_nm, dbu):
    """nanometres to database units"""
    return int(round(value_nm / 1000.0 / dbu))


class Layout:
    def __init__(self, path, top_name):
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except Exception as error:  # a missing or broken file
            fail_read(f"can't read {path}: {error}")
        if top_name:
            self.top = self.layout.cell(top_name)
            if self.top is None:
                fail_read(f"{path} has no cell {top_name}")
        else:
            tops = self.layout.top_cells()
            if len(tops) != 1:
                fail_read(f"{path} has {len(tops)} top cells; name one with --top")
            self.top = tops[0]
        self.dbu = self.layout.dbu
        self.kit_cells = [cell.cell_index() for cell in self.layout.each_cell() if KIT_CELL.match(cell.name)]

    def regions(self, name):
        """(every shape of the layer, merged; the kit cells' shapes alone, merged).
        A layer's metal is its drawing (datatype 0) and its pin shapes (251)."""
        indexes = [self.layout.find_layer(LAYERS[name], datatype) for datatype in (0, PIN_DATATYPE)]
        indexes = [index for index in indexes if index is not None]
        if not indexes:
            return None, None
        every = db.Region()
        kit = db.Region()
        for index in indexes:
            every += db.Region(self.top.begin_shapes_rec(index))
            if self.kit_cells:
                kit_iter = self.top.begin_shapes_rec(index)
                kit_iter.unselect_all_cells()
                kit_iter.select_cells(self.kit_cells)
                kit += db.Region(kit_iter)
        return every.merged(), kit.merged()


def judged(pairs, kit_pairs):
    """(edge pairs whose marker is not also a marker of the kit cells' shapes alone,
    how many are)"""
    if kit_pairs is None or kit_pairs.is_empty():
        return pairs, 0
    own = pairs.not_inside(kit_pairs.polygons(1))
    return own, pairs.count() - own.count()


def spacing(edges_a, edges_b, distance):
    """facing edges of a and b (or of a alone) closer than the distance"""
    if edges_b is None:
        return edges_a.space_check(distance, False, db.Metrics.Projection)
    return edges_a.separation_check(edges_b, distance, False, db.Metrics.Projection)


def even_widths(region, minimum, maximum, direction):
    """width pairs along the routing direction at an even multiple of the minimum"""
    pairs = region.width_check(maximum + 1, False, db.Metrics.Projection)
    pairs = pairs.with_angle_both(0, False) if direction == "horizontal" else pairs.with_angle_both(90, False)
    found = db.EdgePairs()
    for multiple in range(2, maximum // minimum + 1, 2):
        found += pairs.with_distance(multiple * minimum - 1, multiple * minimum + 2, False)
    return found


def gap_rules(name, every, dbu):
    """(rule, edge pairs) for the short-edge gaps of M1 to M3"""
    if name not in ("M1", "M2", "M3"):
        return []
    edges = every.edges()
    short_a = edges.with_length(nm(24, dbu), nm(36, dbu) + 1, False)
    short_b = edges.with_length(0, nm(24, dbu), False)
    long_edges = edges.with_length(nm(36, dbu) + 1, None, False)
    short = short_a + short_b
    return [
        (f"{name}.S.2 tip to side 25 nm", spacing(short, long_edges, nm(25, dbu))),
        (f"{name}.S.3 tip to tip 27 nm", spacing(short_a, None, nm(27, dbu))),
        (f"{name}.S.4 tip to tip 31 nm", spacing(short_b, None, nm(31, dbu))),
        (f"{name}.S.5 tip to tip 31 nm", spacing(short_a, short_b, nm(31, dbu))),
    ]


def main():
    parser = argparse.ArgumentParser(description="ASAP7 width and short-edge gap rules over a whole GDS")
    parser.add_argument("gds")
    parser.add_argument("--top", default="")
    parser.add_argument("--block", default="", help="a block cell whose copies its own run checks")
    parser.add_argument("--limit", type=int, default=10, help="judged places printed for each rule")
    args = parser.parse_args()

    layout = Layout(args.gds, args.top)
    dbu = layout.dbu
    print(f"layout-rules: {args.gds}, top cell {layout.top.name}, {len(layout.kit_cells)} kit cells, dbu {dbu} um")
    outlines = db.Region()
    if args.block:
        block = layout.layout.cell(args.block)
        if block is None:
            fail_read(f"{args.gds} has no cell {args.block}")
        for instance in layout.top.each_inst():
            if instance.cell_index == block.cell_index():
                for each in instance.cell_inst.each_trans():
                    outlines.insert(block.bbox().transformed(each))
        if outlines.is_empty():
            fail_read(f"{layout.top.name} places no copy of {args.block}")
        print(f"layout-rules: {outlines.count()} copies of {args.block}; markers inside them are counted apart")

    total = 0
    missing = []
    for name in LAYERS:
        every, kit = layout.regions(name)
        if every is None:
            missing.append(name)
            continue
        rules = []
        if name in WIDTH_RULES:
            minimum, maximum, direction = WIDTH_RULES[name]
            rules.append((f"{name}.W.3 width an even multiple of {minimum} nm",
                          even_widths(every, nm(minimum, dbu), nm(maximum, dbu), direction),
                          even_widths(kit, nm(minimum, dbu), nm(maximum, dbu), direction)))
        kit_gaps = dict(gap_rules(name, kit, dbu)) if not kit.is_empty() else {}
        for rule, pairs in gap_rules(name, every, dbu):
            rules.append((rule, pairs, kit_gaps.get(rule)))
        for rule, pairs, kit_pairs in rules:
            own, cells = judged(pairs, kit_pairs)
            inside = ""
            if not outlines.is_empty():
                in_blocks = own.inside(outlines)
                own = own.not_inside(outlines)
                inside = f", {in_blocks.count()} inside the copies of {args.block}"
            total += own.count()
            print(f"layout-rules: {rule}: {own.count()} judged, {cells} inside the kit's cells{inside} "
                  f"({every.count()} shapes)")
            for count, pair in enumerate(own.each()):
                if count == args.limit:
                    break
                box = pair.bbox()
                print(f"layout-rules:   at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to "
                      f"({box.right * dbu:.3f}, {box.top * dbu:.3f}) um, {pair.distance() * dbu * 1000:.1f} nm")
    if missing:
        # the flow's GDS of a routed block holds every metal layer up to its top one
        print(f"layout-rules: layers with no shapes: {' '.join(missing)}")
    if len(missing) == len(LAYERS):
        fail_read(f"{args.gds} holds none of the metal layers")
    print(f"layout-rules: {total} judged markers")
    print(f"layout-rules: {'PASS' if total == 0 else 'FAIL'}")
    sys.exit(0 if total == 0 else 1)


if __name__ == "__main__":
    main()
