#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_DIR = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
RAM_MODEL = os.path.join(ROOT, "tb/models/fakeram7_256x34.sv")
BENCH = os.path.join(ROOT, "tb/scan/scan_shift_tb.sv")
WORK = os.path.join(ROOT, "build/simcheck/scan")

# Each chain takes PATTERN random bits and then zeros, and its output is
# compared for WINDOW cycles once the first bit has come out. A short
# pattern keeps the logic behind the chains quiet and the run short.
PATTERN = 64
WINDOW = 80

# Chain clocks of each level, chain 0 first.
LEVELS = {
    "exu_lanepair": {"clocks": ["clk"] * 4, "partitions": []},
    "exu_check": {"clocks": ["clk"] * 4, "partitions": []},
    "bomarea_exu": {"clocks": ["clk"] * 23 + ["hclk"], "partitions": ["exu_lanepair", "exu_check"]},
}

SCAN_FLOP = re.compile(r"^SDFH")
OTHER_FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINVDC)")
CLOCK_GATE = re.compile(r"^ICG")


class CheckError(Exception):
    pass


# NETLIST READER
# Reads the structural Verilog of write_verilog: declarations, named pin
# connections with bit selects and concatenations, and plain assigns.
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[^\s\w]")


class Instance:
    def __init__(self, cell, name, pins, span):
        self.cell = cell
        self.name = name
        self.pins = pins    # pin name to its nets, most significant bit first
        self.span = span    # character range of the statement in the file


def bit_names(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        return bit_names(name, *self.ranges[name])


def plain(name):
    return name.replace("\\", "")


def constant_bits(text):
    size, value = text.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") if d not in "xz" else d * 4 for d in digits)
    else:
        bits = format(int(digits, 8 if base == "o" else 10), "b")
    bits = bits.rjust(int(size), "0")[-int(size):]
    return [f"1'b{bit}" for bit in bits]


def read_netlist(path):
    if not os.path.isfile(path):
        raise CheckError(f"netlist {path} is missing")
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", lambda match: " " * len(match.group(0)), text, flags=re.S)
    tokens = [(match.group(0), match.start()) for match in TOKEN.finditer(text)]
    modules = {}
    position = 0

    def peek():
        return tokens[position][0] if position < len(tokens) else ""

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise CheckError(f"{path}: unexpected end of file")
        word = tokens[position][0]
        if expected is not None and word != expected:
            raise CheckError(f"{path}: expected '{expected}' near character {tokens[position][1]}, found '{word}'")
        position += 1
        return word

    def expression(module):
        word = peek()
        if word == "{":
            take("{")
            bits = []
            while True:
                bits += expression(module)
                if peek() == ",":
                    take(",")
                    continue
                take("}")
                return bits
        if word == ")":
            return []
        take()
        if "'" in word:
            return constant_bits(word)
        if peek() == "[":
            take("[")
            index = take()
            if peek() == ":":
                take(":")
                low = take()
                take("]")
                return bit_names(word, int(index), int(low))
            take("]")
            return [f"{word}[{index}]"]
        return module.bits(word)

    while position < len(tokens):
        take("module")
        module = Module(take())
        take("(")
        while take() != ")":
            pass
        take(";")
        while peek() != "endmodule":
            start = tokens[position][1]
            word = take()
            if word in ("input", "output", "inout", "wire"):
                width = None
                if peek() == "[":
                    take("[")
                    msb = int(take())
                    take(":")
                    lsb = int(take())
                    take("]")
                    width = (msb, lsb)
                while True:
                    name = take()
                    if width is not None:
                        module.ranges[name] = width
                    if word != "wire":
                        module.directions[name] = word
                    if take() == ";":
                        break
            elif word == "assign":
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                module.assigns += list(zip(left, right))
            else:
                name = take()
                take("(")
                pins = {}
                while peek() != ")":
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = expression(module)
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                end = tokens[position][1] + 1
                take(";")
                module.instances[name] = Instance(word, name, pins, (start, end))
        take("endmodule")
        modules[module.name] = module
    return modules, text


# CELL PINS
def read_cell_models():
    cells = {}
    for name in CELL_FILES:
        path = os.path.join(CELL_DIR, name)
        if not os.path.isfile(path):
            raise CheckError(f"cell model {path} is missing")
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", text, re.S | re.M):
            directions = {}
            for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", match.group(3), re.M):
                for pin in names.split(","):
                    directions[pin.strip()] = kind
            order = [pin.strip() for pin in match.group(2).split(",")]
            cells[match.group(1)] = {"directions": directions, "order": order, "ranges": {}}
    if not os.path.isfile(RAM_MODEL):
        raise CheckError(f"macro model {RAM_MODEL} is missing")
    with open(RAM_MODEL) as handle:
        text = handle.read()
    match = re.search(r"module\s+(\w+)\s*\((.*?)\);", text, re.S)
    directions = {}
    ranges = {}
    for kind, msb, lsb, pin in re.findall(r"(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", match.group(2)):
        directions[pin] = kind
        if msb:
            ranges[pin] = (int(msb), int(lsb))
    cells[match.group(1)] = {"directions": directions, "order": list(directions), "ranges": ranges}
    return cells


# Kit models exist for the regular threshold only. Every other threshold
# gets a wrapper of the same function, written for this run.
def threshold_wrappers(used, cells, path):
    missing = []
    lines = ["`timescale 1ns/1ps"]
    for cell in sorted(used):
        if cell in cells:
            continue
        match = re.match(r"^(\w+_ASAP7_75t_)(L|SL)$", cell)
        base = match.group(1) + "R" if match else None
        if base not in cells:
            missing.append(cell)
            continue
        model = cells[base]
        ports = model["order"]
        lines.append(f"module {cell} ({', '.join(ports)});")
        for pin in ports:
            lines.append(f"  {model['directions'][pin]} {pin};")
        connections = ", ".join(f".{pin}({pin})" for pin in ports)
        lines.append(f"  {base} core ({connections});")
        lines.append("endmodule")
        cells[cell] = model
    if missing:
        raise CheckError(f"no simulation model for {len(missing)} cells: {' '.join(missing[:8])}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# CHAIN WALK
class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.drivers = {}
        self.chain_cache = {}
        self.clock_cache = {}

    def pin_info(self, cell):
        if cell in self.modules:
            module = self.modules[cell]
            return {"directions": module.directions, "ranges": module.ranges}
        if cell not in self.cells:
            raise CheckError(f"no simulation model for cell {cell}")
        return self.cells[cell]

    def pin_net(self, instance, pin, index=None):
        nets = instance.pins.get(pin, [])
        if index is None:
            return nets[0] if len(nets) == 1 else None
        msb, lsb = self.pin_info(instance.cell)["ranges"].get(pin, (0, 0))
        at = msb - index if msb >= lsb else index - msb
        return nets[at] if 0 <= at < len(nets) else None

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        for name, kind in module.directions.items():
            if kind == "input":
                for net in module.bits(name):
                    drivers[net] = ("port", net)
        for left, right in module.assigns:
            drivers[left] = ("assign", right)
        for instance in module.instances.values():
            info = self.pin_info(instance.cell)
            for pin, nets in instance.pins.items():
                if info["directions"].get(pin) != "output":
                    continue
                msb, lsb = info["ranges"].get(pin, (0, 0))
                step = -1 if msb >= lsb else 1
                for index, net in zip(range(msb, lsb + step, step), nets):
                    drivers[net] = ("cell", instance, pin, index)
        self.drivers[module.name] = drivers
        return drivers

    # Walks back from scan_out[index] to the scan input that feeds it.
    def chain(self, module, index):
        key = (module.name, index)
        if key in self.chain_cache:
            return self.chain_cache[key]
        drivers = self.driver_map(module)
        result = {"flops": [], "inverters": 0, "start": None, "error": None, "clocks": set()}
        net = f"scan_out[{index}]"
        seen = set()
        while result["error"] is None:
            if net in seen:
                result["error"] = f"loop at net {plain(net)}"
                break
            seen.add(net)
            driver = drivers.get(net)
            if net.startswith("1'b"):
                result["error"] = f"tied to {net}"
            elif driver is None:
                result["error"] = f"net {plain(net)} has no driver"
            elif driver[0] == "port":
                match = re.match(r"^scan_in\[(\d+)\]$", net)
                if match:
                    result["start"] = int(match.group(1))
                else:
                    result["error"] = f"reaches input port {net}"
                break
            elif driver[0] == "assign":
                net = driver[1]
            else:
                instance, pin, bit = driver[1:]
                cell = instance.cell
                source = None
                if SCAN_FLOP.match(cell) and pin == "QN":
                    result["flops"].append(instance.name)
                    result["inverters"] += 1
                    result["clocks"].add(self.clock(module, self.pin_net(instance, "CLK")))
                    source = "SI"
                elif BUFFER.match(cell):
                    source = "A"
                elif INVERTER.match(cell):
                    result["inverters"] += 1
                    source = "A"
                elif cell in self.modules and pin == "scan_out":
                    inner = self.chain(self.modules[cell], bit)
                    if inner["error"]:
                        result["error"] = f"inside {plain(instance.name)}: {inner['error']}"
                        break
                    result["flops"] += [f"{instance.name}/{name}" for name in reversed(inner["flops"])]
                    result["inverters"] += inner["inverters"]
                    for clock in inner["clocks"]:
                        result["clocks"].add(self.clock(module, self.pin_net(instance, clock)))
                    source = f"scan_in[{inner['start']}]"
                    net = self.pin_net(instance, "scan_in", inner["start"])
                else:
                    result["error"] = f"net {plain(net)} is driven by {cell} {plain(instance.name)}/{pin}"
                    break
                if not source.startswith("scan_in"):
                    net = self.pin_net(instance, source)
                if net is None:
                    result["error"] = (f"{source} of {plain(instance.name)} is open, "
                                       f"{len(result['flops'])} flops from there to scan_out[{index}]")
        result["flops"].reverse()
        self.chain_cache[key] = result
        return result

    # The clock port that a clock pin reaches through buffers and gates.
    def clock(self, module, net):
        key = (module.name, net)
        if key in self.clock_cache:
            return self.clock_cache[key]
        drivers = self.driver_map(module)
        start = net
        found = f"no clock port within 64 cells of {plain(str(start))}"
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                found = f"open clock net {plain(str(start))}"
                break
            if driver[0] == "port":
                found = net
                break
            if driver[0] == "assign":
                net = driver[1]
                continue
            instance = driver[1]
            if BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
                net = self.pin_net(instance, "A")
            elif CLOCK_GATE.match(instance.cell):
                net = self.pin_net(instance, "CLK")
            else:
                found = f"{instance.cell} {plain(instance.name)}"
                break
        self.clock_cache[key] = found
        return found

    def flops(self, module):
        scan = []
        other = []
        for instance in module.instances.values():
            if SCAN_FLOP.match(instance.cell):
                scan.append(instance.name)
            elif OTHER_FLOP.match(instance.cell):
                other.append(instance.name)
        return scan, other


# SIMULATION
def simulate(level, chains, cycles, files, work):
    vvp = os.path.join(work, "scan_shift.vvp")
    defines = [f"-DSCAN_LEVEL={level}", f"-DSCAN_CHAINS={chains}"]
    if level == "bomarea_exu":
        defines.append("-DSCAN_HCLK")
    command = ["iverilog", "-g2012", "-o", vvp, "-s", "scan_shift_tb", *defines, *files]
    with open(os.path.join(work, "compile.log"), "w") as log:
        compiled = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if compiled.returncode != 0:
        raise CheckError(f"iverilog failed, see {work}/compile.log")
    with open(os.path.join(work, "sim.log"), "w") as log:
        command = ["vvp", "-n", vvp, f"+cycles={cycles}", f"+pattern={PATTERN}"]
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=log, text=True)
        log.write(run.stdout)
    inputs = []
    outputs = []
    for line in run.stdout.splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] == "SHIFT":
            inputs.append(fields[2][::-1].lower())
            outputs.append(fields[3][::-1].lower())
    if run.returncode != 0 or len(outputs) != cycles:
        raise CheckError(f"simulation ended after {len(outputs)} of {cycles} cycles, see {work}/sim.log")
    return inputs, outputs


# The first cycle with a known output gives the simulated length. From
# there on the output must repeat the chain's own input, delayed by the
# traced length and with the traced inversion. An untraced chain is
# compared at its simulated length, either way up, to tell what it does.
def compare(inputs, outputs, index, length, inverted):
    known = [k for k, word in enumerate(outputs) if word[index] in "01"]
    seen = known[0] if known else None
    if seen is None:
        return None, "output never known"

    def differing(delay, flip):
        errors = 0
        for k in range(delay, len(outputs)):
            expected = inputs[k - delay][index]
            if expected in "01" and flip:
                expected = "1" if expected == "0" else "0"
            if outputs[k][index] != expected:
                errors += 1
        return errors

    if length is None:
        if not differing(seen, False) or not differing(seen, True):
            return seen, None
        return seen, f"output does not follow scan_in[{index}]"
    if seen != length:
        return seen, f"first known output in cycle {seen}"
    errors = differing(length, inverted)
    if errors:
        return seen, f"{errors} of {len(outputs) - length} output bits differ from scan_in[{index}]"
    return seen, None


# NEGATIVE TEST
def break_netlist(text, module, design, mode, path):
    own = []
    for index in range(len(LEVELS[module.name]["clocks"])):
        chain = design.chain(module, index)
        names = [name for name in chain["flops"] if "/" not in name]
        if not chain["error"] and len(names) > 2:
            own.append((index, names[len(names) // 2]))
    if len(own) < 2:
        raise CheckError("no two chains of the level's own flops to break")
    (first_chain, first), (second_chain, second) = own[:2]
    edits = []
    if mode == "cut":
        edits.append((module.instances[first], ""))
        note = f"SI of {plain(first)} (chain {first_chain}) left open"
    else:
        first_net = design.pin_net(module.instances[first], "SI")
        second_net = design.pin_net(module.instances[second], "SI")
        edits.append((module.instances[first], second_net))
        edits.append((module.instances[second], first_net))
        note = f"SI of {plain(first)} (chain {first_chain}) and {plain(second)} (chain {second_chain}) swapped"
    for instance, net in sorted(edits, key=lambda edit: -edit[0].span[0]):
        start, end = instance.span
        name = net if not net.startswith("\\") else net + " "
        statement = re.sub(r"\.SI\([^)]*\)", lambda match: f".SI({name})", text[start:end])
        text = text[:start] + statement + text[end:]
    with open(path, "w") as handle:
        handle.write(text)
    return note


# LEVEL CHECK
def check_level(level, netlists, cells, mode):
    started = time.time()
    work = os.path.join(WORK, level + ("_" + mode if mode else ""))
    os.makedirs(work, exist_ok=True)
    clocks = LEVELS[level]["clocks"]
    path = netlists[level]
    print(f"{level}: netlist {os.path.relpath(path, ROOT)}")
    modules, text = read_netlist(path)
    if level not in modules:
        raise CheckError(f"{path} holds no module {level}")
    files = [path]
    for partition in LEVELS[level]["partitions"]:
        inner, _ = read_netlist(netlists[partition])
        if partition not in inner:
            raise CheckError(f"{netlists[partition]} holds no module {partition}")
        modules.update(inner)
        files.append(netlists[partition])
    design = Design(modules, cells)
    top = modules[level]

    used = {instance.cell for module in modules.values() for instance in module.instances.values()}
    used -= set(modules)
    wrappers = os.path.join(work, "thresholds.v")
    threshold_wrappers(used, cells, wrappers)

    if mode:
        path = os.path.join(work, f"{level}.v")
        print(f"{level}: negative test, {break_netlist(text, top, design, mode, path)}")
        broken, _ = read_netlist(path)
        modules[level] = broken[level]
        files[0] = path
        design = Design(modules, cells)
        top = modules[level]

    # STRUCTURE
    failures = []
    if any(top.ranges.get(port, (-1, 0)) != (len(clocks) - 1, 0) for port in ("scan_in", "scan_out")):
        raise CheckError(f"{level} must have scan_in and scan_out of {len(clocks)} bits")
    chains = [design.chain(top, index) for index in range(len(clocks))]
    for module in [top] + [modules[name] for name in LEVELS[level]["partitions"]]:
        scan, other = design.flops(module)
        on_chains = {}
        for index in range(len(LEVELS[module.name]["clocks"])):
            for name in design.chain(module, index)["flops"]:
                if "/" not in name:
                    on_chains[name] = on_chains.get(name, 0) + 1
        off = sorted(set(scan) - set(on_chains))
        twice = sorted(name for name, count in on_chains.items() if count > 1)
        if off:
            failures.append(f"{module.name}: {len(off)} scan flops on no chain, e.g. {', '.join(map(plain, off[:3]))}")
        if twice:
            failures.append(f"{module.name}: {len(twice)} flops on two chains, e.g. {', '.join(map(plain, twice[:3]))}")
        if other:
            failures.append(f"{module.name}: {len(other)} flops without scan, e.g. {', '.join(map(plain, other[:3]))}")
        print(f"{level}: {module.name} has {len(scan)} scan flops, {len(scan) - len(off)} on its chains")

    # SHIFT
    # A broken chain has no length, so the run then covers one and a half
    # times the mean.
    longest = max(len(chain["flops"]) for chain in chains)
    if any(chain["error"] for chain in chains):
        longest = max(longest, 3 * sum(len(chain["flops"]) for chain in chains) // (2 * len(chains)))
    cycles = longest + WINDOW
    files = [BENCH] + [os.path.join(CELL_DIR, name) for name in CELL_FILES] + [wrappers, RAM_MODEL] + files
    inputs, outputs = simulate(level, len(clocks), cycles, files, work)

    print(f"  {'chain':>5}  {'clock':<6} {'traced':>6}  {'inverts':<7} {'shifted':>7}  result")
    for index, chain in enumerate(chains):
        problems = []
        length = None if chain["error"] else len(chain["flops"])
        inverted = chain["inverters"] % 2 == 1
        if chain["error"]:
            problems.append(chain["error"])
        elif chain["start"] != index:
            problems.append(f"fed from scan_in[{chain['start']}]")
        chain_clocks = sorted(str(clock) for clock in chain["clocks"])
        if chain["flops"] and chain_clocks != [clocks[index]]:
            problems.append(f"clocks {' '.join(chain_clocks)}, expected {clocks[index]}")
        if not chain["flops"]:
            problems.append("no flops")
        seen, problem = compare(inputs, outputs, index, length, inverted)
        if problem:
            problems.append(f"simulation: {problem}")
        result = "FAIL" if problems else "PASS"
        print(f"  {index:>5}  {'/'.join(chain_clocks) or '-':<6} {'-' if length is None else length:>6}  "
              f"{'-' if length is None else 'yes' if inverted else 'no':<7} {'-' if seen is None else seen:>7}  "
              f"{result}{'  ' + '; '.join(problems) if problems else ''}")
        if problems:
            failures.append(f"chain {index}")
    for failure in failures:
        if not failure.startswith("chain"):
            print(f"  {failure}")
    status = "FAIL" if failures else "PASS"
    print(f"{level}: {status}, {len(chains)} chains, {cycles} shift cycles, {time.time() - started:.0f} s")
    return not failures


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a gate-level netlist.")
    parser.add_argument("levels", nargs="*", metavar="LEVEL", help="exu_lanepair, exu_check or bomarea_exu (default all)")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=PATH",
                        help="netlist of a level, also used where the top links the partitions "
                             "(default build/LEVEL/final.v)")
    parser.add_argument("--break", dest="mode", choices=["cut", "swap"],
                        help="negative test: cut or swap one SI connection in a copy of the netlist; the check must fail")
    args = parser.parse_args()

    for level in args.levels:
        if level not in LEVELS:
            parser.error(f"unknown level {level}")
    netlists = {level: os.path.join(ROOT, "build", level, "final.v") for level in LEVELS}
    for item in args.netlist:
        level, _, path = item.partition("=")
        if level not in LEVELS or not path:
            parser.error(f"--netlist takes LEVEL=PATH, got {item}")
        netlists[level] = os.path.abspath(path)

    passed = True
    try:
        cells = read_cell_models()
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1
    for level in args.levels or list(LEVELS):
        try:
            passed &= check_level(level, netlists, dict(cells), args.mode)
        except CheckError as error:
            print(f"{level}: FAIL, {error}")
            passed = False
    print("SCAN SHIFT PASS" if passed else "SCAN SHIFT FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
