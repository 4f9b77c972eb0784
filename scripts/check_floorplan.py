import argparse
import json
import re
import sys
from pathlib import Path

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.02
RING_MASTER = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
STORE_MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
RING_ORIENT = "MX"
STORE_ORIENT = "R0"
RING_GAP = 20.0
CENTRE_GAP = 60.0
GAP_TOLERANCE = 0.5
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
UNCOUNTED = re.compile(r"^sg13g2_(fill|decap)_")


def read_pin_order(path):
    """Edge and layer of every port, from the written pin order."""
    sides = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        edge, layer, _, _, *names = line.split()
        for name in names:
            bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
            if bus:
                for bit in range(int(bus[2]), int(bus[3]) + 1):
                    sides[f"{bus[1]}[{bit}]"] = (edge, layer)
            else:
                sides[name] = (edge, layer)
    return sides


def facts_from_database(path, legalize):
    import odb
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(str(path))
    if legalize:
        design.evalTclString("detailed_placement")
    block = design.getBlock()
    scale = block.getDbUnitsPerMicron()

    def box(rect):
        return [rect.xMin() / scale, rect.yMin() / scale, rect.xMax() / scale, rect.yMax() / scale]

    facts = {"die": box(block.getDieArea()), "core": box(block.getCoreArea()), "cell_area": 0.0,
             "macros": [], "cells": [], "pins": [], "flops": [], "routing": {}}
    for inst in block.getInsts():
        master = inst.getMaster()
        entry = {"name": inst.getName(), "master": master.getName(), "box": box(inst.getBBox())}
        if master.isBlock():
            entry["orient"] = inst.getOrient()
            facts["macros"].append(entry)
            continue
        facts["cells"].append(entry)
        if not UNCOUNTED.match(master.getName()):
            facts["cell_area"] += master.getWidth() * master.getHeight() / scale ** 2
        pins = {mterm.getName() for mterm in master.getMTerms()}
        if {"CLK", "Q"} <= pins and "GCLK" not in pins:
            enable = inst.findITerm("SCE") if "SCE" in pins else None
            net = enable.getNet() if enable else None
            facts["flops"].append({"name": inst.getName(), "scan": {"SCD", "SCE"} <= pins,
                                   "enable": net.getName() if net else None})
    for term in block.getBTerms():
        if term.getSigType() != "SIGNAL":
            continue
        for pin in term.getBPins():
            for shape in pin.getBoxes():
                facts["pins"].append({"name": term.getName(), "layer": shape.getTechLayer().getName(),
                                      "box": box(shape)})
    tech_layers = {layer.getRoutingLevel(): layer.getName()
                   for layer in tech.getDB().getTech().getLayers() if layer.getRoutingLevel() > 0}
    facts["routing"]["max_signal_layer"] = tech_layers.get(block.getMaxRoutingLayer())
    wired = set()
    for net in block.getNets():
        if net.getSigType() in ("SIGNAL", "CLOCK") and net.getWire():
            decoder = odb.dbWireDecoder()
            decoder.begin(net.getWire())
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                layer = decoder.getLayer()
                if layer is not None:
                    wired.add(layer.getName())
    facts["routing"]["signal_wire_layers"] = sorted(wired)
    return facts


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def check(facts, sides):
    failures = []
    notes = []
    core = facts["core"]
    die = facts["die"]

    # utilization
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = facts["cell_area"]
    macro_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in facts["macros"])
    utilization = (cell_area + macro_area) / core_area
    notes.append(f"utilization {100 * utilization:.1f}% (cells {cell_area / 1e6:.3f} mm2, "
                 f"macros {macro_area / 1e6:.3f} mm2, core {core_area / 1e6:.3f} mm2)")
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        failures.append(f"utilization {100 * utilization:.1f}% is not within "
                        f"{100 * UTILIZATION_TOLERANCE:.0f} points of {100 * UTILIZATION:.0f}%")

    # macro orientation and rows
    rings = sorted((m for m in facts["macros"] if m["master"] == RING_MASTER), key=lambda m: m["box"][0])
    stores = [m for m in facts["macros"] if m["master"] == STORE_MASTER]
    if len(rings) != 8 or len(stores) != 2:
        failures.append(f"expected 8 ring and 2 store memories, found {len(rings)} and {len(stores)}")
    for ring in rings:
        if ring["orient"] != RING_ORIENT:
            failures.append(f"ring memory {ring['name']} has orientation {ring['orient']}, not {RING_ORIENT}")
        if abs(ring["box"][1] - core[1]) > GAP_TOLERANCE:
            failures.append(f"ring memory {ring['name']} is not on the south edge of the core")
    middle_x = (core[0] + core[2]) / 2
    for store in stores:
        if store["orient"] != STORE_ORIENT:
            failures.append(f"memory {store['name']} has orientation {store['orient']}, not {STORE_ORIENT}")
        if abs(store["box"][3] - core[3]) > GAP_TOLERANCE or store["box"][2] > middle_x:
            failures.append(f"memory {store['name']} is not at the north-west of the core")

    # channels between ring memories hold no standard cell
    channels = []
    for index, (west, east) in enumerate(zip(rings, rings[1:])):
        gap = east["box"][0] - west["box"][2]
        wanted = CENTRE_GAP if index == 3 else RING_GAP
        if abs(gap - wanted) > GAP_TOLERANCE:
            failures.append(f"channel after {west['name']} is {gap:.2f} um wide, not {wanted:.0f} um")
        channels.append([west["box"][2], core[1], east["box"][0], max(west["box"][3], east["box"][3])])
    if rings:
        top = max(ring["box"][3] for ring in rings)
        channels.append([core[0], core[1], rings[0]["box"][0], top])
        channels.append([rings[-1]["box"][2], core[1], core[2], top])
    intruders = [c["name"] for c in facts["cells"] if any(overlap(c["box"], ch) for ch in channels)]
    if intruders:
        failures.append(f"{len(intruders)} standard cells stand in the ring channels, such as {intruders[:5]}")

    # pins on their sides and layers, the sample input inside the centre channel
    placed = {}
    for pin in facts["pins"]:
        placed.setdefault(pin["name"], []).append(pin)
    for name in sorted(set(placed) | set(sides)):
        if name not in sides:
            failures.append(f"port {name} is missing from the pin order")
            continue
        if name not in placed:
            failures.append(f"port {name} is not placed")
            continue
        edge, layer = sides[name]
        for pin in placed[name]:
            x0, y0, x1, y1 = pin["box"]
            found = {"west": x0 <= die[0] + 1e-3, "east": x1 >= die[2] - 1e-3,
                     "south": y0 <= die[1] + 1e-3, "north": y1 >= die[3] - 1e-3}
            if not found[edge] or pin["layer"] != layer:
                failures.append(f"port {name} is on {pin['layer']} at {pin['box']}, not on {layer} at the {edge} edge")
            if edge == "south" and len(rings) == 8 and not (rings[3]["box"][2] <= x0 and x1 <= rings[4]["box"][0]):
                failures.append(f"port {name} is outside the centre channel")

    # scan
    flops = facts["flops"]
    plain = [f["name"] for f in flops if not f["scan"]]
    notes.append(f"scan flops {len(flops) - len(plain)} of {len(flops)}")
    if plain:
        failures.append(f"{len(plain)} flops have no scan, such as {plain[:5]}")
    if not flops:
        failures.append("no flops found")
    enables = {f["enable"] for f in flops if f["scan"]}
    if None in enables:
        failures.append("scan flops with their scan enable unconnected")

    # routing layers
    routing = facts["routing"]
    if routing.get("max_signal_layer") not in SIGNAL_LAYERS:
        failures.append(f"signal routing reaches {routing.get('max_signal_layer')}, above Metal5")
    stray = [layer for layer in routing.get("signal_wire_layers", []) if layer not in SIGNAL_LAYERS]
    if stray:
        failures.append(f"signal wires on {stray}")
    stray = sorted({pin["layer"] for pin in facts["pins"]} - set(SIGNAL_LAYERS))
    if stray:
        failures.append(f"ports on {stray}")
    notes.append(f"signal layers up to {routing.get('max_signal_layer')}")
    return failures, notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input", help="placed database (.odb) or fact file (.json)")
    parser.add_argument("--pin-order", default="flow/pin_order.cfg")
    parser.add_argument("--report")
    parser.add_argument("--write-facts")
    parser.add_argument("--legalize", action="store_true",
                        help="legalize a global placement first, in this session only")
    arguments = parser.parse_args()

    if arguments.input.endswith(".json"):
        facts = json.loads(Path(arguments.input).read_text())
    else:
        facts = facts_from_database(arguments.input, arguments.legalize)
    if arguments.write_facts:
        Path(arguments.write_facts).write_text(json.dumps(facts, indent=1))
    failures, notes = check(facts, read_pin_order(arguments.pin_order))

    lines = notes + [f"FAIL {failure}" for failure in failures]
    lines.append(f"floorplan check: {'FAIL' if failures else 'PASS'} on {arguments.input}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.report:
        Path(arguments.report).write_text(text)
    sys.exit(1 if failures else 0)


main()
