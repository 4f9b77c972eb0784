import argparse
import re
import sys
from pathlib import Path

from cell_models import SimulationError, compile_netlist, run

BENCH = Path(__file__).resolve().parent.parent / "tb" / "four_state_tb.sv"
UNKNOWN = re.compile(r"UNKNOWN (\S+)=(\S+) at ([\d.]+) ns")
SUMMARY = re.compile(r"SUMMARY samples=(\d+) unknown=(\d+) reset_ns=([\d.]+) end_ns=([\d.]+)")
FINISH = re.compile(r"\S+:\d+: \$finish called at \d+ \(\S+\)")
MINIMUM_SAMPLES = 400


def simulate(netlist, folder, timeout):
    image = compile_netlist(netlist, BENCH, "four_state_tb", folder, timeout)
    lines = run(["vvp", "-n", str(image)], Path(folder) / "simulation.log", timeout)

    unknown = []
    summary = None
    strange = []
    for line in lines:
        if match := UNKNOWN.fullmatch(line):
            unknown.append(match.groups())
        elif match := SUMMARY.fullmatch(line):
            summary = match
        elif not FINISH.fullmatch(line):
            strange.append(line)
    if strange:
        raise SimulationError("the simulation printed lines that are not understood:\n" + "\n".join(strange[:20]))
    if summary is None:
        raise SimulationError("the simulation ended without its summary line")
    samples, count = int(summary[1]), int(summary[2])
    if samples < MINIMUM_SAMPLES:
        raise SimulationError(f"only {samples} samples were checked, expected at least {MINIMUM_SAMPLES}")
    return samples, count, unknown, float(summary[4])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True, help="build folder of this run")
    parser.add_argument("--report")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    lines = []
    failed = True
    try:
        if not Path(arguments.netlist).is_file():
            raise SimulationError(f"netlist {arguments.netlist} is missing")
        samples, count, unknown, end = simulate(arguments.netlist, folder, arguments.timeout)
        lines.append(f"{samples} samples of the control outputs up to {end:.1f} ns, {count} unknown")
        for name, value, time in unknown:
            lines.append(f"FAIL {name} is {value} at {time} ns")
        if count > len(unknown):
            lines.append(f"FAIL and {count - len(unknown)} more unknown samples")
        failed = count > 0
    except SimulationError as error:
        lines.append(f"FAIL {error}")
    lines.append(f"four-state check: {'FAIL' if failed else 'PASS'} on {arguments.netlist}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.report:
        Path(arguments.report).write_text(text)
    sys.exit(1 if failed else 0)


main()
