#!/usr/bin/env python3
import argparse
import os
import re
import sys

LINE = re.compile(r"^\s*(?:(\d+)\s+)?(?:([-\d.]+)\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([\^v])\s+(\S+)\s+\((.+)\)\s*$")


def read_report(path):
    """Paths keyed by (derate, side, register pin), each a list of points, with net and annotation facts."""
    paths = {}
    nets = {}
    unannotated = set()
    key = None
    net = None
    section = None
    with open(path) as handle:
        for text in handle:
            text = text.rstrip("\n")
            if text.startswith("PATH "):
                _, derate, side, pin = text.split(" ", 3)
                key = (derate, side, pin)
                paths[key] = []
                section = "path"
                continue
            if text.startswith("NET "):
                net = text[4:]
                nets[net] = {}
                section = "net"
                continue
            if text == "ANNOTATION":
                section = "annotation"
                continue
            if section == "path":
                points = paths[key]
                if points and points[-1]["pin"] == key[2]:
                    continue
                if text.strip().endswith("(net)"):
                    if points:
                        points[-1]["net"] = text.split()[0]
                    continue
                match = LINE.match(text)
                if not match:
                    continue
                fanout, cap, slew, delay, time, edge, pin, cell = match.groups()
                if cap is None and fanout is not None:
                    cap, fanout = fanout, None
                points.append({"pin": pin, "cell": cell, "edge": edge, "cap": float(cap) if cap else None,
                               "slew": float(slew), "delay": float(delay), "time": float(time), "output": cap is not None})
            elif section == "net":
                found = re.match(r"^\s*Wire capacitance:\s*([\d.]+)(?:-([\d.]+))?", text)
                if found:
                    nets[net]["wire"] = float(found.group(2) or found.group(1))
            elif section == "annotation":
                if text.startswith(" "):
                    unannotated.add(text.strip().replace("\\", ""))
    return paths, nets, unannotated


def kind(point):
    if point["cell"] == "in":
        return "port"
    return "cell" if point["output"] else "wire"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--tolerance", type=float, default=0.5, help="ps on the clock pin's arrival")
    args = parser.parse_args()

    for path in (args.flow, args.signoff):
        if not os.path.isfile(path):
            sys.exit(f"ERROR: cannot read {path}")
    flow_paths, flow_nets, flow_bare = read_report(args.flow)
    signoff_paths, signoff_nets, signoff_bare = read_report(args.signoff)
    keys = [key for key in signoff_paths if key[0] == "design"]
    if not keys:
        sys.exit("ERROR: no clock path in sign-off's report")

    failed = False
    for key in keys:
        _, side, register = key
        flow = flow_paths.get(key)
        signoff = signoff_paths[key]
        if not flow or not signoff or flow[-1]["pin"] != register or signoff[-1]["pin"] != register:
            print(f"ERROR: {side} clock path to {register} missing or cut short")
            failed = True
            continue
        if [p["pin"] for p in flow] != [p["pin"] for p in signoff]:
            print(f"ERROR: {side} clock path to {register} passes other pins in the two timers")
            failed = True
            continue
        flow_unit = flow_paths.get(("unit", side, register), [])
        signoff_unit = signoff_paths.get(("unit", side, register), [])

        print(f"{register} {'late' if side == 'max' else 'early'} clock arrival, ps (flow / sign-off)")
        print(f"{'pin':58} {'kind':4} {'arrival':>17} {'delay':>15} {'derate':>11} {'slew':>13} {'load fF':>13} {'wire fF':>13}")
        first = None
        estimated = False
        for index, (one, other) in enumerate(zip(flow, signoff)):
            derates = []
            for points, unit in ((flow, flow_unit), (signoff, signoff_unit)):
                base = unit[index]["delay"] if len(unit) > index else 0.0
                derates.append(points[index]["delay"] / base if abs(base) > 0.05 else None)
            wires = [nets.get(point.get("net"), {}).get("wire") for nets, point in ((flow_nets, one), (signoff_nets, other))]
            bare = kind(one) != "wire" and (one["pin"].replace("\\", "") in flow_bare
                                            or other["pin"].replace("\\", "") in signoff_bare)
            cells = ["" if value is None else f"{value:.3f}" for value in derates]
            loads = ["" if one["cap"] is None else f"{one['cap']:.3f}", "" if other["cap"] is None else f"{other['cap']:.3f}"]
            wire_text = ["" if value is None else f"{value:.3f}" for value in wires]
            differs = (abs(one["slew"] - other["slew"]) > 0.5
                       or (one["cap"] is not None and other["cap"] is not None and abs(one["cap"] - other["cap"]) > 0.01)
                       or (None not in derates and abs(derates[0] - derates[1]) > 0.002)
                       or (None not in wires and abs(wires[0] - wires[1]) > 0.01)
                       or bare)
            # The driving cell's delay at the port is split between port and wire differently by the two timers.
            if kind(one) != "port":
                differs = differs or abs(one["time"] - other["time"]) > 0.1
            estimated = estimated or bare
            mark = ""
            if differs and first is None:
                first = one["pin"]
                mark = " <- first difference"
            label = one["pin"] + (" (no SPEF)" if bare else "")
            print(f"{label[:58]:58} {kind(one):4} {one['time']:8.2f}/{other['time']:8.2f} {one['delay']:7.2f}/{other['delay']:7.2f} "
                  f"{cells[0]:>5}/{cells[1]:>5} {one['slew']:6.2f}/{other['slew']:6.2f} {loads[0]:>6}/{loads[1]:>6} "
                  f"{wire_text[0]:>6}/{wire_text[1]:>6}{mark}")
        gap = flow[-1]["time"] - signoff[-1]["time"]
        # A clock net without extracted parasitics fails even where the arrivals happen to agree.
        verdict = "FAIL" if abs(gap) > args.tolerance or estimated else "PASS"
        failed = failed or verdict == "FAIL"
        print(f"{verdict} {side} {register}: flow {flow[-1]['time']:.2f} ps, sign-off {signoff[-1]['time']:.2f} ps, "
              f"flow minus sign-off {gap:+.2f} ps, first difference at {first or 'none'}")
        print()
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
