#!/usr/bin/env python3
"""Add the untouched neighbours of a violation to the nets that the ECO routes."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--nets", required=True)
    args = parser.parse_args()

    nets = set(open(args.nets).read().split())
    text = open(args.report).read()
    violations = text.split("violation type: ")[1:]
    added = set()
    stuck = []
    for violation in violations:
        kind = violation.split("\n")[0].strip()
        sources = re.findall(r"net:(\S+)", violation)
        where = re.search(r"bbox = (.*)", violation)
        others = [net for net in sources if net not in nets]
        if not any(net in nets for net in sources) or not others:
            stuck.append(f"{kind} between {' and '.join(sources) or 'cells'} at {where.group(1) if where else '?'}")
        added.update(others)
    for line in stuck:
        print(f"ERROR: violation the ECO's routing cannot take up: {line}")
    if stuck:
        sys.exit(2)
    print(f"route_neighbours: {len(violations)} violations, {len(added)} neighbours added: {' '.join(sorted(added))}")
    with open(args.nets, "a") as out:
        for net in sorted(added):
            out.write(net + "\n")
    sys.exit(1 if added else 0)


if __name__ == "__main__":
    main()
