import argparse
import re
import sys

DECLARATION = re.compile(r"^\s*(?:input|output|inout|wire)\s+(?:\[(-?\d+):(-?\d+)\]\s+)?(\\\S+|[A-Za-z_][\w$]*)\s*;", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(.*?)\s*=\s*(.*?);\s*$", re.M)
TERM = re.compile(r"\s*(?:(\d+)'[sS]?[bhdoBHDO][0-9a-fA-FxXzZ_?]+|(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[(\d+)(?::(\d+))?\])?)\s*")
CELL = re.compile(r"^  (\\\$_\w+?_)\s+(\\\S+|[^\s(]+)[^\n]*\(\n((?:    [^\n]*\n)*?)  \);\n", re.M)
PIN_Q = re.compile(r"\.Q\((.*?)\)\s*,?\s*$", re.M)
PLACEHOLDER = re.compile(r"\{([^{}]+)\}")


def bare(name):
    return name[1:] if name.startswith("\\") else name


def read_ranges(text):
    ranges = {}
    for msb, lsb, name in DECLARATION.findall(text):
        ranges[bare(name)] = (int(msb), int(lsb)) if msb else None
    return ranges


def bit_name(wire, index):
    return wire if index is None else f"{wire}[{index}]"


def expand(expression, ranges):
    expression = expression.strip()
    if expression.startswith("{"):
        expression = expression[1:expression.rindex("}")]
    bits = []
    for part in expression.split(","):
        match = TERM.fullmatch(part)
        if not match:
            raise ValueError(f"cannot read '{part.strip()}'")
        width, wire, high, low = match.groups()
        if width:
            bits.extend([None] * int(width))
            continue
        wire = bare(wire)
        if high is None:
            span = ranges.get(wire)
            if span is None:
                bits.append(bit_name(wire, None))
                continue
            high, low = span
        else:
            high = int(high)
            low = int(low) if low is not None else high
        step = -1 if high >= low else 1
        bits.extend(bit_name(wire, index) for index in range(high, low + step, step))
    return bits


def aliases(text, ranges):
    parent = {}

    def find(bit):
        parent.setdefault(bit, bit)
        while parent[bit] != bit:
            parent[bit] = parent[parent[bit]]
            bit = parent[bit]
        return bit

    for left, right in ASSIGN.findall(text):
        left_bits, right_bits = expand(left, ranges), expand(right, ranges)
        if len(left_bits) != len(right_bits):
            raise ValueError(f"assign of {len(right_bits)} bits to {len(left_bits)}: {left[:60]}")
        for one, other in zip(left_bits, right_bits):
            if one is not None and other is not None:
                parent[find(one)] = find(other)
    groups = {}
    for bit in list(parent):
        groups.setdefault(find(bit), set()).add(bit)
    return {bit: groups[find(bit)] for bit in parent}


def flops(text, ranges):
    found = []
    for match in CELL.finditer(text):
        pin = PIN_Q.search(match.group(3))
        if not pin:
            continue
        bits = expand(pin.group(1), ranges)
        if len(bits) != 1 or bits[0] is None:
            sys.exit(f"equiv_rtl: the flop {match.group(2)} drives '{pin.group(1)}', not one named bit")
        found.append((match, bits[0]))
    return found


def read_map(path):
    rules = []
    if not path:
        return rules
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 2:
            sys.exit(f"equiv_rtl: {path}:{number} needs a new name and a release name")
        new, old = fields
        pattern = ""
        for piece in re.split(r"(\{[^{}]+\})", new):
            if PLACEHOLDER.fullmatch(piece):
                pattern += rf"(?P<{piece[1:-1]}>\d+)"
            else:
                pattern += re.escape(piece)
        for expression in PLACEHOLDER.findall(old):
            if not re.fullmatch(r"[\w\s+\-*/%()]+", expression):
                sys.exit(f"equiv_rtl: {path}:{number} holds '{expression}', which is no sum of indexes")
        rules.append((re.compile(pattern), old, f"{path}:{number}"))
    return rules


def apply_map(rules, name):
    for pattern, old, where in rules:
        match = pattern.fullmatch(name)
        if match:
            values = {key: int(value) for key, value in match.groupdict().items()}
            return PLACEHOLDER.sub(lambda piece: str(eval(piece.group(1), {"__builtins__": {}}, values)), old), where
    return None, None


def instance(bit):
    if bit.endswith("]"):
        wire, index = bit[:bit.rindex("[")], bit[bit.rindex("["):]
    else:
        wire, index = bit, ""
    return f"\\{wire}_reg{index} "


def rename(text, named, ranges):
    pieces, last = [], 0
    for match, key in named:
        name = instance(key)
        if bare(name.strip()) in ranges:
            sys.exit(f"equiv_rtl: the flop name {name.strip()} is taken by a net")
        pieces.append(text[last:match.start(2)])
        pieces.append(name)
        last = match.end(2)
    pieces.append(text[last:])
    return "".join(pieces)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--golden", required=True)
    parser.add_argument("--revised", required=True)
    parser.add_argument("--map")
    parser.add_argument("--out-golden", required=True)
    parser.add_argument("--out-revised", required=True)
    args = parser.parse_args()

    golden_text = open(args.golden).read()
    revised_text = open(args.revised).read()
    golden_ranges, revised_ranges = read_ranges(golden_text), read_ranges(revised_text)
    try:
        golden_flops = flops(golden_text, golden_ranges)
        revised_flops = flops(revised_text, revised_ranges)
        revised_alias = aliases(revised_text, revised_ranges)
    except ValueError as error:
        sys.exit(f"equiv_rtl: {error}")

    golden_names = {bit for _, bit in golden_flops}
    if len(golden_names) != len(golden_flops):
        sys.exit("equiv_rtl: two flops of the release drive one bit")

    rules = read_map(args.map)
    named, taken, by_map, by_alias, missing = [], {}, 0, 0, []
    for match, bit in revised_flops:
        key = bit if bit in golden_names else None
        if key is None:
            key, where = apply_map(rules, bit)
            if key is not None and key not in golden_names:
                sys.exit(f"equiv_rtl: {where} maps {bit} to {key}, which is no register of the release")
            by_map += key is not None
        if key is None:
            matches = sorted(name for name in revised_alias.get(bit, ()) if name in golden_names)
            if len(matches) == 1:
                key, by_alias = matches[0], by_alias + 1
        if key is None:
            missing.append(bit)
            continue
        if key in taken:
            sys.exit(f"equiv_rtl: {bit} and {taken[key]} both take the release's {key}")
        taken[key] = bit
        named.append((match, key))

    unpaired = sorted(golden_names - set(taken))
    for label, names in (("working tree", missing), ("release", unpaired)):
        if names:
            print(f"equiv_rtl: {len(names)} register bits of the {label} have no namesake:", file=sys.stderr)
            for name in names[:20]:
                print(f"  {name}", file=sys.stderr)
    if missing or unpaired:
        sys.exit("equiv_rtl: give the moved registers their release names in tools/equiv_rtl.map")

    open(args.out_golden, "w").write(rename(golden_text, golden_flops, golden_ranges))
    open(args.out_revised, "w").write(rename(revised_text, named, revised_ranges))
    print(f"names: {len(named)} register bits paired, {by_map} through the map, {by_alias} through an assign")


if __name__ == "__main__":
    main()
