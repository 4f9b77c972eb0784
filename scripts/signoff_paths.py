#!/usr/bin/env python3
"""Print the worst setup and hold path of each mode and corner from a sign-off run's timing reports."""
import argparse
import pathlib
import re
import sys

CLOCK_CELL = re.compile(r"\^ (clk_core|clk_fe) \(in\)|(clock_|clkbuf|clkload|memory_clock|clock_gate)\S*/X \(")


def worst_path(report):
    paths = []
    path = []
    for line in report.read_text().splitlines():
        if line.startswith("Startpoint:"):
            path = []
        path.append(line)
        match = re.search(r"(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", line)
        if match:
            paths.append((float(match.group(1)), list(path)))
    if not paths:
        raise SystemExit(f"no slack line in {report}")
    return min(paths, key=lambda entry: entry[0])[1]


def shorten(path):
    kept = []
    skipped = 0
    for line in path:
        if CLOCK_CELL.search(line):
            skipped += 1
            continue
        if skipped:
            kept.append(f"   ... {skipped} clock tree lines")
            skipped = 0
        kept.append(line)
    return kept


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_out")
    parser.add_argument("--full", action="store_true", help="keep the clock tree lines")
    args = parser.parse_args()
    timing = pathlib.Path(args.signoff_out) / "timing"
    found = 0
    for mode in ("func", "shift"):
        for corner in ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"):
            for check in ("setup", "hold"):
                report = timing / mode / corner / f"{check}.rpt"
                if not report.exists():
                    sys.exit(f"missing {report}")
                path = worst_path(report)
                print(f"{mode} {corner} {check}: {path[-1].strip()}")
                for line in path if args.full else shorten(path):
                    print("    " + line)
                print()
                found += 1
    print(f"{found} paths")


if __name__ == "__main__":
    main()
