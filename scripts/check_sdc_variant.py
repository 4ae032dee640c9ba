#!/usr/bin/env python3
"""Hold a level's SDC to its base SDC with a listed set of line changes."""
import argparse
import sys


def body(path):
    """The file's lines after its header, a comment block and a blank line."""
    lines = open(path).read().splitlines()
    start = 0
    while start < len(lines) and lines[start].startswith("#"):
        start += 1
    if start == 0 or start == len(lines) or lines[start] != "":
        sys.exit(f"ERROR: {path} has no header of comments ended by a blank line")
    return lines[start + 1:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--variant", required=True)
    parser.add_argument("--changes", required=True, help="TSV of base line and variant line; \\n in a variant line starts another line")
    args = parser.parse_args()

    base = open(args.base).read().splitlines()
    variant = body(args.variant)
    changes = []
    for number, line in enumerate(open(args.changes).read().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 2:
            sys.exit(f"ERROR: {args.changes}:{number}: unparsed line")
        changes.append(fields)
    if not changes:
        sys.exit(f"ERROR: no changes listed in {args.changes}")

    expected = list(base)
    failures = []
    for old, new in changes:
        places = [index for index, line in enumerate(expected) if line == old]
        if len(places) != 1:
            failures.append(f"listed base line found {len(places)} times: {old}")
            continue
        expected[places[0]:places[0] + 1] = new.split("\\n")

    if len(expected) != len(variant):
        failures.append(f"{len(variant)} lines after the header, {len(expected)} expected")
    for number, (want, have) in enumerate(zip(expected, variant), 1):
        if want != have:
            failures.append(f"line {number} after the header differs: expected '{want}', found '{have}'")
            break

    for failure in failures:
        print(f"MISS {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"check_sdc_variant {verdict}: {args.variant} against {args.base}, {len(changes)} listed changes")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
