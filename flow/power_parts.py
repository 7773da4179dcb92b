#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
import tomllib
from collections import defaultdict

from gating_share import BUFFER, GATE, INVERTER, NetlistError, input_ports, load, survey
from unit_cells import FLOP, INSERTED, PHYSICAL, hierarchy

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw"]
TOLERANCE_MW = 0.05
MACRO_GROUPS = [
    ("queue bank macros", re.compile(r"u_stq\.")),
    ("column macros", re.compile(r"u_coal\.g_column\[")),
    ("mask macro", re.compile(r"u_coal\.u_mask\.")),
]
PARTS = [name for name, pattern in MACRO_GROUPS] + [
    "other macros", "macro adder", "flops behind a clock gate", "flops on the ungated clock", "clock gates",
    "clock tree, ungated root", "clock tree, ungated leaves", "clock tree, behind gates",
    "hold buffers", "repair buffers", "port buffers", "inverters", "other logic", "spare cells", "taps and fillers"]


def fail(message):
    sys.exit(f"power_parts: FAIL, {message}")


def read_instances(path):
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        fail(f"the instance report cannot be read ({error})")
    if lines[0].split("\t") != COLUMNS:
        fail(f"{path} line 1 is not the header {' '.join(COLUMNS)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        if number == len(lines) and not line:
            break
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            fail(f"{path} line {number} has {len(fields)} fields, not {len(COLUMNS)}: {line[:80]}")
        try:
            values = [float(value) for value in fields[2:]]
        except ValueError:
            fail(f"{path} line {number} holds a value that is not a number: {line[:80]}")
        if not all(math.isfinite(value) for value in values):
            fail(f"{path} line {number} holds a value that is not finite: {line[:80]}")
        if not math.isclose(sum(values[:3]), values[3], rel_tol=1e-6, abs_tol=1e-15):
            fail(f"{path} line {number}: total_w is not the sum of its three parts")
        if fields[0] in rows:
            fail(f"{path} line {number} repeats instance {fields[0]}")
        rows[fields[0]] = (fields[1], [value * 1e3 for value in values])
    if lines[-1]:
        fail(f"{path} does not end with a newline, so its last row may be cut")
    if not rows:
        fail(f"{path} holds no instances")
    return rows


def read_report(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"the sign-off report cannot be read ({error})")
    if "power" not in report.get("checks", {}):
        fail(f"{path} holds no power check")
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path} lacks the figures {' '.join(missing)}")
    return report


def macro_adder(path):
    try:
        limits = tomllib.load(open(path, "rb"))
    except (OSError, ValueError) as error:
        fail(f"the limits cannot be read ({error})")
    adder = limits.get("power", {}).get("macro_mw")
    if not isinstance(adder, dict):
        fail(f"{path} has no power.macro_mw table")
    return adder


def clock_tree_part(trace, index):
    ok, gate = trace.clock(trace.only_input(index))
    if not ok:
        return None
    if gate is not None:
        return "clock tree, behind gates"
    for pin, direction, nets in trace.cells[index]["pins"]:
        if direction == "OUTPUT" and nets[0] is not None:
            for load, load_pin in trace.loads[nets[0]]:
                if FLOP.match(trace.cells[load]["master"]) and load_pin == "CLK":
                    return "clock tree, ungated leaves"
    return "clock tree, ungated root"


def classify(design, masters, trace, gate_of):
    parts = {}
    for index, cell in enumerate(design["cells"]):
        name, master = cell["name"], cell["master"]
        if name.startswith("spare_"):
            part = "spare cells"
        elif "BLOCK" in masters[master]["class"]:
            part = next((part for part, pattern in MACRO_GROUPS if pattern.match(name)), "other macros")
        elif FLOP.match(master):
            part = "flops on the ungated clock" if gate_of[index] is None else "flops behind a clock gate"
        elif GATE.match(master):
            part = "clock gates"
        else:
            part = None
            if BUFFER.match(master) or INVERTER.match(master):
                part = clock_tree_part(trace, index)
            if part is None:
                part = next((kind for kind, pattern in INSERTED if pattern.match(name)), None)
                if part in ("clock tree buffers", "antenna diodes"):
                    part = None
            if part is None:
                part = "inverters" if INVERTER.match(master) else "other logic"
        parts[name] = part
    return parts


def row_text(label, count, values, total):
    cells = f"{count:9,d}" if count is not None else f"{'':9s}"
    numbers = "".join(f"{value:11.3f}" if value is not None else f"{'':11s}" for value in values)
    return f"{label:28s}{cells}{numbers}{total:11.3f}"


def main():
    parser = argparse.ArgumentParser(description=(
        "Splits the sign-off power report into parts: macros, the macro adder of the limits, flops behind "
        "a clock gate and on the ungated clock, clock gates, the clock tree, inserted buffers, inverters "
        "and other logic, and the flops by unit. The parts must add up to the report's power_mw."))
    parser.add_argument("--instances", required=True, help="power/instances.tsv of the sign-off run")
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--netlist", required=True, help="the final netlist that the run measured")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limits", required=True, help="limits file with power.macro_mw")
    args = parser.parse_args()

    rows = read_instances(args.instances)
    report = read_report(args.report)
    adder_mw = macro_adder(args.limits)
    try:
        design, masters = load(args.netlist, args.lef)
    except NetlistError as error:
        fail(str(error))
    inputs = input_ports(args.netlist)
    trace, flops, gates, macro_pins, faults, spares = survey(design, masters, inputs)
    if faults:
        fail(f"the clock tracing of {args.netlist} found {len(faults)} faults, such as: {faults[0]}")
    gate_of = dict(flops)

    # instances of the report against the netlist
    cells = {cell["name"]: cell["master"] for cell in design["cells"]}
    logical = {name for name, (master, values) in rows.items() if not master.startswith(PHYSICAL)}
    missing = sorted(set(cells) - logical)
    extra = sorted(logical - set(cells))
    if missing or extra:
        fail(f"{args.instances} and {args.netlist} differ: {len(missing)} cells not in the report, such as "
             f"{missing[:1]}, {len(extra)} report rows not in the netlist, such as {extra[:1]}")
    differ = [name for name, master in cells.items() if rows[name][0] != master]
    if differ:
        fail(f"{len(differ)} cells have another master in the report, such as {differ[0]}")

    parts = classify(design, masters, trace, gate_of)
    named = {cell["name"] for cell in design["cells"] if dict(INSERTED)["clock tree buffers"].match(cell["name"])}
    tree = {name for name, part in parts.items() if part.startswith("clock tree")}
    sums = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    counts = defaultdict(int)
    units = defaultdict(lambda: [0, 0.0, 0.0])
    for name, (master, values) in rows.items():
        part = "taps and fillers" if master.startswith(PHYSICAL) else parts[name]
        counts[part] += 1
        sums[part] = [total + value for total, value in zip(sums[part], values)]
        if part.startswith("flops"):
            unit = units[hierarchy(name) or "top"]
            unit[0] += 1
            unit[1 if part == "flops behind a clock gate" else 2] += values[3]

    # macro adder, when the report carries it
    macros = defaultdict(int)
    for cell in design["cells"]:
        if "BLOCK" in masters[cell["master"]]["class"]:
            macros[cell["master"]] += 1
    unknown = sorted(master for master in macros if master not in adder_mw)
    if unknown:
        fail(f"{args.limits} gives no power.macro_mw for {' '.join(unknown)}")
    adder = sum(count * adder_mw[master] for master, count in macros.items())
    figures = report["figures"]
    instances_mw = sum(values[3] for part, values in sums.items())
    residue = figures["power_mw"] - instances_mw
    if abs(residue - adder) <= TOLERANCE_MW:
        adder_note = f"{sum(macros.values())} macros at the limits' power.macro_mw"
    elif abs(residue) <= TOLERANCE_MW:
        adder, adder_note = 0.0, "the report's power_mw does not carry the limits' macro power"
    else:
        fail(f"power_mw is {figures['power_mw']:.3f} mW, the instances add up to {instances_mw:.3f} mW and the "
             f"macro adder is {adder:.3f} mW, so the parts cannot be made to add up")

    # table
    run = next((item["text"] for item in report["checks"]["power"].get("items", []) if item.get("name") == "total"), "")
    print(f"power of {args.netlist}, sign-off {report['checks']['power'].get('status', '?')}: {run}")
    header = f"{'part (mW)':28s}{'cells':>9s}{'internal':>11s}{'switching':>11s}{'leakage':>11s}{'total':>11s}"
    print(header)
    print("-" * len(header))
    for part in PARTS:
        if part == "macro adder":
            print(row_text(part, sum(macros.values()), [None] * 3, adder))
        elif counts[part] or part != "other macros":
            print(row_text(part, counts[part], sums[part][:3], sums[part][3]))
    print("-" * len(header))
    totals = [sum(values[column] for values in sums.values()) for column in range(4)]
    print(row_text("total", sum(counts.values()), totals[:3], totals[3] + adder))
    print(row_text("report", None, [figures[name] for name in FIGURES[1:4]], figures["power_mw"]))
    macro_parts = [name for name, pattern in MACRO_GROUPS] + ["other macros"]
    macro_leakage = sum(sums[part][2] for part in macro_parts)
    print(f"leakage: {macro_leakage:.3f} mW in macros, {totals[2] - macro_leakage:.3f} mW in standard cells")
    print(f"macro adder: {adder_note}")
    print(f"clock tree: {len(tree)} buffers and inverters on the traced clock network, {len(tree - named)} of them "
          f"not named as clock tree cells, and {len(named - tree)} named so but off the network")
    clock_mw = sum(sums[part][3] for part in PARTS if part.startswith("clock"))
    flops_mw = sum(sums[part][3] for part in PARTS if part.startswith("flops"))
    print(f"report groups: clock {figures.get('clock_power_mw', float('nan')):.3f} mW against clock gates and "
          f"tree {clock_mw:.3f} mW, sequential {figures.get('sequential_power_mw', float('nan')):.3f} mW "
          f"against flops {flops_mw:.3f} mW")

    print(f"\n{'flops by unit (mW)':20s}{'flops':>8s}{'gated':>10s}{'ungated':>10s}{'total':>10s}")
    for unit in ["top", *sorted(name for name in units if name != "top")]:
        if unit in units:
            count, gated, ungated = units[unit]
            print(f"{unit:20s}{count:8,d}{gated:10.3f}{ungated:10.3f}{gated + ungated:10.3f}")

    # the parts against the report's figures
    problems = []
    for label, value, figure in (("total", totals[3] + adder, "power_mw"),
                                 ("internal", totals[0], "internal_power_mw"),
                                 ("switching", totals[1], "switching_power_mw"),
                                 ("leakage", totals[2], "leakage_power_mw"),
                                 ("macros", sum(sums[part][3] for part in macro_parts) + adder, "macro_power_mw")):
        if abs(value - figures[figure]) > TOLERANCE_MW:
            problems.append(f"{label} {value:.3f} mW against {figure} {figures[figure]:.3f} mW")
    if problems:
        fail(f"the parts do not add up to the report: {', '.join(problems)}")
    print(f"power_parts: PASS, the parts add up to power_mw {figures['power_mw']:.3f} mW "
          f"within {TOLERANCE_MW} mW")


if __name__ == "__main__":
    main()
