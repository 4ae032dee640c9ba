#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys
from collections import defaultdict

CHAINS = 16
FUNCTIONAL_CLOCKS = ("clk_core", "hclk")
FIRST_STAGE = re.compile(r"(^|[./])stage1\b")
RESET_SYNCHRONIZER = re.compile(r"reset_sync")
SPARE_PREFIX = "spare_"


class Cell:
    def __init__(self, name):
        self.name = name
        self.outputs = set()
        self.inputs = []
        self.clock_pins = set()
        self.function = {}
        self.sequential = False
        self.clock_gate = False


# LIBERTY
def read_liberty(paths):
    cells = {}
    group = re.compile(r"\b(cell|pin|bus)\s*\(\s*\"?([^\"\s)]+)\"?\s*\)\s*\{")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = None
        matches = list(group.finditer(text))
        for index, match in enumerate(matches):
            end = matches[index + 1].start() if index + 1 < len(matches) else len(text)
            body = text[match.end():end]
            kind, name = match.groups()
            if kind == "cell":
                cell = Cell(name)
                cells[name] = cell
                cell.clock_gate = "clock_gating_integrated_cell" in body
                cell.sequential = re.search(r"\b(ff|latch|ff_bank|statetable)\s*\(", body) is not None
                continue
            if cell is None:
                continue
            direction = re.search(r"\bdirection\s*:\s*(\w+)", body)
            if direction is None:
                continue
            if direction.group(1) == "output":
                cell.outputs.add(name)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", body)
                if function:
                    cell.function[name] = function.group(1).replace(" ", "")
            elif direction.group(1) == "input":
                cell.inputs.append(name)
                if re.search(r"\bclock\s*:\s*true", body):
                    cell.clock_pins.add(name)
            # Sequential groups such as ff follow the pins in some files.
            if re.search(r"\b(ff|latch|statetable)\s*\(", body):
                cell.sequential = True
    return cells


def single_input_kind(cell):
    """Returns 'buffer' or 'inverter' for a one-input cell whose output copies or inverts it."""
    if len(cell.inputs) != 1 or len(cell.outputs) != 1 or cell.sequential:
        return None
    function = cell.function.get(next(iter(cell.outputs)), "")
    source = cell.inputs[0]
    if function in (source, "(" + source + ")"):
        return "buffer"
    if function in ("!" + source, "(!" + source + ")", source + "'"):
        return "inverter"
    return None


# NETLIST
class Netlist:
    def __init__(self):
        self.top = None
        self.widths = {}
        self.inputs = []
        self.outputs = []
        self.instances = {}            # name -> (master, {pin: [bit nets]})
        self.assigns = {}              # bit net -> bit net


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def split_top_level(text, separator):
    parts = []
    depth = 0
    current = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end])
            index = end
            continue
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
        index += 1
    parts.append("".join(current))
    return [part.strip() for part in parts if part.strip()]


def name_of(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].split()[0]
    return token


def expand(expression, widths):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in split_top_level(expression[1:-1], ","):
            bits.extend(expand(part, widths))
        return bits
    constant = re.fullmatch(r"(\d*)'[bB]([01xXzZ_]+)", expression)
    if constant:
        digits = constant.group(2).replace("_", "")
        count = int(constant.group(1)) if constant.group(1) else len(digits)
        digits = digits.rjust(count, digits[0] if digits[0] in "xXzZ" else "0")
        return ["CONST" + digit for digit in digits[-count:]]
    if expression.startswith("\\"):
        return [name_of(expression)]
    ranged = re.fullmatch(r"([\w$]+)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]", expression)
    if ranged:
        name, high, low = ranged.group(1), int(ranged.group(2)), int(ranged.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    single = re.fullmatch(r"([\w$]+)\s*\[\s*(\d+)\s*\]", expression)
    if single:
        return [f"{single.group(1)}[{single.group(2)}]"]
    if expression in widths:
        high, low = widths[expression]
        step = -1 if high >= low else 1
        return [f"{expression}[{bit}]" for bit in range(high, low + step, step)]
    return [expression]


def read_netlist(path, cells, top):
    netlist = Netlist()
    with open(path) as handle:
        text = strip_comments(handle.read())
    modules = re.findall(r"\bmodule\s+(\\\S+|\w+)", text)
    if not modules:
        raise SystemExit(f"no module in {path}")
    netlist.top = top if top else modules[-1]
    start = re.search(r"\bmodule\s+" + re.escape(netlist.top) + r"\b", text)
    if start is None:
        raise SystemExit(f"no module {netlist.top} in {path}")
    body = text[start.end():text.index("endmodule", start.end())]

    for statement in split_top_level(body, ";")[1:]:
        declaration = re.match(r"(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
        if declaration:
            kind = declaration.group(1)
            for name in split_top_level(declaration.group(5), ","):
                name = name_of(name)
                if declaration.group(2):
                    netlist.widths[name] = (int(declaration.group(3)), int(declaration.group(4)))
                if kind == "input":
                    netlist.inputs.append(name)
                elif kind == "output":
                    netlist.outputs.append(name)
            continue
        assignment = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
        if assignment:
            targets = expand(assignment.group(1), netlist.widths)
            sources = expand(assignment.group(2), netlist.widths)
            for target, source in zip(targets, sources):
                netlist.assigns[target] = source
            continue
        instance = re.match(r"(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", statement, re.S)
        if instance is None:
            raise SystemExit(f"cannot read statement in {path}: {statement[:120]}")
        master, name, connections = instance.group(1), name_of(instance.group(2)), instance.group(3)
        if not connections.strip():
            continue
        if master not in cells:
            raise SystemExit(f"{name}: master {master} is in no Liberty file given")
        pins = {}
        for connection in split_top_level(connections, ","):
            pin = re.match(r"\.(\w+)\s*\((.*)\)$", connection, re.S)
            if pin is None:
                raise SystemExit(f"{name}: cannot read connection {connection[:80]}")
            pins[pin.group(1)] = expand(pin.group(2), netlist.widths)
        netlist.instances[name] = (master, pins)
    return netlist


def port_bits(netlist, name):
    """The port's bits from bit 0 up."""
    if name in netlist.widths:
        high, low = netlist.widths[name]
        return [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
    return [name]


# TRACING
class Tracer:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        for port in netlist.inputs:
            for bit in port_bits(netlist, port):
                self.driver[bit] = ("port", bit)
        for name, (master, pins) in netlist.instances.items():
            for pin, bits in pins.items():
                if pin in cells[master].outputs:
                    for index, bit in enumerate(bits):
                        self.driver[bit] = ("pin", name, pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]")
        for target, source in netlist.assigns.items():
            self.driver[target] = ("assign", source)
        self.clock_memo = {}

    def scan_source(self, net):
        """Follows a net back through buffers and inverters to the scan flop or port behind it."""
        inversions = 0
        seen = set()
        while True:
            if net in seen:
                return ("loop", net), inversions
            seen.add(net)
            if net.startswith("CONST"):
                return ("constant", net), inversions
            driver = self.driver.get(net)
            if driver is None:
                return ("undriven", net), inversions
            if driver[0] == "port":
                return driver, inversions
            if driver[0] == "assign":
                net = driver[1]
                continue
            name, pin = driver[1], driver[2]
            master, pins = self.netlist.instances[name]
            kind = single_input_kind(self.cells[master])
            if kind is not None:
                inversions += kind == "inverter"
                net = pins[self.cells[master].inputs[0]][0]
                continue
            return ("pin", name, pin), inversions

    def clock_ports(self, net, depth=0):
        """The ports whose clock reaches this net, through buffers, gates, muxes and clock gates."""
        if net in self.clock_memo:
            return self.clock_memo[net]
        self.clock_memo[net] = set()
        found = set()
        driver = self.driver.get(net)
        if driver is not None and depth < 200:
            if driver[0] == "port":
                found.add(driver[1])
            elif driver[0] == "assign":
                found = self.clock_ports(driver[1], depth + 1)
            else:
                master, pins = self.netlist.instances[driver[1]]
                cell = self.cells[master]
                if cell.clock_gate:
                    sources = [pin for pin in cell.clock_pins if pin in pins]
                elif cell.sequential:
                    sources = []
                else:
                    sources = [pin for pin in cell.inputs if pin in pins]
                for pin in sources:
                    for bit in pins[pin]:
                        found |= self.clock_ports(bit, depth + 1)
        self.clock_memo[net] = found
        return found


def read_used(path):
    """Names of the spares that a fix has taken into the function, one a line."""
    used = set()
    if not path:
        return used
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        raise SystemExit(f"cannot read the list of used spares: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if len(words) > 1:
            raise SystemExit(f"{path}:{number}: more than one name")
        used.update(words)
    return used


def describe(source):
    if source[0] == "pin":
        return f"{source[1]}/{source[2]}"
    return f"{source[0]} {source[1]}"


# CHECK
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top")
    parser.add_argument("--plusargs", required=True, help="file that receives the shift simulation's plusargs")
    parser.add_argument("--used-spares", default=os.environ.get("USED_SPARES", ""),
                        help="list of the spares that a fix uses (default: $USED_SPARES, empty for none)")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    used = read_used(arguments.used_spares)
    netlist = read_netlist(arguments.netlist, cells, arguments.top)
    tracer = Tracer(netlist, cells)
    unknown = sorted(name for name in used if name not in netlist.instances or not name.startswith(SPARE_PREFIX))
    if unknown:
        raise SystemExit(f"{arguments.used_spares} names cells that are no spares of {arguments.netlist}: "
                         f"{' '.join(unknown[:5])}")

    # Spare flops are outside the function until an ECO uses them, and a used
    # one is an ordinary scan flop. The walk follows every flop, so that an
    # unused spare spliced into a chain is found.
    all_scan_flops = {name for name, (master, pins) in netlist.instances.items()
                      if {"SI", "SE"} <= set(pins) and cells[master].sequential}
    spare_flops = {name for name in all_scan_flops if name.startswith(SPARE_PREFIX) and name not in used}
    used_flops = {name for name in all_scan_flops if name in used}
    scan_flops = all_scan_flops - spare_flops
    scan_in = port_bits(netlist, "scan_in")
    scan_out = port_bits(netlist, "scan_out")
    if len(scan_in) != CHAINS or len(scan_out) != CHAINS:
        raise SystemExit(f"expected {CHAINS} scan_in and scan_out bits, found {len(scan_in)} and {len(scan_out)}")

    # Each flop's SI and each scan_out bit name the flop or scan_in bit ahead of it.
    followers = defaultdict(list)
    breaks = []
    for flop in sorted(all_scan_flops):
        source, inversions = tracer.scan_source(netlist.instances[flop][1]["SI"][0])
        if source[0] == "port" and source[1] in scan_in:
            followers[source[1]].append((flop, inversions))
        elif source[0] == "pin" and source[1] in all_scan_flops and source[2] == "QN":
            followers[source[1]].append((flop, inversions))
        elif flop not in spare_flops:
            breaks.append(f"{flop}/SI comes from {describe(source)}")
    chain_ends = {}
    for index, bit in enumerate(scan_out):
        source, inversions = tracer.scan_source(bit)
        key = source[1] if (source[0] == "port" and source[1] in scan_in) or \
            (source[0] == "pin" and source[1] in all_scan_flops) else None
        if key is None:
            breaks.append(f"{bit} comes from {describe(source)}")
        else:
            followers[key].append((("out", index), inversions))

    # Walk every chain from its scan_in bit.
    on_chain = {}
    problems = []
    chains = []
    for index, bit in enumerate(scan_in):
        flops = []
        inversions = 0
        current = bit
        end = None
        while True:
            steps = followers.get(current, [])
            if len(steps) != 1:
                problems.append(f"chain {index}: {current} leads to {len(steps)} places")
                break
            step, hop_inversions = steps[0]
            inversions += hop_inversions
            if isinstance(step, tuple):
                end = step[1]
                break
            if step in on_chain:
                problems.append(f"chain {index}: {step} is also on chain {on_chain[step]}")
                break
            on_chain[step] = index
            flops.append(step)
            inversions += 1
            current = step
        if end is not None and end != index:
            problems.append(f"chain {index}: scan_in[{index}] reaches scan_out[{end}]")
        chains.append({"index": index, "flops": flops, "inversions": inversions, "complete": end == index})

    # Domains, chain ends and reset synchronizers
    mixed = 0
    first_stage_ends = 0
    for chain in chains:
        domains = set()
        for flop in chain["flops"]:
            clock_net = netlist.instances[flop][1]["CLK"][0]
            domains |= tracer.clock_ports(clock_net) & set(FUNCTIONAL_CLOCKS)
        chain["domains"] = sorted(domains)
        if len(domains) > 1:
            mixed += 1
            problems.append(f"chain {chain['index']}: flops of {' and '.join(sorted(domains))}")
        elif not domains and chain["flops"]:
            problems.append(f"chain {chain['index']}: no functional clock reaches its flops")
        if chain["flops"] and FIRST_STAGE.search(chain["flops"][-1]):
            first_stage_ends += 1
            problems.append(f"chain {chain['index']}: ends on {chain['flops'][-1]}")
    reset_flops_on_chains = sorted(flop for flop in on_chain if RESET_SYNCHRONIZER.search(flop))
    for flop in reset_flops_on_chains:
        problems.append(f"reset synchronizer flop {flop} is on chain {on_chain[flop]}")
    off_chain = sorted(scan_flops - set(on_chain))
    spares_on_chain = sorted(spare_flops & set(on_chain))
    for flop in spares_on_chain:
        problems.append(f"spare flop {flop} is on chain {on_chain[flop]}")

    # REPORT
    for chain in chains:
        print(f"NOTE chain {chain['index']:2d}: {len(chain['flops'])} flops, "
              f"{chain['inversions']} inversions, {'/'.join(chain['domains']) or 'no clock'}"
              f"{'' if chain['complete'] else ', broken'}")
    clocks = defaultdict(int)
    for flop in scan_flops:
        domains = tracer.clock_ports(netlist.instances[flop][1]["CLK"][0]) & set(FUNCTIONAL_CLOCKS)
        clocks["/".join(sorted(domains)) or "no clock"] += 1
    print("NOTE scan flops by clock: " + ", ".join(f"{name} {count}" for name, count in sorted(clocks.items())))
    if spare_flops:
        print(f"NOTE {len(spare_flops)} spare flops, outside the function and left off the chains until an ECO "
              "uses them, are not counted as scan flops")
    if arguments.used_spares:
        print(f"NOTE {len(used_flops)} spare flops listed as used in {arguments.used_spares} are counted as scan flops")
    for flop in sorted(used_flops):
        print(f"NOTE used spare flop {flop} is "
              f"{'on chain ' + str(on_chain[flop]) if flop in on_chain else 'on no chain'}")
    for line in (problems + breaks)[:40]:
        print(f"NOTE {line}")
    if len(problems + breaks) > 40:
        print(f"NOTE and {len(problems + breaks) - 40} more")

    complete = sum(chain["complete"] for chain in chains)
    figures = [
        ("scan_chains_complete", complete, CHAINS, complete == CHAINS),
        ("scan_flops_off_chain", len(off_chain), 0, not off_chain),
        ("scan_chains_mixing_domains", mixed, 0, mixed == 0),
        ("scan_chains_ending_on_first_stage", first_stage_ends, 0, first_stage_ends == 0),
        ("scan_reset_synchronizer_flops_on_chain", len(reset_flops_on_chains), 0, not reset_flops_on_chains),
        ("scan_spare_flops_on_chain", len(spares_on_chain), 0, not spares_on_chain),
    ]
    for name, value, limit, passed in figures:
        print(f"CHECK {name} {value} {limit} {'PASS' if passed else 'FAIL'}")

    with open(arguments.plusargs, "w") as handle:
        for chain in chains:
            handle.write(f"+length{chain['index']}={len(chain['flops'])}\n")
            handle.write(f"+invert{chain['index']}={chain['inversions'] % 2}\n")
    return 0 if all(passed for *_, passed in figures) else 1


if __name__ == "__main__":
    sys.exit(main())
