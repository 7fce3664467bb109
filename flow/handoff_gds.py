import re
import sys

import pya

# LAYERS
# The kit's map gives each routing layer's fill purpose (Metal1 FILL 8 22).
fill_layers = {}
with open(layer_map) as stream:
    for line in stream:
        fields = line.split()
        if len(fields) == 4 and fields[1] == "FILL":
            fill_layers[fields[0]] = (int(fields[2]), int(fields[3]))
if not fill_layers:
    sys.exit(f"no FILL layers in {layer_map}")

layout = pya.Layout()
layout.read(gds)
units = 1.0 / layout.dbu

# FILL
# Each list holds one cell's fill, as "LAYER x0 y0 x1 y1" in um in the cell's own
# coordinates. A partition's fill goes into its cell once and so into every instance.
errors = 0
for item in fills.split():
    cell_name, path = item.split("=", 1)
    cell = layout.cell(cell_name)
    if cell is None:
        sys.exit(f"no cell {cell_name} in {gds}")
    count = 0
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            match = re.fullmatch(r"(\S+) (\S+) (\S+) (\S+) (\S+)", line.strip())
            if match is None or match.group(1) not in fill_layers:
                print(f"ERROR {path}:{number}: line not understood: {line.strip()}")
                errors += 1
                continue
            layer = layout.layer(*fill_layers[match.group(1)])
            x0, y0, x1, y1 = (round(float(value) * units) for value in match.groups()[1:])
            cell.shapes(layer).insert(pya.Box(x0, y0, x1, y1))
            count += 1
    if count == 0:
        print(f"ERROR {path}: no fill shape")
        errors += 1
    print(f"{cell_name}: {count} fill shapes from {path}")
if errors:
    sys.exit(f"{errors} fill lines not read")

layout.write(out)
print(f"wrote {out}")
