import argparse
import csv
import os
import re
import sys
from pathlib import Path

TECH_LEF = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"


# a via segment's nodes lie within a few um of its via, in DEF units
BUCKET = 10000
NEAR = 8000


class ReportError(Exception):
    pass


def technology(path):
    """Routing and cut layers in order, with each one's DCCURRENTDENSITY AVERAGE."""
    layers = []
    limits = {}
    name = kind = None
    for line in Path(path).read_text().splitlines():
        words = line.split("#")[0].split()
        if words[:1] == ["LAYER"] and len(words) == 2 and name is None:
            name, kind = words[1], None
        elif name and words[:1] == ["TYPE"]:
            kind = words[1]
        elif name and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
            limits[name] = float(words[2])
        elif name and words == ["END", name]:
            if kind in ("ROUTING", "CUT"):
                layers.append((name, kind))
            name = None
    return layers, limits


def def_supply(path):
    """Stripe widths per net and layer, and each supply via's cut layer, cut count and cut area, in um."""
    vias = {}
    widths = {}
    placed = {}
    section = None
    net = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] in ("VIAS", "SPECIALNETS"):
                section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                if section == "SPECIALNETS":
                    break
                section = None
                continue
            if section == "VIAS" and words[0] == "-":
                text = " ".join(words)
                cut = re.search(r"\+ CUTSIZE (\d+) (\d+)", text)
                stack = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
                rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
                if not cut or not stack:
                    raise ReportError(f"via {words[1]} is not a generated via array")
                cuts = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
                vias[words[1]] = (stack.group(2), cuts, int(cut.group(1)) * int(cut.group(2)) / 1e6)
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                    continue
                shape = re.search(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\S+) \( (\d+) (\d+) \)(.*)", line)
                if not shape:
                    continue
                layer, width, kind, x, y, rest = shape.groups()
                rest = rest.split()
                if rest and rest[0] in vias:
                    cut_layer, cuts, area = vias[rest[0]]
                    x, y = int(x), int(y)
                    placed.setdefault((net, cut_layer, x // BUCKET, y // BUCKET), []).append((x, y, (cuts, area)))
                elif kind in ("STRIPE", "FOLLOWPIN", "RING") and int(width) > 0:
                    key = (net, layer)
                    widths[key] = min(widths.get(key, 1e9), int(width) / 1000)
    if not placed or not widths:
        raise ReportError(f"{path} has no supply stripes or vias")
    return widths, placed


def nearest_via(placed, net, cut_layer, row):
    """The via of the DEF nearest to a via segment's nodes, which need not be its centre."""
    best = None
    for x, y in ((row[1], row[2]), (row[4], row[5])):
        x, y = round(float(x) * 1000), round(float(y) * 1000)
        cell = (x // BUCKET, y // BUCKET)
        for column in range(cell[0] - 1, cell[0] + 2):
            for line in range(cell[1] - 1, cell[1] + 2):
                for via_x, via_y, via in placed.get((net, cut_layer, column, line), ()):
                    distance = abs(via_x - x) + abs(via_y - y)
                    if distance <= NEAR and (best is None or distance < best[0]):
                        best = (distance, via)
    return best[1] if best else None


def worst_node(path, volts):
    worst = None
    with open(path) as file:
        rows = csv.DictReader(file)
        for row in rows:
            voltage = float(row["Voltage"])
            drop = abs(volts - voltage) if voltage > volts / 2 else voltage
            if worst is None or drop > worst[0]:
                worst = (drop, row)
    if worst is None:
        raise ReportError(f"{path} has no nodes")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_dir", help="sign-off's ir folder, with NET.voltage.csv and NET.current.csv")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", default=str(TECH_LEF))
    parser.add_argument("--volts", type=float, default=1.2)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    arguments = parser.parse_args()

    try:
        layers, limits = technology(arguments.lef)
        widths, placed = def_supply(arguments.def_file)
        order = [name for name, _ in layers]
        for net in arguments.nets:
            drop, row = worst_node(Path(arguments.ir_dir) / f"{net}.voltage.csv", arguments.volts)
            print(f"{net}: worst drop {drop * 1000:.2f} mV ({100 * drop / arguments.volts:.3f} %) at "
                  f"{row['Instance']}/{row['Terminal']} on {row['Layer']} ({row['X location']}, {row['Y location']})")

            wires = {}
            cuts = {}
            missing = 0
            with open(Path(arguments.ir_dir) / f"{net}.current.csv") as file:
                rows = csv.reader(file)
                next(rows)
                for row in rows:
                    current = abs(float(row[6])) * 1000
                    if row[0] == row[3]:
                        if current > wires.get(row[0], (-1,))[0]:
                            wires[row[0]] = (current, row)
                        continue
                    lower = min(row[0], row[3], key=order.index)
                    cut_layer = order[order.index(lower) + 1]
                    via = nearest_via(placed, net, cut_layer, row)
                    if via is None:
                        missing += 1
                        continue
                    per_cut = current / via[0]
                    if per_cut > cuts.get(cut_layer, (-1,))[0]:
                        cuts[cut_layer] = (per_cut, via, row)

            for layer in order:
                if layer in wires:
                    current, row = wires[layer]
                    width = widths.get((net, layer))
                    where = f"({row[1]}, {row[2]}) to ({row[4]}, {row[5]})"
                    if width is None:
                        print(f"  {layer}: {current:.4f} mA at {where}, no stripe of the net on this layer "
                              f"(macro pins), density not judged")
                        continue
                    density = current / width
                    print(f"  {layer}: {current:.4f} mA in {width:g} um, {density:.4f} mA/um against "
                          f"{limits[layer]:g} ({100 * density / limits[layer]:.1f} %) at {where}")
                if layer in cuts:
                    per_cut, (count, area), row = cuts[layer]
                    limit = limits[layer] * area
                    print(f"  {layer}: {per_cut:.4f} mA a cut ({count} cuts), against {limit:.4f} mA for its "
                          f"{area:g} um2 ({100 * per_cut / limit:.1f} %) at ({row[1]}, {row[2]})")
            if missing:
                print(f"  {missing} via segments of {net} match no via of the DEF and were not judged")
    except (ReportError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
