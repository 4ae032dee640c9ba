#!/usr/bin/env python3
"""Join the flow's hold slack tables (scripts/hold_correlation.tcl) with the
sign-off timing's endpoint slacks, endpoint by endpoint.

For each parasitic model and each mode and corner, the endpoints that the
sign-off timing gives less than --window ps of hold slack are compared with the
flow's slack on the same endpoint. The difference is flow minus sign-off: a
positive figure is a flow that reads more hold slack than sign-off, so that a
repair to margin M leaves sign-off at M less that figure.

Fails (exit 1) on a missing table or section, an unparsed line, a table cut
short or an endpoint of the sign-off window that a table does not hold.
"""
import argparse
import statistics
import sys
from pathlib import Path

SCENES = {("func", "SS"): "slow", ("func", "FF"): "fast", ("shift", "SS"): "shift_slow", ("shift", "FF"): "shift_fast"}


def norm(name):
    return name.replace("\\", "")


def read_flow(path):
    rows = {}
    ended = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("# end "):
                ended = int(line.split()[2])
                continue
            if line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 2:
                raise SystemExit(f"{path}:{number}: unparsed line")
            rows[norm(fields[0])] = float(fields[1])
    if ended is None or ended != len(rows):
        raise SystemExit(f"{path}: table cut short ({len(rows)} rows, end line {ended})")
    return rows


def read_signoff(path):
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "min":
                continue
            if len(fields) < 6:
                raise SystemExit(f"{path}:{number}: unparsed slack line")
            if fields[2] != "hold":
                continue
            end = norm(fields[5])
            slack = float(fields[4]) * 1000.0
            rows[end] = min(slack, rows.get(end, slack))
    if not rows:
        raise SystemExit(f"{path}: no hold slack lines")
    return rows


def quantile(values, share):
    values = sorted(values)
    return values[min(len(values) - 1, max(0, round(share * (len(values) - 1))))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow-dir", required=True)
    parser.add_argument("--signoff-dir", required=True, help="the sign-off run's timing folder")
    parser.add_argument("--models", default="placement global router signoff")
    parser.add_argument("--window", type=float, default=40.0, help="ps of sign-off hold slack below which endpoints count")
    parser.add_argument("--worst", type=int, default=5)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    summary = []
    failed = False
    for (mode, corner), scene in SCENES.items():
        signoff = read_signoff(Path(args.signoff_dir) / mode / corner / "sta.tsv")
        window = {end: slack for end, slack in signoff.items() if slack < args.window}
        lines.append(f"\n{mode} {corner}: {len(window)} endpoints with sign-off hold slack below {args.window:g} ps "
                     f"(worst {min(signoff.values()):.2f} ps)")
        lines.append(f"  {'model':10s} {'flow WNS':>9s} {'mean':>7s} {'median':>7s} {'p1':>7s} {'p99':>7s} {'min':>7s} {'max':>7s}"
                     f"  {'>+2 ps':>7s} {'>+5 ps':>7s} {'<-5 ps':>7s}   (flow minus sign-off, ps)")
        for model in args.models.split():
            flow = read_flow(Path(args.flow_dir) / f"{model}_{scene}.tsv")
            limit = max(flow.values()) if flow else 0.0
            differences = []
            missing = []
            for end, slack in window.items():
                if end in flow:
                    differences.append((flow[end] - slack, end, flow[end], slack))
                else:
                    missing.append(end)
            if missing:
                # The flow's table holds endpoints below its own cut; one that
                # sign-off has low and the flow has above that cut is a large
                # positive difference, counted as such.
                print(f"CHECK hold_correlation_{model}_{mode}_{corner} missing {len(missing)} FAIL", file=sys.stderr)
                failed = True
                continue
            values = [d for d, *_ in differences]
            flow_wns = min(flow.values())
            summary.append((model, mode, corner, flow_wns, min(signoff.values()), statistics.mean(values), max(values), min(values)))
            lines.append(f"  {model:10s} {flow_wns:9.2f} {statistics.mean(values):7.2f} {statistics.median(values):7.2f} "
                         f"{quantile(values, 0.01):7.2f} {quantile(values, 0.99):7.2f} {min(values):7.2f} {max(values):7.2f}"
                         f"  {sum(v > 2 for v in values):7d} {sum(v > 5 for v in values):7d} {sum(v < -5 for v in values):7d}")
            for difference, end, flow_slack, signoff_slack in sorted(differences, reverse=True)[:args.worst]:
                lines.append(f"      {difference:+7.2f}  flow {flow_slack:7.2f}  sign-off {signoff_slack:7.2f}  {end}")
    text = "\n".join(lines).lstrip("\n") + "\n"
    Path(args.out).write_text(text)
    print(text)
    if failed:
        print("CHECK hold_correlation_inputs FAIL")
        return 1
    print("CHECK hold_correlation_inputs PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
