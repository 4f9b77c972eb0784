import os
import re
import subprocess
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref"
CELLS = KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"
PRIMITIVES = KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"
MEMORIES = [KIT / "sg13g2_sram" / "verilog" / f"{name}.v"
            for name in ["RM_IHPSG13_1P_2048x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]]
MEMORY_CORE = KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"
OUTPUT_DELAY_NS = "0.1"
REGISTER_PRIMITIVES = 14

# Icarus reads no specify block without -gspecify, so these lines change
# nothing in a zero-delay simulation.
KNOWN_COMPILER_LINES = [
    re.compile(r".*sg13g2_stdcell\.v:\d+: sorry: ifnone with an edge-sensitive path is not supported\."),
]


class SimulationError(Exception):
    pass


# In a zero-delay simulation a register behind a clock buffer or gate sees its
# clock some delta cycles after the register that drives it, and can capture
# the new value. The models are copied to the build folder with 0.1 ns on every
# register's Q and the memories' A_DOUT; clock gates keep no delay.
def write_models(folder):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    for source in [CELLS, PRIMITIVES, MEMORY_CORE] + MEMORIES:
        if not source.is_file():
            raise SimulationError(f"kit model {source} is missing")

    text = CELLS.read_text()
    storage = re.compile(r"^(\s*)(ihp_(?:dff|latch)\w*)(\s*\(\s*int_fwire_IQ\b)", re.M)
    text, count = storage.subn(rf"\1\2 #({OUTPUT_DELAY_NS})\3", text)
    if count != REGISTER_PRIMITIVES:
        raise SimulationError(f"found {count} register primitives in {CELLS}, expected {REGISTER_PRIMITIVES}")
    cells = folder / CELLS.name
    cells.write_text(text)

    text = MEMORY_CORE.read_text()
    text, count = re.subn(r"assign\s+A_DOUT\s*=", f"assign #({OUTPUT_DELAY_NS}) A_DOUT =", text)
    if count != 1:
        raise SimulationError(f"found {count} A_DOUT assignments in {MEMORY_CORE}, expected 1")
    core = folder / MEMORY_CORE.name
    core.write_text(text)
    return [cells, PRIMITIVES, core] + MEMORIES


def run(command, log, timeout):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout)
    except FileNotFoundError:
        raise SimulationError(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        Path(log).write_text(output)
        raise SimulationError(f"{command[0]} ran past its time-out of {timeout} s, log in {log}")
    Path(log).write_text(result.stdout)
    if result.returncode != 0:
        tail = "\n".join(result.stdout.splitlines()[-20:])
        raise SimulationError(f"{command[0]} exited with {result.returncode}, log in {log}\n{tail}")
    return result.stdout.splitlines()


def compile_netlist(netlist, bench, top, folder, timeout):
    folder = Path(folder)
    models = write_models(folder / "models")
    image = folder / f"{top}.vvp"

    # FUNCTIONAL selects the memories' model without its timing checks
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", top, "-o", str(image), str(bench), str(netlist)]
    command += [str(model) for model in models]
    lines = run(command, folder / "compile.log", timeout)
    unknown = [line for line in lines if not any(known.fullmatch(line) for known in KNOWN_COMPILER_LINES)]
    if unknown:
        raise SimulationError("iverilog printed lines that are not understood:\n" + "\n".join(unknown[:20]))
    return image
