#!/usr/bin/env python3
"""Join the hold-buffer tables of the four timing sessions into one report.

scripts/hold_buffers.tcl writes, for one mode at one corner, the hold buffers
of the layout and the hold paths through them. This step reads the tables of
func and shift at SS and FF, gives each buffer the unit of the endpoint whose
path needs it most, and writes the report by unit, by path class and by cell.

A buffer is counted as needed in a session when a path through it there has a
slack less its hold buffers' delay below zero: without those buffers the path
would miss hold. A buffer needed in no session is there for the flow's hold
margin, or because the repair saw other parasitics. Every table must read
cleanly: a missing or short table, an unparsed line or a buffer that is not in
all four sessions stops the step with a failing CHECK line and no report.
"""

import argparse
import collections
import re
import sys

SESSIONS = [("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")]
PATH_COLUMNS = ["buffer", "endpoint", "kind", "startpoint", "start_kind", "launch", "capture", "slack_ps",
                "hold_buffer_delay_ps"]
BUFFER_COLUMNS = ["buffer", "master", "area_um2"]
KINDS = ["data", "scan", "macro", "port"]
START_KINDS = ["register", "port", "macro"]


class TableError(Exception):
    pass


def read_table(path, columns):
    """Rows of a session table, checked against its header and end line."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise TableError(f"cannot read {path}: {error.strerror}")
    if len(lines) < 3 or not lines[0].startswith("# "):
        raise TableError(f"{path}: no header")
    if lines[1].split("\t") != columns:
        raise TableError(f"{path}: columns are not {' '.join(columns)}")
    match = re.fullmatch(r"# end (\d+) (rows|buffers)", lines[-1])
    if not match:
        raise TableError(f"{path}: no end line, the table is cut short")
    rows = []
    for number, line in enumerate(lines[2:-1], start=3):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise TableError(f"{path}:{number}: {len(fields)} fields, expected {len(columns)}")
        rows.append(dict(zip(columns, fields)))
    if len(rows) != int(match.group(1)):
        raise TableError(f"{path}: {len(rows)} rows, the end line says {match.group(1)}")
    return lines[0][2:], rows


def number(text, path):
    try:
        return float(text)
    except ValueError:
        raise TableError(f"{path}: {text!r} is not a number")


def unit_of(endpoint, kind):
    """The unit and sub-unit of an endpoint, with generate indices folded."""
    if kind == "port":
        return "output ports", "output ports"
    instance = endpoint.rsplit("/", 1)[0]
    parts = [re.sub(r"\[\d+\]", "[*]", part) for part in re.split(r"\.(?![^\[]*\])", instance)]
    if len(parts) == 1:
        return "top", "top"
    if kind == "macro":
        return parts[0], ".".join(parts[:2]) + " macros"
    if len(parts) == 2:
        return parts[0], parts[0] + " (own registers)"
    return parts[0], ".".join(parts[:2])


def session_label(mode, corner):
    return f"{corner} {mode}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--dir", required=True, help="folder of the session tables")
    parser.add_argument("--out", required=True, help="report to write")
    parser.add_argument("--run", default="", help="run that made the layout, for the header")
    parser.add_argument("--commit", default="", help="commit of the layout, for the header")
    parser.add_argument("--cells-log", default="", help="log of the cell check, for the share of cell area")
    parser.add_argument("--margin", type=float, default=None, help="the flow's hold margin in ps")
    args = parser.parse_args()

    try:
        buffers = None
        headers = {}
        paths = {}
        for mode, corner in SESSIONS:
            stem = f"{args.dir}/{mode}_{corner}"
            _, buffer_rows = read_table(f"{stem}.buffers.tsv", BUFFER_COLUMNS)
            listed = {row["buffer"]: (row["master"], number(row["area_um2"], stem)) for row in buffer_rows}
            if buffers is None:
                buffers = listed
            elif listed != buffers:
                raise TableError(f"{stem}.buffers.tsv lists other buffers than {SESSIONS[0][0]}_{SESSIONS[0][1]}")
            headers[(mode, corner)], paths[(mode, corner)] = read_table(f"{stem}.paths.tsv", PATH_COLUMNS)
        cell_area = None
        if args.cells_log:
            with open(args.cells_log) as handle:
                for line in handle:
                    match = re.match(r"NOTE \d+ hold buffers .*, ([\d.]+) um2 of ([\d.]+) um2 of standard cells", line)
                    if match:
                        cell_area = float(match.group(2))
            if cell_area is None:
                raise TableError(f"{args.cells_log}: no hold-buffer line")
    except (TableError, OSError) as error:
        print(f"ERROR: {error}")
        print("CHECK hold_buffer_report_inputs 0 1 FAIL")
        return 1

    # Each buffer's rows in each session.
    rows = {name: {session: [] for session in SESSIONS} for name in buffers}
    unknown = set()
    absent = 0
    for session, session_rows in paths.items():
        listed = {row["buffer"] for row in session_rows}
        absent += sum(1 for name in buffers if name not in listed)
        for row in session_rows:
            if row["buffer"] not in rows:
                unknown.add(row["buffer"])
                continue
            if row["endpoint"] == "-":
                continue
            if row["kind"] not in KINDS or row["start_kind"] not in START_KINDS:
                print(f"ERROR: kind {row['kind']!r} of {row['endpoint']}")
                print("CHECK hold_buffer_report_inputs 0 1 FAIL")
                return 1
            slack = float(row["slack_ps"])
            without = slack - float(row["hold_buffer_delay_ps"])
            rows[row["buffer"]][session].append(dict(row, slack=slack, without=without))
    missing = [name for name in buffers if all(not rows[name][session] for session in SESSIONS)]
    if unknown:
        print(f"ERROR: {len(unknown)} buffers in the path tables are not in the buffer tables")
        print("CHECK hold_buffer_report_inputs 0 1 FAIL")
        return 1
    # Every session lists every buffer, with a dash row where no path passes it.
    if absent:
        print(f"ERROR: {absent} buffer rows are missing from the session path tables")
        print("CHECK hold_buffer_report_inputs 0 1 FAIL")
        return 1

    # The worst path of each buffer decides its unit; a buffer counts as needed
    # in every session where a path through it would miss hold without its buffers.
    record = {}
    for name, by_session in rows.items():
        worst = None
        needed = []
        classes = set()
        for session in SESSIONS:
            session_rows = by_session[session]
            if not session_rows:
                continue
            best = min(session_rows, key=lambda row: row["without"])
            if worst is None or best["without"] < worst["without"]:
                worst = best
            if best["without"] < 0:
                needed.append(session)
                for row in session_rows:
                    if row["without"] < 0:
                        classes.add((row["kind"], row["launch"], row["capture"], session))
        if worst is None:
            record[name] = dict(unit="none", subunit="no constrained hold path", kind="-", needed=[],
                                classes=set(), worst=None)
            continue
        unit, subunit = unit_of(worst["endpoint"], worst["kind"])
        record[name] = dict(unit=unit, subunit=subunit, kind=worst["kind"], needed=needed, classes=classes,
                            worst=worst)

    total_count = len(buffers)
    total_area = sum(area for _, area in buffers.values())

    def needed_label(needed):
        if not needed:
            return "none"
        corners = sorted({corner for _, corner in needed}, reverse=True)
        modes = sorted({mode for mode, _ in needed})
        return f"{' and '.join(corners)}, {' and '.join(modes)}"

    out = []
    out.append("Hold buffers of aplite_hse, by unit")
    out.append("Generator   scripts/hold_buffers.tcl (one session a mode and corner) and scripts/hold_buffers.py,")
    out.append("            make hold-buffers")
    if args.run or args.commit:
        out.append(f"Layout of   run {args.run}, commit {args.commit}")
    for session in SESSIONS:
        out.append(f"Session     {session_label(*session)}: {headers[session]}")
    out.append("")
    out.append("A hold buffer is an instance named hold<N>, the name the router's hold repair gives every")
    out.append("buffer it inserts. Each buffer is timed in func and shift mode at SS and FF (shift with")
    out.append("scan_en free, as the flow repairs it). For each endpoint fed through hold buffers the worst")
    out.append("hold path through one of them is taken, and for a buffer on none of those its own worst path.")
    out.append("A path's slack less the cell delay of the hold buffers on it estimates its slack without")
    out.append("them (their wire and load are left in). A buffer is 'needed' in a session where such a path")
    out.append("through it would then miss hold. Its unit is that of the endpoint whose path is worst")
    out.append("without buffers: the unit whose input it protects. 'data' paths end on a flop's D pin,")
    out.append("'scan' on its SI pin, 'macro' on a macro pin, 'port' on an output port.")
    out.append("")
    if cell_area:
        out.append(f"{total_count} hold buffers, {total_area:.2f} um2, {100 * total_area / cell_area:.2f}% of "
                   f"{cell_area:.2f} um2 of standard-cell area.")
    else:
        out.append(f"{total_count} hold buffers, {total_area:.2f} um2.")
    out.append("")

    # By unit.
    out.append("BY UNIT")
    header = (f"{'unit':<40} {'buffers':>7} {'um2':>8} {'share':>6}  " +
              " ".join(f"{kind:>5}" for kind in KINDS) + "  " +
              " ".join(f"{session_label(*session):>8}" for session in SESSIONS) + f" {'none':>6}")
    out.append(header)
    out.append("-" * len(header))
    by_unit = collections.defaultdict(list)
    for name, item in record.items():
        by_unit[(item["unit"], item["subunit"])].append(name)

    def unit_line(label, names):
        area = sum(buffers[name][1] for name in names)
        kinds = collections.Counter(record[name]["kind"] for name in names)
        sessions = [sum(1 for name in names if session in record[name]["needed"]) for session in SESSIONS]
        none = sum(1 for name in names if not record[name]["needed"])
        return (f"{label:<40} {len(names):>7} {area:>8.2f} {100 * area / total_area:>5.1f}%  " +
                " ".join(f"{kinds.get(kind, 0):>5}" for kind in KINDS) + "  " +
                " ".join(f"{count:>8}" for count in sessions) + f" {none:>6}")

    units = collections.defaultdict(list)
    for (unit, subunit), names in by_unit.items():
        units[unit].append((subunit, names))
    for unit in sorted(units, key=lambda unit: -sum(len(names) for _, names in units[unit])):
        all_names = [name for _, names in units[unit] for name in names]
        out.append(unit_line(unit, all_names))
        if len(units[unit]) > 1 or units[unit][0][0] != unit:
            for subunit, names in sorted(units[unit], key=lambda item: -len(item[1])):
                out.append(unit_line("  " + subunit[len(unit) + 1:] if subunit.startswith(unit + ".") else
                                     "  " + subunit, names))
    out.append("-" * len(header))
    out.append(unit_line("all", list(buffers)))
    out.append("")
    out.append("The session columns count the buffers needed there; a buffer can count in several. 'none'")
    out.append("counts the buffers needed in no session.")
    out.append("")

    # By path class.
    out.append("BY PATH CLASS")
    out.append("Buffers by the path that needs them most: where it starts and ends, its launch and capture")
    out.append("clocks in func mode (in shift mode every register is clocked by scan_clk), and the sessions")
    out.append("in which the buffer is needed.")
    out.append("")
    classes = collections.defaultdict(list)
    for name, item in record.items():
        worst = item["worst"]
        if worst is None:
            classes[("-", "-", "-", "none")].append(name)
            continue
        func_rows = [row for session in SESSIONS if session[0] == "func" for row in rows[name][session]]
        if func_rows:
            func = min(func_rows, key=lambda row: row["without"])
            clocks = func["launch"] if func["launch"] == func["capture"] else f"{func['launch']} to {func['capture']}"
        else:
            clocks = "shift only"
        classes[(worst["start_kind"], item["kind"], clocks, needed_label(item["needed"]))].append(name)
    header = f"{'from':<9} {'to':<6} {'func clocks':<20} {'needed at':<28} {'buffers':>7} {'um2':>8}"
    out.append(header)
    out.append("-" * len(header))
    for key in sorted(classes, key=lambda key: -len(classes[key])):
        names = classes[key]
        area = sum(buffers[name][1] for name in names)
        out.append(f"{key[0]:<9} {key[1]:<6} {key[2]:<20} {key[3]:<28} {len(names):>7} {area:>8.2f}")
    out.append("")

    # Slack without buffers.
    out.append("SLACK WITHOUT THE BUFFERS")
    out.append("Worst estimated hold slack without the hold buffers, over the endpoints of each unit, in ps.")
    out.append("")
    header = f"{'unit':<40} " + " ".join(f"{session_label(*session):>9}" for session in SESSIONS)
    out.append(header)
    out.append("-" * len(header))
    for unit in sorted(units, key=lambda unit: -sum(len(names) for _, names in units[unit])):
        all_names = [name for _, names in units[unit] for name in names]
        figures = []
        for session in SESSIONS:
            values = [row["without"] for name in all_names for row in rows[name][session]]
            figures.append(f"{min(values):>9.1f}" if values else f"{'-':>9}")
        out.append(f"{unit:<40} " + " ".join(figures))
    out.append("")

    # Margin.
    out.append("HOW MUCH EACH BUFFER IS NEEDED")
    out.append("Buffers by the worst estimated slack without the hold buffers, over the four sessions, in ps.")
    if args.margin is not None:
        out.append(f"The flow repairs hold to a slack of {args.margin:g} ps, the constraints' hold uncertainty counted")
        out.append("as here, so a buffer on a path whose slack without it lies between 0 and that margin was")
        out.append("bought for the margin.")
    out.append("")
    bins = [(-1e9, -20, "below -20"), (-20, -10, "-20 to -10"), (-10, 0, "-10 to 0")]
    edges = [0, 4, 8, 12, 16, 20]
    if args.margin is not None and args.margin not in edges:
        edges = sorted(edges + [args.margin])
    bins += [(low, high, f"{low:g} to {high:g}") for low, high in zip(edges, edges[1:])]
    bins.append((edges[-1], 1e9, f"{edges[-1]:g} and above"))
    header = f"{'slack without buffers':<24} {'buffers':>7} {'um2':>8}"
    out.append(header)
    out.append("-" * len(header))
    for low, high, label in bins:
        names = [name for name, item in record.items()
                 if item["worst"] is not None and low <= item["worst"]["without"] < high]
        area = sum(buffers[name][1] for name in names)
        out.append(f"{label:<24} {len(names):>7} {area:>8.2f}")
    if args.margin is not None:
        names = [name for name, item in record.items()
                 if item["worst"] is not None and 0 <= item["worst"]["without"] < args.margin]
        area = sum(buffers[name][1] for name in names)
        out.append("")
        out.append(f"{len(names)} buffers ({area:.2f} um2, {100 * area / total_area:.1f}% of the hold-buffer area) "
                   f"lie on paths that would keep 0 to {args.margin:g} ps")
        out.append("of hold slack without them.")
    out.append("")

    # By cell.
    out.append("BY CELL")
    masters = collections.Counter(master for master, _ in buffers.values())
    header = f"{'cell':<28} {'buffers':>7} {'um2':>8}"
    out.append(header)
    out.append("-" * len(header))
    for master, count in masters.most_common():
        area = sum(area for name, (other, area) in buffers.items() if other == master)
        out.append(f"{master:<28} {count:>7} {area:>8.2f}")
    out.append("")
    out.append(f"{len(missing)} buffers lie on no constrained hold path in any session.")

    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"NOTE {total_count} hold buffers, {total_area:.2f} um2, report written to {args.out}")
    print(f"CHECK hold_buffer_report_inputs {total_count} {total_count} PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
