import argparse
import sys
from pathlib import Path

from layout_area import LayoutError, area_um2, read_block, uncounted

PLANNED = 52.0
LIMIT = 60.0


def measure(block):
    scale = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / scale ** 2
    if core_area <= 0:
        raise LayoutError("the core area is empty: the design has no rows")
    figures = {"core": core_area, "core_size": (core.dx() / scale, core.dy() / scale),
               "cells": 0.0, "cell_count": 0, "macros": 0.0, "macro_count": 0, "left_out": 0.0, "left_out_count": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = area_um2(master, block)
        if master.isBlock():
            figures["macros"] += area
            figures["macro_count"] += 1
        elif uncounted(master):
            figures["left_out"] += area
            figures["left_out_count"] += 1
        else:
            figures["cells"] += area
            figures["cell_count"] += 1
    if not figures["cell_count"]:
        raise LayoutError("the design has no standard cells")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="database (.odb) or DEF")
    parser.add_argument("--report")
    arguments = parser.parse_args()

    lines = []
    failed = True
    try:
        figures = measure(read_block(arguments.design))
        utilization = 100 * (figures["cells"] + figures["macros"]) / figures["core"]
        width, height = figures["core_size"]
        lines.append(f"core {figures['core'] / 1e6:.3f} mm2 ({width:.2f} x {height:.2f} um)")
        lines.append(f"standard cells {figures['cells'] / 1e6:.4f} mm2 in {figures['cell_count']} instances")
        lines.append(f"macros {figures['macros'] / 1e6:.4f} mm2 in {figures['macro_count']} instances")
        lines.append(f"left out: fill, decap and taps, {figures['left_out'] / 1e6:.4f} mm2 in "
                     f"{figures['left_out_count']} instances")
        lines.append(f"utilization {utilization:.1f}%, planned {PLANNED:.0f}%, limit {LIMIT:.0f}%")
        failed = utilization > LIMIT
        if failed:
            lines.append(f"FAIL utilization {utilization:.1f}% is above {LIMIT:.0f}%")
    except LayoutError as error:
        lines.append(f"FAIL {error}")
    lines.append(f"utilization check: {'FAIL' if failed else 'PASS'} on {arguments.design}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.report:
        Path(arguments.report).write_text(text)
    sys.exit(1 if failed else 0)


main()
