#!/usr/bin/env python3
"""Figures of the hand-off timing views that the integration notes quote.

For each Liberty view given: the rising minimum and maximum clock tree path of clk
at an input transition of 0, and the late rising clock-to-output arc of each output
named (the largest of its rising-edge arcs) at a clock transition of 0 and a load of 4 fF, each read off its table by
linear interpolation. A missing pin, arc, table or template fails the script.
"""
import argparse
import re
import sys

OUTPUTS = ("cmp_valid", "tlb_req_valid")
LOAD_FF = 4.0


def fail(message):
    sys.exit(f"view_figures: FAIL, {message}")


def numbers(text):
    return [float(value) for value in text.replace("\\", "").replace("\n", "").split(",")]


def interpolate(index, values, x):
    if len(index) != len(values) or len(index) < 2:
        fail(f"a table has {len(values)} values on an index of {len(index)}")
    for i in range(len(index) - 1):
        if index[i] <= x <= index[i + 1]:
            t = (x - index[i]) / (index[i + 1] - index[i])
            return values[i] + t * (values[i + 1] - values[i])
    fail(f"{x} lies outside the table's index {index[0]} to {index[-1]}")


def templates(text):
    found = {}
    for name, body in re.findall(r'lu_table_template\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', text, re.S):
        entry = {}
        for key in ("variable_1", "variable_2"):
            match = re.search(key + r"\s*:\s*(\w+)", body)
            entry[key] = match.group(1) if match else None
        for key in ("index_1", "index_2"):
            match = re.search(key + r'\s*\(\s*"([^"]*)"', body)
            entry[key] = numbers(match.group(1)) if match else None
        found[name] = entry
    return found


def pin_body(text, pin, path):
    match = re.search(r'\n\s*pin\s*\(\s*"?' + re.escape(pin) + r'"?\s*\)\s*\{', text)
    if not match:
        fail(f"{path} has no pin {pin}")
    depth, i = 1, match.end()
    while depth:
        if i >= len(text):
            fail(f"{path}: pin {pin} is not closed")
        depth += {"{": 1, "}": -1}.get(text[i], 0)
        i += 1
    return text[match.end():i]


def arcs(body, timing_type, pin, path):
    found = []
    for timing in re.findall(r"timing\s*\(\s*\)\s*\{(.*?)\n\s*\}\s*(?=timing|\Z|\n\s*\})", body, re.S):
        if re.search(r"timing_type\s*:\s*" + timing_type + r"\s*;", timing):
            table = re.search(r'cell_rise\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}', timing, re.S)
            if not table:
                fail(f"{path}: a {timing_type} arc of {pin} has no cell_rise")
            found.append((table.group(1), table.group(2)))
    if not found:
        fail(f"{path}: pin {pin} has no {timing_type} arc")
    return found


def table_values(template, body, found, where):
    if template not in found:
        fail(f"{where}: no template {template}")
    entry = dict(found[template])
    for key in ("index_1", "index_2"):
        match = re.search(key + r'\s*\(\s*"([^"]*)"', body)
        if match:
            entry[key] = numbers(match.group(1))
    match = re.search(r"values\s*\((.*?)\)\s*;", body, re.S)
    if not match:
        fail(f"{where}: a table has no values")
    rows = [numbers(row) for row in re.findall(r'"([^"]*)"', match.group(1))]
    return entry, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", nargs="+")
    args = parser.parse_args()
    for path in args.views:
        text = open(path).read()
        found = templates(text)
        clock = pin_body(text, "clk", path)
        figures = []
        for timing_type in ("min_clock_tree_path", "max_clock_tree_path"):
            found_arcs = arcs(clock, timing_type, "clk", path)
            if len(found_arcs) != 1:
                fail(f"{path}: clk has {len(found_arcs)} {timing_type} arcs, not one")
            entry, rows = table_values(*found_arcs[0], found, path)
            if entry["variable_1"] != "input_net_transition" or len(rows) != 1:
                fail(f"{path}: the {timing_type} table is not one row over the input transition")
            figures.append(f"{timing_type} {interpolate(entry['index_1'], rows[0], 0.0):.1f}")
        for pin in OUTPUTS:
            delays = []
            for template, body in arcs(pin_body(text, pin, path), "rising_edge", pin, path):
                entry, rows = table_values(template, body, found, path)
                if (entry["variable_1"], entry["variable_2"]) != ("input_net_transition", "total_output_net_capacitance"):
                    fail(f"{path}: an arc of {pin} is not over transition and load")
                at_load = [interpolate(entry["index_2"], row, LOAD_FF) for row in rows]
                delays.append(interpolate(entry["index_1"], at_load, 0.0))
            # the late arc is the largest of the rising-edge arcs
            figures.append(f"{pin} {max(delays):.1f} (of {len(delays)} arcs)")
        print(f"{path}: " + ", ".join(figures) + " (ps)")


if __name__ == "__main__":
    main()
