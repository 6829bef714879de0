# Kintampo-MEE GDS stream
import re
import sys

import pya

ALLOW_EMPTY = re.compile(r"^fakeram")


def fail(message):
    print(f"gds: FAIL: {message}", flush=True)
    sys.exit(1)


# Load the platform technology
# The .lyt names the technology LEF relative to the DEF's folder, so from build/ the vias would be lost with only a
# warning. Every LEF is given here by its full path instead, and LEFs beside the DEF are not read.
technology = pya.Technology()
technology.load(lyt_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

# Read the DEF
layout = pya.Layout()
print(f"gds: reading {def_file}", flush=True)
layout.read(def_file, options)
if not layout.has_cell(top):
    fail(f"{def_file} has no cell {top}")
top_index = layout.cell(top).cell_index()

# Empty the cell views that the LEF gave
# The via cells stay, since their shapes come from the technology LEF and the DEF alone.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# Merge the standard-cell layouts
for path in gds_files.split():
    print(f"gds: merging {path}", flush=True)
    layout.read(path)

# Copy the top cell's tree alone
stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top).copy_tree(layout.cell(top))

# Check for cells without layout
# The fakeram macros have no GDS in the kit. They are streamed as empty cells of their names, which the decks
# treat as black boxes, and their size stays in their LEF.
missing = []
for cell in stream.each_cell():
    if cell.is_empty():
        if ALLOW_EMPTY.match(cell.name):
            print(f"gds: {cell.name} left empty (no layout in the kit)", flush=True)
        else:
            missing.append(cell.name)
if missing:
    fail(f"{len(missing)} cells have no layout: {', '.join(sorted(missing)[:10])}")
orphans = [cell.name for cell in stream.each_cell() if cell.name != top and cell.parent_cells() == 0]
if orphans:
    fail(f"orphan cells {', '.join(orphans[:10])}")

# Write the stream
stream.write(out_file)
print(f"gds: wrote {out_file} with {stream.cells()} cells", flush=True)
