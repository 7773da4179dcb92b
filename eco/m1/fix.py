"""Metal-only fix of E1 and E2 on the spare cells of a base layout."""

import argparse
import re
import statistics
import sys

from def_edit import Layout
from netlist import Simulator, read_liberty, read_verilog

HIGH_LAYERS = {"M7", "M8", "M9", "VIA67", "VIA78", "VIA89"}

# A new pin and its wire slow every path through the net that it joins, so a net with
# less setup slack than this in the base (ps, at SS) is joined only where no other
# carries the signal, and then the one with most slack.
SLACK_FLOOR = 100.0


class Refusal(Exception):
    pass


def read_plan(path):
    with open(path) as source:
        text = source.read()
    pitch = float(re.search(r"set spare_pitch\s+(\S+)", text).group(1))
    mix_text = re.search(r"set spare_mix\s*\{(.*?)\}", text, re.S).group(1)
    words = mix_text.split()
    mix = {words[index]: int(words[index + 1]) for index in range(0, len(words), 2)}
    tie = re.search(r"set spare_tie_cell\s+(\S+)", text).group(1)
    return pitch, mix, tie


def read_sizes(paths, units):
    sizes = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        for name, width, height in re.findall(r"\nMACRO (\S+).*?\n\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[name] = (round(float(width) * units), round(float(height) * units))
    return sizes


def read_slack(path):
    slack = {}
    with open(path) as source:
        for line in source:
            name, value = line.split()
            slack[name] = float(value)
    return slack


class Base:
    def __init__(self, args):
        self.layout = Layout(args.def_file)
        self.netlist = read_verilog(args.verilog)
        self.cells = read_liberty(args.liberty)
        self.sizes = read_sizes(args.lef, self.layout.units)
        self.slack = read_slack(args.slack)
        self.units = self.layout.units
        self.drivers, self.loads = self.netlist.drivers_and_loads(self.cells)
        missing = sorted({master for master, _ in self.netlist.instances.values()
                          if master not in self.cells and not master.startswith(("FILLER", "TAPCELL", "fake"))})
        if missing:
            raise Refusal(f"no Liberty view of {', '.join(missing[:5])}")

    def center(self, instance):
        master, _, x, y, _ = self.layout.components[instance]
        width, height = self.sizes.get(master, (0, 0))
        return (x + width // 2, y + height // 2)

    def points(self, net):
        return [self.center(instance) for instance, _ in self.layout.nets[net].connections
                if instance in self.layout.components]

    def distance(self, point, net):
        return min(abs(point[0] - x) + abs(point[1] - y) for x, y in self.points(net))

    def high_layers(self, net):
        return bool(self.layout.nets[net].routed_layers & HIGH_LAYERS)

    def microns(self, value):
        return value / self.units


class Spares:
    """The spare cells of the base, held to the plan that laid them: every one of the
    plan's cells, at its cluster, and free only while all its inputs are tied."""

    def __init__(self, base, plan_path):
        self.base = base
        pitch, mix, tie = read_plan(plan_path)
        self.mix = mix
        rows = base.layout.rows
        units = base.units
        core_x = min(row[0] for row in rows)
        core_y = min(row[1] for row in rows)
        core_right = max(row[0] + row[2] * row[4] for row in rows)
        row_height = min(abs(b[1] - a[1]) for a, b in zip(rows, rows[1:]) if b[1] != a[1])
        core_top = max(row[1] for row in rows) + row_height
        columns = -(-(core_right - core_x) // round(pitch * units))
        row_count = -(-(core_top - core_y) // round(pitch * units))
        step_x = (core_right - core_x) / columns
        step_y = (core_top - core_y) / row_count
        kinds = {master.split("_")[0].lower(): master for master in mix}
        kinds["tielo"] = tie
        self.free = {}
        counts = {}
        for name, (master, status, x, y, _) in base.layout.components.items():
            match = re.fullmatch(r"spare_(\d+)_(\d+)_([a-z0-9]+)_(\d+)", name)
            if not name.startswith("spare_"):
                continue
            if not match or match.group(3) not in kinds:
                raise Refusal(f"{name} is not a cell of the spare plan")
            column, row, kind = int(match.group(1)), int(match.group(2)), match.group(3)
            if master != kinds[kind]:
                raise Refusal(f"{name} is a {master}, but the plan lays {kinds[kind]} there")
            if status not in ("PLACED", "FIXED"):
                raise Refusal(f"{name} is {status}, not placed")
            left = core_x + column * step_x
            bottom = core_y + row * step_y
            width, height = base.sizes.get(master, (0, 0))
            if not (left <= x and x + width <= left + step_x and bottom <= y and y + height <= bottom + step_y):
                raise Refusal(f"{name} at ({x / units:.3f}, {y / units:.3f}) um lies outside its cluster "
                              f"({left / units:.2f} to {(left + step_x) / units:.2f}, "
                              f"{bottom / units:.2f} to {(bottom + step_y) / units:.2f} um)")
            counts[(column, row, master)] = counts.get((column, row, master), 0) + 1
            if master != tie and self.is_free(name, column, row):
                self.free[name] = master
        clusters = {(column, row) for column, row, _ in counts}
        for column, row in clusters:
            for master, count in mix.items():
                if counts.get((column, row, master), 0) != count:
                    raise Refusal(f"cluster {column}_{row} holds {counts.get((column, row, master), 0)} "
                                  f"{master}, the plan {count}")

    def is_free(self, name, column, row):
        master, pins = self.base.netlist.instances[name]
        cell = self.base.cells[master]
        for pin in cell.inputs:
            net = pins.get(pin)
            if not net or not re.fullmatch(rf"spare_{column}_{row}_tie_\d+", net):
                return False
        for pin in cell.outputs:
            net = pins.get(pin)
            if net != f"{name}_{pin}" or self.base.loads.get(net):
                return False
        return True

    def nearest(self, master, point, taken):
        best = None
        for name, kind in self.free.items():
            if kind != master or name in taken:
                continue
            x, y = self.base.center(name)
            distance = abs(x - point[0]) + abs(y - point[1])
            if best is None or distance < best[0]:
                best = (distance, name)
        if best is None:
            raise Refusal(f"no free {master} is left among the spares")
        return best[1]


class Signals:
    """RTL signals from the registers of a simulated state, each with the registers
    that it reads."""

    def __init__(self, base, values, mask):
        self.mask = mask
        self.registers = {}
        self.instances = {}
        self.outputs = {}
        for name, (master, pins) in base.netlist.instances.items():
            match = re.fullmatch(r"(.*)\$_[A-Z0-9_]+_", name)
            cell = base.cells.get(master)
            if not match or cell is None or not cell.sequential:
                continue
            if pins.get("QN"):
                self.registers[match.group(1)] = ~values[pins["QN"]] & mask
                self.outputs[match.group(1)] = pins["QN"]
            elif pins.get("Q"):
                self.registers[match.group(1)] = values[pins["Q"]]
                self.outputs[match.group(1)] = pins["Q"]
            self.instances[match.group(1)] = name
        self.touched = set()
        self.value = {}
        self.support = {}
        self.define()

    def __getitem__(self, name):
        if name not in self.registers:
            raise Refusal(f"no register {name} in the netlist")
        self.touched.add(self.outputs[name])
        return self.registers[name]

    def record(self, name, function):
        self.touched = set()
        self.value[name] = function() & self.mask
        self.support[name] = self.touched

    def bits(self, name, width):
        return [self[f"{name}[{index}]"] for index in range(width)]

    def equal(self, left, right):
        result = self.mask
        for a, b in zip(left, right):
            result &= ~(a ^ b)
        return result & self.mask

    def select(self, code, value):
        result = self.mask
        for index, bit in enumerate(code):
            result &= bit if (value >> index) & 1 else ~bit
        return result & self.mask

    def flush_now(self):
        return self["u_stores.rtq_valid"] & self["u_stores.rtq_flush"]

    def retire_now(self):
        return self["u_stores.rtq_valid"] & ~self["u_stores.rtq_flush"]

    def kill(self, entry):
        borrow = 0
        difference = []
        for bit in range(8):
            a, b = self[f"u_stores.rob_q[{entry * 8 + bit}]"], self[f"u_stores.rtq_rob[{bit}]"]
            difference.append((a ^ b ^ borrow) & self.mask)
            borrow = ((~a & b) | (~(a ^ b) & borrow)) & self.mask
        return self[f"u_stores.live_q[{entry}]"] & ~self[f"u_stores.retired_q[{entry}]"] & ~difference[7]

    def kill_at_hold_tag(self):
        tag = self.bits("u_seq.hold_tag_q", 4)
        result = 0
        for entry in range(16):
            result |= self.select(tag, entry) & self.kill(entry)
        return result

    def write_hit_at_retire(self):
        return self["u_seq.dq_valid_q"] & self.equal(self.bits("u_seq.dq_tag_q", 4), self.bits("u_stores.retire_q", 4))

    def config_at_retire(self):
        retire = self.bits("u_stores.retire_q", 4)
        result = 0
        for entry in range(16):
            result |= (self.select(retire, entry) & self[f"u_stores.kind_q[{entry * 2}]"]
                       & ~self[f"u_stores.kind_q[{entry * 2 + 1}]"])
        return result

    def define(self):
        self.record("rst", lambda: self["r2"])
        self.record("flush_now", self.flush_now)
        for entry in range(16):
            self.record(f"kill[{entry}]", lambda: self.kill(entry))
            self.record(f"flush_kill[{entry}]", lambda: self.kill(entry) & self.flush_now())
        for bit in range(4):
            self.record(f"hold_tag[{bit}]", lambda: self[f"u_seq.hold_tag_q[{bit}]"])
        self.record("kill_at_hold_tag", self.kill_at_hold_tag)
        self.record("write_hit_at_retire", self.write_hit_at_retire)
        self.record("config_at_retire", self.config_at_retire)
        kind = lambda: self["u_seq.dq_kind_q[0]"] & ~self["u_seq.dq_kind_q[1]"]
        self.record("load_dispatched", lambda: self.retire_now() & self.write_hit_at_retire() & kind())
        self.record("load_stored", lambda: self.retire_now() & self.config_at_retire())


class Gate:
    """A spare to be: its inputs are nets, other gates, or a choice among nets that
    carry the same signal, settled once the gate has its place."""

    def __init__(self, master, inputs, purpose, anchor):
        self.master = master
        self.inputs = inputs
        self.purpose = purpose
        self.anchor = anchor
        self.loads = []
        self.spare = None
        self.output = None

    def net(self, pin):
        source = self.inputs[pin]
        return source[1].output if source[0] == "gate" else source[1]


class Fix:
    """Generated net names differ from base to base, so the nets that the fix joins are
    found by function. The netlist is simulated on random register states, and a net
    carries an RTL signal when its values equal the signal's, computed from the same
    registers, and its cone reads no other register."""

    def __init__(self, base, spares, lanes, seed):
        self.base = base
        self.spares = spares
        self.simulator = Simulator(base.netlist, base.cells, width=lanes, seed=seed)
        self.values = self.simulator.run()
        self.mask = self.simulator.mask
        self.state = Signals(base, self.values, self.mask)
        self.signal = self.state.value
        self.cones = {}
        self.by_value = {}
        for net, value in self.values.items():
            if net in base.layout.nets and not net.startswith("spare_") and net in base.drivers:
                self.by_value.setdefault(value, []).append(net)
        self.gates = []
        self.notes = []
        self.cuts = []

    def master(self, kind):
        for master in self.spares.mix:
            if master.startswith(kind + "_"):
                return master
        raise Refusal(f"the spare plan has no {kind}")

    def carriers(self, label, inverted=False):
        """Nets with the signal's values whose cone reads none but its registers."""
        value = ~self.signal[label] if inverted else self.signal[label]
        support = self.state.support[label]
        return [net for net in self.by_value.get(value & self.mask, []) if self.sources(net) <= support]

    def sources(self, net):
        if net not in self.cones:
            found = set()
            seen = set()
            stack = [net]
            while stack:
                current = stack.pop()
                if current in seen:
                    continue
                seen.add(current)
                driver = self.base.drivers.get(current)
                if current in self.simulator.sources or driver is None:
                    found.add(current)
                    continue
                instance, pin = driver
                master, pins = self.base.netlist.instances[instance]
                names, _ = self.simulator.function(master, pin)
                stack.extend(pins[name] for name in names)
            self.cones[net] = found
        return self.cones[net]

    def choose(self, nets, point):
        """Nets with wiring on M7 or above come last, so that those layers stay as they
        are, then nets short of the slack floor. Otherwise a micron of new wire weighs as
        much as a pin of the net, since the whole net is routed anew."""
        def cost(net):
            pins = len(self.base.layout.nets[net].connections)
            shortfall = max(0.0, SLACK_FLOOR - self.base.slack.get(net, float("-inf")))
            return (self.base.high_layers(net), shortfall,
                    self.base.microns(self.base.distance(point, net)) + pins, net)
        return min(nets, key=cost)

    def literal(self, label, inverted, anchor):
        """The nets that carry a signal, or a spare inverter on those that carry its
        complement."""
        name = f"!{label}" if inverted else label
        nets = self.carriers(label, inverted)
        if nets:
            return ("any", nets)
        nets = self.carriers(label, not inverted)
        if not nets:
            raise Refusal(f"no net carries {label} or its complement")
        return self.add("INVx1", {"A": ("any", nets)}, f"{name} from its complement", anchor)

    def flop(self, register):
        instance = self.state.instances.get(register)
        if instance is None:
            raise Refusal(f"no register {register} in the netlist")
        return instance

    def hold_fix(self):
        """E2: hold_q also clears when the flush removes its invalidate, so its D
        becomes D & !(flush_now & kill[hold_tag_q])."""
        flop = self.flop("u_seq.hold_q")
        anchor = self.base.center(flop)
        data = self.base.netlist.instances[flop][1]["D"]
        inputs = []
        for entry in range(16):
            nets = self.carriers(f"kill[{entry}]") + self.carriers(f"flush_kill[{entry}]")
            if not nets:
                raise Refusal(f"no net carries kill[{entry}] or flush_now & kill[{entry}]")
            inputs.append(("any", nets))
        selects = []
        for bit in range(4):
            selects.append((self.literal(f"hold_tag[{bit}]", False, anchor),
                            self.literal(f"hold_tag[{bit}]", True, anchor)))

        # mux tree, inverting at each level
        level = inputs
        for bit in range(4):
            true, false = selects[bit]
            level = [self.add("AOI22x1", {"A1": level[index], "A2": false, "B1": level[index + 1], "B2": true},
                              f"kill select, tag bit {bit}", anchor) for index in range(0, len(level), 2)]

        # Flush_now is ANDed in at the end, so that an input may carry kill[e] or
        # flush_now & kill[e], whichever lies nearer.
        inverted = self.add("INVx1", {"A": ("net", data)}, "hold_q D, inverted", anchor)
        flush = self.literal("flush_now", False, anchor)
        final = self.add("AOI21x1", {"A1": flush, "A2": level[0], "B": inverted}, "hold_q D", anchor)
        final[1].loads.append((flop, "D"))
        self.cuts.append(("E2", flop, "D", data))
        expected = self.values[data] & ~(self.signal["flush_now"] & self.signal["kill_at_hold_tag"]) & self.mask
        return {(flop, "D"): expected}

    def add(self, kind, inputs, purpose, anchor):
        gate = Gate(self.master(kind), inputs, purpose, anchor)
        self.gates.append(gate)
        return ("gate", gate)

    def config_fix(self):
        """E1: the configuration registers load from the retiring slot only when that
        slot is not written at the same edge, so the term of that load is cut and
        ANDed with !write_hit[retire_q]."""
        flops = [self.flop(f"u_stores.cfg_idle_q[{bit}]") for bit in range(8)] + [self.flop("u_stores.cfg_merge_q")]
        cone = self.fanout_only(flops)
        write_hit = self.signal["write_hit_at_retire"]
        choices = []
        for label in ("load_stored", "config_at_retire"):
            for polarity in (False, True):
                for net in self.carriers(label, polarity):
                    loads = [load for load in self.base.loads.get(net, []) if load[0] in cone]
                    if loads:
                        choices.append((len(loads) != len(self.base.loads[net]), label, polarity, net, loads))
        if not choices:
            raise Refusal("no net in the configuration registers' cones carries their load term")
        choices.sort(key=lambda choice: (choice[0], choice[1] != "load_stored", choice[3]))
        _, label, inverted_term, net, loads = choices[0]
        anchor = self.base.center(loads[0][0])
        if inverted_term:
            term_low = ("net", net)
        else:
            term_low = self.literal(label, True, anchor)
        hit = self.literal("write_hit_at_retire", False, anchor)
        narrowed = self.add("NOR2x1", {"A": term_low, "B": hit}, f"{label} & !write_hit[retire_q]", anchor)
        if inverted_term:
            narrowed = self.add("INVx1", {"A": narrowed}, f"!({label} & !write_hit[retire_q])", anchor)
        narrowed[1].loads.extend(loads)
        for instance, pin in loads:
            self.cuts.append(("E1", instance, pin, net))
        rst = self.signal["rst"]
        keep = ~rst & ~self.signal["load_dispatched"] & self.signal["load_stored"] & write_hit & self.mask
        expected = {}
        for flop in flops:
            data = self.values[self.base.netlist.instances[flop][1]["D"]]
            held = self.state.registers[re.fullmatch(r"(.*)\$_[A-Z0-9_]+_", flop).group(1)]
            expected[(flop, "D")] = (data & ~keep) | (held & keep)
        return expected

    def fanout_only(self, flops):
        """Instances whose every path ends at one of the flops, through logic alone."""
        targets = set(flops)
        reach = {}
        order = [name for name, output, net in self.simulator.gates]
        for name in reversed(order):
            master, pins = self.base.netlist.instances[name]
            cell = self.base.cells[master]
            result = True
            for pin, net in pins.items():
                if pin not in cell.outputs or net is None:
                    continue
                for load, load_pin in self.base.loads.get(net, []):
                    if load in targets and load_pin == "D":
                        continue
                    if load in reach and reach[load]:
                        continue
                    result = False
            reach[name] = result
        return {name for name, result in reach.items() if result} | targets

    def place(self):
        """Each gate takes the free spare nearest to the median of the pins that it
        joins, and each choice of nets the one nearest to its gate. A few rounds let a
        tree settle. The gates are taken from the loads back and from the inputs on,
        and the placing with less new wire is kept."""
        best = None
        for order in (list(reversed(self.gates)), list(self.gates)):
            for gate in self.gates:
                gate.spare = None
            for _ in range(6):
                self.place_round(order)
            length = self.new_wire()
            if best is None or length < best[0]:
                best = (length, {id(gate): gate.spare for gate in self.gates})
        for gate in self.gates:
            gate.spare = best[1][id(gate)]
            here = self.base.center(gate.spare)
            for pin, source in gate.inputs.items():
                if source[0] == "any":
                    gate.inputs[pin] = ("net", self.choose(source[1], here))
        self.notes.append(f"estimated new wire {self.base.microns(best[0]):.0f} um, "
                          "the Manhattan distance from each spare to every net it joins")

    def users(self, gate):
        return [user for user in self.gates
                if any(source[0] == "gate" and source[1] is gate for source in user.inputs.values())]

    def place_round(self, order):
        taken = set()
        for gate in order:
            here = self.base.center(gate.spare) if gate.spare else gate.anchor
            points = []
            for source in gate.inputs.values():
                if source[0] == "net":
                    points.append(self.nearest_point(source[1], here))
                elif source[0] == "any":
                    points.append(self.nearest_point(self.choose(source[1], here), here))
                elif source[1].spare:
                    points.append(self.base.center(source[1].spare))
            for instance, _ in gate.loads:
                points.append(self.base.center(instance))
            for user in self.users(gate):
                if user.spare:
                    points.append(self.base.center(user.spare))
            target = (statistics.median(point[0] for point in points),
                      statistics.median(point[1] for point in points))
            gate.spare = self.spares.nearest(gate.master, target, taken)
            taken.add(gate.spare)

    def new_wire(self):
        length = 0
        for gate in self.gates:
            here = self.base.center(gate.spare)
            for source in gate.inputs.values():
                if source[0] == "gate":
                    there = self.base.center(source[1].spare)
                    length += abs(here[0] - there[0]) + abs(here[1] - there[1])
                else:
                    net = source[1] if source[0] == "net" else self.choose(source[1], here)
                    length += self.base.distance(here, net)
            for instance, _ in gate.loads:
                there = self.base.center(instance)
                length += abs(here[0] - there[0]) + abs(here[1] - there[1])
        return length

    def nearest_point(self, net, here):
        points = self.base.points(net)
        return min(points, key=lambda point: abs(point[0] - here[0]) + abs(point[1] - here[1]))

    def connect(self):
        changes = {}
        for gate in self.gates:
            master, pins = self.base.netlist.instances[gate.spare]
            output_pin = next(iter(self.base.cells[master].outputs))
            gate.output = pins[output_pin]
        for gate in self.gates:
            for pin in gate.inputs:
                changes.setdefault(gate.spare, {})[pin] = gate.net(pin)
            for instance, pin in gate.loads:
                changes.setdefault(instance, {})[pin] = gate.output
        return changes


def changed_nets(base, changes):
    """New connections of every net that gains or loses a pin, in the DEF's order."""
    moved = {}
    for instance, pins in changes.items():
        for pin, net in pins.items():
            old = base.netlist.instances[instance][1].get(pin)
            if old == net:
                continue
            moved[(instance, pin)] = (old, net)
    nets = {}
    for (instance, pin), (old, new) in moved.items():
        for net in (old, new):
            if net not in base.layout.nets:
                raise Refusal(f"net {net} is not in the DEF")
            nets.setdefault(net, list(base.layout.nets[net].connections))
    for (instance, pin), (old, new) in moved.items():
        if (instance, pin) not in nets[old]:
            raise Refusal(f"the DEF has no pin {instance}/{pin} on {old}")
        nets[old].remove((instance, pin))
        nets[new].append((instance, pin))
    return nets


def check(base, fix, changes, expected, lanes, seed):
    """Simulates the edited netlist on the same register states: the fixed registers
    must take their new next state and every other sequential, macro or port input
    must keep its values."""
    edited = base.netlist.edited(changes)
    simulator = Simulator(edited, base.cells, width=lanes, seed=seed)
    fixed = {net: fix.values[net] for net in fix.simulator.sources if net in fix.values}
    values = simulator.run(fixed)
    faults = []
    for name, (master, pins) in base.netlist.instances.items():
        cell = base.cells.get(master)
        if cell is not None and not cell.sequential:
            continue
        new_pins = edited.instances[name][1]
        for pin, net in pins.items():
            if net is None or (cell is not None and pin in cell.outputs):
                continue
            before = fix.values.get(net)
            after = values.get(new_pins[pin])
            want = expected.get((name, pin), before)
            if want is not None and after != want:
                faults.append(f"{name}/{pin}")
    for port in base.netlist.outputs:
        if fix.values.get(port) != values.get(port):
            faults.append(port)
    missing = [f"{name}/{pin}" for name, pin in expected if values.get(edited.instances[name][1][pin]) is None]
    return faults + missing


def write_report(path, base, fix, nets, args):
    lines = [f"base {args.def_file}", f"netlist {args.verilog}", ""]
    lines.append("cuts")
    for fault, instance, pin, net in fix.cuts:
        lines.append(f"  {fault} {instance}/{pin} leaves {net}")
    lines.append("")
    lines.append("spares used")
    for gate in fix.gates:
        x, y = base.center(gate.spare)
        joined = []
        for pin, source in gate.inputs.items():
            if source[0] == "net":
                distance = base.microns(base.distance((x, y), source[1]))
                joined.append(f"{pin}={source[1]} ({distance:.1f} um, slack {base.slack.get(source[1], 0):.0f} ps)")
            else:
                other = base.center(source[1].spare)
                distance = base.microns(abs(other[0] - x) + abs(other[1] - y))
                joined.append(f"{pin}={source[1].output} ({distance:.1f} um)")
        for instance, pin in gate.loads:
            other = base.center(instance)
            joined.append(f"Y->{instance}/{pin} ({base.microns(abs(other[0] - x) + abs(other[1] - y)):.1f} um)")
        lines.append(f"  {gate.spare} {gate.master} at ({base.microns(x):.2f}, {base.microns(y):.2f}) um, "
                     f"{gate.purpose}: {', '.join(joined)}")
    lines.append("")
    lines.append(f"nets changed {len(nets)}")
    for net in sorted(nets):
        layers = sorted(layer for layer in base.layout.nets[net].routed_layers if not layer.startswith("VIA"))
        high = " (had wiring on M7 or above)" if base.high_layers(net) else ""
        lines.append(f"  {net}: {len(base.layout.nets[net].connections)} to {len(nets[net])} pins, "
                     f"wiring removed from {' '.join(layers) or 'none'}{high}")
    for note in fix.notes:
        lines.append(note)
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--plan", required=True, help="the spare plan that laid the base's spares")
    parser.add_argument("--slack", required=True, help="worst setup slack at each net's driver in the base")
    parser.add_argument("--out-def", required=True)
    parser.add_argument("--out-verilog", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--nets", required=True, help="file that gets the changed nets, one a line")
    parser.add_argument("--lanes", type=int, default=8192, help="random states simulated at once")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    try:
        base = Base(args)
        spares = Spares(base, args.plan)
        fix = Fix(base, spares, args.lanes, args.seed)
        expected = fix.hold_fix()
        expected.update(fix.config_fix())
        fix.place()
        changes = fix.connect()
        for gate in fix.gates:
            if gate.spare not in spares.free:
                raise Refusal(f"{gate.spare} is not a free spare")
        nets = changed_nets(base, changes)
        faults = check(base, fix, changes, expected, args.lanes, args.seed)
        if faults:
            raise Refusal(f"the edited netlist departs from the fix at {', '.join(faults[:8])}")
        base.layout.write(args.out_def, nets)
        base.netlist.write(args.out_verilog, changes)
        unchanged(args.def_file, args.out_def)
    except Refusal as refusal:
        sys.exit(f"fix: {refusal}")

    with open(args.nets, "w") as output:
        output.write("\n".join(sorted(nets)) + "\n")
    write_report(args.report, base, fix, nets, args)
    print(f"fix: {len(fix.gates)} spares, {len(nets)} nets changed, {len(fix.cuts)} pins cut; "
          f"simulated on {args.lanes} random states")


def unchanged(base_path, edited_path):
    """Everything but the NETS section must be the base's, byte for byte."""
    sections = []
    for path in (base_path, edited_path):
        with open(path) as source:
            text = source.read()
        start = text.index("\nNETS ")
        end = text.index("\nEND NETS\n")
        sections.append((text[:start], text[end:]))
    if sections[0] != sections[1]:
        raise Refusal(f"{edited_path} differs from the base outside its nets")


if __name__ == "__main__":
    main()
