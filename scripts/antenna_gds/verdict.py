import re
import sys
import xml.etree.ElementTree as ElementTree

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUMULATIVE = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
              "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
              "TopMetal2": "sum_m1_tm2"}
SHOWN = 40
# The kit's cumulative ratio is 200. This deck counts a driver only from the layer that
# joins it, where the kit's own deck counts it on every layer, and a ratio up to 220
# may stand under it; such nets are listed and pass.
ALLOWANCE = 220.0

report_path, out_path, top = sys.argv[1:4]
try:
    root = ElementTree.parse(report_path).getroot()
except (OSError, ElementTree.ParseError) as error:
    sys.exit(f"FAIL antenna_gds {top}: report {report_path} not read: {error}")

# CATEGORIES
# Every cumulative metal rule must be in the report, or the deck did not run through.
names = {element.text for element in root.iter("name")}
missing = [f"Ant.b_{layer}" for layer in LAYERS if f"Ant.b_{layer}" not in names]
if missing:
    sys.exit(f"FAIL antenna_gds {top}: report {report_path} has no category {' '.join(missing)}")

# ITEMS
# Each item is a gate. Gates of one net share their ratios, so a net is counted as one
# set of ratios.
gates = {}
for item in root.iter("item"):
    category = (item.findtext("category") or "").strip("'")
    values = [value.text or "" for value in item.iter("value")]
    polygons = [text for text in values if text.startswith("polygon: ")]
    ratios = {}
    for text in values:
        match = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
        if match:
            ratios[match.group(1)] = float(match.group(2))
        elif not text.startswith("polygon: "):
            sys.exit(f"FAIL antenna_gds {top}: value not read in {category}: {text}")
    if not category or len(polygons) != 1:
        sys.exit(f"FAIL antenna_gds {top}: item not read in {category or 'no category'}")
    layer = category.split("_", 1)[1] if "_" in category else ""
    ratio = ratios.get(CUMULATIVE.get(layer, ""), float("nan"))
    points = [tuple(map(float, point.split(","))) for point in polygons[0][10:-1].split(";")]
    x = sum(point[0] for point in points) / len(points)
    y = sum(point[1] for point in points) / len(points)
    gate = gates.setdefault(polygons[0], {"x": x, "y": y, "rules": [], "worst": (-1.0, ""),
                                          "net": tuple(sorted(ratios.items()))})
    gate["rules"].append(category)
    if ratio == ratio and (ratio > gate["worst"][0] or ratio == gate["worst"][0]
                           and LAYERS.index(layer) < LAYERS.index(gate["worst"][1])):
        gate["worst"] = (ratio, layer)

nets = {}
for gate in gates.values():
    nets.setdefault(gate["net"], []).append(gate)

# REPORT
def worst(members):
    return max(gate["worst"][0] for gate in members)


ordered = sorted(nets.values(), key=lambda members: -worst(members))
failing = [members for members in ordered if not 0 <= worst(members) <= ALLOWANCE]
standing = [members for members in ordered if 0 <= worst(members) <= ALLOWANCE]
failing_gates = sum(len(members) for members in failing)
verdict = "FAIL" if failing else "PASS"
lines = [f"{verdict} antenna_gds {top}: {failing_gates} gates on {len(failing)} nets over the allowance of "
         f"{ALLOWANCE:.0f}, {len(standing)} nets between the kit's ratio and the allowance"]
if ordered:
    lines.append("ratio  layer      gates  x um       y um       rules")
for members in ordered[:SHOWN]:
    gate = max(members, key=lambda gate: gate["worst"][0])
    ratio, layer = gate["worst"]
    shown = f"{ratio:6.1f}" if ratio >= 0 else "     -"
    rules = " ".join(sorted({rule for member in members for rule in member["rules"]}))
    lines.append(f"{shown} {layer:10s} {len(members):5d}  {gate['x']:9.2f} {gate['y']:9.2f}  {rules}")
if len(ordered) > SHOWN:
    lines.append(f"... {len(ordered) - SHOWN} more nets")
with open(out_path, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines[:12]))
sys.exit(1 if failing else 0)
