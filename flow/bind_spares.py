#!/usr/bin/env python3
"""Bind the cells of a synthesized patch to free spare cells of a routed layout."""

import argparse
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "H", "L", "GCLK"}
CLOCK_BUFFER = re.compile(r"^(BUF|HB)")
CLOCK_INVERTER = re.compile(r"^INV")
MAX_DISTANCE = 40.0                          # um; a wire this long costs under 10 ps at SS on paths with 300 ps of slack
LOW_LAYERS = {"M1", "M2", "M3", "M4", "M5"}
VIA_LAYERS = {"VIA12": ("M1", "M2"), "VIA23": ("M2", "M3"), "VIA34": ("M3", "M4"), "VIA45": ("M4", "M5"),
              "VIA56": ("M5", "M6"), "VIA67": ("M6", "M7"), "VIA78": ("M7", "M8"), "VIA89": ("M8", "M9")}


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


# LAYOUT
class Layout:
    def __init__(self, path):
        self.master = {}
        self.place = {}
        self.port_net = {}
        self.pins = defaultdict(list)        # net -> [(inst, pin)]
        self.net_of = {}                     # (inst, pin) -> net
        self.layers = defaultdict(set)       # net -> metal layers its wires and vias touch
        self.units = 1000
        section = None
        net = None
        with open(path) as def_file:
            for line in def_file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    self.units = int(words[3])
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                if section == "COMPONENTS" and words[0] == "-":
                    name = unescape(words[1])
                    self.master[name] = words[2]
                    match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                    if match:
                        self.place[name] = (int(match.group(1)) / self.units, int(match.group(2)) / self.units)
                elif section == "PINS" and words[0] == "-":
                    self.port_net[unescape(words[1])] = unescape(words[4])
                elif section == "NETS":
                    if words[0] == "-":
                        net = unescape(words[1])
                    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", line):
                        if re.fullmatch(r"-?\d+|\*", inst):
                            continue
                        inst = unescape(inst)
                        if inst == "PIN":
                            continue
                        self.pins[net].append((inst, pin))
                        self.net_of[(inst, pin)] = net
                    for layer in re.findall(r"(?:ROUTED|NEW) (M\d)", line):
                        self.layers[net].add(layer)
                    for via in re.findall(r"\b(VIA\d\d)\w*", line):
                        self.layers[net].update(VIA_LAYERS.get(via, ()))

    def driver(self, net):
        drivers = [(inst, pin) for inst, pin in self.pins[net] if pin in OUTPUT_PINS]
        return drivers[0] if len(drivers) == 1 else None

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.pins[net] if pin not in OUTPUT_PINS]

    def find(self, pattern):
        names = [name for name in self.master if re.fullmatch(pattern, name)]
        if len(names) != 1:
            fail(f"{len(names)} cells match {pattern}, expected one")
        return names[0]

    def centre(self, inst):
        x, y = self.place[inst]
        return x + 0.5, y + 0.135


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centroid(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


# TAPS
def buffer_copies(layout, net, inverted=False):
    """The net and every net that buffers and inverters drive from it, each
    with the number of inversions from it modulo two."""
    copies = [(net, inverted)]
    for inst, pin in layout.loads(net):
        master = layout.master.get(inst, "")
        if re.match(r"^(BUF|HB|INV)", master) and pin == "A":
            copies += buffer_copies(layout, layout.net_of[(inst, "Y")], inverted ^ master.startswith("INV"))
    return copies


def port_tap(layout, port):
    net = layout.port_net.get(port)
    if net is None:
        fail(f"no port {port}")
    loads = layout.loads(net)
    if len(loads) != 1 or not layout.master[loads[0][0]].startswith("BUF"):
        fail(f"port {port} does not end on one input buffer")
    return layout.net_of[(loads[0][0], "Y")], f"output of the input buffer of port {port}"


def access_tap(layout):
    """The AND3 of the ahb_hsel, ahb_htrans[1] and ahb_hready port buffers."""
    nets = [port_tap(layout, port)[0] for port in ("ahb_hsel", "ahb_htrans[1]", "ahb_hready")]
    gates = set.intersection(*[set(inst for inst, _ in layout.loads(net)) for net in nets])
    if len(gates) != 1 or not layout.master[next(iter(gates))].startswith("AND3"):
        fail("no single AND3 of ahb_hsel, ahb_htrans[1] and ahb_hready")
    gate = next(iter(gates))
    return layout.net_of[(gate, "Y")], f"output of {gate}, the AND3 of the ahb_hsel, ahb_htrans[1] and ahb_hready port buffers"


def register_pin_net(layout, register, pin):
    inst = layout.find(re.escape(register) + r"\$_DFF[A-Z]*_[A-Z0-9]+_")
    net = layout.net_of.get((inst, pin))
    if net is None:
        fail(f"{inst} has no net on {pin}")
    return net, f"{pin} of {inst}"


def reset_tap(layout):
    """The register domain's reset, low outside reset: the AND of the
    synchronizer's QN with the inverted scan_mode."""
    qn, _ = register_pin_net(layout, "u_infra.u_reg_reset_sync.stage2", "QN")
    loads = layout.loads(qn)
    if len(loads) != 1 or not layout.master[loads[0][0]].startswith("AND2"):
        fail("the register reset synchronizer's QN does not drive one AND2")
    gate = loads[0][0]
    other = "A" if loads[0][1] == "B" else "B"
    net = layout.net_of[(gate, other)]
    inversions = 0
    while True:
        driver = layout.driver(net)
        if driver is None:
            break
        master = layout.master[driver[0]]
        if master.startswith("INV"):
            inversions += 1
        elif not re.match(r"^(BUF|HB)", master):
            fail(f"the reset AND2 {gate} takes {net}, driven by {master}, not by scan_mode")
        net = layout.net_of[(driver[0], "A")]
    if net != layout.port_net.get("scan_mode") or inversions % 2 != 1:
        fail(f"the reset AND2 {gate} does not take the inverted scan_mode")
    return layout.net_of[(gate, "Y")], f"output of {gate}, the AND of the register reset synchronizer's QN and the inverted scan_mode"


def gated(layout, net):
    """Whether a clock gate lies between the clock root and this net."""
    while True:
        driver = layout.driver(net)
        if driver is None:
            return False
        master = layout.master[driver[0]]
        if master.startswith("ICG"):
            return True
        if not re.match(r"^(BUF|INV|CKINV|HB)", master):
            return False
        net = layout.net_of[(driver[0], "A")]


# PATCH NETLIST
def read_patch(path):
    text = open(path).read()
    module = re.search(r"module\s+(\w+)\s*\((.*?)\);(.*?)endmodule", text, re.S)
    if module is None:
        fail(f"no module in {path}")
    body = module.group(3)
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    cells = []
    for master, name, pins in re.findall(r"\n\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", body, re.S):
        if master in ("input", "output", "wire", "assign"):
            continue
        connections = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins))
        cells.append((unescape(name), master, connections))
    if re.search(r"\bassign\b", body):
        fail(f"{path} holds an assign; the patch must be cells only")
    return ports, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--binding", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--header", default="")
    args = parser.parse_args()

    layout = Layout(args.def_file)
    ports, cells = read_patch(args.patch)

    # TAPS OF THE RELEASED LAYOUT
    taps = {}
    for port in ["ahb_hwrite"] + [f"ahb_haddr[{bit}]" for bit in range(2, 12)]:
        taps[port] = port_tap(layout, port)
    taps["access"] = access_tap(layout)
    taps["ahb_hwdata_4"] = port_tap(layout, "ahb_hwdata[4]")
    taps["write_pending_n"] = register_pin_net(layout, "u_regs.write_pending", "QN")
    for bit in range(2, 12):
        taps[f"write_address_n[{bit}]"] = register_pin_net(layout, f"u_regs.write_address[{bit}]", "QN")
    taps["hreadyout_next"] = register_pin_net(layout, "u_regs.ahb_hreadyout", "D")
    taps["reg_in_reset"] = reset_tap(layout)
    taps["hrdata0_released"] = register_pin_net(layout, "u_regs.ahb_hrdata[0]", "D")
    taps["hrdata4_released"] = register_pin_net(layout, "u_regs.ahb_hrdata[4]", "D")
    read_data = {"hrdata0_next": layout.find(r"u_regs\.ahb_hrdata\[0\]\$_DFF_P_"),
                 "hrdata4_next": layout.find(r"u_regs\.ahb_hrdata\[4\]\$_DFF_P_")}
    for port, direction in ports.items():
        if direction == "input" and port not in taps and port != "error_seen_n":
            fail(f"patch input {port} has no tap")
        if direction == "output" and port not in read_data and port != "error_seen_next":
            fail(f"patch output {port} has no load")

    # The cone is the register file logic that the patch joins: the centre of
    # the registers whose nets it taps or whose D pins it takes. A tap net's
    # point is its pin nearest that centre, since its far end (a port buffer
    # at the die edge) is not where the patch connects.
    registers = list(read_data.values()) + [layout.find(r"u_regs\.ahb_hreadyout\$_DFF_P_"),
                                            layout.find(r"u_regs\.write_pending\$_DFF_P_")]
    registers += [layout.find(rf"u_regs\.write_address\[{bit}\]\$_DFFE_PP_") for bit in range(2, 12)]
    cone = centroid([layout.centre(inst) for inst in registers])

    def tap_point(net):
        return min((layout.centre(inst) for inst, _ in layout.pins[net] if inst in layout.place),
                   key=lambda point: distance(point, cone))

    # A tap driven by a buffer tree may take any copy of the same polarity;
    # the one nearest the cone is taken.
    for port, (net, how) in list(taps.items()):
        if port.startswith("hrdata"):
            continue
        copies = [copy for copy, inverted in buffer_copies(layout, net) if not inverted]
        best = min(copies, key=lambda copy: (distance(tap_point(copy), cone), copy))
        if best != net:
            how += f", copy driven by {layout.driver(best)[0]}"
        taps[port] = (best, how)

    # SPARES
    spares = {name: master for name, master in layout.master.items() if name.startswith("spare_")}
    used = set()

    def bind(master, target):
        free = [name for name, spare_master in spares.items() if spare_master == master and name not in used]
        if not free:
            fail(f"no free spare {master}")
        best = min(free, key=lambda name: (distance(layout.centre(name), target), name))
        used.add(best)
        return best

    # FLAG FLOP
    # The flop takes the free spare flop nearest the cone, an ungated hclk
    # leaf of a register file flop nearby, and that flop's place in its chain.
    flop = bind("SDFHx1_ASAP7_75t_L", cone)
    regs_flops = [name for name, master in layout.master.items()
                  if name.startswith("u_regs.") and master.startswith("SDFH")]
    leaf_flop = None
    for neighbour in sorted(regs_flops, key=lambda name: (distance(layout.centre(name), layout.centre(flop)), name)):
        leaf = layout.net_of[(neighbour, "CLK")]
        driver = layout.driver(leaf)
        sinks = [load for load in layout.loads(leaf) if load[1] == "CLK"]
        if driver is None or not CLOCK_BUFFER.match(layout.master[driver[0]]) or len(sinks) >= 24:
            continue
        if gated(layout, leaf):
            continue
        if layout.layers[leaf] - LOW_LAYERS or layout.layers[layout.net_of[(neighbour, "SI")]] - LOW_LAYERS:
            continue
        leaf_flop = neighbour
        break
    if leaf_flop is None:
        fail("no ungated hclk leaf with room and low wires near the spare flop")
    leaf = layout.net_of[(leaf_flop, "CLK")]
    chain_in = layout.net_of[(leaf_flop, "SI")]
    scan_enable = layout.net_of[(leaf_flop, "SE")]

    # GATES
    # Each gate takes the free spare of its master nearest the centre of the
    # placed pins that it joins: taps, bound gates and the read data flops.
    placed = {}
    net_points = defaultdict(list)
    for port, (net, _) in taps.items():
        net_points[port].append(tap_point(net))
    net_points["error_seen_n"].append(layout.centre(flop))
    net_points["error_seen_next"].append(layout.centre(flop))
    for port, inst in read_data.items():
        net_points[port].append(layout.centre(inst))
    remaining = list(cells)
    while remaining:
        ready = [cell for cell in remaining
                 if all(net in net_points for pin, net in cell[2].items() if pin not in OUTPUT_PINS)]
        if not ready:
            fail("the patch netlist has a loop or an input without a tap")
        for name, master, connections in ready:
            points = [point for pin, net in connections.items() for point in net_points.get(net, [])]
            target = centroid(points)
            spare = bind(master, target)
            if distance(layout.centre(spare), target) > MAX_DISTANCE:
                fail(f"{name} ({master}) is bound to {spare}, {distance(layout.centre(spare), target):.1f} um from "
                     f"the centre of its placed pins, more than {MAX_DISTANCE} um")
            placed[name] = (spare, master, target)
            for pin, net in connections.items():
                if pin in OUTPUT_PINS:
                    net_points[net].append(layout.centre(spare))
            remaining.remove((name, master, connections))

    # EDITS
    # Patch nets become new nets named after the patch; patch ports are the
    # taps; the read data flops and the flag flop take the outputs.
    edits = []
    touched = set()

    def net_for(patch_net):
        if patch_net in taps:
            return taps[patch_net][0]
        if patch_net == "error_seen_n":
            return "eco_error_seen_n"
        if patch_net == "error_seen_next":
            return "eco_error_seen_next"
        if patch_net in read_data:
            return f"eco_{patch_net}"
        return "eco_" + re.sub(r"\W", "", patch_net)

    new_nets = set()
    for name, (spare, master, _) in placed.items():
        connections = dict(next(cell[2] for cell in cells if cell[0] == name))
        for pin, patch_net in connections.items():
            net = net_for(patch_net)
            if net.startswith("eco_"):
                new_nets.add(net)
            old = layout.net_of.get((spare, pin))
            if old is not None:
                edits.append(f"disconnect {spare} {pin}")
                touched.add(old)
            edits.append(f"connect {spare} {pin} {net}")
            touched.add(net)
    for port, inst in read_data.items():
        old = layout.net_of[(inst, "D")]
        edits.append(f"disconnect {inst} D")
        edits.append(f"connect {inst} D {net_for(port)}")
        touched.update([old, net_for(port)])
    flop_nets = {"D": "eco_error_seen_next", "QN": "eco_error_seen_n", "CLK": leaf, "SI": chain_in, "SE": scan_enable}
    for pin, net in flop_nets.items():
        old = layout.net_of.get((flop, pin))
        if old is not None:
            edits.append(f"disconnect {flop} {pin}")
            touched.add(old)
        edits.append(f"connect {flop} {pin} {net}")
        touched.add(net)
    new_nets.update(["eco_error_seen_next", "eco_error_seen_n", "eco_scan_link"])
    edits.append(f"disconnect {leaf_flop} SI")
    edits.append(f"connect {leaf_flop} SI eco_scan_link")
    edits.append(f"connect {flop} QN eco_scan_link")
    touched.add("eco_scan_link")
    edits = [f"create_net {net}" for net in sorted(new_nets)] + edits

    # The flop's QN drives the flag input of the patch and the next chain
    # link; both are one net.
    edits = [edit.replace("eco_scan_link", "eco_error_seen_n") for edit in edits]
    edits = [edit for edit in edits if edit != "create_net eco_scan_link"]
    edits = list(dict.fromkeys(edits))
    touched.discard("eco_scan_link")

    with open(args.edits, "w") as out:
        out.write("\n".join(edits) + "\n")
    with open(args.touched, "w") as out:
        out.write("\n".join(sorted(touched)) + "\n")

    # BINDING
    above = sorted(net for net in touched if layout.layers.get(net, set()) - LOW_LAYERS)
    with open(args.binding, "w") as out:
        if args.header:
            out.write(f"# {args.header}\n")
        out.write("# kind\tpatch\tmaster\tlayout\tcluster\tx_um\ty_um\tdistance_um\tnote\n")
        x, y = layout.place[flop]
        out.write(f"flop\terror_seen\t{layout.master[flop]}\t{flop}\t{flop.split('_')[1]}_{flop.split('_')[2]}"
                  f"\t{x:.3f}\t{y:.3f}\t{distance(layout.centre(flop), cone):.1f}\tnearest the cone's centre\n")
        for name, (spare, master, target) in placed.items():
            x, y = layout.place[spare]
            cluster = "_".join(spare.split("_")[1:3])
            out.write(f"gate\t{name}\t{master}\t{spare}\t{cluster}\t{x:.3f}\t{y:.3f}"
                      f"\t{distance(layout.centre(spare), target):.1f}\tto the centre of its placed pins\n")
        for port, (net, how) in sorted(taps.items()):
            out.write(f"tap\t{port}\t-\t{net}\t-\t-\t-\t-\t{how}\n")
        out.write(f"clock\tCLK\t-\t{leaf}\t-\t-\t-\t-\tleaf of {leaf_flop}, "
                  f"{len([l for l in layout.loads(leaf) if l[1] == 'CLK'])} sinks before the ECO\n")
        out.write(f"scan\tSI\t-\t{chain_in}\t-\t-\t-\t-\tjoins the chain ahead of {leaf_flop}\n")
        out.write(f"scan\tSE\t-\t{scan_enable}\t-\t-\t-\t-\tscan enable of {leaf_flop}\n")
        for net in above:
            out.write(f"above_m5\t-\t-\t{net}\t-\t-\t-\t-\ta touched net whose released wires reach M6 or up\n")
    print(f"bind_spares: {len(placed)} gates and 1 flop bound, cone centre {cone[0]:.1f} {cone[1]:.1f} um, "
          f"{len(touched)} touched nets, {len(above)} of them above M5")
    for name, (spare, master, target) in placed.items():
        print(f"  {name} {master} -> {spare} {distance(layout.centre(spare), target):.1f} um")
    print(f"  flop -> {flop}, leaf {leaf} of {leaf_flop}")


if __name__ == "__main__":
    main()
