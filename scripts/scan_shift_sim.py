import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

from cell_models import SimulationError, compile_netlist, run

BENCH = Path(__file__).resolve().parent.parent / "tb" / "scan_shift_tb.sv"
CHAINS = [(f"scan_in[{i}]", f"scan_out[{i}]", "clk_core") for i in range(8)]
CHAINS.append(("scan_fe_in", "scan_fe_out", "clk_fe"))
PATTERN_BITS = 128

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")
PLAIN_FLOP = re.compile(r"sg13g2_df\w+")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w+")
INVERTER = re.compile(r"sg13g2_inv_\w+")
LATCH = re.compile(r"sg13g2_dl[hl]\w+")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\w+")
CYCLE = re.compile(r"CYCLE (\d+) in=([01xz]{8}) fe_in=([01xz]) out=([01xz]{8}) fe_out=([01xz])")
SUMMARY = re.compile(r"SUMMARY cycles=(\d+)")
FINISH = re.compile(r"\S+:\d+: \$finish called at \d+ \(\S+\)")


class Netlist:
    """A flat structural netlist: instances with the single-bit net on each pin."""

    def __init__(self, path, top):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.widths = {}
        self.instances = {}
        self.aliases = []
        self.modules = set()
        found = False
        for statement in self.statements(TOKEN.findall(text)):
            head = statement[0]
            if head == "module":
                self.modules.add(statement[1])
                found = found or statement[1] == top
                current = statement[1]
                continue
            if head == "endmodule" or not found or current != top:
                continue
            if head in ("input", "output", "inout", "wire", "tri"):
                self.declare(statement)
            elif head == "assign":
                equals = statement.index("=")
                left = self.bits(statement[1:equals])
                right = self.bits(statement[equals + 1:])
                if len(left) != len(right):
                    raise SimulationError(f"assign of {len(right)} bits to {len(left)}: {' '.join(statement)}")
                self.aliases += list(zip(right, left))
            else:
                self.instance(statement)
        if not found:
            raise SimulationError(f"module {top} is not in {path}")
        inner = {inst["master"] for inst in self.instances.values()} & self.modules
        if inner:
            raise SimulationError(f"the netlist is not flat: it instantiates {sorted(inner)[:5]}")

    @staticmethod
    def statements(tokens):
        statement = []
        for token in tokens:
            if token == ";":
                if statement:
                    yield statement
                statement = []
            elif token == "endmodule" and not statement:
                yield [token]
            else:
                statement.append(token)

    def declare(self, statement):
        tokens = statement[1:]
        width = None
        if tokens and tokens[0] == "[":
            close = tokens.index("]")
            width = (int(tokens[1]), int(tokens[3]))
            tokens = tokens[close + 1:]
        for name in tokens:
            if name not in (",", "wire", "reg", "signed"):
                self.widths[name] = width

    def bits(self, tokens):
        """The single-bit nets of an expression, most significant first."""
        result = []
        position = 0

        def term():
            nonlocal position
            token = tokens[position]
            position += 1
            if token == "{":
                if tokens[position + 1] == "{" and re.fullmatch(r"\d+", tokens[position]):
                    count = int(tokens[position])
                    position += 2
                    inner = []
                    while tokens[position] != "}":
                        inner += term()
                        if tokens[position] == ",":
                            position += 1
                    position += 2
                    return inner * count
                inner = []
                while tokens[position] != "}":
                    inner += term()
                    if tokens[position] == ",":
                        position += 1
                position += 1
                return inner
            if "'" in token:
                size, value = token.split("'")
                value = value.lstrip("sS")
                digits = value[1:].replace("_", "")
                width = int(size) if size else 32
                if re.search("[xXzZ]", digits):
                    return ["x"] * width
                number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()])
                return [f"1'b{(number >> bit) & 1}" for bit in range(width - 1, -1, -1)]
            if position < len(tokens) and tokens[position] == "[":
                close = tokens.index("]", position)
                select = tokens[position + 1:close]
                position = close + 1
                if len(select) == 1:
                    return [f"{token}[{select[0]}]"]
                high, low = int(select[0]), int(select[2])
                step = -1 if high >= low else 1
                return [f"{token}[{bit}]" for bit in range(high, low + step, step)]
            if self.widths.get(token):
                high, low = self.widths[token]
                step = -1 if high >= low else 1
                return [f"{token}[{bit}]" for bit in range(high, low + step, step)]
            return [token]

        while position < len(tokens):
            result += term()
            if position < len(tokens) and tokens[position] == ",":
                position += 1
        return result

    def instance(self, statement):
        master = statement[0]
        position = 1
        if statement[position] == "#":
            depth = 0
            while True:
                position += 1
                depth += {"(": 1, ")": -1}.get(statement[position], 0)
                if depth == 0:
                    break
            position += 1
        name = statement[position]
        pins = {}
        tokens = statement[position + 2:-1]
        index = 0
        while index < len(tokens):
            if tokens[index] == ",":
                index += 1
                continue
            if tokens[index] != ".":
                raise SimulationError(f"connection by order is not read: {' '.join(statement[:40])}")
            pin = tokens[index + 1]
            depth = 0
            end = index + 2
            while True:
                depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                end += 1
                if depth == 0:
                    break
            expression = tokens[index + 3:end - 1]
            pins[pin] = self.bits(expression) if expression else []
            index = end
        self.instances[name] = {"master": master, "pins": pins}


def trace(netlist):
    loads = defaultdict(list)
    drivers = {}
    for name, instance in netlist.instances.items():
        for pin, nets in instance["pins"].items():
            if len(nets) != 1:
                continue
            net = nets[0]
            if pin in ("Q", "Q_N", "X", "Y", "GCLK"):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    for source, target in netlist.aliases:
        loads[source].append(("assign", target))
        drivers[target] = ("assign", source)

    def follow(start):
        """Scan inputs and chain ends reached from a net through buffers,
        inverters and lockup latches, each with its inversion."""
        found = []
        stack = [(start, 0)]
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if any(net == end for _, end, _ in CHAINS):
                found.append(("port", net, inverted))
            for name, pin in loads[net]:
                if name == "assign":
                    stack.append((pin, inverted))
                    continue
                master = netlist.instances[name]["master"]
                pins = netlist.instances[name]["pins"]
                if SCAN_FLOP.fullmatch(master) and pin == "SCD":
                    found.append(("flop", name, inverted))
                elif BUFFER.fullmatch(master) and pin == "A":
                    stack.append((pins["X"][0], inverted))
                elif INVERTER.fullmatch(master) and pin == "A":
                    stack.append((pins["Y"][0], 1 - inverted))
                elif LATCH.fullmatch(master) and pin == "D":
                    stack.append((pins["Q"][0], inverted))
        return found

    def clock_source(name):
        net = netlist.instances[name]["pins"]["CLK"][0]
        for _ in range(200):
            if net not in drivers:
                return net
            driver, pin = drivers[net]
            if driver == "assign":
                net = pin
                continue
            master = netlist.instances[driver]["master"]
            pins = netlist.instances[driver]["pins"]
            if BUFFER.fullmatch(master) or INVERTER.fullmatch(master):
                net = pins["A"][0]
            elif CLOCK_GATE.fullmatch(master):
                net = pins["CLK"][0]
            else:
                return f"{driver}/{pin} ({master})"
        return "a loop"

    chains = []
    problems = []
    member = {}
    for start, end, clock in CHAINS:
        flops = []
        inverted = 0
        net = start
        while True:
            reached = follow(net)
            if len(reached) != 1:
                names = [f"{kind} {name}" for kind, name, _ in reached[:5]]
                problems.append(f"chain {start}: after {len(flops)} flops, {net} reaches "
                                f"{len(reached)} chain elements {names}, not one")
                break
            kind, name, step = reached[0]
            inverted ^= step
            if kind == "port":
                if name != end:
                    problems.append(f"chain {start} ends on {name}, not {end}")
                break
            if name in member:
                problems.append(f"chain {start} enters {name}, which is already on chain {member[name]}")
                break
            member[name] = start
            flops.append(name)
            pins = netlist.instances[name]["pins"]
            following = [(pin, follow(pins[pin][0])) for pin in ("Q", "Q_N") if pins.get(pin)]
            following = [(pin, found) for pin, found in following if found]
            if len(following) != 1:
                problems.append(f"chain {start}: {name} continues from {len(following)} outputs")
                break
            pin = following[0][0]
            inverted ^= pin == "Q_N"
            net = pins[pin][0]
        wrong = sorted({clock_source(name) for name in flops} - {clock})
        if wrong:
            problems.append(f"chain {start} has flops clocked from {wrong[:3]}, not only {clock}")
        chains.append({"start": start, "end": end, "length": len(flops), "inverted": inverted, "flops": flops})

    scan_flops = [name for name, inst in netlist.instances.items() if SCAN_FLOP.fullmatch(inst["master"])]
    plain_flops = [name for name, inst in netlist.instances.items() if PLAIN_FLOP.fullmatch(inst["master"])]
    outside = [name for name in scan_flops if name not in member]
    if outside:
        problems.append(f"{len(outside)} scan flops are on no chain, such as {outside[:5]}")
    return chains, problems, len(scan_flops), len(plain_flops)


def compare(chains, path):
    """Differences between the traced chains and the stitching's description."""
    try:
        described = {chain["scan_in"]: chain for chain in json.loads(Path(path).read_text())["chains"]}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise SimulationError(f"chain description {path} is not read: {error}")
    problems = []
    for chain in chains:
        entry = described.pop(chain["start"], None)
        if entry is None:
            problems.append(f"chain {chain['start']} is not in {path}")
            continue
        traced = [name.replace("\\", "") for name in chain["flops"]]
        stitched = [name.replace("\\", "") for name in entry.get("flops", [])]
        if entry.get("scan_out") != chain["end"] or entry.get("length") != chain["length"] or traced != stitched:
            pairs = enumerate(zip(traced, stitched))
            first = next((i for i, (a, b) in pairs if a != b), min(len(traced), len(stitched)))
            problems.append(f"chain {chain['start']}: traced {chain['length']} flops to {chain['end']}, described "
                            f"{entry.get('length')} to {entry.get('scan_out')}, first difference at flop {first}")
    problems += [f"described chain {name} is not in the netlist" for name in described]
    return problems


def shift(netlist_path, chains, folder, timeout):
    cycles = max(chain["length"] for chain in chains) + PATTERN_BITS
    image = compile_netlist(netlist_path, BENCH, "scan_shift_tb", folder, timeout)
    lines = run(["vvp", "-n", str(image), f"+cycles={cycles}"], Path(folder) / "simulation.log", timeout)
    samples = []
    summary = None
    strange = []
    for line in lines:
        if match := CYCLE.fullmatch(line):
            if int(match[1]) != len(samples):
                raise SimulationError(f"cycle {match[1]} printed out of order")
            scan_in = match[2][::-1] + match[3]
            scan_out = match[4][::-1] + match[5]
            samples.append((scan_in, scan_out))
        elif match := SUMMARY.fullmatch(line):
            summary = int(match[1])
        elif not FINISH.fullmatch(line):
            strange.append(line)
    if strange:
        raise SimulationError("the simulation printed lines that are not understood:\n" + "\n".join(strange[:20]))
    if summary != cycles or len(samples) != cycles:
        raise SimulationError(f"the simulation gave {len(samples)} of {cycles} cycles")
    return samples


def judge(chains, samples):
    failures = []
    lines = []
    for index, chain in enumerate(chains):
        bits_in = [sample[0][index] for sample in samples]
        bits_out = [sample[1][index] for sample in samples]
        length = chain["length"]
        flip = {"0": "1", "1": "0"} if chain["inverted"] else {"0": "0", "1": "1"}
        expected = [flip.get(bit, "x") for bit in bits_in]
        mismatches = [t for t in range(length, len(samples)) if bits_out[t] != expected[t - length]]
        unknown_in = [t for t in range(len(samples) - length) if bits_in[t] not in "01"]
        if unknown_in:
            first = unknown_in[0]
            failures.append(f"chain {chain['start']}: the bench drove {bits_in[first]} in cycle {first}")
        if not mismatches:
            lines.append(f"chain {chain['start']} -> {chain['end']}: {length} flops, "
                         f"{len(samples) - length} bits out intact{' (inverted)' if chain['inverted'] else ''}")
            continue
        shifts = [d for d in range(len(samples) - PATTERN_BITS // 2 + 1)
                  if all(bits_out[t] == expected[t - d] for t in range(d, len(samples)))]
        seen = f"it shifts by {shifts[0]} cycles" if shifts else "no shift of the input matches"
        first = mismatches[0]
        failures.append(f"chain {chain['start']} -> {chain['end']}: traced {length} flops, {len(mismatches)} of "
                        f"{len(samples) - length} bits out wrong, the first in cycle {first} "
                        f"({bits_out[first]} for {expected[first - length]}); {seen}")
    return lines, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True, help="build folder of this run")
    parser.add_argument("--report")
    parser.add_argument("--chains", help="the stitching's description of the chains (JSON)")
    parser.add_argument("--top", default="krabi_rlic")
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    lines = []
    failures = []
    try:
        if not Path(arguments.netlist).is_file():
            raise SimulationError(f"netlist {arguments.netlist} is missing")
        netlist = Netlist(arguments.netlist, arguments.top)
        chains, problems, scan_flops, plain_flops = trace(netlist)
        lines.append(f"{scan_flops} scan flops and {plain_flops} flops without scan "
                     f"in {len(netlist.instances)} instances")
        if arguments.chains and not problems:
            problems += compare(chains, arguments.chains)
        failures += problems
        if not problems:
            samples = shift(arguments.netlist, chains, folder, arguments.timeout)
            lines.append(f"{len(samples)} shift cycles at 40 ns on both clocks, test_mode and scan_en high")
            passed, missed = judge(chains, samples)
            lines += passed
            failures += missed
    except SimulationError as error:
        failures.append(str(error))
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"scan shift check: {'FAIL' if failures else 'PASS'} on {arguments.netlist}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.report:
        Path(arguments.report).write_text(text)
    sys.exit(1 if failures else 0)


main()
