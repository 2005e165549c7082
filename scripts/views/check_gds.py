# ============================================================================
# check_gds.py  Merged GDS of the block, KLayout batch
# ============================================================================

import os
import re
import sys

import pya

# Copies of each hardened or kit cell, as the design places them
PLACED = {
    "ucn_lane": 8,
    "fakeram_256x128": 1,
    "fakeram7_64x256": 2,
    "fakeram7_256x32": 1,
    "fakeregfile_64x64": 2,
}

# The kit ships these memories as LEF and Liberty only
ABSTRACT_ONLY = {"fakeram_256x128", "fakeram7_64x256", "fakeram7_256x32", "fakeregfile_64x64"}

METALS = {"M%d" % (index + 1): number for index, number in enumerate([19, 20, 30, 40, 50, 60, 70])}

failures = 0


def line(kind, name, text):
    print("%-7s %-40s %s" % (kind, name, text))


def failure(name, reason):
    global failures
    failures += 1
    line("FAIL", name, reason)


def finish():
    verdict = "FAIL (%d failures)" % failures if failures else "PASS"
    print("REPORT  views_gds " + verdict)
    sys.exit(1 if failures else 0)


# ============================================================================
# Inputs
# ============================================================================

gds = os.environ.get("VIEWS_GDS", "")
lef = os.environ.get("VIEWS_LEF", "")
for name, path in (("VIEWS_GDS", gds), ("VIEWS_LEF", lef)):
    if not path or not os.path.isfile(path):
        failure("inputs", "%s names no file: '%s'" % (name, path))
if failures:
    finish()

# The die size comes from the abstract and the keep-out from its check
with open(lef) as handle:
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", handle.read(), re.M)
if not size:
    failure("inputs", "no SIZE in %s" % lef)
    finish()
die_width, die_height = float(size.group(1)), float(size.group(2))
keepout = [float(value) for value in os.environ.get("VIEWS_KEEPOUT", "").split()]
if len(keepout) != 4:
    failure("inputs", "VIEWS_KEEPOUT must be x0 y0 x1 y1 in um")
    finish()

layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    failure("inputs", "GDS does not read: %s" % str(error).splitlines()[0])
    finish()

# ============================================================================
# Cells
# ============================================================================

tops = [cell.name for cell in layout.top_cells()]
if tops != ["ucn_top"]:
    failure("top_cell", "top cells %s, not ucn_top alone" % tops)
    finish()
top = layout.cell("ucn_top")

box = top.dbbox()
if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or abs(box.width() - die_width) > 0.001 \
        or abs(box.height() - die_height) > 0.001:
    failure("outline", "the layout spans %s, the die is %.3f by %.3f um" % (box, die_width, die_height))
else:
    line("PASS", "outline", "%.3f by %.3f um" % (die_width, die_height))

counts = {}
for instance in top.each_inst():
    name = instance.cell.name
    counts[name] = counts.get(name, 0) + instance.size()

for name, expected in sorted(PLACED.items()):
    cell = layout.cell(name)
    placed = counts.get(name, 0)
    if cell is None or placed != expected:
        failure("placed_" + name, "%d copies in ucn_top, the design places %d" % (placed, expected))
        continue
    if name in ABSTRACT_ONLY:
        if cell.is_empty():
            line("FIGURE", "abstract_" + name, "%d in the block, an empty cell: the kit has no layout of it" % placed)
        else:
            line("PASS", "layout_" + name, "%d in the block, with layout" % placed)
    elif cell.is_empty() or cell.child_cells() == 0:
        failure("layout_" + name, "the cell holds no layout")
    else:
        shapes = sum(cell.shapes(index).size() for index in layout.layer_indexes())
        line("PASS", "layout_" + name, "%d in the block, %d shapes and %d child cells" % (placed, shapes, cell.child_cells()))

empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name not in ABSTRACT_ONLY)
if empty:
    failure("empty_cells", "%d cells hold no layout: %s" % (len(empty), " ".join(empty[:10])))
else:
    line("PASS", "empty_cells", "none besides the kit memories")

# ============================================================================
# Keep-out
# ============================================================================

# No metal of M1 to M7 may reach inside the keep-out. Its edges are shrunk by
# 0.1 um, because rails and straps end on them, and the north edge by half a
# row (0.135 um), where the abstract's obstructions end.
units = layout.dbu
inner = pya.Box(int(round((keepout[0] + 0.1) / units)), int(round((keepout[1] + 0.1) / units)),
                int(round((keepout[2] - 0.1) / units)), int(round((keepout[3] - 0.135) / units)))
for name, number in sorted(METALS.items()):
    index = layout.find_layer(number, 0)
    if index is None:
        failure("metal_" + name, "the layout has no %s shapes" % name)
        continue
    region = pya.Region(top.begin_shapes_rec_touching(index, inner)) & pya.Region(inner)
    if not region.is_empty():
        failure("keepout_" + name, "%s reaches into the keep-out, %.3f um2" % (name, region.area() * units * units))
line("INFO", "keepout", "%.3f %.3f %.3f %.3f um" % tuple(keepout))
finish()
