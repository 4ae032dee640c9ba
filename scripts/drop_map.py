#!/usr/bin/env python3
"""Draw the static drop of both rails from sign-off's pin voltages, VDD left and VSS right.

Each pixel takes the worst pin within it: blue at no drop, through green and yellow,
to red at the 2% limit, and white above it.
"""
import argparse
import csv
import os
import subprocess
import sys
import tempfile

PIXELS = 3  # a micron
LIMIT = 0.02
AIM = 0.018


def read_pins(path, net, supply):
    pins = []
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            sys.exit(f"ERROR: {path} is not a pin voltage table")
        for row in reader:
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                sys.exit(f"ERROR: unreadable line in {path}: {row}")
            drop = supply - volts if net == "VDD" else volts
            pins.append((drop, x, y, row[0]))
    if not pins:
        sys.exit(f"ERROR: no pins in {path}")
    return pins


def colour(fraction):
    # blue through green and yellow to red at the limit, white above it
    if fraction >= 1.0:
        return (255, 255, 255)
    stops = [(0.0, (20, 20, 120)), (0.5, (20, 160, 60)), (0.8, (230, 210, 40)), (0.9, (240, 120, 20)), (1.0, (220, 20, 20))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + t * (b - a)) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def panel(pins, width, height, limit_volts):
    # worst pin of each square micron
    cells = {}
    for drop, x, y, _ in pins:
        key = (int(x), int(y))
        if drop > cells.get(key, -1.0):
            cells[key] = drop
    image = bytearray([0, 0, 0] * width * height)
    for (cx, cy), drop in cells.items():
        pixel = bytes(colour(drop / limit_volts))
        for px in range(cx * PIXELS, (cx + 1) * PIXELS):
            for py in range(cy * PIXELS, (cy + 1) * PIXELS):
                if 0 <= px < width and 0 <= py < height:
                    offset = ((height - 1 - py) * width + px) * 3
                    image[offset:offset + 3] = pixel
    return image


def summary(net, pins, supply):
    drops = sorted(drop for drop, _, _, _ in pins)
    worst = max(pins)
    p99 = drops[int(0.99 * (len(drops) - 1))]
    over_aim = sum(1 for drop in drops if drop > AIM * supply)
    over_limit = sum(1 for drop in drops if drop > LIMIT * supply)
    return (f"{net}: worst {worst[0] * 1000:.2f} mV ({100 * worst[0] / supply:.2f}%) at {worst[3]} "
            f"({worst[1]:.2f}, {worst[2]:.2f}); 99th percentile {p99 * 1000:.2f} mV ({100 * p99 / supply:.2f}%); "
            f"{over_aim} pins over {100 * AIM:.1f}%, {over_limit} over {100 * LIMIT:.0f}% of {len(pins)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, help="sign-off's ir folder with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--die", nargs=2, type=float, default=(141.97, 211.68), metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    width = int(args.die[0] * PIXELS) + 1
    height = int(args.die[1] * PIXELS) + 1
    panels = []
    lines = []
    for net in ("VDD", "VSS"):
        pins = read_pins(os.path.join(args.ir, f"{net}.voltage.csv"), net, args.supply)
        lines.append(summary(net, pins, args.supply))
        with tempfile.NamedTemporaryFile(suffix=".ppm", delete=False) as handle:
            handle.write(f"P6 {width} {height} 255\n".encode())
            handle.write(panel(pins, width, height, LIMIT * args.supply))
            panels.append(handle.name)
    for line in lines:
        print(line)
    # VDD on the left, VSS on the right, a grey gap between them
    command = ["convert", panels[0], "-size", f"{2 * PIXELS}x{height}", "xc:gray50", panels[1], "+append",
               "-background", "black", "-gravity", "south", "-splice", "0x18", "-font", "DejaVu-Sans", "-pointsize", "12",
               "-fill", "white", "-annotate", "+0+2", "VDD (left) and VSS (right): red at 2%, white over it", args.out]
    result = subprocess.run(command, capture_output=True, text=True)
    for name in panels:
        os.unlink(name)
    if result.returncode != 0 or not os.path.exists(args.out):
        sys.exit(f"ERROR: convert failed: {result.stderr.strip()}")


if __name__ == "__main__":
    main()
