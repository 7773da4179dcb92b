import re
import sys

from defread import bus_order, read_def

M5_OFFSET, M5_PITCH = 0.012, 0.048
M4_OFFSET, M4_PITCH = 0.012, 0.048
PIN_WIDTH, PIN_DEPTH = 0.024, 0.3
EAST_KEEPOUT = 0.10
MACRO_WIDTH = 8.36

design = read_def(sys.argv[1])
x0, y0, x1, y1 = design["die"]
width, height = x1 - x0, y1 - y0

# ports in the order of the top's declaration, each bus from bit 0 up
declared = re.findall(r"^\s*(?:input|output)\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", open(sys.argv[2]).read(), re.M)
rank = {name: index for index, name in enumerate(declared)}
ports = sorted((name for name, pin in design["pins"].items() if pin["use"] == "SIGNAL"),
               key=lambda name: (rank.get(bus_order(name)[0], len(rank)), bus_order(name)))
placed = {}


def group(prefix):
    return [name for name in ports if name.startswith(prefix) and name not in placed]


def on_track(value, offset, pitch):
    return offset + round((value - offset) / pitch) * pitch


def spread(names, side, start, end):
    if not names:
        return
    step = (end - start) / len(names)
    for index, name in enumerate(names):
        position = start + (index + 0.5) * step
        if side in ("north", "south"):
            x = on_track(position, M5_OFFSET, M5_PITCH)
            y = y1 if side == "north" else y0
            placed[name] = ("M5", x, y)
        else:
            y = on_track(position, M4_OFFSET, M4_PITCH)
            x = x0 if side == "west" else x1
            placed[name] = ("M4", x, y)


# north: store data over the extractor in the west, dispatch over the sequencer
usable = (1 - EAST_KEEPOUT) * width
spread(group("sd_"), "north", x0 + 0.02 * width, x0 + 0.42 * usable)
spread(group("dp_"), "north", x0 + 0.46 * usable, x0 + 0.98 * usable)

# south: line write under the coalescer row, column by column, then the load queries
macros = {name: comp for name, comp in design["components"].items() if comp["master"] == "fakeregfile_64x64"}
columns = sorted((comp["x"], name) for name, comp in macros.items() if ".u_coal." in "." + name)
row_west = columns[0][0]
row_east = columns[-1][0] + MACRO_WIDTH
spread([n for n in group("l1_") if not n.startswith(("l1_data", "l1_mask"))], "south", x0 + 1.0, row_west - 1.0)
for index, (x, name) in enumerate(columns):
    west = (x + columns[index - 1][0] + MACRO_WIDTH) / 2 if index else x - 1.0
    east = (x + MACRO_WIDTH + columns[index + 1][0]) / 2 if index + 1 < len(columns) else x + MACRO_WIDTH + 1.0
    if "u_mask" in name:
        bits = group("l1_mask")
    else:
        column = int(next(n for n in re.search(r"u_col(\d)|\[(\d)\]\.u_col", name).groups() if n))
        bits = [n for n in group("l1_data") if bus_order(n)[1] // 64 == column]
    spread(bits, "south", west, east)
spread(group("lq0_"), "south", row_east + 2.0, row_east + 2.0 + (usable - row_east - 3.0) / 2)
spread(group("lq1_"), "south", row_east + 2.0 + (usable - row_east - 3.0) / 2, usable - 1.0)

# west: reset and scan below the clock, the reorder buffer's ports above it
middle = y0 + height / 2
spread(["clk"], "west", middle - 0.1, middle + 0.1)
spread(group("scan_") + group("rst_n"), "west", y0 + 0.12 * height, middle - 2.0)
spread(group("rt_") + group("cmp_"), "west", middle + 2.0, y0 + 0.85 * height)

# east: translation
spread(group("tlb_"), "east", y0 + 0.2 * height, y0 + 0.8 * height)

missing = [name for name in ports if name not in placed]
if missing:
    sys.exit(f"no side for {len(missing)} ports: {' '.join(missing[:8])}")
for name in ports:
    layer, x, y = placed[name]
    size = (PIN_WIDTH, PIN_DEPTH) if layer == "M5" else (PIN_DEPTH, PIN_WIDTH)
    print(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
          f"-pin_size {{{size[0]} {size[1]}}} -force_to_die_boundary")
