# ============================================================================
# gds_merge.py : layout stream from the routed DEF and cell GDS
# ============================================================================

import argparse
import fnmatch
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--allow-empty", nargs="*", default=[], help="cells that may stay without GDS")
parser.add_argument("--out", required=True)
args = parser.parse_args()

tech = db.Technology()
tech.load(args.tech)
options = tech.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.macro_resolution_mode = 1

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# Cell GDS replaces the LEF view of every cell that it defines.
used = {layout.cell(index).name for index in top.called_cells()}
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
from_gds = set()
for path in args.gds:
    stream = db.Layout()
    stream.read(path)
    from_gds |= {cell.name for cell in stream.each_cell()}
    layout.read(path, merge)

# Vias of the DEF come as cells of their own, drawn from their definitions.
missing = sorted(name for name in used - from_gds
                 if not any(fnmatch.fnmatch(name, pattern) for pattern in args.allow_empty)
                 and not name.startswith("VIA_")
                 and name != top.name)
if missing:
    print(f"gds_merge: {len(missing)} cells have no GDS: {' '.join(missing[:20])}", file=sys.stderr)
    sys.exit(1)

# Macros that ship without GDS stay empty, as their foundry view would
# replace them; the pins and supply bars of their LEF are no drawn layout,
# and their 24 nm gaps would read as spacing faults.
for cell in list(layout.each_cell()):
    if cell.name not in from_gds and any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.allow_empty):
        cell.clear()

# Cells that the stream files brought in but the design does not use go.
for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.name not in used:
        if layout.is_valid_cell_index(cell.cell_index()) and cell.parent_cells() == 0:
            layout.delete_cell_rec(cell.cell_index())

# No timestamps, so that a stream merged again from the same layout is the
# same file and keeps the runs that judged it.
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(args.out, save)
print(f"gds_merge: {top.name} with {len(used)} cells written to {args.out}")
