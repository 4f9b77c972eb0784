import argparse
import re
import sys

import klayout.db as db

# the kit's stream numbers of the routing layers
LAYERS = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1", 134: "TopMetal2"}

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--lef", required=True)
parser.add_argument("--top", default="krabi_rlic")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

# size and pin shapes of the LEF view
text = open(arguments.lef).read()
macro = re.search(rf"^MACRO {re.escape(arguments.top)}\n(.*?)^END {re.escape(arguments.top)}\n", text, re.M | re.S)
if not macro:
    sys.exit(f"{arguments.lef} holds no macro {arguments.top}")
size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", macro.group(1))
if not size:
    sys.exit(f"{arguments.lef} gives no size")
width, height = float(size.group(1)), float(size.group(2))
pins = {}
for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", macro.group(1), re.M | re.S):
    shapes = pins.setdefault(name, [])
    layer = None
    for line in body.splitlines():
        line = line.strip()
        if line.startswith("LAYER "):
            layer = line.split()[1]
        elif line.startswith("RECT "):
            shapes.append((layer, *map(float, line.split()[1:5])))

failures = []
layout = db.Layout()
layout.read(arguments.gds)
tops = layout.top_cells()
if [cell.name for cell in tops] != [arguments.top]:
    sys.exit(f"{arguments.gds} has the top cells {[cell.name for cell in tops][:5]}, not {arguments.top} alone")
top = tops[0]
box = top.dbbox()
if (round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3)) != (0, 0, width, height):
    failures.append(f"outline {box} is not the view's 0,0 to {width},{height}")

# every pin label of the stream on a shape of that pin in the LEF view
labels = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    for shape in top.shapes(index).each(db.Shapes.STexts):
        label = shape.dtext
        labels.setdefault(label.string, []).append((LAYERS.get(info.layer, str(info)), label.x, label.y))
for name, found in sorted(labels.items()):
    if name not in pins:
        failures.append(f"label {name} is not a pin of the view")
        continue
    for layer, x, y in found:
        if not any(layer == shape[0] and shape[1] - 1e-3 <= x <= shape[3] + 1e-3 and shape[2] - 1e-3 <= y <= shape[4] + 1e-3
                   for shape in pins[name]):
            failures.append(f"label {name} at {x:.3f} {y:.3f} on {layer} lies on no shape of the pin")
for name in sorted(set(pins) - set(labels)):
    failures.append(f"pin {name} of the view has no label in the stream")

with open(arguments.report, "w") as report:
    report.write(f"GDS readback of {arguments.gds} against {arguments.lef}\n")
    report.write(f"top cell {top.name}, outline {box}, {layout.cells()} cells, {len(labels)} labelled pins "
                 f"of {len(pins)}\n")
    for failure in failures:
        report.write(f"FAIL {failure}\n")
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    report.write(f"GDS readback: {'FAIL' if failures else 'PASS'}\n")
sys.exit(1 if failures else 0)
