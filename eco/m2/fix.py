"""Metal-only fix of E3, E4 and E5 on the spare cells of a layout, held to a reference
netlist synthesized from the mended RTL."""

import argparse
import os
import re
import sys
import tempfile

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "m1"))

from fix import Base, Fix, Refusal, Spares, changed_nets, read_slack, unchanged, write_report  # noqa: E402
from netlist import Simulator, read_verilog  # noqa: E402

REGISTER = re.compile(r"(.*)\$_[A-Z0-9_]+_")


def registers(netlist, cells):
    found = {}
    for name, (master, pins) in netlist.instances.items():
        match = REGISTER.fullmatch(name)
        cell = cells.get(master)
        if match and cell is not None and cell.sequential and ("QN" in pins or "Q" in pins):
            found[match.group(1)] = name
    return found


def read_netlist(path):
    """The synthesized netlist opens with a comment line, which the reader does not take."""
    with open(path) as source:
        text = source.read()
    text = re.sub(r"\A\s*/\*.*?\*/", "", text, flags=re.S)
    with tempfile.NamedTemporaryFile("w", suffix=".v", delete=False) as copy:
        copy.write(text)
    try:
        return read_verilog(copy.name)
    finally:
        os.unlink(copy.name)


class Reference:
    """The mended RTL's synthesis, simulated on the register states of the layout's
    netlist. Registers, macros and ports are matched by name."""

    def __init__(self, path, cells, lanes):
        self.netlist = read_netlist(path)
        self.cells = cells
        self.lanes = lanes
        self.registers = registers(self.netlist, cells)

    def run(self, netlist, values, mask):
        simulator = Simulator(self.netlist, self.cells, width=self.lanes, seed=1)
        layout_registers = registers(netlist, self.cells)
        missing = sorted(set(self.registers) ^ set(layout_registers))
        missing = [name for name in missing if not name.startswith("spare_")]
        if missing:
            raise Refusal(f"registers of one netlist only: {', '.join(missing[:5])}")
        fixed = {}
        for name, instance in self.registers.items():
            pins = netlist.instances[layout_registers[name]][1]
            state = ~values[pins["QN"]] & mask if pins.get("QN") else values[pins["Q"]]
            own = self.netlist.instances[instance][1]
            if own.get("QN"):
                fixed[own["QN"]] = ~state & mask
            else:
                fixed[own["Q"]] = state
        for port in self.netlist.inputs:
            if port in values:
                fixed[port] = values[port]
        for name, (master, pins) in self.netlist.instances.items():
            if master in self.cells:
                continue
            if name not in netlist.instances:
                raise Refusal(f"macro {name} is not in the layout's netlist")
            layout_pins = netlist.instances[name][1]
            for pin, net in pins.items():
                if net in simulator.sources and layout_pins.get(pin) in values:
                    fixed[net] = values[layout_pins[pin]]
        return simulator.run(fixed), layout_registers


class MendFix(Fix):
    """Nets are found by function, as in release 1.4's fix: the netlist is simulated on
    random register states with scan_en low, and a net carries a signal when its values
    equal the signal's and its cone reads no other source."""

    def __init__(self, base, spares, lanes, seed, reset):
        self.base = base
        self.spares = spares
        self.lanes = lanes
        self.seed = seed
        self.simulator = Simulator(base.netlist, base.cells, width=lanes, seed=seed)
        self.mask = self.simulator.mask
        self.registers = registers(base.netlist, base.cells)
        self.fixed = {port: 0 for port in base.netlist.inputs if port.startswith("scan_en")}
        if reset not in self.registers:
            raise Refusal(f"no reset register {reset}")
        # reset low in every lane, so that the terms that reset masks can be seen
        self.fixed[self.pin(reset, "QN")] = self.mask
        self.values = self.simulator.run(self.fixed)
        self.cones = {}
        self.by_value = {}
        for net, value in self.values.items():
            if net in base.layout.nets and not net.startswith("spare_") and net in base.drivers:
                self.by_value.setdefault(value, []).append(net)
        self.gates = []
        self.notes = []
        self.cuts = []

    def pin(self, register, pin):
        if register not in self.registers:
            raise Refusal(f"no register {register} in the netlist")
        net = self.base.netlist.instances[self.registers[register]][1].get(pin)
        if net is None:
            raise Refusal(f"register {register} has no {pin}")
        return net

    def state(self, register):
        return ~self.values[self.pin(register, "QN")] & self.mask

    def alike(self, value, support):
        return [net for net in self.by_value.get(value & self.mask, []) if self.sources(net) <= support]

    def carriers_of(self, value, support):
        return self.alike(value, support), self.alike(~value, support)

    def low_literal(self, register, anchor):
        """The register's QN net, or where that has wiring on M7 or above another net
        that carries its complement, or a spare inverter on one that carries its
        state."""
        own = self.pin(register, "QN")
        if not self.base.high_layers(own):
            return ("net", own)
        positive, negative = self.carriers_of(self.state(register), {own})
        low = [net for net in negative if not self.base.high_layers(net)]
        if low:
            return ("any", low)
        high = [net for net in positive if not self.base.high_layers(net)]
        if high:
            return self.add("INVx1", {"A": ("any", high)}, f"!{register}", anchor)
        raise Refusal(f"every net that carries {register} has wiring on M7 or above")

    def flop_data(self, register, flip):
        """The D net of a register with its own state forced, for the terms that an
        enable gives."""
        fixed = dict(self.fixed)
        fixed[self.pin(register, "QN")] = 0 if flip else self.mask
        values = Simulator(self.base.netlist, self.base.cells, width=self.lanes, seed=self.seed).run(fixed)
        return values[self.pin(register, "D")]

    def root(self, value, support, label):
        """The carrier of a signal whose driver reads no other carrier of it."""
        positive, negative = self.carriers_of(value, support)
        every = set(positive) | set(negative)
        roots = []
        for net in sorted(every):
            instance, _ = self.base.drivers[net]
            master, pins = self.base.netlist.instances[instance]
            inputs = [pins.get(name) for name in self.base.cells[master].inputs]
            if not any(source in every for source in inputs):
                roots.append(net)
        if len(roots) != 1:
            raise Refusal(f"{label} has {len(roots)} root nets among {len(every)} carriers")
        return roots[0], roots[0] in positive

    def inval_fix(self):
        """E3: the invalidate starts only once the hold has ended, so the root of
        inval_start is ANDed with !hold_q and drives every load it had."""
        data = self.pin("u_seq.inval_done_q", "D")
        support = self.sources(data) - {self.pin("r2", "QN")}
        value = self.values[data]
        if not value:
            raise Refusal("inval_start is low in every simulated state")
        net, positive = self.root(value, support, "inval_start")
        anchor = self.base.center(self.base.drivers[net][0])
        not_hold = self.low_literal("u_seq.hold_q", anchor)
        loads = list(self.base.loads.get(net, []))
        if positive:
            low = self.add("NAND2x1", {"A": ("net", net), "B": not_hold}, "!(inval_start & !hold_q)", anchor)
            mended = self.add("INVx1", {"A": low}, "inval_start & !hold_q", anchor)
        else:
            high = self.add("INVx1", {"A": ("net", net)}, "inval_start", anchor)
            mended = self.add("NAND2x1", {"A": high, "B": not_hold}, "!(inval_start & !hold_q)", anchor)
        mended[1].loads.extend(loads)
        for instance, pin in loads:
            self.cuts.append(("E3", instance, pin, net))
        self.inval_root = net, positive

    def pop_fix(self):
        """E3, dispatch buffer: buf_pop = gen_start | inval_start is built apart from
        inval_start's root, so its own root is cut too. gen_start already waits for
        the hold, so buf_pop & !(inval_start & hold_q) is the mended pop. Its value
        is read from buf_rd[0], which toggles on a pop."""
        counter = "u_seq.buf_rd[0]"
        data = self.pin(counter, "D")
        value = (self.values[data] ^ self.state(counter)) & self.mask
        support = self.sources(data) - {self.pin("r2", "QN")}
        net, positive = self.root(value, support, "buf_pop")
        inval, inval_positive = self.inval_root
        if self.reads_through(net, inval):
            self.notes.append(f"buf_pop ({net}) is built from inval_start's root, which the fix already mends")
            return
        anchor = self.base.center(self.base.drivers[net][0])
        loads = list(self.base.loads.get(net, []))
        hold = self.add("INVx1", {"A": self.low_literal("u_seq.hold_q", anchor)}, "hold_q", anchor)
        start = ("net", inval) if inval_positive else self.add("INVx1", {"A": ("net", inval)}, "inval_start", anchor)
        no_pop = ("net", net) if not positive else self.add("INVx1", {"A": ("net", net)}, "!buf_pop", anchor)
        mended = self.add("AOI21x1", {"A1": start, "A2": hold, "B": no_pop}, "buf_pop & !(inval_start & hold_q)", anchor)
        mended[1].loads.extend(loads)
        for instance, pin in loads:
            self.cuts.append(("E3", instance, pin, net))

    def reads(self, register, cone):
        """The reads of a register's state inside a cone, by polarity. A read by a gate
        that only passes the state on to further carriers stands for theirs."""
        support = {self.pin(register, "QN")}
        positive, negative = self.carriers_of(self.state(register), support)
        every = set(positive) | set(negative)
        passing = set()
        for net in every:
            instance = self.base.drivers[net][0]
            if instance in cone and not self.base.cells[self.base.netlist.instances[instance][0]].sequential:
                passing.add(instance)
        found = {True: [], False: []}
        upstream = [net for net in positive if self.base.drivers[net][0] not in cone]
        for polarity, nets in ((True, positive), (False, negative)):
            for net in nets:
                if self.base.drivers[net][0] in passing:
                    continue
                found[polarity].extend((net, load) for load in self.base.loads.get(net, []) if load[0] in cone)
        if not found[True] and not found[False]:
            raise Refusal(f"no read of {register} lies in the cone")
        return found, upstream

    def reads_through(self, net, target):
        """Whether the cone of a net passes through another net."""
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current == target:
                return True
            if current in seen or current in self.simulator.sources or current not in self.base.drivers:
                continue
            seen.add(current)
            instance, pin = self.base.drivers[current]
            master, pins = self.base.netlist.instances[instance]
            names, _ = self.simulator.function(master, pin)
            stack.extend(pins[name] for name in names)
        return False

    def misaligned_fix(self):
        """E4: the held flag counts only under cut_valid, so inside the cones of the
        flag's two registers each read of cut_misaligned_q becomes
        cut_misaligned_q & (!join_fire | join_fire & cut_valid), the two terms read
        from out_fault's D with its state forced low and high. Where join_fire is
        low the flag's register holds its own state, which the term leaves alone."""
        register = "u_seq.out_fault"
        held_low = self.flop_data(register, False)
        held_high = self.flop_data(register, True)
        idle = (held_low ^ held_high) & self.mask
        support = self.sources(self.pin(register, "D")) - {self.pin(register, "QN")}
        taken = held_low & ~idle & self.mask
        idle_nets = self.alike(idle, support)
        taken_nets = self.alike(taken, support)
        if not idle_nets or not taken_nets:
            raise Refusal("no net carries !join_fire or join_fire & cut_valid")
        flag = "u_seq.cut_misaligned_q"
        cone = self.fanout_only([self.registers["u_seq.out_misaligned"], self.registers[flag]])
        found, positive = self.reads(flag, cone)
        anchor = self.base.center(self.registers[flag])
        state = ("any", positive) if positive else self.add("INVx1", {"A": self.low_literal(flag, anchor)}, flag, anchor)
        low = self.add("OAI21x1", {"A1": ("any", idle_nets), "A2": ("any", taken_nets), "B": state},
                       f"!({flag} & (!join_fire | cut_valid))", anchor)
        low[1].loads.extend(load for _, load in found[False])
        if found[True]:
            high = self.add("INVx1", {"A": low}, f"{flag} & (!join_fire | cut_valid)", anchor)
            high[1].loads.extend(load for _, load in found[True])
        for polarity in (True, False):
            for net, (instance, pin) in found[polarity]:
                self.cuts.append(("E4", instance, pin, net))

    def relieve(self, slews, limit, margin):
        """New wiring beside a net adds coupling to it. A net whose driver's slew in
        the start layout lies within the margin of the limit, and that reaches spare
        cells of release 1.4's fix, takes those loads behind a spare buffer."""
        for net, slew in sorted(slews.items()):
            if slew < limit - margin or net not in self.base.loads:
                continue
            loads = [load for load in self.base.loads[net]
                     if load[0].startswith("spare_") and load[0] not in self.spares.free]
            if not loads:
                continue
            xs = sorted(self.base.center(instance)[0] for instance, _ in loads)
            ys = sorted(self.base.center(instance)[1] for instance, _ in loads)
            anchor = (xs[len(xs) // 2], ys[len(ys) // 2])
            buffer = self.add("BUFx2", {"A": ("net", net)}, f"{net} to release 1.4's spares, slew {slew:.0f} ps", anchor)
            buffer[1].loads.extend(loads)
            for instance, pin in loads:
                self.cuts.append(("slew", instance, pin, net))

    def fence_fix(self):
        """E5: a completed fence holds no drain. The fence decode reads kind bit 0
        low, so inside the cone that feeds drainable_q alone each read of bit 0 of
        slot d becomes kind[0] | complete_q[d]."""
        flops = [self.registers[f"u_stores.drainable_q[{slot}]"] for slot in range(16)]
        cone = self.fanout_only(flops)
        for slot in range(16):
            kind = f"u_stores.kind_q[{slot * 2}]"
            complete = f"u_stores.complete_q[{slot}]"
            found, _ = self.reads(kind, cone)
            first = (found[True] or found[False])[0][1][0]
            anchor = self.base.center(first)
            either = self.add("NAND2x1", {"A": self.low_literal(kind, anchor), "B": self.low_literal(complete, anchor)},
                              f"{kind} | {complete}", anchor)
            either[1].loads.extend(load for _, load in found[True])
            if found[False]:
                neither = self.add("INVx1", {"A": either}, f"!({kind} | {complete})", anchor)
                neither[1].loads.extend(load for _, load in found[False])
            for polarity in (True, False):
                for net, (instance, pin) in found[polarity]:
                    self.cuts.append(("E5", instance, pin, net))


def acyclic(netlist, cells):
    """Kahn's order over the combinational cells, so that a fix that closes a loop is
    refused before it is simulated."""
    drivers, loads = netlist.drivers_and_loads(cells)
    pending = {}
    for name, (master, pins) in netlist.instances.items():
        cell = cells.get(master)
        if cell is None or cell.sequential:
            continue
        pending[name] = sum(1 for pin in cell.inputs if pins.get(pin) in drivers
                            and drivers[pins[pin]][0] in netlist.instances
                            and not (cells.get(netlist.instances[drivers[pins[pin]][0]][0]) is None
                                     or cells[netlist.instances[drivers[pins[pin]][0]][0]].sequential))
    ready = [name for name, count in pending.items() if count == 0]
    seen = 0
    while ready:
        name = ready.pop()
        seen += 1
        master, pins = netlist.instances[name]
        for pin in cells[master].outputs:
            for load, _ in loads.get(pins.get(pin), []):
                if load in pending:
                    pending[load] -= 1
                    if pending[load] == 0:
                        ready.append(load)
    if seen != len(pending):
        stuck = sorted(name for name, count in pending.items() if count > 0)
        raise Refusal(f"the edit closes a combinational loop through {', '.join(stuck[:5])}")


def check(base, fix, changes, reference, lanes, seed):
    """Simulates the edited netlist and the reference on the same register states,
    with reset free and scan_en low: every register, clock gate and macro input and
    every output but the scan outputs must agree."""
    edited = base.netlist.edited(changes)
    acyclic(edited, base.cells)
    simulator = Simulator(edited, base.cells, width=lanes, seed=seed)
    fixed = {port: 0 for port in edited.inputs if port.startswith("scan_en")}
    values = simulator.run(fixed)
    mask = simulator.mask
    expected, layout_registers = reference.run(edited, values, mask)
    faults = []
    for name, instance in reference.registers.items():
        got = values.get(edited.instances[layout_registers[name]][1].get("D"))
        want = expected.get(reference.netlist.instances[instance][1].get("D"))
        if got != want:
            faults.append(name)
    for name, (master, pins) in reference.netlist.instances.items():
        cell = base.cells.get(master)
        if cell is not None and (not cell.sequential or REGISTER.fullmatch(name)):
            continue
        if name not in edited.instances:
            faults.append(f"{name} missing")
            continue
        own = edited.instances[name][1]
        for pin, net in pins.items():
            if net is None or (cell is not None and pin in cell.outputs) or pin in ("CLK", "clk"):
                continue
            if values.get(own.get(pin)) != expected.get(net):
                faults.append(f"{name}/{pin}")
    for port in reference.netlist.outputs:
        if not port.startswith("scan_out") and values.get(port) != expected.get(port):
            faults.append(port)
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--reference", required=True, help="synthesized netlist of the mended RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--plan", required=True, help="the spare plan that laid the spares")
    parser.add_argument("--slack", required=True, help="worst setup slack at each net's driver")
    parser.add_argument("--out-def", required=True)
    parser.add_argument("--out-verilog", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--nets", required=True, help="file that gets the changed nets, one a line")
    parser.add_argument("--avoid", help="spares that the router found shut in, one a line")
    parser.add_argument("--slew", help="worst slew at each net's driver in the start layout (ps)")
    parser.add_argument("--slew-limit", type=float, default=320.0, help="the cells' maximum transition at SS (ps)")
    parser.add_argument("--slew-margin", type=float, default=10.0)
    parser.add_argument("--reset", default="r2", help="the register that holds the synchronous reset")
    parser.add_argument("--lanes", type=int, default=8192, help="random states simulated at once")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    try:
        base = Base(args)
        spares = Spares(base, args.plan)
        if args.avoid:
            with open(args.avoid) as source:
                for name in source.read().split():
                    spares.free.pop(name, None)
        reference = Reference(args.reference, base.cells, args.lanes)
        fix = MendFix(base, spares, args.lanes, args.seed, args.reset)
        fix.inval_fix()
        fix.pop_fix()
        fix.misaligned_fix()
        fix.fence_fix()
        if args.slew:
            fix.relieve(read_slack(args.slew), args.slew_limit, args.slew_margin)
        fix.place()
        changes = fix.connect()
        for gate in fix.gates:
            if gate.spare not in spares.free:
                raise Refusal(f"{gate.spare} is not a free spare")
        nets = changed_nets(base, changes)
        high = sorted(net for net in nets if base.high_layers(net))
        if high:
            raise Refusal(f"the fix would reroute nets with wiring on M7 or above: {', '.join(high[:5])}")
        faults = []
        for seed in (args.seed, args.seed + 1):
            faults += check(base, fix, changes, reference, args.lanes, seed)
        if faults:
            raise Refusal(f"the edited netlist departs from the reference at {', '.join(sorted(set(faults))[:8])}")
        base.layout.write(args.out_def, nets)
        base.netlist.write(args.out_verilog, changes)
        unchanged(args.def_file, args.out_def)
    except Refusal as refusal:
        sys.exit(f"fix: {refusal}")

    with open(args.nets, "w") as output:
        output.write("\n".join(sorted(nets)) + "\n")
    write_report(args.report, base, fix, nets, args)
    print(f"fix: {len(fix.gates)} spares, {len(nets)} nets changed, {len(fix.cuts)} pins cut; "
          f"checked against {args.reference} on {2 * args.lanes} random states")


if __name__ == "__main__":
    main()
