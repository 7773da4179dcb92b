#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

from unit_cells import FLOP, hierarchy, instance_count, read_lef, read_netlist

CLOCK_PORT = "clk"
TEST_PORT = "scan_en"
GATE = re.compile(r"ICG")
BUFFER = re.compile(r"(BUF|HB\d)")
INVERTER = re.compile(r"INV")
TIE = re.compile(r"TIE(HI|LO)")
SPARE = re.compile(r"spare_")
MACRO_CLOCKS = ("rclk", "wclk")


class NetlistError(Exception):
    pass


def fail(message):
    sys.exit(f"gating_share: FAIL, {message}")


def input_ports(path):
    text = open(path).read()
    ports = set()
    for high, low, names in re.findall(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip().lstrip("\\").strip()
            if high:
                first, last = sorted((int(high), int(low)))
                ports.update(f"{name}[{bit}]" for bit in range(first, last + 1))
            else:
                ports.add(name)
    return ports


def load(path, lef_paths):
    masters = read_lef(lef_paths)
    # the reader stops with SystemExit on a statement that it cannot parse
    try:
        design = read_netlist(path, masters)
    except SystemExit as error:
        raise NetlistError(f"{path} could not be read completely ({error.code})")
    expected = instance_count(path)
    if len(design["cells"]) != expected:
        raise NetlistError(f"{len(design['cells'])} cells read from {path}, but it holds {expected}")
    return design, masters


class ClockTrace:
    def __init__(self, design, inputs):
        self.cells = design["cells"]
        self.inputs = inputs
        self.driver = {}
        self.loads = defaultdict(list)
        for index, cell in enumerate(self.cells):
            for pin, direction, nets in cell["pins"]:
                for net in nets:
                    if net is None:
                        continue
                    if direction == "OUTPUT":
                        self.driver[net] = (index, pin)
                    else:
                        self.loads[net].append((index, pin))
        self.clock_memo = {}
        self.test_memo = {}

    def pin_net(self, index, name):
        for pin, direction, nets in self.cells[index]["pins"]:
            if pin == name:
                return nets[0]
        return None

    def only_input(self, index):
        nets = [nets[0] for pin, direction, nets in self.cells[index]["pins"] if direction == "INPUT"]
        return nets[0] if len(nets) == 1 else None

    def describe(self, net):
        if net is None:
            return "is unconnected or tied to a constant"
        driver = self.driver.get(net)
        if driver is None:
            if net in self.inputs:
                return f"comes from port {net}"
            return f"net {net} has no driver"
        cell = self.cells[driver[0]]
        if TIE.match(cell["master"]):
            return f"comes from tie cell {cell['name']}"
        if FLOP.match(cell["master"]):
            return f"comes from flop output {cell['name']}/{driver[1]}"
        return f"comes from data net {net}, driven by {cell['name']} ({cell['master']}) pin {driver[1]}"

    def clock(self, net):
        # (True, gate index or None) on the clk tree, else (False, reason)
        chain, seen = [], set()
        while True:
            if net in self.clock_memo:
                result = self.clock_memo[net]
                break
            if net in seen:
                result = (False, f"loops through net {net}")
                break
            seen.add(net)
            driver = self.driver.get(net) if net is not None else None
            if driver is None:
                result = (True, None) if net == CLOCK_PORT else (False, self.describe(net))
                break
            index, pin = driver
            master = self.cells[index]["master"]
            if BUFFER.match(master) or INVERTER.match(master):
                chain.append(net)
                net = self.only_input(index)
                continue
            if GATE.match(master) and pin == "GCLK":
                name = self.cells[index]["name"]
                self.clock_memo[net] = (False, f"loops through clock gate {name}")
                upstream = self.clock(self.pin_net(index, "CLK"))
                if upstream[0]:
                    result = (True, index)
                else:
                    result = (False, f"comes from clock gate {name}, whose CLK {upstream[1]}")
                break
            result = (False, self.describe(net))
            break
        self.clock_memo[net] = result
        for step in chain:
            self.clock_memo[step] = result
        return result

    # The repair steps buffer with inverter pairs as well, so an even number of inverters
    # counts as a buffer.
    def test_enable(self, net):
        start, seen, inversions = net, set(), 0
        if start in self.test_memo:
            return self.test_memo[start]
        while True:
            if net in seen:
                result = (False, f"loops through net {net}")
                break
            seen.add(net)
            driver = self.driver.get(net) if net is not None else None
            if driver is None:
                if net != TEST_PORT:
                    result = (False, self.describe(net))
                elif inversions % 2:
                    result = (False, f"comes from port {TEST_PORT} through {inversions} inverters, inverted")
                else:
                    result = (True, None)
                break
            index, pin = driver
            master = self.cells[index]["master"]
            if BUFFER.match(master) or INVERTER.match(master):
                inversions += bool(INVERTER.match(master))
                net = self.only_input(index)
                continue
            result = (False, self.describe(net))
            break
        self.test_memo[start] = result
        return result


def tied_spare(trace, index):
    # a spare flop of the spare-cell plan waits with its clock tied low for a metal fix
    if not SPARE.match(trace.cells[index]["name"]):
        return False
    driver = trace.driver.get(trace.pin_net(index, "CLK"))
    return driver is not None and TIE.match(trace.cells[driver[0]]["master"]) is not None


def survey(design, masters, inputs):
    trace = ClockTrace(design, inputs)
    faults = []
    flops = []
    gates = []
    macro_pins = []
    spares = 0
    for index, cell in enumerate(design["cells"]):
        name, master = cell["name"], cell["master"]
        if FLOP.match(master) and tied_spare(trace, index):
            spares += 1
        elif FLOP.match(master):
            ok, value = trace.clock(trace.pin_net(index, "CLK"))
            flops.append((index, value if ok else None))
            if not ok:
                faults.append(f"flop {name} ({master}): its clock {value}")
        elif GATE.match(master):
            gates.append(index)
            ok, value = trace.clock(trace.pin_net(index, "CLK"))
            if not ok:
                faults.append(f"clock gate {name}: its CLK {value}")
            ok, value = trace.test_enable(trace.pin_net(index, "SE"))
            if not ok:
                faults.append(f"clock gate {name}: its SE {value}, "
                              f"not from port {TEST_PORT} through buffers or inverter pairs")
        elif "BLOCK" in masters[master]["class"]:
            for pin in MACRO_CLOCKS:
                if pin not in masters[master]["pins"]:
                    faults.append(f"macro {name} ({master}) has no clock pin {pin}")
                    continue
                ok, value = trace.clock(trace.pin_net(index, pin))
                if ok:
                    macro_pins.append((index, pin, value))
                else:
                    faults.append(f"macro {name} pin {pin}: its clock {value}")
    return trace, flops, gates, macro_pins, faults, spares


def tabulate(design, flops, gates, macro_pins):
    def unit_of(index):
        return hierarchy(design["cells"][index]["name"]) or "top"

    rows = defaultdict(Counter)
    for index, gate in flops:
        rows[unit_of(index)]["flops"] += 1
        rows[unit_of(index)]["gated"] += gate is not None
    for index in gates:
        rows[unit_of(index)]["gates"] += 1
    for index, pin, gate in macro_pins:
        rows[unit_of(index)]["macro pins"] += 1
        rows[unit_of(index)]["macro gated"] += gate is not None
    total = Counter()
    for row in rows.values():
        total.update(row)
    return rows, total


def share(row):
    return 100.0 * row["gated"] / row["flops"] if row["flops"] else 0.0


def main():
    parser = argparse.ArgumentParser(description=(
        "Traces the clock pin of every flop, clock gate and macro back through buffers, inverters and "
        "clock gates to the clk port, and the SE pin of every clock gate back through buffers and inverter "
        "pairs to scan_en. Gives the flops behind a clock gate by unit."))
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--min-share", nargs="*", default=[], metavar="UNIT=PCT",
                        help="lowest gated share of a unit's flops, or of all of them as total")
    args = parser.parse_args()

    floors = {}
    for item in args.min_share:
        match = re.fullmatch(r"([\w.]+)=(\d+(?:\.\d*)?)", item)
        if not match:
            fail(f"--min-share takes UNIT=PCT, not {item}")
        floors[match.group(1)] = float(match.group(2))

    try:
        design, masters = load(args.netlist, args.lef)
    except NetlistError as error:
        fail(str(error))
    if CLOCK_PORT not in (inputs := input_ports(args.netlist)):
        fail(f"{args.netlist} has no input port {CLOCK_PORT}")
    trace, flops, gates, macro_pins, faults, spares = survey(design, masters, inputs)
    if not flops and not faults:
        fail(f"{args.netlist} holds no flops")
    rows, total = tabulate(design, flops, gates, macro_pins)

    # table
    units = ["top", *sorted(unit for unit in rows if unit != "top")]
    header = f"{'unit':12s}{'flops':>9s}{'gated':>9s}{'share %':>9s}{'gates':>7s}{'macro clocks':>14s}{'gated':>7s}"
    print(header)
    print("-" * len(header))
    for unit, row in [(unit, rows[unit]) for unit in units if unit in rows] + [("total", total)]:
        if unit == "total":
            print("-" * len(header))
        print(f"{unit:12s}{row['flops']:9,d}{row['gated']:9,d}{share(row):9.1f}{row['gates']:7,d}"
              f"{row['macro pins']:14,d}{row['macro gated']:7,d}")
    used = {gate for index, gate in flops if gate is not None}
    used |= {gate for index, pin, gate in macro_pins if gate is not None}
    upstream = {index: trace.clock(trace.pin_net(index, "CLK")) for index in gates}
    nested = sum(1 for ok, gate in upstream.values() if ok and gate is not None)
    for index in list(used):
        while upstream[index][0] and upstream[index][1] is not None:
            index = upstream[index][1]
            used.add(index)
    idle = [design["cells"][index]["name"] for index in gates if index not in used]
    print(f"clock gates driving flops or macros: {len(used)}, behind another gate: {nested}, "
          f"driving neither: {len(idle)}")
    print(f"spare flops with the clock tied, left out of the table: {spares}")
    for name in idle:
        print(f"  drives no flop or macro: {name}")

    for unit, floor in floors.items():
        row = total if unit == "total" else rows.get(unit)
        if row is None or not row["flops"]:
            faults.append(f"unit {unit} has no flops")
        elif share(row) < floor:
            faults.append(f"unit {unit}: {share(row):.1f}% of its flops are gated, below the {floor:g}% floor")

    for fault in faults[:50]:
        print(f"fault: {fault}")
    if len(faults) > 50:
        print(f"fault: ... and {len(faults) - 50} more")
    if faults:
        print(f"gating_share: FAIL, {len(faults)} fault{'s' if len(faults) > 1 else ''} in {args.netlist}")
        sys.exit(1)
    print(f"gating_share: PASS, {total['gated']:,d} of {total['flops']:,d} flops behind {len(gates)} clock gates "
          f"({share(total):.1f}%)")


if __name__ == "__main__":
    main()
