# ============================================================================
# gds_outline.py : every GDS shape within the level's outline
# ============================================================================

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF that gives the outline")
parser.add_argument("--report", required=True, help="file that the verdict line is appended to")
args = parser.parse_args()


# A check that cannot run writes ERROR and exits 2, as the conformance
# script does, so that it is never read as a pass.
def verdict(status, detail, code):
    line = "%-4s  %-18s  %s" % (status, "gds_outline", detail)
    with open(args.report, "a") as report:
        report.write(line + "\n")
    print(line)
    sys.exit(code)


# ----------------------------------------------------------------------------
# Outline from the DEF
# ----------------------------------------------------------------------------

units = None
outline = None
try:
    with open(args.def_file) as text:
        for line in text:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", line)
            if match:
                outline = [int(value) for value in match.groups()]
            if line.startswith("COMPONENTS"):
                break
except OSError as error:
    verdict("ERROR", "unchecked: %s" % error, 2)
if units is None or outline is None:
    verdict("ERROR", "unchecked: no UNITS or rectangular DIEAREA in %s" % args.def_file, 2)

# ----------------------------------------------------------------------------
# Shapes of the top cell and all below it, layer by layer
# ----------------------------------------------------------------------------

layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    verdict("ERROR", "unchecked: %s" % error, 2)
tops = layout.top_cells()
if len(tops) != 1:
    verdict("ERROR", "unchecked: %d top cells in %s" % (len(tops), args.gds), 2)
top = tops[0]

# The outline in the stream's own database units.
scale = 1.0 / (layout.dbu * units)
x0, y0, x1, y1 = [round(value * scale) for value in outline]

outside = []
layers = 0
for index in layout.layer_indexes():
    box = top.bbox_per_layer(index)
    if box.empty():
        continue
    layers += 1
    reach = max(x0 - box.left, y0 - box.bottom, box.right - x1, box.top - y1)
    if reach > 0:
        info = layout.get_info(index)
        sides = [name for name, value in (("west", x0 - box.left), ("south", y0 - box.bottom),
                                          ("east", box.right - x1), ("north", box.top - y1)) if value > 0]
        outside.append("%d/%d %.3f um %s" % (info.layer, info.datatype, reach * layout.dbu, "+".join(sides)))

if layers == 0:
    verdict("ERROR", "unchecked: no shapes in %s" % args.gds, 2)

detail = "%s: %d layers, outline %.3f x %.3f um" % (top.name, layers, (x1 - x0) * layout.dbu, (y1 - y0) * layout.dbu)
if outside:
    verdict("FAIL", "%s; beyond it: %s" % (detail, ", ".join(outside)), 1)
verdict("PASS", detail + ", every shape within it", 0)
