#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from defread import read_def  # noqa: E402

# "about 50,000 cells" is read as within a tenth
SPEC_CELLS = 50000
CELL_CEILING = 1.1
SLVT_SHARE = 0.25
RESERVED_SHARE = 1 / 3
EAST_TENTH = 0.10
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
EDGES = {"dp_": "north", "sd_": "north", "lq0_": "south", "lq1_": "south", "l1_": "south",
         "rt_": "west", "cmp_": "west", "tlb_": "east", "clk": "west", "rst_n": "west", "scan_": "west"}

results = []


def target(name, value, limit, passed, digits=3):
    text = f"{value:.{digits}f}" if isinstance(value, float) else str(value)
    print(f"TARGET {name} {text} {limit} {'PASS' if passed else 'FAIL'}")
    results.append(passed)


def read_lef(paths):
    sizes, directions = {}, {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"\nMACRO\s+(\S+).*?\n\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
        for name, body in re.findall(r"\nLAYER\s+(\S+)(.*?)\nEND\s+\1", text, re.S):
            direction = re.search(r"DIRECTION\s+(\w+)", body)
            if direction:
                directions[name] = direction.group(1)
    return sizes, directions


def read_rows_and_tracks(path, units):
    text = open(path).read()
    rows = re.findall(r"\nROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text)
    tracks = {}
    for axis, start, count, step, layer in re.findall(r"\nTRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text):
        tracks.setdefault((layer, axis), set()).update(
            (int(start) + index * int(step)) / units for index in range(int(count)))
    return rows, tracks


def netlist_cells(path):
    text = open(path).read()
    instances = re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M)
    return sum(1 for cell in instances if cell != "module" and not cell.startswith(PHYSICAL))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reserved-layer", default="M7")
    args = parser.parse_args()

    sizes, directions = read_lef(args.lef)
    design = read_def(args.layout)
    units = design["units"]
    rows, tracks = read_rows_and_tracks(args.layout, units)
    if not rows:
        sys.exit(f"targets: {args.layout} has no rows")
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0

    # cells
    missing = sorted({c["master"] for c in design["components"].values() if c["master"] not in sizes})
    if missing:
        sys.exit(f"targets: no LEF size for {' '.join(missing[:5])}")
    macros = {n: c for n, c in design["components"].items() if c["master"] in sizes and
              sizes[c["master"]][1] > 1.0}
    cells = {n: c for n, c in design["components"].items()
             if not c["master"].startswith(PHYSICAL)}
    unplaced = [n for n, c in design["components"].items() if c["status"] is None]
    if unplaced:
        sys.exit(f"targets: {len(unplaced)} components are not placed, such as {unplaced[0]}")
    ratio = len(cells) / SPEC_CELLS
    target("cells", len(cells), int(CELL_CEILING * SPEC_CELLS), ratio <= CELL_CEILING)
    target("cells_ratio", ratio, CELL_CEILING, ratio <= CELL_CEILING, 2)
    in_netlist = netlist_cells(args.netlist)
    target("cells_in_netlist", in_netlist, len(cells), in_netlist == len(cells))

    # utilization over the core, taps and macros included
    core_x0 = min(int(r[1]) for r in rows) / units
    core_y0 = min(int(r[2]) for r in rows) / units
    core_x1 = max(int(r[1]) + int(r[3]) * int(r[5]) for r in rows) / units
    heights = sorted({int(r[2]) for r in rows})
    row_height = min((b - a for a, b in zip(heights, heights[1:])), default=0) / units
    if row_height <= 0:
        sys.exit(f"targets: the row height of {args.layout} is unknown")
    core_y1 = max(int(r[2]) for r in rows) / units + row_height
    # the specification bounds utilization only at the start (43%, held by the floorplan
    # check) and for the shrunk revision (near 48%), so here it is reported, not judged
    area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in design["components"].values()
               if not re.match(r"(FILLER|DECAP)", c["master"]))
    utilization = area / ((core_x1 - core_x0) * (core_y1 - core_y0))
    print(f"FIGURE utilization {utilization:.3f}")

    # threshold mix
    slvt = sum(1 for c in cells.values() if c["master"].endswith("_SL"))
    share = slvt / max(len(cells), 1)
    target("slvt_share", share, SLVT_SHARE, share <= SLVT_SHARE)

    # reserved tracks: full-height blockages over the tracks of the preferred direction
    layer = args.reserved_layer
    axis = "X" if directions.get(layer) == "VERTICAL" else "Y"
    lines = sorted(tracks.get((layer, axis), []))
    if not lines:
        sys.exit(f"targets: no {axis} tracks on {layer}")
    stripes = []
    for name, bx0, by0, bx1, by1 in design["blockages"]:
        if name != layer:
            continue
        if axis == "X" and by0 <= y0 and by1 >= y1:
            stripes.append((bx0, bx1))
        elif axis == "Y" and bx0 <= x0 and bx1 >= x1:
            stripes.append((by0, by1))
    reserved = sum(1 for line in lines if any(low <= line <= high for low, high in stripes))
    target(f"{layer.lower()}_reserved_tracks", reserved / len(lines), f"{RESERVED_SHARE:.3f}",
           3 * reserved >= len(lines))

    # pins
    def edge(pin):
        distances = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
        return min(distances, key=distances.get)

    east_limit = x0 + (1 - EAST_TENTH) * width
    signal = {n: p for n, p in design["pins"].items() if p["use"] == "SIGNAL"}
    unplaced = [n for n, p in signal.items() if p["x"] is None]
    unknown = [n for n in signal if not n.startswith(tuple(EDGES))]
    if unplaced or unknown:
        sys.exit(f"targets: pins unplaced ({' '.join(unplaced[:3])}) or of no interface ({' '.join(unknown[:3])})")
    for prefix in sorted(EDGES):
        members = [p for n, p in signal.items() if n.startswith(prefix)]
        wrong = sum(1 for p in members if edge(p) != EDGES[prefix]) if members else "none"
        target(f"pins_{prefix.rstrip('_')}_off_{EDGES[prefix]}", wrong, 0, wrong == 0)
    crowded = sum(1 for p in signal.values() if edge(p) in ("north", "south") and p["x"] > east_limit)
    target("pins_north_south_in_east_tenth", crowded, 0, crowded == 0)

    # macros
    intruding = sum(1 for c in macros.values() if c["x"] + sizes[c["master"]][0] > east_limit)
    target("macros_in_east_tenth", intruding, 0, intruding == 0 and len(macros) > 0)

    failed = results.count(False)
    if failed:
        sys.exit(f"targets: {failed} of {len(results)} failed")
    print(f"targets: all {len(results)} passed")


if __name__ == "__main__":
    main()
