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
pending = set()


# a failed item with a row in the pending list is OPEN and fails nothing
def target(name, value, limit, passed, digits=3, key=None):
    text = f"{value:.{digits}f}" if isinstance(value, float) else str(value)
    key = key or f"targets-{name}"
    verdict = "PASS" if passed else f"OPEN {key}" if key in pending else "FAIL"
    print(f"TARGET {name} {text} {limit} {verdict}")
    results.append((key, passed))


def read_pending(path):
    if not os.path.exists(path):
        return set()
    keys = (line.split(None, 1)[0] for line in open(path) if line.strip())
    return {key for key in keys if key.startswith("targets-")}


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


def netlist_masters(path):
    text = open(path).read()
    instances = re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M)
    return [cell for cell in instances if cell != "module" and not cell.startswith(PHYSICAL)]


def netlist_cells(path):
    return len(netlist_masters(path))


def read_outline(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = tuple(int(v) for v in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups())
    pins = {}
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    for entry in section.group(1).split(";\n") if section else []:
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+\S+(.*)", entry, re.S)
        if not match or "USE POWER" in entry or "USE GROUND" in entry:
            continue
        place = re.search(r"(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", match.group(2))
        shapes = re.findall(r"LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                            match.group(2))
        pins[match.group(1).replace("\\", "")] = {
            "place": (int(place.group(1)), int(place.group(2))) if place else None,
            "orient": place.group(3) if place else None,
            "shapes": sorted((layer, *map(int, box)) for layer, *box in shapes)}
    blockages = []
    section = re.search(r"\nBLOCKAGES \d+ ;(.*?)\nEND BLOCKAGES", text, re.S)
    if section:
        for layer, *box in re.findall(r"-\s+LAYER\s+(\S+)[^;]*?RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                      section.group(1)):
            blockages.append((layer, *map(int, box)))
    return units, die, pins, blockages


def full_height(rects, layer, die):
    return {(x0, x1) for name, x0, y0, x1, y1 in rects if name == layer and y0 <= die[1] and y1 >= die[3]}


def miss(text):
    print(f"  miss: {text}")


def describe(pin, units):
    if pin is None or pin["place"] is None:
        return "unplaced"
    shapes = " ".join(f"{layer} " + " ".join(f"{v / units:g}" for v in box) for layer, *box in pin["shapes"])
    return f"at {pin['place'][0] / units:g} {pin['place'][1] / units:g} {pin['orient']} ({shapes})"


def revision_b(args, sizes, core_area):
    units, die, pins, blockages = read_outline(args.layout)
    reference_units, reference_die, reference_pins, reference_blockages = read_outline(args.reference)
    if units != reference_units:
        sys.exit(f"targets: {args.layout} and {args.reference} have different units")
    if not reference_pins:
        sys.exit(f"targets: {args.reference} has no pins")
    strip = round(args.strip * units)

    # die: revision A's less the east strip
    expected = (reference_die[0], reference_die[1], reference_die[2] - strip, reference_die[3])
    target("die_width_um", (die[2] - die[0]) / units, f"{(expected[2] - expected[0]) / units:.3f}", die == expected)
    if die != expected:
        miss(f"die {' '.join(f'{v / units:g}' for v in die)}, expected {' '.join(f'{v / units:g}' for v in expected)}")

    # north, south and west pins as in revision A
    east = {n for n in reference_pins if n.startswith(tuple(p for p, side in EDGES.items() if side == "east"))}
    moved, restyled = [], []
    for name, pin in sorted(reference_pins.items()):
        if name in east:
            continue
        now = pins.get(name)
        if now is None or now["place"] != pin["place"]:
            moved.append(f"{name} {describe(now, units)}, revision A {describe(pin, units)}")
        elif now["shapes"] != pin["shapes"] or now["orient"] != pin["orient"]:
            restyled.append(f"{name} {describe(now, units)}, revision A {describe(pin, units)}")
    moved += [f"{name} is not in revision A" for name in sorted(set(pins) - set(reference_pins))]
    target("pins_kept_position", len(moved), 0, not moved)
    target("pins_kept_layer_shape", len(restyled), 0, not restyled)
    for text in (moved + restyled)[:10]:
        miss(text)

    # east pins moved by the strip, in the same order
    offset, restyled = [], []
    for name in sorted(east):
        pin, now = reference_pins[name], pins.get(name)
        if now is None or now["place"] is None or pin["place"] is None:
            offset.append(f"{name} is not placed in both revisions")
            continue
        if now["place"] != (pin["place"][0] - strip, pin["place"][1]):
            offset.append(f"{name} {describe(now, units)}, revision A {describe(pin, units)}")
        if now["shapes"] != pin["shapes"] or now["orient"] != pin["orient"]:
            restyled.append(f"{name} {describe(now, units)}, revision A {describe(pin, units)}")
    target("pins_east_offset", len(offset), 0, not offset and bool(east))
    target("pins_east_layer_shape", len(restyled), 0, not restyled)
    for text in (offset + restyled)[:10]:
        miss(text)
    placed = [n for n in east if pins.get(n) and pins[n]["place"] and reference_pins[n]["place"]]
    before = sorted(placed, key=lambda n: (reference_pins[n]["place"][1], reference_pins[n]["place"][0], n))
    after = sorted(placed, key=lambda n: (pins[n]["place"][1], pins[n]["place"][0], n))
    misplaced = [a for a, b in zip(before, after) if a != b]
    target("pins_east_order", len(misplaced), 0, not misplaced and len(placed) == len(east))
    if misplaced:
        miss(f"east order differs from {misplaced[0]} on")

    # reserved stripes of revision A that lie inside the new die
    layer = args.reserved_layer
    kept = full_height(blockages, layer, die)
    lost = sorted(s for s in full_height(reference_blockages, layer, reference_die)
                  if s[0] >= die[0] and s[1] <= die[2] and s not in kept)
    target(f"{layer.lower()}_stripes_kept", len(lost), 0, not lost and bool(kept))
    for x0, x1 in lost[:10]:
        miss(f"{layer} stripe {x0 / units:.3f} to {x1 / units:.3f} um is missing")



def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reserved-layer", default="M7")
    parser.add_argument("--reference", help="revision A's final DEF, for the revision B targets")
    parser.add_argument("--strip", type=float, help="width of the east strip that revision B gives up, um")
    parser.add_argument("--synth", help="the frozen synthesized netlist, for the floorplan utilization")
    parser.add_argument("--pending", default=os.path.relpath(os.path.join(os.path.dirname(__file__), "pending")),
                        help="the pending list, whose targets- rows are read")
    args = parser.parse_args()
    if args.reference and (args.strip is None or not args.synth):
        sys.exit("targets: --reference needs --strip and --synth")
    pending.update(read_pending(args.pending))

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
    target("cells_ratio", ratio, CELL_CEILING, ratio <= CELL_CEILING, 2, key="targets-cells")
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
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    utilization = area / core_area
    print(f"FIGURE utilization_final {utilization:.3f}")

    # utilization at the floorplan, the basis of the 43% start: the frozen synthesized
    # netlist's cells and macros and the layout's taps
    if args.synth:
        masters = netlist_masters(args.synth)
        unknown = sorted({m for m in masters if m not in sizes})
        if not masters or unknown:
            sys.exit(f"targets: {args.synth} has no cells or cells of no LEF size ({' '.join(unknown[:5])})")
        taps = [c["master"] for c in design["components"].values() if c["master"].startswith("TAPCELL")]
        start = sum(sizes[m][0] * sizes[m][1] for m in masters + taps)
        print(f"FIGURE utilization_floorplan {start / core_area:.3f}")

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
    if args.reference:
        # The eastern tenth was kept clear for this strip; here the north and south pins
        # are held to revision A's places instead, and macros may move.
        print("note: the eastern tenth is not judged in revision B")
        revision_b(args, sizes, core_area)
    else:
        crowded = sum(1 for p in signal.values() if edge(p) in ("north", "south") and p["x"] > east_limit)
        target("pins_north_south_in_east_tenth", crowded, 0, crowded == 0)

        # macros
        intruding = sum(1 for c in macros.values() if c["x"] + sizes[c["master"]][0] > east_limit)
        target("macros_in_east_tenth", intruding, 0, intruding == 0 and len(macros) > 0)

    # a row under which nothing fails is reported, since it must be removed
    for key in sorted(pending):
        if all(passed for item, passed in results if item == key):
            print(f"note: {key} is listed in {args.pending}, but no target under it fails")

    failed = sum(1 for key, passed in results if not passed and key not in pending)
    opened = sum(1 for key, passed in results if not passed and key in pending)
    keys = " ".join(sorted({key for key, passed in results if not passed and key in pending}))
    if failed:
        sys.exit(f"targets: {failed} of {len(results)} failed" + (f", {opened} more open ({keys})" if opened else ""))
    if opened:
        print(f"targets: {opened} of {len(results)} open, listed in {args.pending} ({keys}); the others passed")
        return
    print(f"targets: all {len(results)} passed")


if __name__ == "__main__":
    main()
