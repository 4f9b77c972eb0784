import argparse
import re
import sys
from pathlib import Path

from layout_area import LayoutError, read_block, uncounted

LIMIT_PCT = 3.0
SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl[hl]|s?lgcp)\w*")
TREE_CELLS = re.compile(r"sg13g2_(buf|inv|slgcp|dlygate)\w*")
TREE_INPUTS = {"A", "CLK"}
CLOCK_PORTS = ("clk_core", "clk_fe")


def tree_cells(block):
    """Names of the cells that the clock ports reach through buffers, inverters, delay cells and clock gates."""
    found = set()
    queue = []
    for name in CLOCK_PORTS:
        bterm = block.findBTerm(name)
        if bterm is None or bterm.getNet() is None:
            raise LayoutError(f"clock port {name} is missing or unconnected")
        queue.append(bterm.getNet())
    seen = set()
    while queue:
        net = queue.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if not iterm.isInputSignal() or iterm.getMTerm().getName() not in TREE_INPUTS:
                continue
            if not TREE_CELLS.fullmatch(inst.getMaster().getName()):
                continue
            found.add(inst.getName())
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    queue.append(output.getNet())
    if not found:
        raise LayoutError("no clock-tree cell found behind the clock ports")
    return found


def cells(block):
    """Each counted instance by name: master, place, orientation and whether it is a macro."""
    result = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if uncounted(master):
            continue
        result[inst.getName()] = (master.getName(), tuple(inst.getLocation()), inst.getOrient(), master.isBlock())
    if not result:
        raise LayoutError("the design has no instances")
    return result


def compare(base, eco):
    changes = []
    for name in sorted(set(base) | set(eco)):
        if name not in eco:
            changes.append(("removed", name, f"{base[name][0]}"))
            continue
        if name not in base:
            changes.append(("added", name, f"{eco[name][0]} at {eco[name][1]}"))
            continue
        old_master, old_place, old_orient, _ = base[name]
        new_master, new_place, new_orient, _ = eco[name]
        if old_master != new_master:
            changes.append(("resized", name, f"{old_master} -> {new_master}"))
        elif old_place != new_place or old_orient != new_orient:
            changes.append(("moved", name, f"{new_master} {old_place} {old_orient} -> {new_place} {new_orient}"))
    return changes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="the base revision's database (.odb) or DEF")
    parser.add_argument("eco", help="the ECO's database (.odb) or DEF")
    parser.add_argument("--limit-pct", type=float, default=LIMIT_PCT, help="of the base's instances")
    parser.add_argument("--report")
    arguments = parser.parse_args()

    lines = []
    failures = []
    try:
        base_block = read_block(arguments.base)
        eco_block = read_block(arguments.eco)
        base = cells(base_block)
        eco = cells(eco_block)
        base_tree = tree_cells(base_block)
        eco_tree = tree_cells(eco_block)
        changes = compare(base, eco)

        for kind, name, text in changes:
            lines.append(f"{kind:8s} {name} {text}")
        counts = {kind: sum(1 for change in changes if change[0] == kind)
                  for kind in ("added", "resized", "moved", "removed")}
        touched = len(changes)
        base_cells = sum(1 for entry in base.values() if not entry[3])
        eco_cells = sum(1 for entry in eco.values() if not entry[3])
        share = 100 * touched / base_cells
        lines.append(f"base cells {base_cells}, ECO cells {eco_cells} (macros, fill, decap and taps left out)")
        lines.append("touched " + ", ".join(f"{kind} {count}" for kind, count in counts.items()))
        lines.append(f"touched {touched} instances, {share:.2f}% of the base's {base_cells} cells, "
                     f"limit {arguments.limit_pct:g}%")
        if share > arguments.limit_pct:
            failures.append(f"touched {touched} instances, {share:.2f}%, above {arguments.limit_pct:g}%")

        flops = [name for kind, name, _ in changes
                 if kind in ("added", "resized") and SEQUENTIAL.fullmatch(eco[name][0])
                 and (kind == "added" or not SEQUENTIAL.fullmatch(base[name][0]))]
        tree = [name for _, name, _ in changes if name in base_tree or name in eco_tree]
        tree += sorted(name for name in eco_tree - base_tree if name not in tree)
        macros = [name for _, name, _ in changes if (base.get(name) or eco.get(name))[3]]
        lines.append(f"flops added {len(flops)}, clock-tree cells changed {len(tree)} (of {len(base_tree)}), "
                     f"macros changed {len(macros)}")
        failures += [f"flop added: {name} {eco[name][0]}" for name in flops]
        failures += [f"clock-tree cell changed: {name}" for name in tree]
        failures += [f"macro changed: {name}" for name in macros]
    except LayoutError as error:
        failures.append(str(error))
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"eco change check: {'FAIL' if failures else 'PASS'} on {arguments.eco} against {arguments.base}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.report:
        Path(arguments.report).write_text(text)
    sys.exit(1 if failures else 0)


main()
