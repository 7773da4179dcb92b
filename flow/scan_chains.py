import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)
OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


def clean(name):
    return name.strip()


def read_netlist(path):
    text = open(path).read()
    modules = re.findall(r"\bmodule\s+(\w+)", text)
    if len(modules) != 1:
        sys.exit(f"scan: {path} must hold one flat module, it holds {len(modules)}")
    body = text.split(";", 1)[1].rsplit("endmodule", 1)[0]
    driver, cells, alias = {}, {}, {}
    for statement in body.split(";"):
        statement = re.sub(r"//[^\n]*", "", statement)
        if not statement.strip() or re.match(r"\s*(input|output|inout|wire)\b", statement):
            continue
        match = ASSIGN.match(statement)
        if match:
            alias[clean(match.group(1))] = clean(match.group(2))
            continue
        match = INSTANCE.match(statement)
        if not match:
            sys.exit(f"scan: cannot read the statement '{statement.strip()[:80]}'")
        cell, name, pins = match.group(1), clean(match.group(2)), {}
        for pin, net in CONNECTION.findall(match.group(3)):
            if net:
                pins[pin] = clean(net)
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = name
    return cells, driver, alias


def trace(chain, cells, driver, alias):
    start = f"scan_in[{chain}]"
    net, length, invert, seen = f"scan_out[{chain}]", 0, 0, set()
    while True:
        while net in alias and net not in driver:
            net = alias[net]
        if net == start:
            return length, invert
        if net in seen:
            sys.exit(f"scan: chain {chain} loops at {net}")
        seen.add(net)
        if re.match(r"scan_in\[\d+\]$", net) or re.match(r"\d+'b", net):
            sys.exit(f"scan: chain {chain} starts at {net}, not at {start}")
        if net not in driver:
            sys.exit(f"scan: chain {chain} has no driver for {net}, {length} flops from scan_out")
        name = driver[net]
        cell, pins = cells[name]
        if cell.startswith("SDFL"):
            sys.exit(f"scan: chain {chain} holds {name} ({cell}), a falling-edge flop that this bench does not time")
        if cell.startswith("SDF"):
            length += 1
            invert ^= 1 if pins.get("QN") == net else 0
            net = pins.get("SI")
        elif cell.startswith(("BUF", "HB")):
            net = pins.get("A")
        elif cell.startswith(("INV", "CKINV")):
            invert ^= 1
            net = pins.get("A")
        else:
            sys.exit(f"scan: chain {chain} passes {name} ({cell}), which is neither a scan flop, a buffer nor an inverter")
        if net is None:
            sys.exit(f"scan: chain {chain} is open at an input of {name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells, driver, alias = read_netlist(args.netlist)
    lengths, inverts = [], []
    for chain in range(args.chains):
        length, invert = trace(chain, cells, driver, alias)
        lengths.append(length)
        inverts.append(invert)
    # spare flops of the spare-cell plan wait outside the chains with their clock tied low
    spares = sum(1 for name, (cell, pins) in cells.items()
                 if cell.startswith("SDF") and name.startswith("spare_")
                 and cells.get(driver.get(pins.get("CLK")), ("",))[0].startswith("TIE"))
    flops = sum(1 for cell, _ in cells.values() if cell.startswith("SDF")) - spares
    plain = sorted({cell for cell, _ in cells.values() if re.match(r"(DFF|DHL|DLL)", cell)})
    if plain:
        sys.exit(f"scan: the netlist still holds flops without scan: {' '.join(plain)}")
    if sum(lengths) != flops:
        sys.exit(f"scan: the chains hold {sum(lengths)} of {flops} scan flops")

    with open(args.out, "w") as out:
        out.write(f"localparam int CHAINS = {args.chains};\n")
        out.write(f"localparam int LONGEST = {max(lengths)};\n")
        out.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
        out.write("localparam bit INVERT [CHAINS] = '{" + ", ".join(f"1'b{v}" for v in inverts) + "};\n")
    print(f"scan: {args.chains} chains of {min(lengths)} to {max(lengths)} flops, {flops} in all, "
          f"{sum(inverts)} inverting; {spares} spare flops with the clock tied stay outside")


if __name__ == "__main__":
    main()
