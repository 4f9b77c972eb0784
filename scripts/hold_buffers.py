import argparse
import re
import sys
from pathlib import Path

from layout_area import LayoutError, area_um2, read_block, uncounted

# Hold repair (repair_timing -hold) names each buffer that it inserts hold<N>,
# and the flow's own hold repair names its delay cells and buffers
# hold_delay_<tag>. Synthesis maps no delay cell (sg13g2_dlygate* are on its dont-use list), so
# each delay cell is counted as a hold buffer, except one that drives a clock
# pin, which belongs to the clock tree.
REPAIR_NAMES = r"hold\d+|hold_delay_\w+"
DELAY_CELLS = re.compile(r"sg13g2_dlygate\w+")
CLOCK_PINS = {"CLK", "A_CLK", "GATE_N"}


def drives_clock(inst):
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if not iterm.isOutputSignal() or net is None:
            continue
        if net.getSigType() == "CLOCK":
            return True
        if any(load.getMTerm().getName() in CLOCK_PINS for load in net.getITerms() if load.isInputSignal()):
            return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="database (.odb) or DEF")
    parser.add_argument("--limit-pct", type=float, default=6.0,
                        help="of the standard-cell area: 6 for the base revision, 8 after the ECO")
    parser.add_argument("--names", default=REPAIR_NAMES,
                        help="regular expression for the names of inserted hold buffers")
    parser.add_argument("--report")
    arguments = parser.parse_args()

    lines = []
    failed = True
    try:
        block = read_block(arguments.design)
        named = re.compile(arguments.names)
        cell_area = 0.0
        hold_area = 0.0
        masters = {}
        tree_delay_cells = 0
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.isBlock() or uncounted(master):
                continue
            area = area_um2(master, block)
            cell_area += area
            delay_cell = DELAY_CELLS.fullmatch(master.getName())
            if delay_cell and drives_clock(inst):
                tree_delay_cells += 1
                continue
            if delay_cell or named.fullmatch(inst.getName()):
                hold_area += area
                count, total = masters.get(master.getName(), (0, 0.0))
                masters[master.getName()] = (count + 1, total + area)
        if cell_area <= 0:
            raise LayoutError("the design has no standard cells")
        share = 100 * hold_area / cell_area
        lines.append(f"standard cells {cell_area:.0f} um2 without fill, decap and taps")
        lines.append(f"hold buffers {hold_area:.0f} um2 in {sum(c for c, _ in masters.values())} instances "
                     f"(delay cells, and cells named {arguments.names})")
        for name, (count, total) in sorted(masters.items()):
            lines.append(f"  {name:24s} {count:6d} {total:10.0f} um2")
        lines.append(f"delay cells in the clock tree, not counted: {tree_delay_cells}")
        lines.append(f"hold buffers {share:.2f}% of the standard-cell area, limit {arguments.limit_pct:g}%")
        failed = share > arguments.limit_pct
        if failed:
            lines.append(f"FAIL hold buffers take {share:.2f}%, above {arguments.limit_pct:g}%")
    except (LayoutError, re.error) as error:
        lines.append(f"FAIL {error}")
    lines.append(f"hold buffer check: {'FAIL' if failed else 'PASS'} on {arguments.design}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.report:
        Path(arguments.report).write_text(text)
    sys.exit(1 if failed else 0)


main()
