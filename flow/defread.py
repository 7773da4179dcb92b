import re


def read_def(path):
    text = open(path).read()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = [int(v) / design["units"] for v in die.groups()]
    design["components"] = {}
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
        status, x, y, orient = place.groups() if place else (None, 0, 0, None)
        design["components"][unescape(name)] = {
            "master": master, "status": status, "orient": orient,
            "x": int(x) / design["units"], "y": int(y) / design["units"]}
    design["pins"] = {}
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    for entry in section.group(1).split(";\n"):
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, net, rest = match.groups()
        direction = re.search(r"DIRECTION\s+(\S+)", rest)
        use = re.search(r"USE\s+(\S+)", rest)
        layer = re.search(r"LAYER\s+(\S+)", rest)
        place = re.search(r"(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        design["pins"][unescape(name)] = {
            "net": unescape(net),
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / design["units"] if place else None,
            "y": int(place.group(3)) / design["units"] if place else None}
    design["nets"] = {}
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if section:
        for entry in section.group(1).split(";\n"):
            match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            name, rest = match.groups()
            rest = rest.split("+")[0]
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest)
            design["nets"][unescape(name)] = [(unescape(a), unescape(b)) for a, b in pins]
    blockages = re.search(r"\nBLOCKAGES \d+ ;(.*?)\nEND BLOCKAGES", text, re.S)
    design["blockages"] = []
    if blockages:
        for layer, x1, y1, x2, y2 in re.findall(
                r"-\s+LAYER\s+(\S+).*?RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                blockages.group(1), re.S):
            design["blockages"].append((layer, *[int(v) / design["units"] for v in (x1, y1, x2, y2)]))
    return design


def unescape(name):
    return name.replace("\\", "")


def bus_order(name):
    match = re.match(r"(.*?)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)
