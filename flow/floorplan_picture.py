import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from defread import read_def  # noqa: E402

# drawing layers and their colours
STYLE = {
    "outline": (1, 0xc0c0c0, 0),
    "density1": (2, 0x303848, 0),
    "density2": (3, 0x48566c, 0),
    "density3": (4, 0x6a7c98, 0),
    "stripes": (5, 0xb050a0, 0),
    "coalescer": (6, 0xe0b040, 0),
    "banks": (7, 0x40b0e0, 0),
    "pins": (8, 0x60e060, 0),
    "labels": (9, 0xffffff, 0),
    "spares": (10, 0xe04040, 0),
    "fix": (11, 0x40ff80, 0),
}
BIN = 4.32
PIN_MARK = 2.0
EDGE_LABELS = {"dp_": "dp_ dispatch", "sd_": "sd_ store data", "l1_": "l1_ line write",
               "lq0_": "lq queries", "rt_": "rt_ cmp_", "tlb_": "tlb_"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", required=True, help="the macro LEF, for the macro size")
    parser.add_argument("--reserved-layer", default="M7")
    parser.add_argument("--width", type=int, default=640)
    parser.add_argument("--fix-report", help="a metal fix's report, whose spare cells are drawn apart")
    parser.add_argument("output")
    args = parser.parse_args()

    design = read_def(args.layout)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(args.lef).read())
    if not size:
        sys.exit(f"floorplan_picture: no SIZE in {args.lef}")
    macro_width, macro_height = float(size.group(1)), float(size.group(2))
    x0, y0, x1, y1 = design["die"]

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("vsq")
    layers = {name: layout.layer(number, datatype) for name, (number, _, datatype) in STYLE.items()}

    def box(name, left, bottom, right, top_edge):
        top.shapes(layers[name]).insert(db.DBox(left, bottom, right, top_edge))

    def label(text, x, y):
        top.shapes(layers["labels"]).insert(db.DText(text, db.DTrans(db.DVector(x, y))))

    for left, bottom, right, top_edge in ((x0, y0, x1, y0 + 0.3), (x0, y1 - 0.3, x1, y1),
                                          (x0, y0, x0 + 0.3, y1), (x1 - 0.3, y0, x1, y1)):
        box("outline", left, bottom, right, top_edge)

    # standard cell density in bins, three shades
    counts = {}
    macros = []
    for name, component in design["components"].items():
        if component["master"] == "fakeregfile_64x64":
            macros.append((name, component))
            continue
        if component["status"] is None or component["master"].startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        key = (int((component["x"] - x0) // BIN), int((component["y"] - y0) // BIN))
        counts[key] = counts.get(key, 0) + 1
    if not macros:
        sys.exit(f"floorplan_picture: no macros in {args.layout}")
    peak = max(counts.values(), default=1)
    for (column, row), count in counts.items():
        shade = "density3" if count > 0.66 * peak else "density2" if count > 0.33 * peak else "density1"
        box(shade, x0 + column * BIN, y0 + row * BIN, x0 + (column + 1) * BIN, y0 + (row + 1) * BIN)

    stripes = [b for b in design["blockages"] if b[0] == args.reserved_layer]
    if not stripes:
        sys.exit(f"floorplan_picture: no {args.reserved_layer} blockages in {args.layout}")
    for _, left, bottom, right, top_edge in stripes:
        box("stripes", left, bottom, right, top_edge)

    for name, component in macros:
        group = "banks" if "bank" in name else "coalescer"
        box(group, component["x"], component["y"], component["x"] + macro_width, component["y"] + macro_height)
    row = [c for n, c in macros if "bank" not in n]
    banks = [c for n, c in macros if "bank" in n]
    label("coalescer row", min(c["x"] for c in row), max(c["y"] for c in row) + macro_height + 1)
    label("bank pair", min(c["x"] for c in banks), max(c["y"] for c in banks) + macro_height + 1)

    label(f"{args.reserved_layer} reserved (hatched)", x0 + 0.55 * (x1 - x0), y0 + 0.62 * (y1 - y0))

    # spare cells as one outline a cluster, and the cells that a metal fix took
    clusters = {}
    for name, component in design["components"].items():
        match = re.match(r"spare_(\d+)_(\d+)_", name)
        if match and component["status"] is not None:
            clusters.setdefault(match.groups(), []).append(component)
    used = set()
    if args.fix_report:
        used = set(re.findall(r"^\s+(spare_\S+) \S+ at ", open(args.fix_report).read(), re.M))
        if not used:
            sys.exit(f"floorplan_picture: no spare cells named in {args.fix_report}")
    for cells in clusters.values():
        left, bottom = min(c["x"] for c in cells), min(c["y"] for c in cells)
        right, top_edge = max(c["x"] for c in cells) + 1.0, max(c["y"] for c in cells) + 0.27
        for edge in ((left, bottom, right, bottom + 0.3), (left, top_edge - 0.3, right, top_edge),
                     (left, bottom, left + 0.3, top_edge), (right - 0.3, bottom, right, top_edge)):
            box("spares", *edge)
    for name in used:
        component = design["components"].get(name)
        if component is None:
            sys.exit(f"floorplan_picture: {name} of {args.fix_report} is not in {args.layout}")
        box("fix", component["x"] - 0.4, component["y"] - 0.4, component["x"] + 1.0, component["y"] + 0.7)
    if clusters:
        label("spare clusters", x0 + 0.02 * (x1 - x0), y0 + 0.80 * (y1 - y0))

    # pins as short marks pointing into the core, one label per interface
    width, height = x1 - x0, y1 - y0
    placed = {}
    marks_drawn = 0
    for name, pin in design["pins"].items():
        if pin["use"] != "SIGNAL" or pin["x"] is None:
            continue
        x, y = pin["x"], pin["y"]
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        edge = min(distances, key=distances.get)
        marks_drawn += 1
        if edge == "west":
            box("pins", x0, y - 0.1, x0 + PIN_MARK, y + 0.1)
        elif edge == "east":
            box("pins", x1 - PIN_MARK, y - 0.1, x1, y + 0.1)
        elif edge == "south":
            box("pins", x - 0.1, y0, x + 0.1, y0 + PIN_MARK)
        else:
            box("pins", x - 0.1, y1 - PIN_MARK, x + 0.1, y1)
        prefix = next((p for p in EDGE_LABELS if name.startswith(p)), None)
        if prefix:
            placed.setdefault(prefix, []).append((edge, x, y))
    for prefix, marks in placed.items():
        edge = marks[0][0]
        xs = sorted(m[1] for m in marks)
        ys = sorted(m[2] for m in marks)
        if edge == "north":
            label(EDGE_LABELS[prefix], xs[len(xs) // 2], y1 - PIN_MARK - 4)
        elif edge == "south":
            label(EDGE_LABELS[prefix], xs[0], y0 + PIN_MARK + 1)
        elif edge == "west":
            label(EDGE_LABELS[prefix], x0 + PIN_MARK + 1, ys[len(ys) // 2])
        else:
            label(EDGE_LABELS[prefix], x1 - PIN_MARK - 14, ys[len(ys) // 2])

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-lazy-rendering", "false")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", "4")
    view.set_config("apply-text-trans", "true")
    view.show_layout(layout, False)
    for name, (number, colour, datatype) in STYLE.items():
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/{datatype}@1"
        props.fill_color = colour
        props.frame_color = colour
        # the stripes are hatched, so the cells under them stay visible
        props.dither_pattern = 5 if name == "stripes" else 0
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    margin = 2.0
    view.zoom_box(db.DBox(x0 - margin, y0 - margin, x1 + margin, y1 + margin))
    view.save_image(args.output, args.width, int(args.width * (height + 2 * margin) / (width + 2 * margin)))
    print(f"floorplan_picture: {len(macros)} macros, {len(stripes)} stripes, {marks_drawn} pins")


if __name__ == "__main__":
    main()
