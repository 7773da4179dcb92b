#!/usr/bin/env python3
"""Power of the cells in the channel between the two queue banks, by kind.

The channel runs from the west bank's east edge to the east bank's west edge, each
less its macro halo, over the banks' height. A cell belongs to it when its origin lies
inside. The power is the sign-off's per-instance report (power/instances.tsv), the
same that its ir check applies to the grid. Any instance of the report that the DEF
lacks, or a report line that does not parse, fails the script.
"""
import argparse
import math
import re
import sys
from collections import Counter

from defread import read_def
from unit_cells import INSERTED, PHYSICAL

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
BANKS = ("u_stq.u_bank0.u_mem", "u_stq.u_bank1.u_mem")
KINDS = ["repair buffers", "hold buffers", "port buffers", "clock tree buffers",
         "flops, clock gates and other logic"]


def fail(message):
    sys.exit(f"channel_power: FAIL, {message}")


def macro_size(lef_paths, master):
    for path in lef_paths:
        text = open(path).read()
        match = re.search(r"\nMACRO\s+" + re.escape(master) + r"\b.*?\n\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
        if match:
            return float(match.group(1)), float(match.group(2))
    fail(f"no LEF gives the size of {master}")


def macro_halo(settings):
    match = re.search(r"^set macro_halo \{([\d.]+) ([\d.]+)\}", open(settings).read(), re.M)
    if not match:
        fail(f"{settings} sets no macro_halo")
    return float(match.group(1))


def kind_of(name):
    leaf = name.split(".")[-1]
    for kind, pattern in INSERTED:
        if kind in KINDS and pattern.search(leaf):
            return kind
    return KINDS[-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()

    design = read_def(args.def_path)
    comps = design["components"]
    for bank in BANKS:
        if bank not in comps:
            fail(f"{args.def_path} has no {bank}")
    west, east = sorted((comps[bank] for bank in BANKS), key=lambda c: c["x"])
    width, height = macro_size(args.lef, west["master"])
    halo = macro_halo(args.settings)
    x_low, x_high = west["x"] + width + halo, east["x"] - halo
    y_low, y_high = min(west["y"], east["y"]), max(west["y"], east["y"]) + height
    if x_high <= x_low:
        fail(f"the banks leave no channel (x {x_low:.2f} to {x_high:.2f} um)")

    try:
        lines = open(args.instances).read().split("\n")
    except OSError as error:
        fail(f"the instance report cannot be read ({error})")
    if lines[0].split("\t") != COLUMNS:
        fail(f"{args.instances} line 1 is not the header {' '.join(COLUMNS)}")
    if lines[-1]:
        fail(f"{args.instances} does not end with a newline, so its last row may be cut")
    power = Counter()
    cells = Counter()
    total = 0.0
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            fail(f"{args.instances} line {number} has {len(fields)} fields, not {len(COLUMNS)}")
        try:
            watts = float(fields[5])
        except ValueError:
            fail(f"{args.instances} line {number} has a total that is not a number")
        if not math.isfinite(watts):
            fail(f"{args.instances} line {number} has a total that is not finite")
        name = fields[0].replace("\\", "")
        if name not in comps:
            fail(f"{name} of the instance report is not in {args.def_path}")
        total += watts
        comp = comps[name]
        if not (x_low <= comp["x"] <= x_high and y_low <= comp["y"] <= y_high):
            continue
        if comp["master"] in (west["master"],):
            fail(f"a macro, {name}, lies in the channel")
        kind = kind_of(name)
        power[kind] += watts * 1e3
        if not comp["master"].startswith(PHYSICAL):
            cells[kind] += 1
    if len(lines) < 3:
        fail(f"{args.instances} holds no instances")

    print(f"channel between the queue banks: x {x_low:.2f} to {x_high:.2f} um, y {y_low:.2f} to {y_high:.2f} um")
    print(f"{'kind':36s} {'cells':>6s} {'mW':>8s}")
    for kind in KINDS:
        print(f"{kind:36s} {cells[kind]:6d} {power[kind]:8.3f}")
    print(f"{'channel':36s} {sum(cells.values()):6d} {sum(power.values()):8.3f}")
    print(f"block, cells without the macro adder: {total * 1e3:.3f} mW")


if __name__ == "__main__":
    main()
