import argparse
import pathlib
import random
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--partition-netlist", help="the partition's netlist, linked under the top")
parser.add_argument("--models", required=True, help="kit cell models")
parser.add_argument("--macro-models", nargs="+", required=True)
parser.add_argument("--testbench", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--extra-cycles", type=int, default=256)
parser.add_argument("--seed", type=int, default=1)
arguments = parser.parse_args()

MAXIMUM_LENGTH = 1000
failures = []


def fail(message):
    print(f"scan_shift: {arguments.level}: {message}")
    sys.exit(1)


# NETLIST READER
# Reads the flat structural Verilog that OpenROAD writes: one module per level, port declarations,
# wires, assigns and cell instances with named connections.
def bits_of(expression, widths):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in split_top(expression[1:-1]):
            bits.extend(bits_of(part, widths))
        return bits
    if re.fullmatch(r"\d+'[bB][01xXzZ]+", expression):
        return ["1'b" + digit for digit in expression.split("'")[1][1:]]
    if expression.startswith("\\"):
        return [expression.rstrip()]
    if re.fullmatch(r"[\w$]+", expression) and expression in widths:
        high, low = widths[expression]
        step = -1 if high >= low else 1
        return [f"{expression}[{index}]" for index in range(high, low + step, step)]
    if re.fullmatch(r"[\w$]+\s*\[\s*\d+\s*\]|[\w$]+", expression):
        return [re.sub(r"\s+", "", expression)]
    if part_select := re.fullmatch(r"([\w$]+)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]", expression):
        name, high, low = part_select.group(1), int(part_select.group(2)), int(part_select.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    fail(f"cannot read the connection '{expression}'")


def split_top(text):
    parts, depth, current = [], 0, ""
    for character in text:
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        depth += character == "{"
        depth -= character == "}"
        current += character
    parts.append(current)
    return [part for part in parts if part.strip()]


def read_netlist(path):
    if not pathlib.Path(path).is_file():
        fail(f"missing netlist {path}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", pathlib.Path(path).read_text(), flags=re.S)
    modules = {}
    for found in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
        name, body = found.group(1), found.group(3)
        ports, widths, instances, assigns = {}, {}, [], []
        # Escaped names end at white space and may hold ';', so they are masked while splitting.
        escaped = {}

        def mask(match):
            key = f"__escaped{len(escaped)}__"
            escaped[key] = match.group(0).rstrip()
            return key + " "

        def unmask(value):
            return re.sub(r"__escaped\d+__", lambda key: escaped[key.group(0)], value)

        masked = re.sub(r"\\\S+\s", mask, body)
        for statement in masked.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
            if declaration:
                for signal in declaration.group(5).split(","):
                    signal = unmask(signal.strip())
                    if declaration.group(2):
                        widths[signal] = (int(declaration.group(3)), int(declaration.group(4)))
                    if declaration.group(1) != "wire":
                        ports[signal] = declaration.group(1)
                continue
            assign = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            if assign:
                targets = bits_of(unmask(assign.group(1)), widths)
                sources = bits_of(unmask(assign.group(2)), widths)
                if len(targets) != len(sources):
                    fail(f"assign of unequal widths: {statement[:80]}")
                assigns.extend(zip(targets, sources))
                continue
            instance = re.match(r"(\S+)\s+(\S+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                fail(f"unread statement in {name}: {statement[:80]}")
            connections = {}
            for pin, expression in re.findall(r"\.([\w$]+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", instance.group(3)):
                connections[pin] = bits_of(unmask(expression), widths)
            instances.append((instance.group(1), unmask(instance.group(2)), connections))
        modules[name] = {"ports": ports, "widths": widths, "instances": instances, "assigns": assigns}
    if not modules:
        fail(f"no module in {path}")
    return modules


# PIN DIRECTIONS
def model_outputs(paths):
    outputs = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for found in re.finditer(r"^\s*module\s+(\w+)\s*\(.*?\bendmodule\b", text, re.M | re.S):
            names = set()
            for declaration in re.findall(r"^\s*output\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", found.group(0), re.M):
                names.update(name.strip() for name in declaration.split(",") if name.strip())
            outputs[found.group(1)] = names
    return outputs


# CHAIN TRACE
# A chain runs from a scan_in bit through buffers, inverters, assigns and the scan output gates
# (an AND whose A pin carries the chain) to an SI pin, and from each scan flop's QN on to the next
# SI, until it reaches a scan_out bit. At the top a chain may pass through a partition, which adds
# that partition chain's length and inversions.
def trace(module, outputs, inner):
    by_name = {name: connections for _, name, connections in module["instances"]}
    loads = {}
    for cell, name, connections in module["instances"]:
        for pin, bits in connections.items():
            if pin in outputs.get(cell, set()) or (cell in inner and pin.startswith("scan_out")):
                continue
            for index, bit in enumerate(bits):
                loads.setdefault(bit, []).append((cell, name, pin, index, connections))
    aliases = {}
    for target, source in module["assigns"]:
        aliases.setdefault(source, []).append(target)
    scan_outputs = {f"scan_out[{index}]" for index in range(module["widths"].get("scan_out", (-1, 0))[0] + 1)}

    def next_hop(net, visited):
        queue, seen, found = [(net, 0)], set(), []
        while queue:
            net, parity = queue.pop(0)
            if net in seen:
                continue
            seen.add(net)
            if net in scan_outputs:
                found.append(("end", net, parity))
            for target in aliases.get(net, []):
                queue.append((target, parity))
            for cell, name, pin, index, connections in loads.get(net, []):
                if cell.startswith("SDFH") and pin == "SI" and name not in visited:
                    found.append(("flop", name, parity))
                elif cell in inner and pin == "scan_in" and (name, index) not in visited:
                    found.append(("partition", (cell, name, len(connections[pin]) - 1 - index, connections), parity))
                elif re.match(r"(BUF|HB)", cell) and pin == "A" and connections.get("Y"):
                    queue.append((connections["Y"][0], parity))
                elif cell.startswith("INV") and pin == "A" and connections.get("Y"):
                    queue.append((connections["Y"][0], parity ^ 1))
                elif cell.startswith("AND2") and pin == "A" and connections.get("Y"):
                    queue.append((connections["Y"][0], parity))
        if len(found) > 1:
            fail(f"a chain forks after net {net}: {[item[1] for item in found][:4]}")
        return found[0] if found else None

    chains = {}
    width = module["widths"]["scan_in"][0] + 1
    for bit in range(width):
        start = f"scan_in[{bit}]"
        visited, length, parity = set(), 0, 0
        hop = next_hop(start, visited)
        while hop and hop[0] != "end":
            kind, item, inverted = hop
            parity ^= inverted
            if kind == "flop":
                visited.add(item)
                length += 1
                parity ^= 1
                hop = next_hop(by_name[item]["QN"][0], visited)
            else:
                cell, name, index, connections = item
                visited.add((name, len(connections["scan_in"]) - 1 - index))
                inner_length, inner_parity, inner_end = inner[cell][index]
                length += inner_length
                parity ^= inner_parity
                hop = next_hop(connections["scan_out"][len(connections["scan_out"]) - 1 - inner_end], visited)
        if not hop:
            fail(f"the chain from {start} ends after {length} flops without reaching a scan_out bit")
        parity ^= hop[2]
        end = int(re.search(r"\[(\d+)\]", hop[1]).group(1))
        chains[bit] = (length, parity, end)
    return chains


# READ
level_modules = read_netlist(arguments.netlist)
netlists = [arguments.netlist]
inner = {}
model_paths = [arguments.models] + arguments.macro_models
outputs = model_outputs(model_paths)
if arguments.partition_netlist:
    partition_modules = read_netlist(arguments.partition_netlist)
    netlists.append(arguments.partition_netlist)
    for name, module in partition_modules.items():
        outputs[name] = {port for port, direction in module["ports"].items() if direction == "output"}
        inner[name] = trace(module, outputs, {})
        flops = sum(1 for cell, _, _ in module["instances"] if cell.startswith("SDFH"))
        lengths = [chain[0] for chain in inner[name].values()]
        print(f"scan_shift: partition {name}: {len(lengths)} chains of {lengths} flops, {flops} scan flops")
if arguments.level not in level_modules:
    fail(f"{arguments.netlist} has no module {arguments.level}")
top = level_modules[arguments.level]
chains = trace(top, outputs, inner)

# CHAIN FIGURES
flops = sum(1 for cell, _, _ in top["instances"] if cell.startswith("SDFH"))
for cell, _, _ in top["instances"]:
    if cell in inner:
        flops += sum(1 for inner_cell, _, _ in partition_modules[cell]["instances"] if inner_cell.startswith("SDFH"))
chained = sum(length for length, _, _ in chains.values())
for bit, (length, parity, end) in sorted(chains.items()):
    print(f"scan_shift: {arguments.level}: chain scan_in[{bit}] -> scan_out[{end}]: {length} flops, "
          f"{'inverted' if parity else 'true'} at the output")
    if length > MAXIMUM_LENGTH:
        failures.append(f"chain scan_in[{bit}] has {length} flops, over {MAXIMUM_LENGTH}")
    if length == 0:
        failures.append(f"chain scan_in[{bit}] holds no flop")
if chained != flops:
    failures.append(f"{chained} of {flops} scan flops are on a chain")

# TESTBENCH INCLUDE
work = pathlib.Path(arguments.work)
work.mkdir(parents=True, exist_ok=True)
random.seed(arguments.seed)
width = len(chains)
longest = max(length for length, _, _ in chains.values())
cycles = longest + arguments.extra_cycles
lines = [f"localparam CHAINS = {width};", f"localparam CYCLES = {cycles};",
         "reg rst_n = 1'b1;", "reg [CHAINS-1:0] scan_in;", "wire [CHAINS-1:0] scan_out;"]
lines.append("initial begin")
for bit, (length, parity, end) in sorted(chains.items()):
    pattern = "".join(random.choice("01") for _ in range(cycles))
    lines.append(f"    length[{bit}] = {length}; inverted[{bit}] = 1'b{parity}; output_bit[{bit}] = {end};")
    lines.append(f"    pattern[{bit}] = {cycles}'b{pattern[::-1]};")
lines.append("end")
connections = []
for port, direction in top["ports"].items():
    if port in ("clk", "rst_n", "scan_en", "scan_in", "scan_out"):
        connections.append(f".{port}({port})")
    elif direction == "input":
        connections.append(f".{port}({{{len(bits_of(port, top['widths']))}{{1'b0}}}})")
    else:
        connections.append(f".{port}()")
lines.append(f"{arguments.level} dut ({', '.join(connections)});")
(work / "scan_dut.vh").write_text("\n".join(lines) + "\n")

# SIMULATION
binary = work / "scan_shift.vvp"
command = ["iverilog", "-g2005", "-o", str(binary), "-I", str(work), "-s", "scan_shift_tb",
           arguments.testbench, arguments.models, *arguments.macro_models, *netlists]
compiled = subprocess.run(command, capture_output=True, text=True)
(work / "compile.log").write_text(compiled.stdout + compiled.stderr)
errors = [line for line in (compiled.stdout + compiled.stderr).splitlines()
          if "error" in line.lower() or "unknown module" in line.lower()]
if compiled.returncode or errors:
    fail(f"iverilog failed: {errors[:3]}; see {work / 'compile.log'}")
run = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, timeout=3600)
(work / "simulation.log").write_text(run.stdout + run.stderr)
results = re.findall(r"^CHAIN (\d+) (PASS|FAIL) (.*)$", run.stdout, re.M)
if run.returncode or len(results) != width or "SHIFT DONE" not in run.stdout:
    fail(f"the simulation did not finish with a result for each of {width} chains; see {work / 'simulation.log'}")
for line in re.findall(r"^chain \d+: edge .*$", run.stdout, re.M):
    print(f"scan_shift: {arguments.level}: {line}")
for bit, status, text in results:
    print(f"scan_shift: {arguments.level}: chain scan_in[{bit}] {status} {text}")
    if status != "PASS":
        failures.append(f"chain scan_in[{bit}]: {text}")

# VERDICT
print(f"scan_shift: {arguments.level}: {width} chains, longest {longest} flops, {chained} of {flops} scan flops chained, "
      f"{cycles} shift cycles")
if failures:
    for failure in failures:
        print(f"scan_shift: {arguments.level}: FAIL {failure}")
    print(f"scan_shift: {arguments.level}: FAIL")
    sys.exit(1)
print(f"scan_shift: {arguments.level}: PASS, every chain delivers its pattern after exactly its length")
