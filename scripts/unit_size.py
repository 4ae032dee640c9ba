#!/usr/bin/env python3
"""Count a flat netlist's cells and area by unit of the design hierarchy."""
import argparse
import collections
import glob
import re
import sys


def cell_areas(lef_files):
    areas = {}
    for path in lef_files:
        macro = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*MACRO\s+(\S+)', line)
                if match:
                    macro = match.group(1)
                match = re.match(r'\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', line)
                if match and macro:
                    areas[macro] = float(match.group(1)) * float(match.group(2))
    return areas


def unit_of(name, depth):
    parts = name.lstrip('\\').split('.')
    if len(parts) == 1:
        return None
    return '.'.join(parts[:min(depth, len(parts) - 1)])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--depth', type=int, default=2)
    args = parser.parse_args()

    areas = cell_areas([path for pattern in args.lef for path in glob.glob(pattern)])
    text = open(args.netlist).read()
    body = text[text.index(';', text.index('module ')):]

    # INSTANCES AND THEIR NETS
    instances = []
    for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', body, re.M | re.S):
        master, name, pins = match.groups()
        if master in ('input', 'output', 'wire', 'assign', 'endmodule'):
            continue
        connections = re.findall(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)', pins)
        instances.append((master, name, connections))
    if not instances:
        sys.exit('ERROR: no instances read from ' + args.netlist)
    unknown = sorted({master for master, _, _ in instances if master not in areas})
    macros = [master for master in unknown if master.startswith('fake')]
    if len(unknown) != len(macros):
        sys.exit('ERROR: no LEF size for ' + ' '.join(m for m in unknown if m not in macros))

    output_pins = ('Y', 'QN', 'Q', 'CON', 'SN', 'GCLK', 'H')
    loads = collections.defaultdict(list)
    drives = {}
    for index, (master, name, connections) in enumerate(instances):
        for pin, net in connections:
            if pin in output_pins:
                drives[index] = drives.get(index, []) + [net]
            else:
                loads[net].append(index)

    # OWNER OF EACH CELL
    # A named cell (register, gate, macro) belongs to its unit. A logic cell with
    # a flat name belongs to the unit of the first named cells in its fan-out.
    owner = {}
    for index, (master, name, _) in enumerate(instances):
        unit = unit_of(name, args.depth)
        if unit is not None:
            owner[index] = unit
    pending = collections.deque(owner)
    drivers_of = collections.defaultdict(list)
    for index, nets in drives.items():
        for net in nets:
            for load in loads[net]:
                drivers_of[load].append(index)
    while pending:
        index = pending.popleft()
        for driver in drivers_of[index]:
            if driver not in owner:
                owner[driver] = owner[index]
                pending.append(driver)

    cells = collections.Counter()
    registers = collections.Counter()
    area = collections.Counter()
    for index, (master, name, _) in enumerate(instances):
        if master in macros:
            continue
        unit = owner.get(index, '(ports)')
        cells[unit] += 1
        area[unit] += areas[master]
        if re.match(r'(DFF|SDF|DHL|DLL|ASYNC)', master):
            registers[unit] += 1

    print(f"{'unit':34s} {'cells':>8s} {'registers':>10s} {'area um2':>10s} {'share':>6s}")
    total_area = sum(area.values())
    for unit in sorted(cells, key=lambda key: -area[key]):
        print(f"{unit:34s} {cells[unit]:8d} {registers[unit]:10d} {area[unit]:10.1f} {100 * area[unit] / total_area:5.1f}%")
    print(f"{'total':34s} {sum(cells.values()):8d} {sum(registers.values()):10d} {total_area:10.1f}")


if __name__ == '__main__':
    main()
