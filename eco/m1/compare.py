"""Wiring of a fixed layout against its base: the nets whose wiring differs, and the
shapes on each metal and via layer before and after."""

import argparse
import collections
import re
import sys


def sections(path):
    with open(path) as source:
        text = source.read()
    parts = {}
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "VIAS"):
        match = re.search(rf"\n{name} \d+ ;\n(.*?)\nEND {name}\n", text, re.S)
        parts[name] = match.group(1) if match else ""
    return parts


def via_layers(text):
    layers = {}
    for name, body in re.findall(r"^\s*- (\S+)(.*?);", text, re.S | re.M):
        match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body)
        if match:
            layers[name] = match.group(2)
    return layers


def cut_layer(via, block_vias):
    if via in block_vias:
        return block_vias[via]
    match = re.match(r"VIA(\d)(\d)", via)
    return f"V{match.group(1)}" if match else via


def nets(text):
    result = {}
    for block in re.split(r"\n(?=    - )", text):
        match = re.match(r"\s*- (\S+)(.*)", block, re.S)
        if not match:
            continue
        name, rest = match.groups()
        routing = re.search(r"\+ (ROUTED|FIXED|COVER)\b(.*)", rest, re.S)
        wiring = " ".join(routing.group(2).replace(";", " ").split()) if routing else ""
        result[name] = wiring
    return result


def shapes(wiring, block_vias):
    counts = collections.Counter()
    for statement in re.split(r"\bNEW\b", wiring):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        layer = words[0]
        points = 0
        index = 1
        while index < len(words):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                if index > 0 and words[index - 1] == "RECT":
                    counts[layer] += 1
                else:
                    points += 1
                index = close + 1
                continue
            if word in ("RECT", "VIRTUAL", "MASK", "TAPER", "TAPERRULE", "STYLE"):
                if word in ("MASK", "TAPERRULE", "STYLE"):
                    index += 1
                index += 1
                continue
            if re.match(r"[A-Za-z]", word):
                counts[cut_layer(word, block_vias)] += 1
            index += 1
        counts[layer] += max(points - 1, 0)
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--fixed", required=True)
    parser.add_argument("--nets", required=True, help="the nets that the fix changed")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    base = sections(args.base)
    fixed = sections(args.fixed)
    block_vias = via_layers(base["VIAS"]) | via_layers(fixed["VIAS"])
    with open(args.nets) as source:
        changed = {line.strip() for line in source if line.strip()}
    faults = []
    for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
        if " ".join(base[name].split()) != " ".join(fixed[name].split()):
            faults.append(f"{name} differ from the base")
    base_nets = nets(base["NETS"])
    fixed_nets = nets(fixed["NETS"])
    if set(base_nets) != set(fixed_nets):
        faults.append("the fixed layout has other nets than the base")
    rewired = sorted(name for name in base_nets if fixed_nets.get(name) != base_nets[name])
    strays = [name for name in rewired if name.replace("\\", "") not in changed]
    if strays:
        faults.append(f"{len(strays)} nets outside the fix have new wiring: {' '.join(strays[:10])}")

    before = collections.Counter()
    after = collections.Counter()
    for name in base_nets:
        before += shapes(base_nets[name], block_vias)
        after += shapes(fixed_nets.get(name, ""), block_vias)
    changed_before = collections.Counter()
    changed_after = collections.Counter()
    for name in rewired:
        changed_before += shapes(base_nets[name], block_vias)
        changed_after += shapes(fixed_nets[name], block_vias)

    order = lambda layer: (int(re.sub(r"\D", "", layer) or 0), layer[0] == "V")
    lines = [f"base {args.base}", f"fixed {args.fixed}", f"nets with new wiring {len(rewired)}", "",
             "layer  base shapes  fixed shapes  changed nets before  changed nets after"]
    for layer in sorted(set(before) | set(after), key=order):
        lines.append(f"{layer:<6} {before[layer]:>11}  {after[layer]:>12}  {changed_before[layer]:>19}  "
                     f"{changed_after[layer]:>18}")
    untouched = [layer for layer in sorted(set(before) | set(after), key=order)
                 if changed_before[layer] == 0 and changed_after[layer] == 0]
    lines.append("")
    lines.append(f"layers without a changed shape: {' '.join(untouched)}")
    lines.extend(f"FAIL {fault}" for fault in faults)
    with open(args.report, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
