#!/usr/bin/env python3
import argparse
import os
import re
import sys

SPARE_NAME = re.compile(r"^spare_(c\d+_r\d+)_")
TIE_MASTER = re.compile(r"^TIELOx1_ASAP7_75t_")
TIE_ANY = re.compile(r"^TIE(HI|LO)x")
CLOCK_PORTS = {"clk_core", "hclk", "scan_clk"}
CLOCK_PINS = {"CLK", "GCLK", "rclk", "wclk"}
SCAN_PORT = re.compile(r"^scan_(in|out|en)\b")
SCAN_PINS = {"SI", "SE"}
# The placement's plan names orientations as the database does, the DEF as DEF does.
ORIENT = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}
LISTED = 10


class CheckError(Exception):
    pass


# LEF
def read_pin_directions(paths):
    """Signal pins of every macro: name -> {pin: INPUT or OUTPUT}."""
    masters = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = masters.setdefault(words[1], {})
                elif words[0] == "PIN" and macro is not None:
                    pin = words[1]
                    macro[pin] = None
                elif words[0] == "DIRECTION" and pin is not None:
                    macro[pin] = words[1].rstrip(";")
                elif words[0] == "USE" and pin is not None and words[1].rstrip(";") in ("POWER", "GROUND"):
                    del macro[pin]
                    pin = None
                elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] == pin:
                    pin = None
    return masters


# DEF
def statements(lines):
    """Yields the words of each statement, up to and without its semicolon."""
    words = []
    for line in lines:
        for word in line.split():
            if word == ";":
                yield words
                words = []
            elif word.endswith(";") and not word.startswith("("):
                words.append(word[:-1])
                yield words
                words = []
            else:
                words.append(word)
    if words:
        raise CheckError("DEF ends inside a statement")


def read_def(path):
    units = None
    components = {}
    nets = {}
    section = None
    body = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", stripped)
                if match:
                    units = int(match.group(1))
                if stripped.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                elif stripped.startswith("NETS "):
                    section = "NETS"
                continue
            if stripped.startswith("END " + section):
                if section == "COMPONENTS":
                    components = parse_components(body)
                else:
                    nets = parse_nets(body)
                section = None
                body = []
                continue
            body.append(line)
    if units is None:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS line")
    if not components:
        raise CheckError(f"{path}: no COMPONENTS section")
    if not nets:
        raise CheckError(f"{path}: no NETS section")
    for component in components.values():
        if component["place"] is not None:
            component["place"] = tuple(value / units for value in component["place"])
    return components, nets


def parse_components(lines):
    components = {}
    for words in statements(lines):
        if len(words) < 3 or words[0] != "-":
            raise CheckError(f"cannot read component {' '.join(words)[:120]}")
        component = {"master": words[2], "status": "UNPLACED", "place": None, "orient": None}
        for index, word in enumerate(words):
            if word == "+" and index + 1 < len(words) and words[index + 1] in ("PLACED", "FIXED", "COVER"):
                try:
                    component["status"] = words[index + 1]
                    component["place"] = (int(words[index + 3]), int(words[index + 4]))
                    component["orient"] = words[index + 6]
                except (IndexError, ValueError):
                    raise CheckError(f"cannot read the place of component {words[1]}")
        components[words[1]] = component
    return components


def parse_nets(lines):
    """Each net's pins, as (instance, pin) with PIN for a port, and its USE."""
    nets = {}
    for words in statements(lines):
        if len(words) < 2 or words[0] != "-":
            raise CheckError(f"cannot read net {' '.join(words)[:120]}")
        pins = []
        index = 2
        while index < len(words) and words[index] != "+":
            if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
                raise CheckError(f"cannot read the pins of net {words[1]}")
            pins.append((words[index + 1], words[index + 2]))
            index += 4
        use = None
        for position in range(index, len(words) - 2):
            if words[position] == "+" and words[position + 1] == "USE":
                use = words[position + 2]
        nets[words[1]] = {"pins": pins, "use": use}
    return nets


# PLAN
def read_plan(path):
    plan = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise CheckError(f"{path}:{number}: {len(fields)} fields, not 6")
            name, master, x, y, orient, cluster = fields
            if orient not in ORIENT:
                raise CheckError(f"{path}:{number}: unknown orientation {orient}")
            try:
                place = (float(x), float(y))
            except ValueError:
                raise CheckError(f"{path}:{number}: cannot read the place")
            plan[name] = {"master": master, "place": place, "orient": ORIENT[orient], "cluster": cluster}
    return plan


# USED SPARES
def read_used(path):
    """Names of the spares that a fix has taken into the function, one a line."""
    used = set()
    if not path:
        return used
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if len(words) > 1:
                raise CheckError(f"{path}:{number}: more than one name")
            used.update(words)
    return used


# CHECK
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True, help="spares_planned.tsv of the placement")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--used-spares", default=os.environ.get("USED_SPARES", ""),
                        help="list of the spares that a fix uses (default: $USED_SPARES, empty for none)")
    arguments = parser.parse_args()

    try:
        masters = read_pin_directions(arguments.lef)
        plan = read_plan(arguments.plan)
        used = read_used(arguments.used_spares)
        components, nets = read_def(arguments.def_file)
    except (CheckError, OSError) as error:
        print(f"ERROR: {error}")
        return 1

    spares = {name for name in components if SPARE_NAME.match(name)}
    cluster_of = {name: SPARE_NAME.match(name).group(1) for name in spares}
    # A used spare is held to its planned place, and is otherwise a cell of the function.
    used_not_planned = sorted(used - set(plan))
    unused = spares - used
    for name, entry in plan.items():
        if name in cluster_of and cluster_of[name] != entry["cluster"]:
            print(f"ERROR: {name} is planned in cluster {entry['cluster']}")
            return 1
    unknown = sorted({components[name]["master"] for name in spares} - set(masters))
    if unknown:
        print(f"ERROR: masters in no LEF given: {' '.join(unknown)}")
        return 1

    # Pins on nets
    net_of = {}
    for net_name, net in nets.items():
        for pin in net["pins"]:
            net_of[pin] = net_name
            if pin[0] != "PIN" and pin[0] not in components:
                print(f"ERROR: net {net_name} holds a pin of {pin[0]}, which is no component")
                return 1

    def direction(instance, pin):
        return masters.get(components[instance]["master"], {}).get(pin)

    # A constant is neither a clock nor a scan signal, so the tie net of a
    # used spare flop that keeps some inputs tied marks nothing.
    clock_nets = set()
    scan_nets = set()
    for net_name, net in nets.items():
        if any(instance != "PIN" and TIE_ANY.match(components[instance]["master"])
               and direction(instance, pin) == "OUTPUT" for instance, pin in net["pins"]):
            continue
        for instance, pin in net["pins"]:
            if instance == "PIN":
                if pin in CLOCK_PORTS:
                    clock_nets.add(net_name)
                if SCAN_PORT.match(pin):
                    scan_nets.add(net_name)
            elif instance not in unused:
                if pin in CLOCK_PINS:
                    clock_nets.add(net_name)
                if pin in SCAN_PINS:
                    scan_nets.add(net_name)
        if net["use"] == "CLOCK":
            clock_nets.add(net_name)

    # Plan against layout
    missing, master_changed, moved, turned, not_fixed = [], [], [], [], []
    for name, entry in sorted(plan.items()):
        component = components.get(name)
        if component is None:
            missing.append(name)
            continue
        if component["master"] != entry["master"]:
            master_changed.append(f"{name} is {component['master']}, planned {entry['master']}")
        if component["place"] is None or any(abs(a - b) > 0.0005 for a, b in zip(component["place"], entry["place"])):
            moved.append(f"{name} at {component['place']}, planned at {entry['place']}")
        if component["orient"] != entry["orient"]:
            turned.append(f"{name} in {component['orient']}, planned in {entry['orient']}")
        if component["status"] != "FIXED":
            not_fixed.append(f"{name} is {component['status']}")
    unplanned = sorted(spares - set(plan))

    # Ties, outputs, clock and scan nets
    untied, connected_outputs, on_clock, on_scan = [], [], [], []
    tie_nets = set()
    for name in sorted(unused):
        master = components[name]["master"]
        for pin, pin_direction in sorted(masters[master].items()):
            net_name = net_of.get((name, pin))
            if net_name is not None and net_name in clock_nets:
                on_clock.append(f"{name}/{pin} on {net_name}")
            if net_name is not None and net_name in scan_nets:
                on_scan.append(f"{name}/{pin} on {net_name}")
            if pin_direction == "INPUT":
                if net_name is None:
                    untied.append(f"{name}/{pin} is on no net")
                    continue
                tie_nets.add(net_name)
                drivers = [pin for pin in nets[net_name]["pins"] if pin[0] != "PIN" and direction(*pin) == "OUTPUT"]
                tie = drivers[0][0] if len(drivers) == 1 else None
                if tie is None or not TIE_MASTER.match(components[tie]["master"]) or tie not in spares \
                        or cluster_of[tie] != cluster_of[name]:
                    untied.append(f"{name}/{pin} on {net_name}, driven by "
                                  f"{' '.join('/'.join(pin) for pin in drivers) or 'nothing'}")
            elif net_name is not None:
                if TIE_MASTER.match(master):
                    tie_nets.add(net_name)
                else:
                    connected_outputs.append(f"{name}/{pin} on {net_name}")
    shared = []
    for net_name in sorted(tie_nets):
        clusters = {cluster_of.get(instance) for instance, pin in nets[net_name]["pins"]}
        if len(clusters) != 1 or None in clusters:
            others = [f"{instance}/{pin}" for instance, pin in nets[net_name]["pins"] if instance not in unused]
            shared.append(f"{net_name} holds {' '.join(others[:3]) or 'pins of clusters ' + ' '.join(sorted(clusters))}")

    # REPORT
    print(f"NOTE {len(plan)} spare cells planned, {len(spares)} cells named spare_* in {arguments.def_file}")
    if arguments.used_spares:
        flops = sum(1 for name in used if name in components and components[name]["master"].startswith("SDFH"))
        print(f"NOTE {len(used)} spares listed as used in {arguments.used_spares}, {flops} of them flops")
    print(f"NOTE {len(tie_nets)} tie nets, {len(clock_nets)} clock nets, {len(scan_nets)} scan nets")
    figures = [
        ("spare_cells_planned", len(plan), 1, len(plan) >= 1, []),
        ("spare_cells_missing", len(missing), 0, not missing, missing),
        ("spare_cells_master_changed", len(master_changed), 0, not master_changed, master_changed),
        ("spare_cells_moved", len(moved), 0, not moved, moved),
        ("spare_cells_turned", len(turned), 0, not turned, turned),
        ("spare_cells_not_fixed", len(not_fixed), 0, not not_fixed, not_fixed),
        ("spare_cells_unplanned", len(unplanned), 0, not unplanned, unplanned),
        ("spare_used_not_planned", len(used_not_planned), 0, not used_not_planned, used_not_planned),
        ("spare_inputs_not_tied_in_cluster", len(untied), 0, not untied, untied),
        ("spare_tie_nets_shared", len(shared), 0, not shared, shared),
        ("spare_outputs_connected", len(connected_outputs), 0, not connected_outputs, connected_outputs),
        ("spare_pins_on_clock_nets", len(on_clock), 0, not on_clock, on_clock),
        ("spare_pins_on_scan_nets", len(on_scan), 0, not on_scan, on_scan),
    ]
    for name, value, limit, passed, items in figures:
        for item in items[:LISTED]:
            print(f"NOTE {name}: {item}")
        if len(items) > LISTED:
            print(f"NOTE {name}: and {len(items) - LISTED} more")
    for name, value, limit, passed, items in figures:
        print(f"CHECK {name} {value} {limit} {'PASS' if passed else 'FAIL'}")
    return 0 if all(passed for _, _, _, passed, _ in figures) else 1


if __name__ == "__main__":
    sys.exit(main())
