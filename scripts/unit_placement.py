"""Placement of a database coloured by the RTL unit of each cell.

Usage:
  openroad -python -no_init -exit scripts/unit_placement.py DESIGN --cells CELLS.json [--table TABLE.txt]
  $PYTHON_EXE scripts/unit_placement.py --draw CELLS.json PICTURE.png [--width PIXELS]

The picture is drawn in a second step because the OpenROAD Python has no klayout module.
"""
import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# units in drawing order, with their colours
UNITS = {
    "u_parser": 0x1f77b4,
    "u_sym_stage": 0x17becf,
    "u_arbiter": 0xd62728,
    "g_lane[0]": 0x2ca02c,
    "g_lane[1]": 0x98df8a,
    "g_lane[2]": 0x637939,
    "u_reest": 0x9467bd,
    "u_ingress": 0xff7f0e,
    "u_status": 0xe377c2,
    "g_ring": 0x8c564b,
    "u_context": 0xbcbd22,
    "u_symbols": 0xdbdb8d,
}
GRAY = {
    "clock tree": 0x404040,
    "hold buffers": 0x000000,
    "repair buffers and diodes": 0xa0a0a0,
    "other": 0xff00ff,
}

CLOCK_TREE = re.compile(r"^(clkbuf_|clkload\d|clock_slew_tree_|delaybuf_|clock_gate_buffer_|memory_clock_buffer_)")
HOLD = re.compile(r"^(hold\d|hold_delay_)")
REPAIR = re.compile(r"^(place\d|fanout\d|wire\d|rebuffer\d|load_slew\d|slew_buffer_|memory_output_buffer_|input\d|"
                    r"output\d|split\d|max_length\d|max_cap\d|scan_(fe_)?(in|out)_(\d+__)?(buffer|tap)|ANTENNA_)")
FLAT = re.compile(r"^_\d+_$")
HIERARCHY = re.compile(r"^(g_ring\[\d+\]|g_lane\[\d+\]|u_[a-z_]+)\.")

# Scan, clock and reset pins tie every unit to its neighbours in the chain or
# the tree, so they are left out of the connectivity, except on the nets of
# tie cells, which have nothing else.
IGNORED_PINS = {"SCD", "SCE", "CLK", "GATE_CLK", "RESET_B", "SET_B"}
# A net through buffers with more loads than this is a broadcast (enable,
# select, test control). Its loads say nothing about where its driver
# belongs, so it is followed only from a load back to the driver.
BROADCAST = 48
NEAR = 2
FAR = 8
GROWN = 2.0


def classify(name):
    """Unit of a named cell, a gray class, or None for a flat logic cell."""
    plain = name.replace("\\", "")
    if CLOCK_TREE.match(plain):
        return "clock tree"
    if HOLD.match(plain):
        return "hold buffers"
    if REPAIR.match(plain):
        return "repair buffers and diodes"
    if FLAT.match(plain):
        return None
    match = HIERARCHY.match(plain)
    if match:
        return match[1]
    return "other"


def unit_group(unit):
    return "g_ring" if unit.startswith("g_ring[") else unit


def read_design(path):
    sys.path.insert(0, str(Path(__file__).parent))
    from layout_area import read_block, uncounted

    block = read_block(path)
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    cells = []
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if uncounted(master):
            continue
        box = inst.getBBox()
        shape = [box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale]
        name = inst.getName()
        if master.isBlock():
            plain = name.replace("\\", "")
            macros.append({"name": plain.rsplit(".u_macro", 1)[0].replace(".u_ring", ""), "box": shape, "inst": inst})
            continue
        cells.append({"name": name, "box": shape, "area": master.getWidth() * master.getHeight() / scale ** 2,
                      "unit": classify(name), "inst": inst})
    return block, [die.xMin() / scale, die.yMin() / scale, die.xMax() / scale, die.yMax() / scale], cells, macros


def connectivity(block, cells, macros):
    """Nets merged through repair and hold buffers, with their drivers and loads."""
    index = {}
    for number, cell in enumerate(cells):
        index[cell["name"]] = number
    for number, macro in enumerate(macros):
        index[macro["inst"].getName()] = len(cells) + number
    transparent = {number for number, cell in enumerate(cells)
                   if cell["unit"] in ("repair buffers and diodes", "hold buffers")}

    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            parent[net] = parent.get(parent[net], parent[net])
            net = parent[net]
        return net

    pins_of_net = defaultdict(list)
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        key = net.getName()
        iterms = list(net.getITerms())
        tied = any(iterm.getInst().getMaster().getName().startswith("sg13g2_tie") for iterm in iterms)
        for iterm in iterms:
            if iterm.getMTerm().getName() in IGNORED_PINS and not tied:
                continue
            number = index.get(iterm.getInst().getName())
            if number is not None:
                pins_of_net[key].append((number, iterm.isOutputSignal()))

    nets_of_buffer = defaultdict(list)
    for net, pins in pins_of_net.items():
        for number, _ in pins:
            if number in transparent:
                nets_of_buffer[number].append(net)
    for nets in nets_of_buffer.values():
        for net in nets[1:]:
            parent[find(net)] = find(nets[0])

    drivers = defaultdict(set)
    loads = defaultdict(set)
    for net, pins in pins_of_net.items():
        for number, output in pins:
            if number not in transparent:
                (drivers if output else loads)[find(net)].add(number)
    outputs_of = defaultdict(list)
    inputs_of = defaultdict(list)
    for net in dict.fromkeys([*drivers, *loads]):
        for number in loads[net]:
            inputs_of[number].append(net)
        if len(loads[net]) > BROADCAST:
            continue
        for number in drivers[net]:
            outputs_of[number].append(net)
    return {"forward": (outputs_of, loads), "backward": (inputs_of, drivers)}


def attribute(cells, macros, graph):
    """Gives each flat logic cell the unit with the most named cells in its fan-out, or else in its fan-in."""
    owner = {}
    for number, cell in enumerate(cells):
        if cell["unit"] is not None and cell["unit"] not in GRAY:
            owner[number] = cell["unit"]
    memory = {len(cells) + number: macro["name"] for number, macro in enumerate(macros)}

    def search(start, nets_of, ends_of, owners):
        votes = Counter()
        seen = {start}
        front = [start]
        for level in range(1, FAR + 1):
            following = []
            for node in front:
                for net in nets_of.get(node, ()):
                    for other in ends_of[net]:
                        if other in seen:
                            continue
                        seen.add(other)
                        if other in owners:
                            votes[owners[other]] += 1 / level
                        elif other < len(cells) and cells[other]["unit"] is None:
                            following.append(other)
            front = following
            if votes:
                return votes, level
        return votes, None

    how = {}
    found = {}
    flat = [number for number, cell in enumerate(cells) if cell["unit"] is None]
    # A memory's input logic goes with the registers that steer it, and only
    # cells that reach nothing but a memory (its ties) go with the memory.
    for number in flat:
        for direction, owners in (("forward", owner), ("backward", owner), ("memory", memory)):
            votes, level = search(number, *graph["backward" if direction == "backward" else "forward"], owners)
            if votes:
                found[number] = votes.most_common(1)[0][0]
                reach = "" if direction == "memory" else (" near" if level <= NEAR else " far")
                how[number] = direction + reach
                break
    for number, unit in found.items():
        cells[number]["unit"] = unit

    # cells with no named cell in reach take their neighbours' majority
    outputs_of, loads = graph["forward"]
    inputs_of, drivers = graph["backward"]
    for _ in range(10):
        changed = False
        for number in flat:
            if cells[number]["unit"] is not None:
                continue
            votes = Counter()
            for net in outputs_of.get(number, []) + inputs_of.get(number, []):
                if len(loads[net]) > BROADCAST:
                    continue
                for other in loads[net] | drivers[net]:
                    unit = owner.get(other) or memory.get(other) or cells[other]["unit"]
                    if unit is not None and unit not in GRAY:
                        votes[unit] += 1
            if votes:
                cells[number]["unit"] = votes.most_common(1)[0][0]
                how[number] = "neighbours"
                changed = True
        if not changed:
            break
    for number in flat:
        if cells[number]["unit"] is None:
            cells[number]["unit"] = "other"
            how[number] = "none"
    return Counter(how.values()), len(flat)


def table(cells, die, design, shares, flat_count):
    groups = defaultdict(list)
    for cell in cells:
        groups[cell["unit"]].append(cell)

    def order(unit):
        group = unit_group(unit)
        ranks = list(UNITS) + list(GRAY)
        return (ranks.index(group) if group in ranks else len(ranks), unit)

    lines = [f"units of {design}, die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um",
             f"{'unit':<26} {'cells':>7} {'area um2':>10} {'centroid x':>11} {'centroid y':>11} "
             f"{'x 5-95% um':>15} {'x min-max um':>15}"]
    rows = []
    for unit in sorted(groups, key=order):
        members = groups[unit]
        area = sum(cell["area"] for cell in members)
        x = sum((cell["box"][0] + cell["box"][2]) / 2 * cell["area"] for cell in members) / area
        y = sum((cell["box"][1] + cell["box"][3]) / 2 * cell["area"] for cell in members) / area
        centres = sorted((cell["box"][0] + cell["box"][2]) / 2 for cell in members)
        low = centres[int(0.05 * (len(centres) - 1))]
        high = centres[int(0.95 * (len(centres) - 1))]
        rows.append({"unit": unit, "cells": len(members), "area": area, "x": x, "y": y,
                     "span": [low, high], "range": [centres[0], centres[-1]]})
        lines.append(f"{unit:<26} {len(members):>7} {area:>10.0f} {x:>11.1f} {y:>11.1f} "
                     f"{f'{low:.0f}-{high:.0f}':>15} {f'{centres[0]:.0f}-{centres[-1]:.0f}':>15}")
    attributed = flat_count - shares.get("none", 0)
    lines.append(f"{len(cells)} cells without fill, decap and taps, {flat_count} of them flat logic cells; "
                 f"{attributed} ({100 * attributed / max(flat_count, 1):.1f}%) attributed by connectivity: "
                 f"{shares.get('forward near', 0)} by their fan-out within {NEAR} levels, "
                 f"{shares.get('forward far', 0)} within {FAR}, {shares.get('backward near', 0)} by their fan-in "
                 f"within {NEAR} levels, {shares.get('backward far', 0)} within {FAR}, "
                 f"{shares.get('memory', 0)} by a memory pin alone, {shares.get('neighbours', 0)} by their "
                 f"neighbours; {shares.get('none', 0)} left as other")
    return lines, rows


def analyse(arguments):
    block, die, cells, macros = read_design(arguments.design)
    shares, flat_count = attribute(cells, macros, connectivity(block, cells, macros))
    run = arguments.run or Path(arguments.design).resolve().parent.name
    lines, rows = table(cells, die, arguments.design, shares, flat_count)
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.table:
        Path(arguments.table).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.table).write_text(text)

    named = sum(1 for cell in cells if cell["unit"] not in GRAY) - (flat_count - shares.get("none", 0))
    facts = {
        "run": run, "design": str(arguments.design), "die": die,
        "macros": [{"name": macro["name"], "box": macro["box"]} for macro in macros],
        "cells": [[unit_group(cell["unit"]), *[round(value, 2) for value in cell["box"]]] for cell in cells],
        "rows": rows,
        "named": named, "flat": flat_count, "attributed": flat_count - shares.get("none", 0),
    }
    Path(arguments.cells).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.cells).write_text(json.dumps(facts))


def draw(arguments):
    import klayout.db as kdb
    import klayout.lay as lay

    facts = json.loads(Path(arguments.cells).read_text())
    layout = kdb.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("units")
    text = kdb.TextGenerator.default_generator()
    layers = {}

    def layer(name):
        if name not in layers:
            layers[name] = layout.layer(len(layers) + 1, 0, name)
        return layers[name]

    def box(left, bottom, right, top_edge):
        return kdb.DBox(left, bottom, right, top_edge)

    def label(string, x, y, height, name="text"):
        region = text.text(string, layout.dbu, height / 0.8)
        top.shapes(layer(name)).insert(region.moved(round(x / layout.dbu), round(y / layout.dbu)))

    die = facts["die"]
    width = die[2] - die[0]
    size = width / 100

    # Cells are drawn 2 um larger on each side, so that a unit shows as an
    # area at this scale rather than as scattered dots.
    for name in list(GRAY) + list(UNITS):
        layer(name)
    for unit, left, bottom, right, top_edge in facts["cells"]:
        top.shapes(layer(unit)).insert(box(left - GROWN, bottom - GROWN, right + GROWN, top_edge + GROWN))

    top.shapes(layer("outline")).insert(box(*die))
    for macro in facts["macros"]:
        left, bottom, right, top_edge = macro["box"]
        top.shapes(layer("macro")).insert(box(left, bottom, right, top_edge))
        label(macro["name"], left + size / 2, top_edge - 1.6 * size if macro["name"].startswith("g_ring")
              else bottom + size / 2, size)

    # centroid of each unit, a cross and its name
    for row in facts["rows"]:
        if row["unit"] in GRAY or row["unit"] in ("other", "u_context", "u_symbols"):
            continue
        x, y = row["x"], row["y"]
        arm = size * 0.6
        top.shapes(layer("centroid")).insert(box(x - arm, y - arm / 6, x + arm, y + arm / 6))
        top.shapes(layer("centroid")).insert(box(x - arm / 6, y - arm, x + arm / 6, y + arm))
        if not row["unit"].startswith("g_ring"):
            label(row["unit"], x + arm, y + arm / 2, size * 0.8, "centroid")

    # legend below the die
    counts = Counter(unit for unit, *_ in facts["cells"])
    entries = [name for name in list(UNITS) + list(GRAY) if counts[name]]
    columns = 3
    column_width = width / columns
    line = size * 1.7
    legend_top = die[1] - 2 * size
    for number, name in enumerate(entries):
        x = die[0] + (number % columns) * column_width
        y = legend_top - (number // columns + 1) * line
        top.shapes(layer(name)).insert(box(x, y, x + 1.5 * size, y + size))
        shown = {"g_ring": "g_ring[0..7] slices and ties", "u_context": "u_context memory ties",
                 "u_symbols": "u_symbols memory ties"}.get(name, name)
        label(f"{shown}: {counts[name]}", x + 2.2 * size, y, size)
    rows_used = (len(entries) + columns - 1) // columns
    notes_y = legend_top - (rows_used + 1) * line
    flat = facts["flat"]
    notes = [
        f"Run {facts['run']}, {Path(facts['design']).name}: {len(facts['cells'])} cells without fill, decap and taps, "
        f"each drawn {GROWN:g} um larger on every side.",
        f"Crosses mark the unit centroids. {facts['named']} cells carry a unit's name, and {facts['attributed']} of "
        f"{flat} flat logic cells ({100 * facts['attributed'] / len(facts['cells']):.0f}% of all cells)",
        f"were given the unit of the nearest named registers in their fan-out, or else in their fan-in, within {FAR} "
        f"levels.",
        "Memory ties go with their memory. Clock tree, hold and repair buffers and antenna diodes are gray.",
    ]
    for number, note in enumerate(notes):
        label(note, die[0], notes_y - number * line, size)
    bottom = notes_y - (len(notes) - 1) * line - size

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "units"
    colours = dict(UNITS)
    colours.update(GRAY)
    colours.update({"outline": 0x000000, "macro": 0x000000, "text": 0x000000, "centroid": 0x000000})
    for name, number in layers.items():
        info = layout.get_info(number)
        props = lay.LayerPropertiesNode()
        props.source = f"{info.layer}/{info.datatype}@1"
        props.fill_color = colours.get(name, 0xff00ff)
        props.frame_color = colours.get(name, 0xff00ff)
        props.dither_pattern = 1 if name in ("outline", "macro") else 0
        props.width = 2 if name in ("outline", "macro") else 0
        props.transparent = False
        view.insert_layer(view.end_layers(), props)
    view.max_hier_levels = 1
    margin = size
    view.zoom_box(kdb.DBox(die[0] - margin, bottom - margin, die[2] + margin, die[3] + margin))
    pixels = arguments.width
    scale = pixels / (width + 2 * margin)
    view.save_image(arguments.draw[1], pixels, round((die[3] - bottom + 2 * margin) * scale))
    print(f"wrote {arguments.draw[1]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", nargs="?", help="database (.odb) or DEF")
    parser.add_argument("--cells", help="cells and their units, written by the first step")
    parser.add_argument("--table")
    parser.add_argument("--run", help="run name in the picture, by default the database's folder")
    parser.add_argument("--draw", nargs=2, metavar=("CELLS", "PNG"))
    parser.add_argument("--width", type=int, default=1600)
    arguments = parser.parse_args()
    if arguments.draw:
        arguments.cells = arguments.draw[0]
        draw(arguments)
    elif arguments.design and arguments.cells:
        analyse(arguments)
    else:
        parser.error("give DESIGN --cells CELLS.json, or --draw CELLS.json PICTURE.png")


if __name__ == "__main__":
    main()
