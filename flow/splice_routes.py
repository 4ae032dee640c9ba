#!/usr/bin/env python3
"""Splice the routes of the touched nets from the scratch session into the edited layout."""

import argparse
import re
import sys
from collections import defaultdict

VIA_LAYERS = {"VIA12": "V1", "VIA23": "V2", "VIA34": "V3", "VIA45": "V4", "VIA56": "V5", "VIA67": "V6",
              "VIA78": "V7", "VIA89": "V8"}


def net_entries(path):
    """Each net of the NETS section as its name and its lines."""
    entries = {}
    order = []
    inside = False
    current = None
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            words = line.split()
            if words and words[0] == "-" and current is None:
                current = words[1].replace("\\", "")
                entries[current] = []
                order.append(current)
            if current is not None:
                entries[current].append(line)
                if line.rstrip().endswith(";"):
                    current = None
    return entries, order


def shapes(lines):
    """Routing statements of one net by layer, as text without ROUTED or NEW."""
    by_layer = defaultdict(set)
    for line in lines:
        match = re.search(r"(?:\+ ROUTED|NEW) (M\d)\s+(.*?)\s*;?\s*$", line)
        if not match:
            continue
        layer, rest = match.groups()
        via = re.search(r"\b(VIA\d\d)\w*", rest)
        by_layer[VIA_LAYERS.get(via.group(1), via.group(1)) if via else layer].add(layer + " " + rest)
    return by_layer


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edited", required=True)
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    touched = set(open(args.touched).read().split())
    edited, _ = net_entries(args.edited)
    scratch, _ = net_entries(args.scratch)
    problems = []
    for name in sorted(touched):
        if name not in edited:
            problems.append(f"touched net {name} is not in the edited layout")
        elif name not in scratch:
            problems.append(f"touched net {name} is not in the scratch routes")
        elif not any("ROUTED" in line for line in scratch[name]):
            problems.append(f"touched net {name} has no route")
        elif edited[name][0].split("+")[0].split() != scratch[name][0].split("+")[0].split():
            problems.append(f"touched net {name} has other pins in the scratch routes")

    # LAYERS
    # For every touched net, the shapes that the splice adds and removes, by
    # layer. Untouched nets keep their lines as they are.
    added = defaultdict(int)
    removed = defaultdict(int)
    for name in sorted(touched & set(scratch) & set(edited)):
        before = shapes(edited[name])
        after = shapes(scratch[name])
        for layer in set(before) | set(after):
            added[layer] += len(after.get(layer, set()) - before.get(layer, set()))
            removed[layer] += len(before.get(layer, set()) - after.get(layer, set()))

    replaced = 0
    with open(args.edited) as def_file, open(args.out, "w") as out:
        inside = False
        skipping = False
        for line in def_file:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                inside = False
            if inside and not skipping:
                words = line.split()
                if words and words[0] == "-" and words[1].replace("\\", "") in touched:
                    name = words[1].replace("\\", "")
                    out.writelines(scratch.get(name, edited[name]))
                    replaced += 1
                    skipping = not line.rstrip().endswith(";")
                    continue
            elif skipping:
                skipping = not line.rstrip().endswith(";")
                continue
            out.write(line)

    with open(args.report, "w") as report:
        report.write(f"touched nets {len(touched)}, spliced {replaced}\n")
        report.write("layer   shapes added   shapes removed\n")
        for layer in sorted(set(added) | set(removed), key=lambda name: (name[1:], name[0])):
            report.write(f"{layer:6s} {added[layer]:14d} {removed[layer]:16d}\n")
        for problem in problems:
            report.write(f"ERROR: {problem}\n")
    print(open(args.report).read(), end="")
    if problems or replaced != len(touched):
        sys.exit(1)


if __name__ == "__main__":
    main()
