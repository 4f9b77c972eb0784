"""Pin centres of a LEF view, by the groups of the pin order file."""

import argparse
import re
import sys


def expand(name):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if last >= first else -1
    return [f"{base}[{index}]" for index in range(first, last + step, step)]


def read_groups(path):
    groups = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].split()
            if not line:
                continue
            edge, layer, start, end, *names = line
            pins = [pin for name in names for pin in expand(name)]
            groups.append({"edge": edge, "layer": layer, "span": (start, end), "pins": pins})
    return groups


def read_lef(path, top):
    size = None
    pins = {}
    with open(path) as handle:
        text = handle.read()
    macro = re.search(rf"^MACRO {re.escape(top)}\s*$(.*?)^END {re.escape(top)}\s*$", text, re.M | re.S)
    if not macro:
        sys.exit(f"FAIL: no macro {top} in {path}")
    body = macro.group(1)
    found = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if found:
        size = (float(found.group(1)), float(found.group(2)))
    for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        shapes = []
        layer = None
        use = re.search(r"USE (\w+)", pin.group(2))
        for line in pin.group(2).splitlines():
            line = line.split()
            if line[:1] == ["LAYER"]:
                layer = line[1]
            elif line[:1] == ["RECT"]:
                shapes.append((layer, *map(float, line[1:5])))
        pins[pin.group(1)] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    if size is None or not pins:
        sys.exit(f"FAIL: {path} gives no size or no pins for {top}")
    return size, pins


def centre(shape):
    _, x0, y0, x1, y1 = shape
    return (x0 + x1) / 2, (y0 + y1) / 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    size, pins = read_lef(args.lef, args.top)
    groups = read_groups(args.pin_order)
    lines = [f"outline {size[0]:.2f} x {size[1]:.2f} um"]
    status = 0

    grouped = set()
    for group in groups:
        positions = []
        for name in group["pins"]:
            shapes = [shape for shape in pins.get(name, {"shapes": []})["shapes"] if shape[0] == group["layer"]]
            if len(shapes) != 1:
                lines.append(f"FAIL: pin {name} has {len(shapes)} {group['layer']} shapes")
                status = 1
                continue
            x, y = centre(shapes[0])
            positions.append(y if group["edge"] == "west" else x)
            grouped.add(name)
        if not positions:
            continue
        pitches = sorted({round(b - a, 3) for a, b in zip(positions, positions[1:])})
        if not pitches:
            pitch = "none"
        elif len(pitches) == 1:
            pitch = f"{pitches[0]:.2f}"
        else:
            pitch = f"{pitches[0]:.2f} to {pitches[-1]:.2f}"
        lines.append(f"{group['edge']:6} {group['layer']:7} {group['pins'][0]:>12} to {group['pins'][-1]:<16} "
                     f"{len(positions):3} pins  {positions[0]:9.2f} to {positions[-1]:9.2f} um  pitch {pitch}")

    signals = [name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")]
    ungrouped = sorted(set(signals) - grouped)
    lines.append(f"signal pins {len(signals)}, outside the pin order {len(ungrouped)}")
    if ungrouped:
        lines.append("FAIL: not in the pin order: " + " ".join(ungrouped))
        status = 1

    for name, pin in sorted(pins.items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        straps = sorted(centre(shape)[1] for shape in pin["shapes"]
                        if shape[0] == "TopMetal2" and shape[3] - shape[1] > size[0] / 2)
        if not straps:
            lines.append(f"FAIL: supply pin {name} has no TopMetal2 strap across the block")
            status = 1
            continue
        pitches = sorted({round(b - a, 3) for a, b in zip(straps, straps[1:])})
        lines.append(f"{name} {len(straps)} TopMetal2 straps, centres y = {straps[0]:.2f} to {straps[-1]:.2f} um, "
                     f"pitch {', '.join(f'{p:.2f}' for p in pitches) or 'none'}")

    lines.append(f"pin centres of {args.lef}: " + ("FAIL" if status else "PASS"))
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
