#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
TB = REPO / "tb" / "scan"
MACROS = REPO / "rtl" / "macros"
STDCELL = REPO / "build" / "platform" / "asap7" / "verilog" / "stdcell"
COMBINATIONAL_MODELS = [
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "empty.v",
]
SEQUENTIAL_MODELS = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
VTS = ["L", "R", "SL"]
SHIFT_HIGH = ["scan_en", "test_mode"]
RESETS = ["rst_n", "presetn"]
BANKS = 4
EXTRA_CYCLES = 64
TIMEOUT = 600


class FlushError(Exception):
    pass


class MismatchError(FlushError):
    pass


def fail(message):
    raise FlushError(message)


# ==============================================================================
# LISTING
CHAIN_LINE = re.compile(r"chain (\d+) clock (\S+) length (\d+)")
MEMBER_LINE = re.compile(r"  (\S+)")


class Chain:
    def __init__(self, number, clock, length, origin, module, prefix=""):
        self.number = number
        self.clock = clock
        self.length = length
        self.origin = origin
        self.module = module
        self.prefix = prefix
        self.members = []


def read_listing(path, module):
    path = Path(path)
    if not path.is_file():
        fail(f"no chain listing {path}")
    chains = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        header = CHAIN_LINE.fullmatch(line)
        member = MEMBER_LINE.fullmatch(line)
        if header:
            chains.append(Chain(int(header[1]), header[2], int(header[3]), f"{path}:{number}", module))
        elif member and chains:
            chains[-1].members.append(member[1])
        else:
            fail(f"{path}:{number}: unparsed line {line!r}")
    if not chains:
        fail(f"{path}: no chains")
    for chain in chains:
        if len(chain.members) != chain.length:
            fail(f"{chain.origin}: chain {chain.number} gives length {chain.length} "
                 f"but lists {len(chain.members)} flops")
    return chains


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


# ==============================================================================
# NETLIST
# Statement-level reading of the structural Verilog that OpenROAD writes.
MODULE = re.compile(r"\bmodule\s+(\\\S+|\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", re.S)
STATEMENT = re.compile(r"[^;]*;")
DECLARATION = re.compile(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.*)", re.S)
ASSIGN = re.compile(r"assign\s+(.*?)\s*=\s*(.*)", re.S)
INSTANCE = re.compile(r"(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*)\)", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
IDENTIFIER = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*")
CONSTANT = re.compile(r"\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+")
SELECT = re.compile(r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*(?:\[(\d+)(?::(\d+))?\])?")


class Instance:
    def __init__(self, cell, name, pins, span):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.span = span


class Module:
    def __init__(self, name, path, text, header):
        self.name = name
        self.path = path
        self.text = text
        self.header = header
        self.ports = {}
        self.order = []
        self.widths = {}
        self.declarations = []
        self.assigns = []
        self.instances = {}

    def bits(self, expression):
        expression = expression.strip()
        if not expression or CONSTANT.fullmatch(expression):
            return []
        if expression.startswith("{") and expression.endswith("}"):
            return [bit for item in expression[1:-1].split(",") for bit in self.bits(item)]
        select = SELECT.fullmatch(expression)
        if not select:
            fail(f"{self.path}: unparsed net expression {expression!r} in {self.name}")
        name = strip_escape(select[1])
        if select[2] is None:
            width = self.widths.get(name)
            return [name] if width is None else [f"{name}[{index}]" for index in range(width - 1, -1, -1)]
        if select[3] is None:
            return [f"{name}[{select[2]}]"]
        high, low = int(select[2]), int(select[3])
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def strip_escape(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    path = Path(path)
    if not path.is_file():
        fail(f"no netlist {path}")
    text = path.read_text()
    modules = {}
    covered = 0
    for match in MODULE.finditer(text):
        if text[covered:match.start()].strip():
            fail(f"{path}: unparsed text before module {match[1]}")
        covered = match.end()
        module = Module(strip_escape(match[1]), path, text, text[match.start():match.start(3)])
        body_end = match.start(3)
        for statement in STATEMENT.finditer(text, match.start(3), match.end(3)):
            read_statement(module, statement[0], statement.start())
            body_end = statement.end()
        if text[body_end:match.end(3)].strip():
            fail(f"{path}: unparsed text at the end of module {module.name}")
        modules[module.name] = module
    if text[covered:].strip() or not modules:
        fail(f"{path}: unparsed text after the last module")
    return modules


def read_statement(module, statement, offset):
    body = statement.strip().rstrip(";").strip()
    if not body:
        return
    declaration = DECLARATION.fullmatch(body)
    if declaration:
        kind, high, low, names = declaration.groups()
        module.declarations.append(statement)
        width = abs(int(high) - int(low)) + 1 if high is not None else None
        if high is not None and int(low) != 0:
            fail(f"{module.path}: range [{high}:{low}] of {names} does not end at 0")
        for name in IDENTIFIER.findall(names):
            name = strip_escape(name)
            if width is not None:
                module.widths[name] = width
            if kind != "wire":
                module.ports[name] = (kind, width or 1)
                module.order.append(name)
        return
    assign = ASSIGN.fullmatch(body)
    if assign:
        module.declarations.append(statement)
        module.assigns.append((module.bits(assign[1]), module.bits(assign[2])))
        return
    instance = INSTANCE.fullmatch(body)
    if not instance:
        fail(f"{module.path}: unparsed statement in module {module.name}: {body[:120]!r}")
    connections = instance[3]
    if PIN.sub("", connections).replace(",", "").strip():
        fail(f"{module.path}: unparsed connections of {instance[2]}: {connections[:120]!r}")
    name = strip_escape(instance[2])
    module.instances[name] = Instance(strip_escape(instance[1]), name, dict(PIN.findall(connections)),
                                      (offset, offset + len(statement)))


def replace_pin(text, instance, pin, net):
    start, end = instance.span
    pattern = re.compile(r"\.%s\s*\(\s*[^()]*?\s*\)" % pin)
    statement = text[start:end]
    if len(pattern.findall(statement)) != 1:
        fail(f"no single {pin} connection on {instance.name}")
    return pattern.sub(lambda _: f".{pin}({net} )", statement)


def rewrite(text, changes):
    edits = {}
    for instance, pin, net in changes:
        statement = edits.get(instance.span, text[instance.span[0]:instance.span[1]])
        shifted = Instance(instance.cell, instance.name, instance.pins, (0, len(statement)))
        edits[instance.span] = replace_pin(statement, shifted, pin, net)
    for (start, end), statement in sorted(edits.items(), reverse=True):
        text = text[:start] + statement + text[end:]
    return text


# ==============================================================================
# CELL MODELS
MODEL_BLOCK = re.compile(r"^module\s+(\w+)\b.*?^endmodule\b", re.S | re.M)


class Library:
    def __init__(self):
        for name in COMBINATIONAL_MODELS + [SEQUENTIAL_MODELS]:
            if not (STDCELL / name).is_file():
                fail(f"no cell model {STDCELL / name}")
        self.blocks = []
        for name in COMBINATIONAL_MODELS:
            for match in MODEL_BLOCK.finditer((STDCELL / name).read_text()):
                if not match[1].endswith("_ASAP7_75t_R"):
                    fail(f"{name}: model {match[1]} is not an RVT cell")
                self.blocks.append(match[0])

        # Output pins of every model, for the cone of the shift path.
        self.outputs = {}
        for block in self.blocks:
            base = re.match(r"module\s+(\w+)_ASAP7_75t_R\b", block)[1]
            outputs = set(IDENTIFIER.findall(" ".join(re.findall(r"^\s*output\s+([^;]*);", block, re.M))))
            for vt in VTS:
                self.outputs[f"{base}_ASAP7_75t_{vt}"] = outputs
        scan_cells = (TB / "scan_cells.v").read_text()
        for kind, cell in re.findall(r"^`(SCAN_FLOP|CLOCK_GATE)\((\w+)\)", scan_cells, re.M):
            self.outputs[cell] = {"QN"} if kind == "SCAN_FLOP" else {"GCLK"}
        self.macros = {}
        for path in sorted(MACROS.glob("*.sv")):
            text = path.read_text()
            for name in re.findall(r"^module\s+(\w+)", text, re.M):
                self.macros[name] = path
                self.outputs[name] = set(re.findall(r"\boutput\s+(?:logic\s+)?(?:\[[^]]*\]\s*)?(\w+)", text))
        self.sequential = {re.sub(r"_R$", "", name)
                           for name in MODEL_BLOCK.findall((STDCELL / SEQUENTIAL_MODELS).read_text())}

    # The platform ships RVT models only, and a cell's function does not
    # depend on its threshold voltage.
    def write(self, path):
        lines = ["`timescale 1ns/1ps"]
        for vt in VTS:
            for block in self.blocks:
                lines += ["`celldefine",
                          re.sub(r"^module\s+(\w+)_ASAP7_75t_R\b", rf"module \1_ASAP7_75t_{vt}", block, count=1),
                          "`endcelldefine"]
        path.write_text("\n".join(lines) + "\n")

    def is_sequential(self, cell):
        return re.sub(r"_(L|R|SL)$", "", cell) in self.sequential


# ==============================================================================
# LEVELS
class Level:
    def __init__(self, name, top, modules, netlists, chains):
        self.name = name
        self.top = top
        self.modules = modules
        self.netlists = netlists
        self.chains = sorted(chains, key=lambda chain: chain.number)


def bank_level(netlist, listing):
    modules = read_netlist(netlist)
    if "vmu_bank" not in modules:
        fail(f"{netlist}: no module vmu_bank")
    return Level("bank", "vmu_bank", modules, {"vmu_bank": Path(netlist)}, read_listing(listing, "vmu_bank"))


def top_level(netlist, listing, bank_netlist, bank_listing):
    modules = read_netlist(netlist)
    if "gyor_vmu" not in modules:
        fail(f"{netlist}: no module gyor_vmu")
    if "vmu_bank" in modules:
        fail(f"{netlist}: defines vmu_bank itself, expected the partition from {bank_netlist}")
    bank_modules = read_netlist(bank_netlist)
    if "vmu_bank" not in bank_modules:
        fail(f"{bank_netlist}: no module vmu_bank")
    modules.update(bank_modules)
    chains = read_listing(listing, "gyor_vmu")

    # Chain i of u_bank<b> is chain 4b + i of the top.
    bank_chains = read_listing(bank_listing, "vmu_bank")
    for bank in range(BANKS):
        instance = modules["gyor_vmu"].instances.get(f"u_bank{bank}")
        if instance is None or instance.cell != "vmu_bank":
            fail(f"{netlist}: no instance u_bank{bank} of vmu_bank")
        for chain in bank_chains:
            copy = Chain(len(bank_chains) * bank + chain.number, chain.clock, chain.length, chain.origin,
                         "vmu_bank", f"u_bank{bank}.")
            copy.members = chain.members
            chains.append(copy)
    return Level("top", "gyor_vmu", modules, {"gyor_vmu": Path(netlist), "vmu_bank": Path(bank_netlist)}, chains)


def check_chains(level, library):
    top = level.modules[level.top]
    for port in ["scan_in", "scan_out"] + SHIFT_HIGH:
        if port not in top.ports:
            fail(f"{level.top}: no port {port}")
    width = top.ports["scan_in"][1]
    if top.ports["scan_out"][1] != width:
        fail(f"{level.top}: scan_in has {width} bits and scan_out {top.ports['scan_out'][1]}")
    numbers = [chain.number for chain in level.chains]
    if numbers != list(range(width)):
        fail(f"{level.top}: the listings give chains {', '.join(map(str, numbers))}, "
             f"the ports 0 to {width - 1}")
    for clock in {chain.clock for chain in level.chains}:
        if top.ports.get(clock, ("",))[0] != "input":
            fail(f"{level.top}: listed clock {clock} is no input port")

    # Every scan flop in exactly one chain, and no other sequential cell.
    listed = {}
    listings = set()
    for chain in level.chains:
        if id(chain.members) in listings:
            continue
        listings.add(id(chain.members))
        module = level.modules[chain.module]
        for position, odb_name in enumerate(chain.members):
            name = unescape(odb_name)
            instance = module.instances.get(name)
            if instance is None:
                fail(f"{chain.origin}: chain {chain.number} position {position}: "
                     f"no instance {odb_name} in {chain.module} ({module.path})")
            if not instance.cell.startswith("SDFH"):
                fail(f"{chain.origin}: chain {chain.number} position {position}: "
                     f"{odb_name} is a {instance.cell}, not a scan flop")
            key = (chain.module, name)
            if key in listed:
                fail(f"{chain.origin}: {odb_name} is listed twice, in chains {listed[key]} and {chain.number}")
            listed[key] = chain.number
    for module in level.modules.values():
        for instance in module.instances.values():
            if instance.cell.startswith("SDFH") and (module.name, instance.name) not in listed:
                fail(f"{module.name}: scan flop {instance.name} is in no chain")
            if library.is_sequential(instance.cell) and not re.match(r"(SDFH|ICG)", instance.cell):
                fail(f"{module.name}: {instance.name} is a {instance.cell}, which has no place in a chain")


# ==============================================================================
# SHIFT CONE
# The flush simulates the fan-in of every scan flop's SI, SE and CLK pins and
# of the scan outputs. Flop D and clock gate ENA pins are cut, so a flop
# whose SE is not high, or a gate whose SE is not, turns unknown and fails.
CUT_PINS = {"SDFH": "D", "ICG": "ENA"}


def cut_pin(cell):
    return next((pin for prefix, pin in CUT_PINS.items() if cell.startswith(prefix)), None)


class Cone:
    def __init__(self, kept, reached_inputs, child_needs):
        self.kept = kept
        self.reached_inputs = reached_inputs
        self.child_needs = child_needs


def trace(module, roots, library, modules, child_inputs):
    drivers = {}
    for instance in module.instances.values():
        child = modules.get(instance.cell)
        if child is not None:
            outputs = {name for name, (kind, _) in child.ports.items() if kind == "output"}
        elif instance.cell in library.outputs:
            outputs = library.outputs[instance.cell]
        else:
            fail(f"no simulation model for cell {instance.cell} ({instance.name} in {module.name})")
        for pin in outputs & instance.pins.keys():
            bits = module.bits(instance.pins[pin])
            if child is None:
                pairs = [(bit, pin) for bit in bits]
            else:
                # A partition output bit by bit, where the widths agree.
                child_bits = child.bits(pin)
                pairs = zip(bits, child_bits) if len(bits) == len(child_bits) else \
                    [(bit, child_bit) for bit in bits for child_bit in child_bits]
            for bit, source in pairs:
                drivers.setdefault(bit, []).append((instance, source))
    for targets, sources in module.assigns:
        for target in targets:
            drivers.setdefault(target, []).append((None, sources))

    input_ports = {name for name, (kind, _) in module.ports.items() if kind == "input"}
    kept = set()
    reached_inputs = set()
    child_needs = {}
    seen = set()
    pending = list(roots)
    while pending:
        bit = pending.pop()
        if bit in seen:
            continue
        seen.add(bit)
        port = bit.split("[")[0]
        if port in input_ports:
            reached_inputs.add(port)
        for instance, source in drivers.get(bit, []):
            if instance is None:
                pending += source
                continue
            kept.add(instance.name)
            if instance.cell in modules:
                child_needs.setdefault(instance.cell, set()).add(source)
                inputs = child_inputs.get(instance.cell, set())
            elif library.is_sequential(instance.cell) and cut_pin(instance.cell) is None:
                fail(f"{instance.name} ({instance.cell}) drives the shift path and has no shift model")
            else:
                inputs = set(instance.pins) - library.outputs.get(instance.cell, set()) - {cut_pin(instance.cell)}
            for input_pin in inputs:
                if input_pin in instance.pins:
                    pending += module.bits(instance.pins[input_pin])
    return Cone(kept, reached_inputs, child_needs)


def shift_roots(module, members):
    roots = []
    for name in members:
        instance = module.instances[name]
        for pin in ("SI", "SE", "CLK"):
            roots += module.bits(instance.pins.get(pin, ""))
    return roots


def group_members(level, chains):
    members = {name: set() for name in level.modules}
    for chain in chains:
        members[chain.module] |= {unescape(name) for name in chain.members}
    return members


def shift_cone(level, library, chains):
    members = group_members(level, chains)
    top = level.modules[level.top]
    children = [name for name in level.modules if name != level.top]
    needs = {child: set() for child in children}
    while True:
        cones = {}
        for child in children:
            module = level.modules[child]
            roots = shift_roots(module, members[child]) + sorted(needs[child])
            cones[child] = trace(module, roots, library, level.modules, {})
        roots = shift_roots(top, members[level.top]) + [f"scan_out[{chain.number}]" for chain in chains]
        cones[level.top] = trace(top, roots, library, level.modules,
                                 {child: cones[child].reached_inputs for child in children})
        grown = False
        for child, bits in cones[level.top].child_needs.items():
            if not bits <= needs[child]:
                needs[child] |= bits
                grown = True
        if not grown:
            used = {top.instances[name].cell for name in cones[level.top].kept}
            return {name: cone for name, cone in cones.items() if name == level.top or name in used}, members


def write_cone(module, cone, members, path):
    lines = [module.header]
    lines += [statement.strip("\n") for statement in module.declarations]
    for instance in module.instances.values():
        if instance.name not in cone.kept and instance.name not in members:
            continue
        pin = cut_pin(instance.cell)
        statement = module.text[instance.span[0]:instance.span[1]]
        if pin and pin in instance.pins:
            statement = replace_pin(module.text, instance, pin, "")
        lines.append(statement.strip("\n"))
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


# ==============================================================================
# TESTBENCH
def write_dut(level, chains, cycles, path):
    top = level.modules[level.top]
    clocks = {chain.clock for chain in level.chains}
    offsets = []
    total = 0
    for chain in chains:
        offsets.append(total)
        total += chain.length

    lines = [f"localparam int PORTS = {len(level.chains)};",
             f"localparam int CHAINS = {len(chains)};",
             f"localparam int TOTAL = {total};",
             f"localparam int CYCLES = {cycles};",
             ""]
    for function, values in (("chain_port", [chain.number for chain in chains]), ("chain_offset", offsets),
                             ("chain_length", [chain.length for chain in chains])):
        lines += [f"function automatic int {function}(int index);", "  case (index)"]
        lines += [f"    {index}: return {value};" for index, value in enumerate(values)]
        lines += ["  endcase", "  return 0;", "endfunction", ""]
    lines += ["logic clk;",
              "logic [PORTS-1:0] scan_in;",
              "wire [PORTS-1:0] scan_out;",
              "wire [TOTAL-1:0] state;",
              ""]

    # Every clock in phase, scan enable and test mode high, resets released,
    # every other input low.
    connections = []
    for name in top.order:
        kind, width = top.ports[name]
        if name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif kind == "output":
            connections.append(f".{verilog_name(name)}()")
        elif kind != "input":
            fail(f"{level.top}: port {name} is an {kind}")
        elif name in clocks:
            connections.append(f".{verilog_name(name)}(clk)")
        elif name in SHIFT_HIGH or name in RESETS:
            if width != 1:
                fail(f"{level.top}: {name} has {width} bits")
            connections.append(f".{verilog_name(name)}(1'b1)")
        else:
            connections.append(f".{verilog_name(name)}({width}'b0)")
    lines.append(f"{level.top} dut (")
    lines.append(",\n".join("  " + connection for connection in connections))
    lines += [");", ""]

    for chain, offset in zip(chains, offsets):
        for position, odb_name in enumerate(chain.members):
            lines.append(f"assign state[{offset + position}] = "
                         f"dut.{chain.prefix}{verilog_name(unescape(odb_name))}.QN;")
    path.write_text("\n".join(lines) + "\n")


def shift_cycles(level):
    cycles = max(chain.length for chain in level.chains) + EXTRA_CYCLES
    if len(level.chains) * cycles >= 2 ** 20 - 1:
        fail(f"{len(level.chains)} chains of {cycles} cycles do not fit in one period of the 20-bit LFSR")
    return cycles


def expected_counts(chains, cycles):
    state_checks = sum(cycles - position for chain in chains for position in range(chain.length))
    out_checks = sum(cycles - chain.length + 1 for chain in chains)
    return [len(chains), sum(chain.length for chain in chains), cycles, state_checks, out_checks]


# Icarus slows down far faster than the design grows (four partitions take
# about eight times as long as one), so the chains of each partition
# instance and those of the level's own flops are simulated apart.
def chain_groups(level, full):
    if full:
        return {"all": level.chains}
    groups = {}
    for chain in level.chains:
        groups.setdefault(chain.prefix.rstrip(".") or "own", []).append(chain)
    return groups


def simulate(level, library, work, full, jobs, log):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    work.mkdir(parents=True, exist_ok=True)
    library.write(work / "asap7_cells.v")
    cycles = shift_cycles(level)
    groups = chain_groups(level, full)
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        runs = [pool.submit(simulate_group, level, library, name, chains, cycles, work, full)
                for name, chains in groups.items()]
        results = [run.result() for run in runs]

    mismatches = []
    for name, lines, error in results:
        for line in lines:
            log(line if len(groups) == 1 else f"{name}: {line}")
        if isinstance(error, MismatchError):
            mismatches.append(f"{name}: {error}" if len(groups) > 1 else str(error))
        elif error is not None:
            raise error
    if mismatches:
        raise MismatchError("; ".join(mismatches))
    want = expected_counts(level.chains, cycles)
    log(f"{want[0]} chains, {want[1]} flops, {want[2]} shift cycles, "
        f"{want[3]} state and {want[4]} scan_out comparisons, all as expected")


def simulate_group(level, library, name, chains, cycles, work, full):
    lines = []
    try:
        run_group(level, library, chains, cycles, work / name, full, lines.append)
    except (FlushError, subprocess.TimeoutExpired) as error:
        if isinstance(error, subprocess.TimeoutExpired):
            error = FlushError(f"{error.cmd[0]} timed out after {error.timeout} s")
        return name, lines, error
    return name, lines, None


def run_group(level, library, chains, cycles, work, full, log):
    work.mkdir(parents=True, exist_ok=True)
    if full:
        netlists = list(level.netlists.values())
        cells = {instance.cell for module in level.modules.values() for instance in module.instances.values()}
    else:
        cones, members = shift_cone(level, library, chains)
        netlists = []
        cells = set()
        for name, cone in cones.items():
            module = level.modules[name]
            netlists.append(work / f"{name}_shift.v")
            write_cone(module, cone, members[name], netlists[-1])
            cells |= {module.instances[kept].cell for kept in cone.kept | members[name]}
            log(f"{name}: {len(cone.kept | members[name])} of {len(module.instances)} instances on the shift path")
    sources = []
    for cell in sorted(cells):
        if cell in library.macros and library.macros[cell] not in sources:
            sources.append(library.macros[cell])
        elif cell not in library.outputs and cell not in level.modules:
            fail(f"no simulation model for cell {cell}")

    write_dut(level, chains, cycles, work / "scan_flush_dut.svh")
    compile_command = ["iverilog", "-g2012", "-o", str(work / "scan_flush.vvp"), "-s", "scan_flush_tb",
                       "-I", str(work), str(TB / "scan_flush_tb.sv"), str(TB / "scan_cells.v"),
                       str(work.parent / "asap7_cells.v")] + [str(path) for path in sources + netlists]
    started = time.monotonic()
    with open(work / "iverilog.log", "w") as output:
        result = subprocess.run(compile_command, stdout=output, stderr=subprocess.STDOUT, timeout=TIMEOUT)
    if result.returncode != 0:
        fail(f"iverilog failed: {first_error(work / 'iverilog.log')} (see {work / 'iverilog.log'})")
    compiled = time.monotonic()
    with open(work / "scan_flush.log", "w") as output:
        result = subprocess.run(["vvp", "-n", str(work / "scan_flush.vvp")], stdout=output,
                                stderr=subprocess.STDOUT, timeout=TIMEOUT)
    log(f"compile {compiled - started:.1f} s, shift {time.monotonic() - compiled:.1f} s")
    if result.returncode != 0:
        fail(f"vvp exited with {result.returncode}, see {work / 'scan_flush.log'}")
    judge(work / "scan_flush.log", chains, cycles, log)


def first_error(path):
    lines = path.read_text().splitlines()
    return next((line.strip() for line in lines if "error" in line.lower()), lines[-1] if lines else "no output")


SUMMARY = re.compile(r"SUMMARY chains (\d+) flops (\d+) cycles (\d+) state_checks (\d+) "
                     r"out_checks (\d+) state_errors (\d+) out_errors (\d+)")
STATE_MISMATCH = re.compile(r"MISMATCH chain (\d+) position (\d+) cycle (\d+) expected (\S) got (\S)")
OUT_MISMATCH = re.compile(r"MISMATCH chain (\d+) scan_out cycle (\d+) expected (\S) got (\S)")
CHAIN_ERRORS = re.compile(r"CHAIN (\d+) state_errors (\d+) out_errors (\d+)")
FINISH = re.compile(r".*: \$finish called at \d+ \(1ps\)")


def judge(path, chains, cycles, log):
    by_number = {chain.number: chain for chain in chains}
    summary = None
    verdicts = []
    problems = []
    for line in path.read_text().splitlines():
        if match := STATE_MISMATCH.fullmatch(line):
            chain = by_number[int(match[1])]
            position = int(match[2])
            problems.append(f"chain {chain.number} position {position} "
                            f"({chain.prefix}{chain.members[position]}) at cycle {match[3]}: "
                            f"expected {match[4]}, got {match[5]}")
        elif match := OUT_MISMATCH.fullmatch(line):
            problems.append(f"chain {match[1]} scan_out at cycle {match[2]}: "
                            f"expected {match[3]}, got {match[4]}")
        elif match := CHAIN_ERRORS.fullmatch(line):
            problems.append(f"chain {match[1]}: {match[2]} cycles with state and {match[3]} "
                            f"with scan_out mismatches")
        elif match := SUMMARY.fullmatch(line):
            summary = [int(value) for value in match.groups()]
        elif line in ("SCAN FLUSH PASS", "SCAN FLUSH FAIL"):
            verdicts.append(line)
        elif not FINISH.fullmatch(line):
            fail(f"{path}: unexpected simulator output {line!r}")
    if summary is None or len(verdicts) != 1:
        fail(f"{path}: no summary and verdict from the testbench")
    want = expected_counts(chains, cycles)
    if summary[:5] != want:
        fail(f"{path}: the testbench made {summary[:5]} (chains, flops, cycles, state and scan_out checks), "
             f"expected {want}")
    if summary[5] or summary[6] or verdicts[0] != "SCAN FLUSH PASS":
        for problem in problems:
            log("  " + problem)
        raise MismatchError(f"{summary[5]} cycles with state and {summary[6]} with scan_out mismatches")
    return summary


# ==============================================================================
# BAD INPUTS
def bad_cases(level, listing_path):
    chain = next(chain for chain in level.chains if chain.module == level.top)
    if chain.length < 8:
        fail(f"chain {chain.number} is too short for the bad inputs")
    module = level.modules[level.top]
    text = module.text
    middle = chain.length // 2
    first, second, third = (module.instances[unescape(name)] for name in chain.members[middle:middle + 3])
    where = f"chain {chain.number} positions {middle} and {middle + 1}"

    # Exchanging two neighbours rotates the SI connections of three flops.
    cases = [
        ("si_swap", f"SI pins of two neighbours swapped, {where}",
         rewrite(text, [(first, "SI", second.pins["SI"]), (second, "SI", first.pins["SI"])]), None),
        ("reorder", f"two neighbours exchanged, {where}",
         rewrite(text, [(second, "SI", first.pins["SI"]), (first, "SI", third.pins["SI"]),
                        (third, "SI", second.pins["SI"])]), None),
        ("si_open", f"SI left open, chain {chain.number} position {middle}",
         rewrite(text, [(first, "SI", "")]), None),
        ("si_tied", f"SI tied low, chain {chain.number} position {middle}",
         rewrite(text, [(first, "SI", "1'b0")]), None),
    ]

    lines = Path(listing_path).read_text().splitlines()
    header = next(index for index, line in enumerate(lines)
                  if (match := CHAIN_LINE.fullmatch(line)) and int(match[1]) == chain.number)
    lines[header + 1 + middle], lines[header + 2 + middle] = lines[header + 2 + middle], lines[header + 1 + middle]
    cases.append(("listing_swap", f"two names swapped in the listing, {where}", None, "\n".join(lines) + "\n"))
    return level.netlists[level.top], cases


# ==============================================================================
# MAIN
def netlist_from(path, work, log):
    path = Path(path)
    if path.suffix != ".odb":
        return path
    if not path.is_file():
        fail(f"no database {path}")
    if shutil.which("openroad") is None:
        fail("openroad not found")
    work.mkdir(parents=True, exist_ok=True)
    netlist = work / (path.stem + ".v")
    script = work / (path.stem + "_write.tcl")
    script.write_text(f"read_db {path}\nwrite_verilog {netlist}\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True, timeout=TIMEOUT)
    if result.returncode != 0 or not netlist.is_file():
        fail(f"openroad could not write {netlist} from {path}:\n{result.stdout[-2000:]}")
    log(f"netlist {netlist} written from {path}")
    return netlist


def bad_run(case, args, library, work, netlist_path):
    name, description, netlist_text, listing_text = case
    lines = [f"bad input {name}: {description}"]
    case_work = work / name
    case_work.mkdir(parents=True)
    case_args = argparse.Namespace(**vars(args))
    if netlist_text is not None:
        case_args.netlist = case_work / netlist_path.name
        case_args.netlist.write_text(netlist_text)
    if listing_text is not None:
        case_args.listing = case_work / "scan_chains.txt"
        case_args.listing.write_text(listing_text)
    try:
        flush(case_args, library, case_work, lambda message: lines.append(f"  {message}"), 1)
    except MismatchError as error:
        lines.append(f"bad input {name} failed as it must: {error}")
        return name, True, lines
    except FlushError as error:
        lines.append(f"bad input {name} failed before the shift, which proves nothing: {error}")
        return name, False, lines
    except subprocess.TimeoutExpired as error:
        lines.append(f"bad input {name}: {error.cmd[0]} timed out after {error.timeout} s")
        return name, False, lines
    lines.append(f"bad input {name} PASSED the flush")
    return name, False, lines


# A database is written out once, and later runs take the netlist.
def flush(args, library, work, log, jobs):
    args.netlist = netlist_from(args.netlist, work / "netlist", log)
    if args.level == "bank":
        level = bank_level(args.netlist, args.listing)
    else:
        if not args.bank_netlist or not args.bank_listing:
            fail("the top needs --bank-netlist and --bank-listing")
        args.bank_netlist = netlist_from(args.bank_netlist, work / "netlist", log)
        level = top_level(args.netlist, args.listing, args.bank_netlist, args.bank_listing)
    check_chains(level, library)
    for chain in level.chains:
        log(f"chain {chain.number}: {chain.length} flops on {chain.clock}")
    simulate(level, library, work / "sim", args.full, jobs, log)
    return level


def main():
    parser = argparse.ArgumentParser(description="Scan-shift flush of a netlist through every chain.")
    parser.add_argument("level", choices=["bank", "top"])
    parser.add_argument("--netlist", required=True, help="netlist (.v) or database (.odb) of the level")
    parser.add_argument("--listing", required=True, help="scan_chains.txt of the level")
    parser.add_argument("--bank-netlist", help="partition netlist or database, for the top")
    parser.add_argument("--bank-listing", help="partition scan_chains.txt, for the top")
    parser.add_argument("--out", required=True, help="work folder, emptied first")
    parser.add_argument("--full", action="store_true", help="simulate every cell, not only the shift path")
    parser.add_argument("--bad", action="store_true", help="also run the bad inputs, each of which must fail")
    parser.add_argument("--jobs", type=int, default=2, help="simulations run at once")
    args = parser.parse_args()

    work = Path(args.out).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    def log(message):
        print(f"scan-flush {args.level}: {message}", flush=True)

    started = time.monotonic()
    try:
        library = Library()
        level = flush(args, library, work / "clean", log, args.jobs)
        log(f"PASS in {time.monotonic() - started:.1f} s")
        if not args.bad:
            return 0

        # Against the clean run above, each bad input must fail in the shift.
        netlist_path, cases = bad_cases(level, args.listing)
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            runs = [pool.submit(bad_run, case, args, library, work, netlist_path) for case in cases]
            escaped = []
            for run in runs:
                name, caught, lines = run.result()
                for line in lines:
                    log(line)
                if not caught:
                    escaped.append(name)
        if escaped:
            fail(f"bad inputs not caught: {', '.join(escaped)}")
        log(f"all {len(cases)} bad inputs caught, {time.monotonic() - started:.1f} s in all")
        return 0
    except FlushError as error:
        log(f"FAIL: {error}")
        return 1
    except subprocess.TimeoutExpired as error:
        log(f"FAIL: {error.cmd[0]} timed out after {error.timeout} s")
        return 1


if __name__ == "__main__":
    sys.exit(main())
