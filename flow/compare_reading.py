#!/usr/bin/env python3
import argparse
import re
import sys


def read_report(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"compare_reading: FAIL, {error}")
    head = re.match(r"loader (\S+) stage \S+ search path (-?[\d.]+) ps (\d+) cells (\S+) to (\S+)", text)
    if not head:
        sys.exit(f"compare_reading: FAIL, {path} has no path line")
    nets = [(float(cap), cell) for cap, cell in
            re.findall(r"^\s+\d+\s+([\d.]+)\s+[\d.]+\s+[\d.]+ [v^] (\S+) \(", text, re.M)]
    if not nets:
        sys.exit(f"compare_reading: FAIL, {path} lists no stage of the path")
    return {"loader": head.group(1), "slack": float(head.group(2)), "start": head.group(4),
            "end": head.group(5), "nets": nets}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placement", help="the placement stage's reading")
    parser.add_argument("later", help="the later stages' reading of the same path")
    parser.add_argument("--tolerance", type=float, default=0.05, help="share of the later reading")
    parser.add_argument("--slack-floor", type=float, default=5.0, help="ps allowed on a slack near zero")
    args = parser.parse_args()

    placement, later = read_report(args.placement), read_report(args.later)
    if (placement["start"], placement["end"]) != (later["start"], later["end"]):
        sys.exit("compare_reading: FAIL, the two reports read different paths")
    if [cell for _, cell in placement["nets"]] != [cell for _, cell in later["nets"]]:
        sys.exit("compare_reading: FAIL, the two reports list different cells")

    misses = 0
    allowed = max(args.tolerance * abs(later["slack"]), args.slack_floor)
    slack_ok = abs(placement["slack"] - later["slack"]) <= allowed
    misses += not slack_ok
    print(f"slack {placement['slack']:.1f} against {later['slack']:.1f} ps "
          f"(within {allowed:.1f}) {'ok' if slack_ok else 'MISS'}")
    for (cap, cell), (later_cap, _) in zip(placement["nets"], later["nets"]):
        cap_ok = abs(cap - later_cap) <= max(args.tolerance * later_cap, 0.1)
        misses += not cap_ok
        print(f"{cell:40s} {cap:7.2f} against {later_cap:7.2f} fF {'ok' if cap_ok else 'MISS'}")
    if misses:
        print(f"compare_reading: FAIL, {misses} figures differ by more than {100 * args.tolerance:.0f}%")
        return 1
    print("compare_reading: PASS, the placement stage reads the later stages' slack and capacitance")
    return 0


if __name__ == "__main__":
    sys.exit(main())
