import os
import sys

import pya

TOPMETAL2 = (134, 0)            # TopMetal2 drawing
TOPMETAL2_FILL = (134, 22)
WIDE = 5.0                      # TM2.bR, um
SPACING = 5.0
RUN = 50.0

settings = globals()            # -rd variables
gds = settings.get("gds", "")
top = settings.get("top", "")
allow_empty = settings.get("allow_empty", "0")
report = settings.get("report") or os.path.splitext(gds)[0] + ".tm2_spacing.rpt"
lines = []


def finish(verdict):
    lines.append(verdict)
    if gds:
        try:
            with open(report, "w") as handle:
                handle.write("\n".join(lines) + "\n")
        except OSError as error:
            lines.append(f"FAIL tm2_spacing: cannot write {report}: {error.strerror}")
    print("\n".join(lines))
    sys.exit(0 if lines[-1].startswith("PASS") else 1)


def um(value):
    return value * layout.dbu


def parallel_run(pair):
    first = pair.first
    second = pair.second
    dx = first.dx()
    dy = first.dy()
    length = (dx * dx + dy * dy) ** 0.5
    along = [((point.x - first.p1.x) * dx + (point.y - first.p1.y) * dy) / length for point in (second.p1, second.p2)]
    return min(length, max(along)) - max(0.0, min(along))


# INPUTS
if not gds or not top:
    finish("FAIL tm2_spacing: give -rd gds=FILE -rd top=CELL")
if allow_empty not in ("0", "1"):
    finish(f"FAIL tm2_spacing: allow_empty must be 0 or 1, not {allow_empty}")
if not os.path.isfile(gds):
    finish(f"FAIL tm2_spacing: no layout at {gds}")

try:
    layout = pya.Layout()
    layout.read(gds)
    cell = layout.cell(top)
    if cell is None:
        finish(f"FAIL tm2_spacing: {gds} has no cell {top}")
    lines.append(f"layout {gds}, top cell {top}, database unit {layout.dbu} um")

    # TOPMETAL2 SHAPES
    index = layout.find_layer(*TOPMETAL2)
    shapes = pya.Region() if index is None else pya.Region(cell.begin_shapes_rec(index))
    count = shapes.count()
    merged = shapes.merged()
    fill_index = layout.find_layer(*TOPMETAL2_FILL)
    fill = 0 if fill_index is None else pya.Region(cell.begin_shapes_rec(fill_index)).count()
    lines.append(f"TopMetal2 {TOPMETAL2[0]}/{TOPMETAL2[1]}: {count} shapes, {merged.count()} merged polygons")
    lines.append(f"TopMetal2 fill {TOPMETAL2_FILL[0]}/{TOPMETAL2_FILL[1]}: {fill} shapes, not checked")
    if count == 0:
        if allow_empty == "1":
            finish(f"PASS tm2_spacing {top}: 0 TopMetal2 shapes")
        finish(f"FAIL tm2_spacing {top}: 0 TopMetal2 shapes, and this level needs its TopMetal2 grid")

    # WIDE LINES
    # Shrinking by half the width and growing back keeps only the parts wider than
    # 5 um. Exactly 5 um vanishes, because the rule applies above that width.
    half = round(WIDE / 2 / layout.dbu)
    wide = merged.sized(-half).sized(half)
    lines.append(f"parts wider than {WIDE} um: {wide.count()}")

    # SPACING
    # Every line is checked against the wide parts, so a pair needs only one wide
    # side. Shielding is off because each wide part lies on its own line, and the
    # coincident edges would hide a pair of two wide lines. The projection limit is
    # inclusive, so one database unit is added.
    pairs = merged.separation_check(wide, round(SPACING / layout.dbu), False, pya.Region.Projection,
                                    None, round(RUN / layout.dbu) + 1, None, False)

    # One violation per merged gap, since a pair of two wide lines is found from
    # both sides.
    markers = pya.Region()
    measured = []
    for pair in pairs.each():
        markers.insert(pair.polygon(0))
        measured.append((pair.bbox().center(), um(pair.distance()), um(parallel_run(pair))))
    markers.merge()
    found = []
    for marker in markers.each():
        box = marker.bbox()
        inside = [(spacing, run) for center, spacing, run in measured if box.contains(center)]
        closest = min(spacing for spacing, run in inside)
        longest = max(run for spacing, run in inside)
        found.append(f"  ({um(box.left):.3f}, {um(box.bottom):.3f}) to ({um(box.right):.3f}, {um(box.top):.3f})"
                     f": spacing {closest:.3f} um, parallel run {longest:.3f} um")
    lines.append(f"TM2.bR: spacing under {SPACING} um beside a line wider than {WIDE} um, parallel run over {RUN} um")
    lines.extend(found)
except SystemExit:
    raise
except Exception as error:
    finish(f"FAIL tm2_spacing {top}: {type(error).__name__}: {error}")

if found:
    finish(f"FAIL tm2_spacing {len(found)} violations in {top}, {count} TopMetal2 shapes")
finish(f"PASS tm2_spacing {top}: {count} TopMetal2 shapes, {wide.count()} wider than {WIDE} um, 0 violations")
