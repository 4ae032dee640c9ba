import sys

import pya

# Layers of the kit's GDS by name.
LAYERS = {"V0": (18, 0), "M1": (19, 0), "M2": (20, 0), "V1": (21, 0), "V2": (25, 0), "M3": (30, 0), "V3": (35, 0),
          "M4": (40, 0), "V4": (45, 0), "M5": (50, 0), "V5": (55, 0), "M6": (60, 0), "V6": (65, 0), "M7": (70, 0),
          "V7": (75, 0), "M8": (80, 0), "V8": (85, 0), "M9": (90, 0)}

start = pya.Layout()
start.read(start_gds)
final = pya.Layout()
final.read(final_gds)
kept = [name for name in held.split(",") if name]
failed = 0
for name in [name for name in layers.split(",") if name]:
    if name not in LAYERS:
        print(f"ERROR: unknown layer {name}")
        sys.exit(1)
    regions = []
    for layout in (start, final):
        index = layout.find_layer(*LAYERS[name])
        if index is None:
            print(f"ERROR: no layer {name} in a GDS")
            sys.exit(1)
        regions.append(pya.Region(layout.top_cell().begin_shapes_rec(index)))
    difference = regions[0] ^ regions[1]
    area = difference.area() * start.dbu * start.dbu
    status = "PASS" if name not in kept or difference.is_empty() else "FAIL"
    failed += status == "FAIL"
    print(f"CHECK mask_{name}_changed_um2 {area:.4f} 0 {status}" if name in kept
          else f"NOTE mask {name}: {difference.count()} differing polygons, {area:.4f} um2")
sys.exit(1 if failed else 0)
