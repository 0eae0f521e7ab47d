#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import threading
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
STDCELL = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "dff.v",
    "empty.v",
]
SEQ_MODELS = ROOT / "tb/cells/asap7_seq.v"
MACRO_MODELS = ROOT / "tb/macros"
BENCH = ROOT / "tb/scan_shift_tb.sv"
SHIFT_PERIOD_NS = 10
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICGx\d+(p\d+)?(DC)?$")

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<mark>[()\[\]{}.,;:#=])
  | (?P<other>.)
""", re.S | re.X)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [(name, None)]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise NetlistError(f"unexpected character {match.group()!r} on line {line}")
        value = match.group()
        tokens.append(value[1:] if kind == "escaped" else value)
    return tokens


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.at = 0
        self.path = path

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.path}: ends inside a statement")
        if expected is not None and token != expected:
            context = " ".join(self.tokens[max(0, self.at - 5):self.at + 3])
            raise NetlistError(f"{self.path}: expected {expected!r}, found {token!r} near: {context}")
        self.at += 1
        return token

    def modules(self):
        found = {}
        while self.peek() is not None:
            self.take("module")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        self.take("(")
        while self.peek() != ")":
            self.take()
        self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            keyword = self.peek()
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif keyword == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns.extend(zip(left, right))
            else:
                self.instance(module)
        self.take("endmodule")
        return module

    def declaration(self, module):
        keyword = self.take()
        if self.peek() in ("wire", "reg"):
            self.take()
        bounds = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.take()
            if bounds:
                module.ranges[name] = bounds
            if keyword != "wire":
                module.ports[name] = keyword
            if self.take() == ";":
                break

    def instance(self, module):
        cell = self.take()
        if self.peek() == "#":
            self.take("#")
            self.skip_group()
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append(Instance(cell, name, pins))

    def skip_group(self):
        depth = 0
        while True:
            token = self.take()
            depth += token == "("
            depth -= token == ")"
            if depth == 0:
                return

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        token = self.take()
        if "'" in token:
            return constant_bits(token)
        if self.peek() != "[":
            return module.bits(token)
        self.take("[")
        high = int(self.take())
        low = high
        if self.peek() == ":":
            self.take(":")
            low = int(self.take())
        self.take("]")
        step = -1 if high >= low else 1
        return [(token, index) for index in range(high, low + step, step)]


def constant_bits(token):
    width, value = token.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        bits = format(int(digits), "b")
    else:
        bits = "".join(digit * per_digit if digit in "xz" else format(int(digit, 16), f"0{per_digit}b") for digit in digits)
    size = int(width) if width else len(bits)
    bits = bits.rjust(size, "0")[-size:]
    return [("'" + bit, None) for bit in bits]


def read_netlists(paths):
    modules = {}
    for path in paths:
        print(f"scan_shift: reading {path}")
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error.strerror}")
        found = Parser(tokenize(text), path).modules()
        if not found:
            raise NetlistError(f"{path} holds no module")
        for name, module in found.items():
            print(f"scan_shift: {name}: {len(module.instances)} instances")
        modules.update(found)
    return modules


def read_models(paths):
    """Return the text and the pin directions of every module in the model files."""
    models = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*module\s+(\w+)\b.*?^\s*endmodule\b", text, re.M | re.S):
            directions = {}
            direction = None
            for word in re.findall(r"\w+|;|\)", match.group()):
                if word in ("input", "output", "inout"):
                    direction = word
                elif word in (";", ")"):
                    direction = None
                elif direction and word not in ("reg", "wire", "logic") and not word.isdigit():
                    directions[word] = direction
            models[match.group(1)] = (match.group(), directions, path)
    return models


class ChainList:
    def __init__(self, path):
        self.path = path
        self.order = {}
        self.clocks = {}


def read_chain_lists(entries, top):
    """Read the flop order of each chain, and its clock where the list gives one, by module."""
    lists = {}
    for entry in entries:
        module, _, path = entry.rpartition("=")
        module = module or top
        if module in lists:
            raise NetlistError(f"two chain lists are given for {module}")
        print(f"scan_shift: reading the chains of {module} from {path}")
        listed = lists[module] = ChainList(path)
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error.strerror}")
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) not in (2, 3) or not fields[0].isdigit():
                raise NetlistError(f"{path}:{number}: cannot read {line!r}")
            chain = int(fields[0])
            if len(fields) == 3:
                clock = listed.clocks.setdefault(chain, fields[1])
                if clock != fields[1]:
                    raise NetlistError(f"{path}:{number}: chain {chain} is on {fields[1]} here and on {clock} above")
            # Placement writes the flop names as the database holds them, with escaped brackets.
            listed.order.setdefault(chain, []).append(fields[-1].replace("\\", ""))
        if not listed.order:
            raise NetlistError(f"{path} lists no chain")
    return lists


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def chain_owners(module, modules):
    """Return the number of a level's own chains and the owner of each of its chains.

    The level's own chains come first.  Each hardened block instance follows with all of its
    chains in the block's order, and the instances follow in the order of their names, so bank
    chain c of u_bankb is chain own + 5b + c of the top.  An owner is None for an own chain, else
    the block instance, its module and its chain."""
    if "scan_out" not in module.ports or "scan_in" not in module.ports:
        raise NetlistError(f"{module.name} has no scan_in or scan_out port")
    blocks = sorted((instance for instance in module.instances if instance.cell in modules),
                    key=lambda instance: natural_key(instance.name))
    total = len(module.bits("scan_out"))
    inner_counts = []
    for block in blocks:
        child = modules[block.cell]
        if "scan_out" not in child.ports:
            raise NetlistError(f"block {block.name} ({block.cell}) has no scan_out port")
        inner_counts.append(len(child.bits("scan_out")))
    own = total - sum(inner_counts)
    if own < 0:
        raise NetlistError(f"{module.name} has {total} scan outputs, fewer than its blocks' {sum(inner_counts)} chains")
    owners = {chain: None for chain in range(own)}
    chain = own
    for block, count in zip(blocks, inner_counts):
        for inner in range(count):
            owners[chain] = (block.name, block.cell, inner)
            chain += 1
    return own, owners


def owner_name(owner, level):
    return f"{level}'s own" if owner is None else f"{owner[0]} chain {owner[2]}"


class Tracer:
    """Follows each scan chain backward from scan_out to scan_in through the netlists."""

    def __init__(self, modules, models, chain_lists):
        self.modules = modules
        self.models = models
        self.chain_lists = chain_lists
        self.drivers = {}
        self.segments = {}
        self.clocks = {}

    def direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].ports.get(pin)
        model = self.models.get(model_name(cell)) or self.models.get(cell)
        if model is None:
            raise NetlistError(f"no netlist or model of {cell}")
        return model[1].get(pin)

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        for name, direction in module.ports.items():
            if direction == "input":
                for bit in module.bits(name):
                    drivers[bit] = ("port", bit)
        for left, right in module.assigns:
            drivers[left] = ("assign", right)
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                if self.direction(instance.cell, pin) != "output":
                    continue
                for position, bit in enumerate(bits):
                    drivers[bit] = ("cell", instance, pin, position)
        self.drivers[module.name] = drivers
        return drivers

    def child_bit(self, instance, pin, position):
        child = self.modules[instance.cell]
        return child.bits(pin)[position]

    def parent_bit(self, instance, port_bit):
        child = self.modules[instance.cell]
        name, _ = port_bit
        position = child.bits(name).index(port_bit)
        bits = instance.pins.get(name)
        if not bits:
            raise NetlistError(f"port {name} of {instance.name} ({instance.cell}) is not connected")
        return bits[position]

    def clock(self, module, bit, what):
        """Return the input port bit of module that clocks a pin, and whether the clock is inverted."""
        key = (module.name, bit)
        if key in self.clocks:
            return self.clocks[key]
        drivers = self.driver_map(module)
        inverted = False
        walked = []
        while True:
            if any(bit == net for net, _ in walked):
                raise NetlistError(f"clock of {what} in {module.name} loops at net {bit_name(bit)}")
            walked.append((bit, inverted))
            if (module.name, bit) in self.clocks:
                source, more = self.clocks[(module.name, bit)]
                result = (source, inverted ^ more)
                break
            driver = drivers.get(bit)
            if driver is None:
                raise NetlistError(f"clock of {what} in {module.name}: net {bit_name(bit)} has no driver")
            if driver[0] == "port":
                result = (bit, inverted)
                break
            if driver[0] == "assign":
                bit = driver[1]
                continue
            _, instance, pin, position = driver
            if instance.cell in self.modules:
                child = self.modules[instance.cell]
                source, more = self.clock(child, self.child_bit(instance, pin, position), f"{instance.name}/{pin}")
                inverted ^= more
                bit = self.parent_bit(instance, source)
                continue
            family = cell_family(instance.cell)
            if family in ("buffer", "inverter"):
                inverted ^= family == "inverter"
                bit = instance.pins["A"][0]
            elif family == "clock_gate":
                bit = instance.pins["CLK"][0]
            else:
                raise NetlistError(f"clock of {what} in {module.name} passes through {instance.name} ({instance.cell})")
        # Remember every net on the way, with its own inversion to the source
        source, total = result
        for net, before in walked:
            self.clocks.setdefault((module.name, net), (source, total ^ before))
        return result

    def segment(self, module, out_bit):
        """Return the input port bit, the flops in shift order and the inverting cells behind an output bit."""
        key = (module.name, out_bit)
        if key in self.segments:
            return self.segments[key]
        drivers = self.driver_map(module)
        flops = []
        own = []
        passes = []
        inversions = 0
        bit = out_bit
        seen = set()
        while True:
            if bit in seen:
                raise NetlistError(f"{module.name}: the chain to {bit_name(out_bit)} loops at net {bit_name(bit)}")
            seen.add(bit)
            driver = drivers.get(bit)
            if driver is None:
                raise NetlistError(f"{module.name}: net {bit_name(bit)} on the chain to {bit_name(out_bit)} has no driver")
            if driver[0] == "port":
                break
            if driver[0] == "assign":
                bit = driver[1]
                continue
            _, instance, pin, position = driver
            if instance.cell in self.modules:
                child = self.modules[instance.cell]
                child_out = self.child_bit(instance, pin, position)
                start, inner, inner_inversions, _ = self.segment(child, child_out)
                passes.append((instance.name, instance.cell, child_out[1]))
                for path, edge, source, inverted in reversed(inner):
                    parent_source, more = self.clock(module, self.parent_bit(instance, source), f"{instance.name}/{path}")
                    flops.append((f"{instance.name}/{path}", edge, parent_source, inverted ^ more))
                inversions += inner_inversions
                bit = self.parent_bit(instance, start)
                continue
            family = cell_family(instance.cell)
            if family in ("buffer", "inverter"):
                inversions += family == "inverter"
                bit = instance.pins["A"][0]
            elif family in ("rise_flop", "fall_flop") and pin == "QN":
                source, inverted = self.clock(module, instance.pins["CLK"][0], instance.name)
                flops.append((instance.name, family, source, inverted))
                own.append((instance.name, source))
                inversions += 1
                bit = instance.pins["SI"][0]
            else:
                raise NetlistError(f"{module.name}: the chain to {bit_name(out_bit)} passes through "
                                   f"{instance.name} ({instance.cell}, pin {pin})")
        flops.reverse()
        own.reverse()
        passes.reverse()
        self.check_list(module, out_bit, bit, own)
        result = (bit, flops, inversions, passes)
        self.segments[key] = result
        return result

    def check_list(self, module, out_bit, in_bit, own):
        """Hold the module's own flops on a chain to the order and the clock that placement wrote."""
        name, chain = out_bit
        if name != "scan_out" or in_bit != ("scan_in", chain):
            raise NetlistError(f"{module.name}: {bit_name(out_bit)} leads back to {bit_name(in_bit)}, not scan_in[{chain}]")
        listed = self.chain_lists.get(module.name)
        if listed is None:
            return
        clock = listed.clocks.get(chain)
        for flop, source in own:
            if clock is not None and bit_name(source) != clock:
                raise NetlistError(f"{module.name} chain {chain}: {flop} is clocked from {bit_name(source)}, "
                                   f"and the chain list puts the chain on {clock}")
        own = [flop for flop, _ in own]
        expected = listed.order.get(chain, [])
        if own == expected:
            return
        for position, (found, wanted) in enumerate(zip(own, expected)):
            if found != wanted:
                raise NetlistError(f"{module.name} chain {chain}: flop {position} is {found} in the netlist "
                                   f"and {wanted} in the chain list")
        raise NetlistError(f"{module.name} chain {chain}: {len(own)} flops in the netlist, {len(expected)} in the chain list")


def model_name(cell):
    match = CELL_NAME.match(cell)
    if not match:
        return cell

    # Clock gates of every drive share the one-times gate's function and model
    base = "ICGx1" if CLOCK_GATE.match(match.group(1)) else match.group(1)
    return f"{base}_ASAP7_75t_R"


def cell_family(cell):
    base = CELL_NAME.match(cell)
    base = base.group(1) if base else cell
    if re.match(r"(BUF|HB)", base):
        return "buffer"
    if re.match(r"(INV|CKINV)", base):
        return "inverter"
    if base.startswith("SDFH"):
        return "rise_flop"
    if base.startswith("SDFL"):
        return "fall_flop"
    if base.startswith("ICG"):
        return "clock_gate"
    return "other"


def bit_name(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


def shift_cycles(flops):
    """Count the rising edges between driving scan_in and seeing the bit at scan_out.

    Times are in quarter periods from the first falling edge: rising edges at 2 mod 4, falling
    edges at 0 mod 4, and the bench drives and samples at 1 mod 4."""
    time = 1
    for _, family, _, inverted in flops:
        rising = (family == "rise_flop") != inverted
        time += 1
        while time % 4 != (2 if rising else 0):
            time += 1
    return (time - 1) // 4 + 1


def cell_models(modules, top, models, macro_models):
    """Write the models of every cell that the netlists use, with LVT and SLVT names made from RVT."""
    used = set()
    pending = [top]
    seen = set()
    while pending:
        module = modules[pending.pop()]
        if module.name in seen:
            continue
        seen.add(module.name)
        for instance in module.instances:
            if instance.cell in modules:
                pending.append(instance.cell)
            else:
                used.add(instance.cell)
    texts = []
    macro_files = set()
    missing = []
    for cell in sorted(used):
        if cell in macro_models:
            macro_files.add(macro_models[cell][2])
            continue
        source = models.get(model_name(cell))
        if source is None:
            missing.append(cell)
            continue
        text = source[0]
        if cell != model_name(cell):
            text = re.sub(rf"\b{model_name(cell)}\b", cell, text, count=1)
        texts.append(text)
    if missing:
        raise NetlistError(f"no simulation model of {', '.join(missing)}")
    return texts, sorted(macro_files), len(used)


def run(command, log, timeout, step, echo=None):
    """Run a command into a log, printing the lines that start with echo as they come."""
    print(f"scan_shift: {step}: {' '.join(str(word) for word in command[:3])} ... (log {log})", flush=True)
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   start_new_session=True)
    except OSError as error:
        raise NetlistError(f"{step} could not start: {error.strerror}")
    expired = threading.Event()

    # Stop the whole process group, because the build leaves make and the compiler running
    def stop():
        expired.set()
        os.killpg(process.pid, signal.SIGKILL)

    timer = threading.Timer(timeout, stop)
    timer.start()
    with open(log, "w") as output:
        for line in process.stdout:
            output.write(line)
            if echo and line.startswith(echo):
                print(line, end="", flush=True)
    status = process.wait()
    timer.cancel()
    if expired.is_set():
        raise NetlistError(f"{step} did not finish within {timeout} s (see {log})")
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--netlist", action="append", required=True,
                        help="netlist of the level, and of each hardened block it holds")
    parser.add_argument("--chains", action="append", required=True,
                        help="chain list, as FILE for the level or MODULE=FILE for a block")
    parser.add_argument("--out", help="work folder (default build/scripts/scan_shift/TOP)")
    parser.add_argument("--random-bits", type=int, default=256)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--build-timeout", type=int, default=1800, help="seconds")
    parser.add_argument("--run-timeout", type=int, default=600, help="seconds")
    args = parser.parse_args()
    out = Path(args.out or ROOT / "build/scripts/scan_shift" / args.top)

    try:
        # Read the netlists, the chain lists and the cell models
        modules = read_netlists(args.netlist)
        if args.top not in modules:
            raise NetlistError(f"no netlist defines {args.top}")
        chain_lists = read_chain_lists(args.chains, args.top)
        if args.top not in chain_lists:
            raise NetlistError(f"no chain list is given for {args.top}")
        for name, listed in chain_lists.items():
            if name not in modules:
                raise NetlistError(f"a chain list is given for {name}, which no netlist defines")
            own, _ = chain_owners(modules[name], modules)
            strays = sorted(set(listed.order) - set(range(own)))
            if strays:
                raise NetlistError(f"{listed.path} lists chain {strays[0]}, and {name} has only its own chains 0 to {own - 1}")
        kit_files = [STDCELL / name for name in KIT_MODELS]
        macro_files = sorted(MACRO_MODELS.glob("*.v"))
        for path in kit_files + [SEQ_MODELS, BENCH] + macro_files:
            if not path.is_file():
                raise NetlistError(f"missing {path}")
        models = read_models(kit_files + [SEQ_MODELS])
        macro_models = read_models(macro_files)
        models.update(macro_models)

        # Map the level's chains to itself and to its blocks
        top = modules[args.top]
        own, owners = chain_owners(top, modules)
        print(f"scan_shift: {args.top}: {len(owners)} chains, {own} of them its own")
        for chain in range(own, len(owners)):
            name, cell, inner = owners[chain]
            if inner == 0:
                last = chain + len(modules[cell].bits("scan_out")) - 1
                print(f"scan_shift: {name} ({cell}) on scan_in[{last}:{chain}] and scan_out[{last}:{chain}]")

        # Trace every chain of the level
        tracer = Tracer(modules, models, chain_lists)
        chains = []
        groups = {}
        for out_bit in sorted(top.bits("scan_out"), key=lambda bit: bit[1]):
            _, flops, inversions, passes = tracer.segment(top, out_bit)
            chain = out_bit[1]
            owner = owners[chain]
            if passes != ([] if owner is None else [owner]):
                found = ", ".join(f"{name} chain {inner}" for name, _, inner in passes) or "no block"
                raise NetlistError(f"chain {chain} is for {owner_name(owner, args.top)} flops, and it runs through {found}")
            if not flops:
                raise NetlistError(f"chain {chain} holds no flop")
            clocks = sorted({bit_name(source) + ("(inverted)" if inverted else "") for _, _, source, inverted in flops})
            cycles = shift_cycles(flops)
            invert = inversions % 2
            chains.append((chain, cycles, invert))
            label = args.top if owner is None else f"{owner[0]} chain {owner[2]}"
            print(f"scan_shift: chain {chain} ({label}): {len(flops)} flops on {', '.join(clocks)}, "
                  f"{inversions} inverting cells, {cycles} cycles, {'inverts' if invert else 'keeps polarity'}")
            domains = sorted({bit_name(source) for _, _, source, _ in flops})
            for name in domains:
                if name not in ("clk", "ring_clk"):
                    raise NetlistError(f"chain {chain} has flops clocked from {name}, which the bench does not run")
            if len(domains) > 1:
                raise NetlistError(f"chain {chain} mixes flops of {' and '.join(domains)}")
            level = args.top if owner is None else owner[1]
            groups.setdefault((level, domains[0]), []).append(len(flops))

        # Sum up each clock of each level
        # The spread is the gap between the longest and the shortest chain, as a share of the longest.
        print("scan_shift: level       clock     chains  longest  shortest  spread")
        for (level, clock), lengths in groups.items():
            longest = max(lengths)
            shortest = min(lengths)
            spread = 100.0 * (longest - shortest) / longest
            print(f"scan_shift: {level:<10}  {clock:<8}  {len(lengths):>6}  {longest:>7,}  {shortest:>8,}  {spread:>5.1f}%")
        load = max(cycles for _, cycles, _ in chains)
        print(f"scan_shift: {load:,} cycles per load, {load * SHIFT_PERIOD_NS / 1000:.2f} us at the {SHIFT_PERIOD_NS} ns shift clock")

        # Write the cell models and the chain table
        if out.exists():
            shutil.rmtree(out)
        out.mkdir(parents=True)
        texts, macro_paths, used = cell_models(modules, args.top, models, macro_models)
        cells = out / "cells.v"
        cells.write_text("`timescale 1ns/10ps\n\n" + "\n\n".join(texts) + "\n")
        print(f"scan_shift: wrote {len(texts)} cell models for {used} cell types to {cells}")
        table = out / "chains.txt"
        table.write_text("".join(f"{chain} {cycles} {invert}\n" for chain, cycles, invert in chains))

        # Build the bench
        binary = out / "obj" / "Vscan_shift_tb"
        build = [
            "verilator", "--binary", "--timing", "-j", str(args.threads),
            "--x-initial", "unique", "--x-assign", "unique", "--timescale", "1ns/10ps",
            "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-PINMISSING",
            "--top-module", "scan_shift_tb", f"-GCHAINS={len(chains)}", f"-GRANDOM_BITS={args.random_bits}",
            f"+define+SCAN_DUT={args.top}", "--Mdir", str(out / "obj"),
            str(cells), *map(str, macro_paths), *args.netlist, str(BENCH),
        ]
        if run(build, out / "build.log", args.build_timeout, "building") != 0 or not binary.is_file():
            tail = (out / "build.log").read_text().splitlines()[-15:]
            raise NetlistError("the bench did not build:\n  " + "\n  ".join(tail))

        # Shift through every chain
        simulate = [str(binary), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}", f"+chains={table}"]
        status = run(simulate, out / "sim.log", args.run_timeout, "shifting", echo="scan_shift_tb:")
        lines = (out / "sim.log").read_text().splitlines()
        reported = {}
        for line in lines:
            match = re.match(r"scan_shift_tb: chain (\d+) length (\d+) measured (-?\d+) invert (\d) "
                             r"checked (\d+) mismatches (\d+)$", line)
            if match:
                reported[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
        failed = []
        for chain, cycles, invert in chains:
            if chain not in reported:
                raise NetlistError(f"the simulation log has no result for chain {chain} (exit {status})")
            _, measured, _, checked, mismatches = reported[chain]
            if measured != cycles or mismatches or checked == 0:
                failed.append(chain)
        if failed or status != 0 or "scan_shift_tb: PASS" not in lines:
            raise NetlistError(f"failing chains: {', '.join(map(str, failed)) or 'none'}, simulation exit {status}")
    except NetlistError as error:
        print(f"scan_shift: FAIL, {error}")
        return 1
    print(f"scan_shift: {args.top}: {len(chains)} chains shifted, {load:,} cycles per load, PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
