#!/usr/bin/env python3
"""List the registers that the fix stage hangs on an earlier clock leaf, with their offsets and slacks."""
import argparse
import re
import sys

DECISION = re.compile(r"^early register (\S+): (-?[\d.]+) ps from the mean, (.*)$")


def read_sinks(path):
    sinks = {}
    header = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                continue
            if len(fields) != len(header):
                sys.exit(f"ERROR: unparsed line in {path}: {line.strip()}")
            sinks[fields[0]] = dict(zip(header, fields))
    if header is None or "offset" not in header:
        sys.exit(f"ERROR: {path} has no sink table")
    return sinks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--fix-report", required=True)
    parser.add_argument("--sinks-ss", required=True)
    parser.add_argument("--sinks-ff", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--header", default="")
    args = parser.parse_args()

    decisions = []
    with open(args.fix_report) as handle:
        for line in handle:
            if line.startswith("early register "):
                match = DECISION.match(line.strip())
                if not match:
                    sys.exit(f"ERROR: unparsed line in {args.fix_report}: {line.strip()}")
                decisions.append(match.groups())
    if not decisions:
        sys.exit(f"ERROR: no early register in {args.fix_report}")
    corners = {"SS": read_sinks(args.sinks_ss), "FF": read_sinks(args.sinks_ff)}

    lines = []
    if args.header:
        lines.append(args.header)
    lines += [
        "Registers on an earlier clock leaf",
        "",
        "The fix stage hangs each register that the level names on an earlier leaf of its own clock",
        "gate family when it arrives later than the level's offset from the mean. Offsets are late",
        "clock arrivals less the mean of the clock's sinks, in ps; slacks are the worst setup and",
        "hold slacks, in ps, of the paths captured at the register (in) and launched from it (out),",
        "from the clock check's sink tables.",
        "",
        f"{'register':<46} {'corner':<6} {'offset':>7} {'setup in':>9} {'hold in':>8} {'setup out':>10} {'hold out':>9}",
    ]
    missing = 0
    for name, before, decision in decisions:
        for corner, sinks in corners.items():
            row = sinks.get(name)
            if row is None:
                missing += 1
                lines.append(f"{name:<46} {corner:<6} not in the sink table")
                continue
            lines.append(f"{name:<46} {corner:<6} {float(row['offset']):>7.1f} {row['setup_in']:>9} {row['hold_in']:>8} "
                         f"{row['setup_out']:>10} {row['hold_out']:>9}")
        lines.append(f"  fix stage: {before} ps from the mean at SS on the ECO's extraction, {decision}")
    lines.append("")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"CHECK early_leaves_registers {len(decisions)} 1 {'PASS' if decisions else 'FAIL'}")
    print(f"CHECK early_leaves_missing_rows {missing} 0 {'PASS' if missing == 0 else 'FAIL'}")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
