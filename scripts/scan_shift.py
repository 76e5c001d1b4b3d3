#!/usr/bin/env python3
# Scan shift simulation

import argparse
import glob
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CELL_MODELS = os.path.join(ROOT, "tests", "scan_shift_cells.v")
TESTBENCH = os.path.join(ROOT, "tests", "scan_shift_tb.sv")
CASES = os.path.join(ROOT, "tests", "cases")
SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_R$")
CLOCK_GATE = re.compile(r"^ICGx\d+\w*_ASAP7_75t_R$")
SEQUENTIAL = re.compile(r"^(DFF|DHL|DLL|SDF|ICG)\w*_ASAP7_75t_R$")
VT_SUFFIX = re.compile(r"^(\s*[A-Za-z_]\w*_ASAP7_75t_)(?:L|SL)(\s)", re.M)
TOKEN = re.compile(r"\\(\S+)|//[^\n]*|/\*.*?\*/|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S)", re.S)
CONTROL_PORTS = ("core_clk", "pclk", "core_rst_n", "presetn", "scan_en", "test_mode", "scan_in", "scan_out")
BARE_KEYWORDS = {"begin", "end", "else", "endspecify", "endtable", "endcase", "endgenerate", "generate",
                 "endfunction", "endtask", "fork", "join"}
PRIMITIVES = {"buf", "not", "and", "or", "nand", "nor", "xor", "xnor"}
DEPTH_MARGIN = 32


class CheckFailed(Exception):
    pass


def say(text):
    print(f"scan shift: {text}", flush=True)


# Verilog reading

def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, name, number, symbol = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif name is not None:
            yield ("id", name)
        elif number is not None:
            yield ("num", number)
        elif symbol is not None:
            yield ("sym", symbol)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.statements = []


def parse_range(stream, position):
    if stream[position] != ("sym", "["):
        return None, position
    closing = position
    while stream[closing][1] != "]":
        closing += 1
    inside = [value for _, value in stream[position + 1:closing]]
    if len(inside) == 1 and inside[0].isdigit():
        return (int(inside[0]), int(inside[0])), closing + 1
    if len(inside) == 3 and inside[1] == ":" and inside[0].isdigit() and inside[2].isdigit():
        return (int(inside[0]), int(inside[2])), closing + 1
    return None, closing + 1


def bits_of(module, name, selected):
    if selected is not None:
        msb, lsb = selected
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]
    declared = module.ranges.get(name)
    if declared is None:
        return [(name, None)]
    msb, lsb = declared
    step = -1 if msb >= lsb else 1
    return [(name, index) for index in range(msb, lsb + step, step)]


def parse_expression(module, stream, position):
    """Return the bits of one connection expression and the position after it."""
    kind, value = stream[position]
    if (kind, value) == ("sym", "{"):
        bits = []
        position += 1
        while stream[position][1] != "}":
            part, position = parse_expression(module, stream, position)
            bits.extend(part)
            if stream[position][1] == ",":
                position += 1
        return bits, position + 1
    if kind == "num":
        text = value
        if "'" in text:
            width, digits = text.split("'", 1)
            digits = digits.lstrip("sS")
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[digits[0].lower()]
            digits = digits[1:].replace("_", "")
            if base == 2:
                binary = digits
            elif re.fullmatch(r"[0-9a-fA-F]+", digits):
                binary = format(int(digits, base), "b")
            else:
                binary = "x" * int(width)
            binary = binary.rjust(int(width), "0")[-int(width):]
        else:
            binary = format(int(text), "032b")
        return [("const", bit) for bit in binary], position + 1
    if kind == "id":
        selected, after = parse_range(stream, position + 1)
        return bits_of(module, value, selected), after
    return [], position + 1


def parse_verilog(text):
    stream = list(tokens(text))
    stream.append(("sym", ";"))
    modules = {}
    position = 0
    module = None
    while position < len(stream) - 1:
        kind, value = stream[position]
        if kind == "sym" and value == "`":
            # Skip compiler directives to the end of their line
            position += 2
            continue
        if module is None:
            if value in ("module", "primitive") and kind == "id":
                module = Module(stream[position + 1][1])
                position += 2
                if stream[position][1] == "(":
                    depth = 1
                    position += 1
                    header = []
                    while depth:
                        header.append(stream[position])
                        if stream[position][1] == "(":
                            depth += 1
                        elif stream[position][1] == ")":
                            depth -= 1
                        position += 1
                    parse_header(module, header[:-1])
                while stream[position][1] != ";":
                    position += 1
                position += 1
            else:
                position += 1
            continue

        if value in ("endmodule", "endprimitive"):
            modules[module.name] = module
            module = None
            position += 1
            continue
        if kind == "id" and value in BARE_KEYWORDS:
            position += 1
            continue

        # Gather one statement
        start = position
        depth = 0
        closed = True
        while True:
            symbol = stream[position][1]
            if symbol in ("(", "{"):
                depth += 1
            elif symbol in (")", "}"):
                depth -= 1
            elif symbol == ";" and depth == 0 and stream[position][0] == "sym":
                break
            elif symbol in ("endmodule", "endprimitive") and stream[position][0] == "id":
                closed = False
                break
            position += 1
        statement = stream[start:position]
        if closed:
            position += 1
        if statement:
            parse_statement(module, statement)
    return modules


def parse_header(module, header):
    direction = None
    declared = None
    position = 0
    while position < len(header):
        kind, value = header[position]
        if kind == "id" and value in ("input", "output", "inout"):
            direction = value
            declared = None
        elif kind == "sym" and value == "[":
            declared, position = parse_range(header + [("sym", ",")], position)
            continue
        elif kind == "id" and value not in ("wire", "reg", "logic", "signed"):
            module.ports.append(value)
            if direction:
                module.directions[value] = direction
                if declared:
                    module.ranges[value] = declared
        position += 1


def parse_statement(module, statement):
    kind, value = statement[0]
    if value in ("input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1"):
        direction = value if value in ("input", "output", "inout") else None
        declared = None
        position = 1
        padded = statement + [("sym", ";")]
        while position < len(statement):
            token_kind, token = statement[position]
            if token_kind == "sym" and token == "[":
                declared, position = parse_range(padded, position)
                continue
            if token_kind == "sym" and token == "=":
                break
            if token_kind == "id" and token not in ("wire", "reg", "logic", "signed"):
                if direction:
                    module.directions[token] = direction
                if declared and token not in module.ranges:
                    module.ranges[token] = declared
            position += 1
        return
    if value == "assign":
        equals = [index for index, item in enumerate(statement) if item == ("sym", "=")][0]
        padded = statement + [("sym", ";")]
        target, _ = parse_expression(module, padded, 1)
        source, _ = parse_expression(module, padded, equals + 1)
        module.assigns.append((target, source))
        return
    if kind != "id":
        return
    if value in PRIMITIVES or len(statement) < 3 or statement[1][0] != "id" or statement[2] != ("sym", "("):
        module.statements.append(value)
        return

    # Cell instance with named pins
    connections = {}
    position = 3
    padded = statement + [("sym", ";")]
    while position < len(statement):
        if statement[position] == ("sym", "."):
            pin = statement[position + 1][1]
            position += 3
            if statement[position] == ("sym", ")"):
                connections[pin] = []
                position += 1
                continue
            bits, position = parse_expression(module, padded, position)
            connections[pin] = bits
            position += 1
        else:
            position += 1
    module.instances.append((statement[0][1], statement[1][1], connections))


# Cell library

class Library:
    def __init__(self, files):
        self.cells = {}
        for name in files:
            with open(name) as handle:
                for cell in parse_verilog(handle.read()).values():
                    self.cells[cell.name] = cell

    def outputs(self, cell_name):
        cell = self.cells[cell_name]
        return [port for port in cell.ports if cell.directions.get(port) == "output"]

    def inputs(self, cell_name):
        cell = self.cells[cell_name]
        return [port for port in cell.ports if cell.directions.get(port) == "input"]

    def polarity(self, cell_name):
        """Return 0 for a buffer, 1 for an inverter and None for any other cell."""
        cell = self.cells.get(cell_name)
        if cell is None or len(self.inputs(cell_name)) != 1 or len(self.outputs(cell_name)) != 1:
            return None
        logic = [kind for kind in cell.statements if kind in PRIMITIVES]
        other = [kind for kind in cell.statements if kind not in PRIMITIVES and kind not in ("specify", "if", "ifnone")]
        if other:
            return None
        if logic == ["buf"]:
            return 0
        if logic == ["not"]:
            return 1
        return None


# Chain tracing

class Netlist:
    def __init__(self, module, library):
        self.module = module
        self.library = library
        self.loads = {}
        self.drivers = {}
        self.assign_loads = {}
        self.flops = []
        self.unknown_cells = {}
        self.sequential_cells = {}
        for index, (cell, name, connections) in enumerate(module.instances):
            if cell not in library.cells:
                self.unknown_cells[cell] = self.unknown_cells.get(cell, 0) + 1
                continue
            if SCAN_FLOP.match(cell):
                self.flops.append(index)
            elif SEQUENTIAL.match(cell) and not CLOCK_GATE.match(cell):
                self.sequential_cells[cell] = self.sequential_cells.get(cell, 0) + 1
            outputs = set(library.outputs(cell))
            for pin, bits in connections.items():
                for bit in bits:
                    if bit[0] == "const":
                        continue
                    if pin in outputs:
                        self.drivers[bit] = (index, pin)
                    else:
                        self.loads.setdefault(bit, []).append((index, pin))
        for target, source in module.assigns:
            for target_bit, source_bit in zip(reversed(target), reversed(source)):
                self.drivers[target_bit] = ("assign", source_bit)
                self.assign_loads.setdefault(source_bit, []).append(target_bit)

    def net(self, index, pin):
        bits = self.module.instances[index][2].get(pin, [])
        return bits[0] if len(bits) == 1 else None

    def name(self, index):
        return self.module.instances[index][1]

    def scan_ends(self, start, parity):
        """Follow buffers and inverters from a net to every SI pin and port it reaches."""
        ends = []
        pending = [(start, parity)]
        seen = set()
        while pending:
            bit, parity = pending.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit[0] == "scan_out" and self.module.directions.get("scan_out") == "output":
                ends.append(("port", bit[1], parity))
            for target in self.assign_loads.get(bit, []):
                pending.append((target, parity))
            for index, pin in self.loads.get(bit, []):
                cell = self.module.instances[index][0]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    ends.append(("flop", index, parity))
                    continue
                inversion = self.library.polarity(cell)
                if inversion is None:
                    continue
                output = self.net(index, self.library.outputs(cell)[0])
                if output is not None:
                    pending.append((output, parity ^ inversion))
        return ends

    def clock_root(self, bit, memo):
        path = []
        root = None
        while True:
            if bit in memo:
                root = memo[bit]
                break
            path.append(bit)
            if self.module.directions.get(bit[0]) == "input":
                root = bit[0]
                break
            driver = self.drivers.get(bit)
            if driver is None:
                root = "undriven"
                break
            if driver[0] == "assign":
                bit = driver[1]
                continue
            index, pin = driver
            cell = self.module.instances[index][0]
            if CLOCK_GATE.match(cell) and pin == "GCLK":
                bit = self.net(index, "CLK")
            elif self.library.polarity(cell) is not None:
                bit = self.net(index, self.library.inputs(cell)[0])
            else:
                root = f"cell {cell}"
                break
            if bit is None:
                root = "undriven"
                break
        for item in path:
            memo[item] = root
        return root


def scan_width(module):
    declared = module.ranges.get("scan_in")
    if declared is None:
        return 1 if "scan_in" in module.directions else 0
    return abs(declared[0] - declared[1]) + 1


def trace_chains(netlist, chain_count, errors):
    chains = []
    owner = {}
    for chain in range(chain_count):
        start = ("scan_in", chain) if "scan_in" in netlist.module.ranges else ("scan_in", None)
        flops = []
        parity = 0
        bit = start
        end = None
        while True:
            ends = netlist.scan_ends(bit, parity)
            if not ends:
                where = f"flop {netlist.name(flops[-1])}" if flops else f"scan_in[{chain}]"
                errors.append(f"chain {chain} is cut after {len(flops)} flops: {where} reaches no SI pin or scan_out port")
                break
            if len(ends) > 1:
                where = f"flop {netlist.name(flops[-1])}" if flops else f"scan_in[{chain}]"
                names = ", ".join(f"scan_out[{item[1]}]" if item[0] == "port" else netlist.name(item[1]) for item in ends[:4])
                errors.append(f"chain {chain} forks after {len(flops)} flops: {where} reaches {names}")
                break
            kind, target, parity = ends[0]
            if kind == "port":
                end = target
                break
            if target in owner:
                errors.append(f"chain {chain} runs into flop {netlist.name(target)}, already on chain {owner[target]}")
                break
            owner[target] = chain
            flops.append(target)
            parity ^= 1
            bit = netlist.net(target, "QN")
            if bit is None:
                errors.append(f"chain {chain} is cut at flop {netlist.name(target)}: QN is open")
                break
        if end is not None and end != chain:
            errors.append(f"chain from scan_in[{chain}] ends at scan_out[{end}]")
        chains.append({"flops": flops, "parity": parity, "complete": end == chain})
    return chains, owner


def check_structure(netlist, chain_count, max_length, errors):
    say(f"tracing {chain_count} chains from the SI connections")
    chains, owner = trace_chains(netlist, chain_count, errors)

    # Count scan flops by clock domain
    memo = {}
    domains = {}
    flop_domain = {}
    for index in netlist.flops:
        clock = netlist.net(index, "CLK")
        root = netlist.clock_root(clock, memo) if clock is not None else "undriven"
        flop_domain[index] = root
        domains[root] = domains.get(root, 0) + 1
    total = len(netlist.flops)
    say(f"{total} scan flops: " + ", ".join(f"{count} on {root}" for root, count in sorted(domains.items())))
    for root in domains:
        if root not in ("core_clk", "pclk"):
            errors.append(f"{domains[root]} scan flops are clocked from {root}, not from core_clk or pclk")

    # Check every flop sits on one chain of one domain
    missing = [index for index in netlist.flops if index not in owner]
    if missing:
        names = ", ".join(netlist.name(index) for index in missing[:3])
        errors.append(f"{len(missing)} scan flops are on no chain (for example {names})")
    chained = {}
    for chain, record in enumerate(chains):
        roots = sorted({flop_domain[index] for index in record["flops"]})
        record["domain"] = "/".join(roots) if roots else "none"
        if len(roots) > 1:
            errors.append(f"chain {chain} mixes clock domains: {record['domain']}")
        if len(record["flops"]) > max_length:
            errors.append(f"chain {chain} has {len(record['flops'])} flops, over the limit of {max_length}")
        chained[record["domain"]] = chained.get(record["domain"], 0) + len(record["flops"])
    for root, count in sorted(domains.items()):
        if chained.get(root, 0) != count:
            errors.append(f"chains hold {chained.get(root, 0)} {root} flops, the netlist has {count}")
    if sum(len(record["flops"]) for record in chains) != total:
        errors.append(f"chains hold {sum(len(record['flops']) for record in chains)} flops, the netlist has {total} SDFH flops")

    for chain, record in enumerate(chains):
        if record["complete"]:
            polarity = "inverted" if record["parity"] else "true"
            say(f"chain {chain:2d}: {len(record['flops']):4d} flops on {record['domain']}, {polarity} at scan_out[{chain}]")
        else:
            say(f"chain {chain:2d}: {len(record['flops']):4d} flops on {record['domain']} before the trace stops")
    return chains


# Patterns

def chain_pattern(chain):
    lead = [0] * 8
    marker = [1] + [0] * 7
    alternating = [1, 0] * 8
    code = [1, 1] + [int(bit) for bit in format(chain, "06b")] + [0, 0]
    pairs = [0, 0, 1, 1] * 4
    return lead + marker + alternating + code + pairs


def stimulus(chain_count, depth):
    patterns = [chain_pattern(chain) for chain in range(chain_count)]
    cycles = len(patterns[0]) + depth
    streams = [pattern + [0] * (cycles - len(pattern)) for pattern in patterns]
    return streams, cycles


def find_delay(sent, seen, pattern_length):
    for length in range(len(seen) - pattern_length + 1):
        if seen[length] not in "01":
            continue
        polarity = int(seen[length]) ^ sent[0]
        if all(seen[cycle] in "01" and int(seen[cycle]) ^ polarity == sent[cycle - length]
               for cycle in range(length, len(seen))):
            return length, polarity
    return None


def measure(streams, responses, chain, expected):
    """Return the length and polarity at which the whole pattern leaves one chain."""
    seen = [line[len(line) - 1 - chain] for line in responses]
    pattern_length = len(chain_pattern(chain))
    found = find_delay(streams[chain], seen, pattern_length)
    if found:
        return found

    # Name what came out instead
    for other, sent in enumerate(streams):
        if other != chain and find_delay(sent, seen, pattern_length):
            raise CheckFailed(f"scan_out[{chain}] carries the pattern sent into scan_in[{other}]")
    start = expected if expected is not None else len(seen) - 1
    unknown = [cycle for cycle in range(start, len(seen)) if seen[cycle] not in "01"]
    if unknown and expected is not None:
        raise CheckFailed(f"scan_out[{chain}] is unknown ({seen[unknown[0]]}) in cycle {unknown[0]}, "
                          f"after the {expected} shifts that should flush its chain")
    if unknown:
        raise CheckFailed(f"scan_out[{chain}] is still unknown ({seen[-1]}) after {len(seen)} cycles")
    raise CheckFailed(f"the pattern never leaves scan_out[{chain}] whole within {len(seen)} cycles")


# Simulation

def show_progress(log_name, shown):
    with open(log_name) as progress:
        lines = progress.read().splitlines()
    for line in lines[shown:]:
        if line.startswith("scan shift:"):
            print(line, flush=True)
    return len(lines)


def run(command, log_name, timeout, what, echo=False):
    started = time.time()
    shown = 0
    with open(log_name, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            raise CheckFailed(f"{what} could not start: {error}")
        status = None
        while status is None:
            remaining = started + timeout - time.time()
            try:
                status = process.wait(timeout=max(1, min(20 if echo else 60, remaining)))
            except subprocess.TimeoutExpired:
                elapsed = time.time() - started
                if elapsed >= timeout:
                    os.killpg(process.pid, signal.SIGKILL)
                    process.wait()
                    raise CheckFailed(f"{what} timed out after {timeout} s (see {log_name})")
                if not echo:
                    say(f"{what} still running after {elapsed:.0f} s")
                    continue

                shown = show_progress(log_name, shown)
    if echo:
        show_progress(log_name, shown)
    if status != 0:
        with open(log_name) as log:
            lines = [line.rstrip() for line in log if "%Error" in line or "error" in line.lower()]
        for line in lines[:10]:
            print("  " + line)
        raise CheckFailed(f"{what} exited with {status} (see {log_name})")
    return time.time() - started


def simulate(args, top, chain_count, sources, stimulus_name, response_name):
    defines = [f"SCAN_TOP={top}", f"SCAN_CHAINS={chain_count}"]
    plusargs = [f"+stimulus={stimulus_name}", f"+response={response_name}"]
    run_log = os.path.join(args.out, "run.log")
    if args.simulator == "icarus":
        image = os.path.join(args.out, "scan_shift.vvp")
        command = ["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb"]
        command += [f"-D{define}" for define in defines] + sources
        say(f"building with Icarus Verilog ({len(sources)} files)")
        seconds = run(command, os.path.join(args.out, "build.log"), args.timeout, "iverilog")
        say(f"built in {seconds:.0f} s, shifting")
        seconds = run(["vvp", "-n", image] + plusargs, run_log, args.timeout, "vvp", echo=True)
    else:
        objects = os.path.join(args.out, "obj")
        shutil.rmtree(objects, ignore_errors=True)
        command = ["verilator", "--binary", "-j", str(args.threads), "--top-module", "scan_shift_tb",
                   "--Mdir", objects, "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-SPECIFYIGN", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD",
                   "--x-assign", "unique", "--x-initial", "unique", "--output-split", "20000",
                   "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"]
        command += [f"+define+{define}" for define in defines] + sources
        say(f"building with Verilator ({len(sources)} files, {args.threads} threads)")
        seconds = run(command, os.path.join(args.out, "build.log"), args.timeout, "verilator")
        say(f"built in {seconds:.0f} s, shifting")

        # Start every flop at a random value, since two-state simulation has no unknown
        seconds = run([os.path.join(objects, "Vscan_shift_tb"), "+verilator+rand+reset+2",
                       f"+verilator+seed+{args.seed}"] + plusargs, run_log, args.timeout, "simulation", echo=True)
    with open(run_log) as log:
        text = log.read()
    if "SCAN SHIFT DONE" not in text:
        print(text[-2000:])
        raise CheckFailed(f"the testbench did not finish (see {run_log})")
    say(f"shifted in {seconds:.0f} s")


def kit_models(args):
    folder = args.cells
    if not os.path.isdir(folder):
        raise CheckFailed(f"no ASAP7 cell models at {folder}")
    files = sorted(name for name in glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_*.v")) if "_SEQ_" not in name)
    if len(files) < 4:
        raise CheckFailed(f"expected the AO, OA, INVBUF and SIMPLE models in {folder}, found {len(files)}")
    physical = os.path.join(folder, "empty.v")
    if os.path.isfile(physical):
        files.append(physical)

    # Take the kit's flops and clock gates in Icarus only, since they race the clock tree in Verilator
    if args.simulator == "icarus":
        sequential = glob.glob(os.path.join(folder, "asap7sc7p5t_SEQ_RVT_*.v"))
        if not sequential:
            raise CheckFailed(f"no sequential cell models in {folder}")
        files.append(sequential[0])
    else:
        if not os.path.isfile(CELL_MODELS):
            raise CheckFailed(f"missing file {CELL_MODELS}")
        files.append(CELL_MODELS)
    return files


def check(args):
    started = time.time()
    errors = []
    for name in [args.netlist, TESTBENCH] + ([args.expected] if args.expected else []):
        if not os.path.isfile(name):
            raise CheckFailed(f"missing file {name}")
    tool = "iverilog" if args.simulator == "icarus" else "verilator"
    if shutil.which(tool) is None:
        raise CheckFailed(f"{tool} is not on PATH")
    os.makedirs(args.out, exist_ok=True)

    # Read the cell models and the macro models
    macros = sorted(glob.glob(os.path.join(args.macros, "*.sv")))
    if not macros:
        raise CheckFailed(f"no macro models in {args.macros}")
    models = kit_models(args) + macros
    library = Library(models)
    say(f"read {len(library.cells)} cell and macro models")

    # Read the netlist, with every threshold voltage mapped onto the RVT models
    say(f"reading {args.netlist}")
    with open(args.netlist) as handle:
        text = VT_SUFFIX.sub(r"\1R\2", handle.read())
    netlist_copy = os.path.join(args.out, "netlist.v")
    with open(netlist_copy, "w") as handle:
        handle.write(text)
    modules = parse_verilog(text)
    if args.top:
        top = args.top
    else:
        used = {instance[0] for module in modules.values() for instance in module.instances}
        tops = [name for name in modules if name not in used and "scan_in" in modules[name].directions]
        if len(tops) != 1:
            raise CheckFailed(f"cannot tell the top module from {sorted(modules)}; name it with --top")
        top = tops[0]
    if top not in modules:
        raise CheckFailed(f"no module {top} in the netlist")
    module = modules[top]
    absent = [port for port in CONTROL_PORTS if port not in module.directions]
    if absent:
        raise CheckFailed(f"{top} lacks the ports {', '.join(absent)}")
    nested = sorted({instance[0] for instance in module.instances if instance[0] in modules})
    if nested:
        raise CheckFailed(f"the netlist is hierarchical ({', '.join(nested[:3])}); write it flat")

    # Give physical-only cells that the kit does not model an empty module
    stubs = sorted({instance[0] for instance in module.instances if instance[0] not in library.cells}
                   - {instance[0] for instance in module.instances if instance[2]})
    stub_file = os.path.join(args.out, "physical_cells.v")
    with open(stub_file, "w") as handle:
        for cell in stubs:
            handle.write(f"module {cell};\nendmodule\n")
            library.cells[cell] = Module(cell)
    if stubs:
        say(f"treating {', '.join(stubs)} as physical-only cells")
    models.append(stub_file)

    netlist = Netlist(module, library)
    say(f"{top}: {len(module.instances)} instances, {len(netlist.flops)} SDFH scan flops")
    if netlist.unknown_cells:
        listed = ", ".join(f"{cell} ({count})" for cell, count in sorted(netlist.unknown_cells.items())[:8])
        sequential = any(SEQUENTIAL.match(cell) for cell in netlist.unknown_cells)
        reason = ", which includes sequential cells without scan" if sequential else ""
        raise CheckFailed(f"no simulation model for {listed}{reason}")
    if netlist.sequential_cells:
        listed = ", ".join(f"{cell} ({count})" for cell, count in sorted(netlist.sequential_cells.items()))
        errors.append(f"sequential cells without scan: {listed}")

    # Trace the chains and check them against the clock domains
    chain_count = scan_width(module)
    chains = check_structure(netlist, chain_count, args.max_length, errors)
    claimed = None
    if args.expected:
        try:
            with open(args.expected) as handle:
                claimed = [int(length) for length in json.load(handle)["lengths"]]
        except (ValueError, KeyError, TypeError) as error:
            raise CheckFailed(f"{args.expected} holds no list of chain lengths ({error})")
        if len(claimed) != chain_count:
            errors.append(f"{args.expected} claims {len(claimed)} chains, the netlist has {chain_count}")
            claimed = None
    for message in errors:
        say(f"FAIL {message}")

    # Shift the patterns
    known = [len(record["flops"]) for record in chains if record["complete"]] + (claimed or [])
    depth = (max(known) if known else args.max_length) + DEPTH_MARGIN
    streams, cycles = stimulus(chain_count, depth)
    stimulus_name = os.path.join(args.out, "stimulus.txt")
    response_name = os.path.join(args.out, "response.txt")
    with open(stimulus_name, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(streams[chain][cycle]) for chain in reversed(range(chain_count))) + "\n")
    if os.path.exists(response_name):
        os.remove(response_name)
    say(f"shifting {cycles} cycles on core_clk and pclk together")
    sources = models + [netlist_copy, TESTBENCH]
    simulate(args, top, chain_count, sources, stimulus_name, response_name)
    with open(response_name) as handle:
        responses = [line.strip().lower() for line in handle if line.strip()]
    if len(responses) != cycles or any(len(line) != chain_count for line in responses):
        raise CheckFailed(f"the response has {len(responses)} lines, expected {cycles} of {chain_count} bits")

    # Compare every chain with its trace and its claim
    results = []
    for chain, record in enumerate(chains):
        traced = len(record["flops"]) if record["complete"] else None
        try:
            expected = traced if traced is not None else (claimed[chain] if claimed else None)
            length, polarity = measure(streams, responses, chain, expected)
        except CheckFailed as error:
            errors.append(str(error))
            say(f"chain {chain:2d}: FAIL {error}")
            results.append((chain, None, traced, record["domain"]))
            continue
        problems = []
        if traced is None:
            problems.append("its trace is incomplete")
        elif length != traced:
            problems.append(f"traced {traced}")
        elif polarity != record["parity"]:
            problems.append(f"traced polarity {'inverted' if record['parity'] else 'true'}")
        if claimed is not None and length != claimed[chain]:
            problems.append(f"claimed {claimed[chain]}")
        state = "pass" if not problems else "FAIL " + ", ".join(problems)
        polarity_name = "inverted" if polarity else "true"
        say(f"chain {chain:2d}: shifted {length} flops, {polarity_name}, pattern intact, {state}")
        if problems:
            errors.append(f"chain {chain} shifts {length} flops, but " + " and ".join(problems))
        results.append((chain, length, traced, record["domain"]))

    with open(os.path.join(args.out, "chains.json"), "w") as handle:
        json.dump({"netlist": os.path.abspath(args.netlist), "simulator": args.simulator,
                   "chains": [{"chain": chain, "shifted": length, "traced": traced, "domain": domain}
                              for chain, length, traced, domain in results]}, handle, indent=1)
    seconds = time.time() - started
    if errors:
        for message in errors:
            print(f"scan shift: FAIL {message}")
        print(f"scan shift: FAIL, {len(errors)} problems in {seconds:.0f} s")
        return 1
    total = sum(length for _, length, _, _ in results)
    print(f"scan shift: PASS, {chain_count} chains, {total} flops, {seconds:.0f} s")
    return 0


# Hand-written cases

def run_cases(args):
    expected = os.path.join(CASES, "scan_small.json")
    cases = [
        ("scan_small.v", 0, ["PASS"]),
        ("scan_small_cut.v", 1, ["chain 1 is cut", "chain  1: FAIL"]),
        ("scan_small_long.v", 1, ["chain  0: shifted 5 flops", "claimed 4"]),
    ]
    passed = 0
    failed = 0
    for name, status, phrases in cases:
        out = os.path.join(args.out, os.path.splitext(name)[0])
        command = [sys.executable, os.path.abspath(__file__), os.path.join(CASES, name), "--expected", expected,
                   "--out", out, "--simulator", args.simulator, "--cells", args.cells, "--threads", str(args.threads),
                   "--timeout", str(args.timeout)]
        say(f"case {name}, expecting {'a pass' if status == 0 else 'a failure'}")
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in result.stdout.splitlines():
            print("  " + line)
        # Accept a failure only from the checks, never from a tool
        absent = [phrase for phrase in phrases if phrase not in result.stdout]
        broken = "exited with" in result.stdout or "timed out" in result.stdout
        if result.returncode == status and not absent and not broken:
            say(f"case {name} {'passes' if status == 0 else 'fails'} as it should")
            passed += 1
        else:
            reason = "a tool failed" if broken else f"missing '{absent[0]}'" if absent else "wrong exit status"
            say(f"case {name} FAIL, exit {result.returncode}, {reason}")
            failed += 1
    print(f"scan shift cases: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


def main():
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a gate-level netlist.")
    parser.add_argument("netlist", nargs="?", help="gate-level Verilog netlist")
    parser.add_argument("--top", help="top module (found from the netlist when left out)")
    parser.add_argument("--expected", help="JSON file with the claimed chain lengths as {\"lengths\": [...]}")
    parser.add_argument("--simulator", choices=("icarus", "verilator"), default="icarus")
    parser.add_argument("--cells", default=kit, help="folder of the ASAP7 cell Verilog models")
    parser.add_argument("--macros", default=os.path.join(ROOT, "macros"), help="folder of the SRAM macro models")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "scan_shift"))
    parser.add_argument("--max-length", type=int, default=1000)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each build or run")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cases", action="store_true", help="run the hand-written good and broken netlists")
    args = parser.parse_args()

    try:
        if args.cases:
            return run_cases(args)
        if not args.netlist:
            raise CheckFailed("no netlist given")
        return check(args)
    except (CheckFailed, OSError) as error:
        print(f"scan shift: FAIL {error}", flush=True)
        return 1


if __name__ == "__main__":
    sys.exit(main())
