import os
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
allowed_empty = ("fakeregfile_128x64",)  # no layout in the kit, kept as a black box

# TECHNOLOGY
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
# The technology file names its LEF relative to the DEF, so the list is given
# here in full to keep the vias when the DEF lies elsewhere.
lefdef.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_128x64.lef",
)]

# DEF
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"read {def_file}: top cell {top.name}")

# CELL LAYOUTS
# The cells read from LEF are abstracts. They are emptied and the kit's GDS
# fills them again by name, so every instance stays a cell reference.
abstract_names = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        abstract_names.add(cell.name)
        cell.clear()

for name in ("L", "R", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{name}_220121a.gds"))

# CHECK
missing = sorted(name for name in abstract_names
                 if layout.cell(name).is_empty() and not name.startswith(allowed_empty))
if missing:
    print(f"no layout for {len(missing)} cells: {' '.join(missing[:10])}")
    sys.exit(1)

# Cells that came in with the GDS files but are not used would only add size.
used = set(top.called_cells()) | {top.cell_index()}
layout.delete_cells([cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in used])

layout.write(gds_file)
print(f"wrote {gds_file}: {len(used)} cells")
