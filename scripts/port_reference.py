#!/usr/bin/env python3
"""Compare the flow's port-path slacks with sign-off's, endpoint by endpoint."""
import argparse
import collections
import sys


def is_port(name):
    return "/" not in name


def read_flow(path):
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"ERROR: {path}:{number}: unparsed line")
            check, end, start, slack = fields
            rows[(check, end)] = (start, float(slack))
    return rows


def read_signoff(path, delay, check):
    rows = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != delay:
                continue
            if len(fields) != 7:
                sys.exit(f"ERROR: {path}: unparsed slack line {line.strip()}")
            kind, slack, end, start = fields[2], float(fields[4]) * 1000.0, fields[5], fields[6]
            if kind == check and is_port(start) or kind == "output " + check and is_port(end):
                rows[(check, end)] = (start, slack)
    return rows


def group(name):
    for prefix in ("ing_", "stash_", "pay_", "ahb_"):
        if name.startswith(prefix):
            return prefix.rstrip("_")
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True)
    parser.add_argument("--signoff-ss", required=True)
    parser.add_argument("--signoff-ff", required=True)
    parser.add_argument("--label", required=True)
    args = parser.parse_args()

    flow = read_flow(args.flow)
    signoff = read_signoff(args.signoff_ss, "max", "setup")
    signoff.update(read_signoff(args.signoff_ff, "min", "hold"))
    if not flow or not signoff:
        sys.exit("ERROR: no port paths read")

    table = collections.defaultdict(list)
    worst = {}
    missing = 0
    for key, (start, slack) in signoff.items():
        port = start if is_port(start) else key[1]
        direction = "in" if is_port(start) else "out"
        if group(port) == "other":
            continue
        if key not in flow or flow[key][0] != start:
            missing += 1
            continue
        difference = flow[key][1] - slack
        table[(key[0], direction, group(port))].append(difference)
        worst[key[0]] = min(worst.get(key[0], 1e9), flow[key][1])
    print(f"{args.label}: {sum(len(v) for v in table.values())} port path ends compared, {missing} of sign-off's with another start or none in the flow")
    print(f"{'check':6} {'side':4} {'ports':6} {'ends':>6} {'mean':>7} {'least':>7} {'most':>7}   (flow minus sign-off, ps)")
    largest = {}
    for (check, direction, ports), values in sorted(table.items()):
        largest[direction] = max(largest.get(direction, 0.0), max(abs(v) for v in values))
        print(f"{check:6} {direction:4} {ports:6} {len(values):6d} {sum(values) / len(values):7.1f} {min(values):7.1f} {max(values):7.1f}")
    for check in sorted(worst):
        signoff_worst = min(s for (c, _), (_, s) in signoff.items() if c == check)
        print(f"{check} worst port slack: flow {worst[check]:.1f} ps, sign-off {signoff_worst:.1f} ps")
    for direction in sorted(largest):
        print(f"largest difference on {direction}put paths {largest[direction]:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
