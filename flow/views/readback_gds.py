# ==============================================================================
# readback_gds.py                    GDS read in KLayout against the abstract
# ==============================================================================

import re
import sys

import klayout.db as db

gds, lef, report_file = sys.argv[1:4]
abstract_only = sys.argv[4].split(",") if len(sys.argv) > 4 else []
failures = 0
report = open(report_file, "w")


def check(passed, item, text):
    global failures
    line = f"{'PASS' if passed else 'FAIL'} {item}: {text}"
    print(line)
    report.write(line + "\n")
    failures += 0 if passed else 1


layout = db.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
check(tops == ["dmem"], "gds/top", f"top cells {tops}")

size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", open(lef).read(), re.M)
check(size is not None, "gds/outline", "SIZE line in the abstract")

# The layout may stop short of the outline, never past it.
if tops == ["dmem"] and size:
    width, height = float(size.group(1)), float(size.group(2))
    box = layout.top_cell().dbbox()
    inside = box.left >= -1e-6 and box.bottom >= -1e-6 and box.right <= width + 1e-6 and box.top <= height + 1e-6
    check(inside, "gds/extent",
          f"shapes from ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um, "
          f"abstract {width:.3f} x {height:.3f} um")

# A cell that the merge left empty has no layout of its own. The kit's SRAM
# ships with a LEF abstract only, so its cell is empty by design.
empty = sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty())
unexpected = [name for name in empty if name not in abstract_only]
check(not unexpected, "gds/cells",
      f"{layout.cells()} cells, {len(unexpected)} unexpected without shapes {unexpected[:10]}; "
      f"empty as the kit ships them: {[name for name in empty if name in abstract_only]}")

report.close()
sys.exit(1 if failures else 0)
