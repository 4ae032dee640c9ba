#!/usr/bin/env python3
"""Draw the global router's congested cells over the die, with the macros."""
import argparse
import re
import subprocess
import sys

SCALE = 3.0  # pixels a micron
COLOURS = {1: "#f0e040", 2: "#f08020", 3: "#f02020"}


def read_def(path):
    units = None
    die = None
    macros = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif "fakeregfile_128x64" in line and "PLACED" in line or "fakeregfile_128x64" in line and "FIXED" in line:
                match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", line)
                if match:
                    macros.append((float(match.group(1)), float(match.group(2)), match.group(3)))
            if line.startswith("END COMPONENTS"):
                break
    if units is None or die is None:
        sys.exit(f"ERROR: no units or die area in {path}")
    return units, tuple(value / units for value in die), [(x / units, y / units, side) for x, y, side in macros]


def read_congestion(path):
    cells = []
    congestion = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("comment:"):
                match = re.search(r"congestion:(\d+)", line)
                if not match:
                    sys.exit(f"ERROR: {path}: unparsed line {line}")
                congestion = int(match.group(1))
            elif line.startswith("bbox"):
                numbers = [float(value) for value in re.findall(r"-?\d+\.\d+", line)]
                if len(numbers) != 4 or congestion is None:
                    sys.exit(f"ERROR: {path}: unparsed line {line}")
                cells.append((numbers, congestion))
                congestion = None
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", action="append", required=True, help="LABEL=FILE, one panel each")
    parser.add_argument("--macro-lef", required=True, help="LEF of the table macro, for its size")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    _, die, macros = read_def(args.def_file)
    match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(args.macro_lef).read())
    if not match:
        sys.exit(f"ERROR: no SIZE in {args.macro_lef}")
    width, height = float(match.group(1)), float(match.group(2))
    panel_width = (die[2] - die[0]) * SCALE
    panel_height = (die[3] - die[1]) * SCALE
    draw = [f"viewbox 0 0 {panel_width * len(args.report) + 10 * (len(args.report) - 1):.0f} {panel_height + 24:.0f}",
            "fill black", f"rectangle 0 0 {panel_width * len(args.report) + 10 * len(args.report):.0f} {panel_height + 24:.0f}"]

    def box(offset, x0, y0, x1, y1):
        return (f"{offset + (x0 - die[0]) * SCALE:.1f} {panel_height - (y1 - die[1]) * SCALE:.1f} "
                f"{offset + (x1 - die[0]) * SCALE:.1f} {panel_height - (y0 - die[1]) * SCALE:.1f}")

    for index, item in enumerate(args.report):
        label, path = item.split("=", 1)
        cells = read_congestion(path)
        offset = index * (panel_width + 10)
        draw += ["fill none", "stroke #808080", f"rectangle {box(offset, *die)}"]
        for x, y, side in macros:
            draw.append(f"rectangle {box(offset, x, y, x + width, y + height)}")
        draw.append("stroke none")
        for (x0, y0, x1, y1), congestion in cells:
            draw.append(f"fill {COLOURS[min(congestion, 3)]}")
            draw.append(f"rectangle {box(offset, x0 - 0.6, y0 - 0.6, x1 + 0.6, y1 + 0.6)}")
        draw += ["fill white", "font DejaVu-Sans", "font-size 13", f"text {offset + 4:.0f} {panel_height + 17:.0f} '{label}: {len(cells)} cells over capacity'"]

    mvg = args.out.rsplit(".", 1)[0] + ".mvg"
    with open(mvg, "w") as handle:
        handle.write("\n".join(draw) + "\n")
    subprocess.run(["convert", f"mvg:{mvg}", args.out], check=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
