import argparse
import glob
import os
import re
import sys
from collections import defaultdict

from defread import bus_order, read_def

SIDES = {"dp_": "north", "sd_": "north", "lq0_": "south", "lq1_": "south", "l1_": "south",
         "rt_": "west", "cmp_": "west", "clk": "west", "rst_n": "west", "scan_": "west", "tlb_": "east"}
DEF_ORIENT = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\S+)\s+(.*)$", line)
        if match:
            value = match.group(2).strip()
            settings[match.group(1)] = value[1:-1].split() if value.startswith("{") else value
    return settings


def read_sizes(platform):
    sizes = {}
    for path in glob.glob(os.path.join(platform, "lef", "*.lef")):
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(path).read(), re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def core_box(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = [[int(v) for v in row] for row in re.findall(r"ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text)]
    heights = sorted({row[1] for row in rows})
    row_height = min(b - a for a, b in zip(heights, heights[1:]))
    x0 = min(row[0] for row in rows)
    x1 = max(row[0] + row[2] * row[3] for row in rows)
    return x0 / units, heights[0] / units, x1 / units, (heights[-1] + row_height) / units


def side_of(pin, die):
    x0, y0, x1, y1 = die
    distances = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
    return min(distances, key=distances.get)


def trace_chains(design):
    net_of = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
    masters = {name: comp["master"] for name, comp in design["components"].items()}
    lengths = []
    for name in sorted((n for n in design["pins"] if n.startswith("scan_in[")), key=bus_order):
        net, count, seen = design["pins"][name]["net"], 0, set()
        while net and net not in seen:
            seen.add(net)
            flop, queue = None, [net]
            while queue and flop is None:
                current = queue.pop(0)
                for inst, pin in design["nets"].get(current, []):
                    if pin == "SI":
                        flop = inst
                    elif pin == "A" and masters.get(inst, "").startswith(("BUF", "HB", "INV", "CKINV")):
                        queue.append(net_of.get((inst, "Y")))
            if flop is None:
                break
            count += 1
            net = net_of.get((flop, "QN"))
        lengths.append(count)
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True, action="append", help="settings files, later ones override")
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    args = parser.parse_args()
    settings = {}
    for path in args.settings:
        settings.update(read_settings(path))
    sizes = read_sizes(os.environ["PLATFORM_DIR"])
    failures = []

    def check(condition, text):
        print(("ok    " if condition else "FAIL  ") + text)
        if not condition:
            failures.append(text)

    # outline and starting utilization
    floorplan = read_def(args.floorplan)
    die = floorplan["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = float(settings["aspect_ratio"])
    check(abs(width / height - aspect) < 0.01 * aspect, f"outline {width:.2f} x {height:.2f} um is {aspect:g}:1")
    cx0, cy0, cx1, cy1 = core_box(args.floorplan)
    area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in floorplan["components"].values() if c["master"] in sizes)
    utilization = 100 * area / ((cx1 - cx0) * (cy1 - cy0))
    target = 100 * float(settings["utilization"])
    check(abs(utilization - target) <= 2, f"utilization at floorplan {utilization:.1f}% (target {target:.0f} +/- 2)")

    # macros
    placed = read_def(args.placed)
    east_limit = die[0] + (1 - float(settings["east_keepout"])) * width
    macros = {n: c for n, c in placed["components"].items() if c["master"] == settings["macro_master"]}
    check(len(macros) == 11, f"{len(macros)} {settings['macro_master']} macros")
    for name, macro in sorted(macros.items()):
        w, h = sizes[macro["master"]]
        inside = cx0 <= macro["x"] and macro["x"] + w <= cx1 and cy0 <= macro["y"] and macro["y"] + h <= cy1
        check(inside and macro["x"] + w <= east_limit, f"{name} inside the core and west of {east_limit:.1f} um")

    def find(short):
        column = re.match(r"u_col(\d+)$", short)
        pattern = rf"(u_col{column.group(1)}|\[{column.group(1)}\]\.u_col)\b" if column else rf"\b{short}\b"
        return next((n for n in macros if re.search(pattern, n)), None)

    row = [find(n) for n in settings["coalescer_order"]]
    if None not in row:
        west_to_east = [n for n in sorted(row, key=lambda n: macros[n]["x"])]
        check(west_to_east == row, "coalescer macros in column order, west to east, mask in the middle")
        check(len({macros[n]["y"] for n in row}) == 1 and max(macros[n]["y"] for n in row) < cy0 + 0.3 * (cy1 - cy0),
              "coalescer macros in one row along the south edge")
        for index, name in enumerate(row):
            short = settings["coalescer_order"][index]
            expected = "R0" if short == "u_mask" or int(short[-1]) % 2 else "MY"
            check(macros[name]["orient"] == DEF_ORIENT[expected], f"{short} is {expected}")
    else:
        check(False, "every coalescer macro found")
    banks = [find(n) for n in settings["bank_order"]]
    if None not in banks:
        west, east = banks
        check(macros[west]["orient"] == "FN" and macros[east]["orient"] == "N" and macros[west]["x"] < macros[east]["x"],
              "bank macros face one channel")
    else:
        check(False, "both bank macros found")

    # pins
    wrong, east_tenth, layers = [], [], set()
    for name, pin in placed["pins"].items():
        if pin["use"] != "SIGNAL":
            continue
        prefix = next((p for p in SIDES if name.startswith(p)), None)
        if pin["x"] is None or prefix is None:
            wrong.append(name)
            continue
        side = side_of(pin, die)
        layers.add(pin["layer"])
        if side != SIDES[prefix]:
            wrong.append(name)
        if side in ("north", "south") and pin["x"] > east_limit:
            east_tenth.append(name)
    check(not wrong, f"pin sides per interface ({len(wrong)} wrong: {' '.join(wrong[:5])})")
    check(not east_tenth, f"north and south pins off the eastern tenth ({len(east_tenth)} in it)")
    clock = placed["pins"].get("clk")
    check(clock is not None and abs(clock["y"] - (die[1] + height / 2)) < 0.05 * height, "clk at the middle of the west edge")
    l1_layers = {pin["layer"] for name, pin in placed["pins"].items() if name.startswith("l1_")}
    check(l1_layers == {"M5"}, f"l1_ pins on M5 ({' '.join(sorted(l1_layers))})")

    # routing layers and the reserved M7 stripes
    low, high = (int(layer[1:]) for layer in settings["signal_layers"].split("-"))
    check(1 <= low <= high == 7, f"signal layers {settings['signal_layers']} within M1 to M7, up to M7")
    check(all(int(layer[1:]) <= 7 for layer in layers if layer), f"pins on {' '.join(sorted(layers))}")
    stripes = sorted(b for b in placed["blockages"] if b[0] == settings["reserved_layer"])
    share = sum(b[3] - b[1] for b in stripes) / width if stripes else 0
    full = all(b[2] <= die[1] and b[4] >= die[3] for b in stripes)
    pitches = {round(b[1] - a[1], 3) for a, b in zip(stripes, stripes[1:])}
    check(len(stripes) > 1 and full and len(pitches) == 1 and abs(share - float(settings["reserved_share"])) < 0.02,
          f"{len(stripes)} M7 stripes over the full height, {100 * share:.1f}% of the width, pitch {' '.join(map(str, pitches))}")

    # scan chains
    lengths = trace_chains(placed)
    scan_flops = [name for name, c in placed["components"].items() if c["master"].startswith("SDF")]
    # spare flops wait outside the chains with their scan input tied to a spare tie net
    tied = {inst for net, pins in placed["nets"].items() if net.startswith("spare_")
            for inst, pin in pins if pin == "SI" and inst.startswith("spare_")}
    flops = len(scan_flops) - len(tied & set(scan_flops))
    if tied:
        print(f"note  {len(tied)} spare flops with the scan input tied are left out of the chains")
    chains = int(settings["scan_chains"])
    if any(lengths):
        check(len(lengths) == chains and max(lengths) - min(lengths) <= 1 and sum(lengths) == flops,
              f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, {sum(lengths)} of {flops} flops")
    else:
        print(f"note  scan chains not stitched yet ({flops} scan flops)")

    if failures:
        sys.exit(f"{len(failures)} floorplan checks failed")


if __name__ == "__main__":
    main()
