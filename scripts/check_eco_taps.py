#!/usr/bin/env python3
import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:FIXED|PLACED|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def taps(path, pattern):
    found = {}
    inside = False
    with open(path) as definition:
        for line in definition:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside or not line.lstrip().startswith("-"):
                continue
            match = COMPONENT.match(line)
            if match is None:
                if re.search(pattern, line):
                    sys.exit(f"ERROR: unparsed component line in {path}: {line.strip()}")
                continue
            name, master, x, y, orientation = match.groups()
            if re.search(pattern, master):
                found[name] = (master, int(x), int(y), orientation)
    if not inside:
        sys.exit(f"ERROR: no COMPONENTS section in {path}")
    return found


parser = argparse.ArgumentParser()
parser.add_argument("--released", required=True)
parser.add_argument("--eco", required=True)
parser.add_argument("--pattern", default=r"^TAPCELL_")
arguments = parser.parse_args()

released = taps(arguments.released, arguments.pattern)
eco = taps(arguments.eco, arguments.pattern)
if not released:
    sys.exit(f"ERROR: no tap cells in {arguments.released}")
changed = sorted(name for name in released if eco.get(name) != released[name])
added = sorted(set(eco) - set(released))
for name in (changed + added)[:10]:
    print(f"NOTE {name}: released {released.get(name)}, ECO {eco.get(name)}")
print(f"NOTE {len(released)} tap cells in the released layout, {len(eco)} in the ECO layout")
count = len(changed) + len(added)
print(f"CHECK eco_tap_cells_changed {count} 0 {'PASS' if count == 0 else 'FAIL'}")
sys.exit(0 if count == 0 else 1)
