#!/usr/bin/env python3
# ==============================================================================
# eco_cones.py : changed register cones between two synthesized netlists
# ==============================================================================

import argparse
import collections
import glob
import gzip
import hashlib
import os
import re
import subprocess
import sys

import numpy

# Cells whose outputs start a cone and whose inputs end one. Everything else
# in a netlist is combinational.
REGISTER = re.compile(r"^(DFF|SDF|DLL|DHL)")
CLOCK_GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^fake")
CLOCK_PINS = {"CLK", "clk", "wclk", "rclk"}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out", "rdata_out"}
SCAN_PINS = {"SE", "SI"}

# Ports that the layout drives from its chains, not from the netlist
SCAN_PORTS = re.compile(r"^scan_out\[")

# Each start point gets random values in four blocks of 1,024 patterns, with
# a one in half, half, 85% and 15% of them, so that wide AND and OR terms are
# exercised too. Nets whose values or supports (the start points that they
# depend on) differ are different. Nets that agree in both are proved equal
# by a SAT solver, unless their cones are alike gate for gate, because a
# rare term of the same inputs can leave the values alone. A net of the
# database is reused only where its values have at least MIN_MINORITY of the
# rarer value, and an answer of the solver other than unsat counts as a
# difference.
BLOCK = 1024
ONE_SHARES = (0.5, 0.5, 0.85, 0.15)
WIDTH = BLOCK * len(ONE_SHARES)
MASK = (1 << WIDTH) - 1
MIN_MINORITY = 64
SOLVER_TIMEOUT_MS = 20000


class NetlistError(Exception):
    pass


Cell = collections.namedtuple("Cell", "name master pins")


# ------------------------------------------------------------------------------
# Cell functions
# ------------------------------------------------------------------------------

# Sizes and threshold flavours share a function.
def function_of(master):
    return re.sub(r"(x\d+p?\d*|xp\d+)f?_ASAP7_75t_\w+$", "", master)


def read_functions(platform_dir):
    """Sum-of-products of each output pin, by cell function."""
    functions = {}
    paths = sorted(glob.glob(os.path.join(platform_dir, "lib", "NLDM", "asap7sc7p5t_*_RVT_SS_nldm_2*.lib*")))
    if not paths:
        raise NetlistError(f"no Liberty files in {platform_dir}/lib/NLDM")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as text:
            for line in text:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = function_of(match.group(1))
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = parse_function(match.group(1))
    return functions


def parse_function(text):
    text = text.replace(" ", "")
    if text in ("0", "1"):
        return int(text)
    terms = []
    for term in text.split("+"):
        term = term.strip("()")
        literals = []
        for literal in term.split("*"):
            literal = literal.strip("()")
            if not re.fullmatch(r"!?\w+", literal):
                raise NetlistError(f"cannot read the cell function {text}")
            literals.append((literal.lstrip("!"), literal.startswith("!")))
        terms.append(literals)
    return terms


def evaluate(function, values):
    if isinstance(function, int):
        return MASK if function else 0
    result = 0
    for term in function:
        product = MASK
        for pin, inverted in term:
            product &= values[pin] ^ MASK if inverted else values[pin]
        result |= product
    return result


# Every start point has a bit of its own in the supports of the nets that
# it reaches, shared between netlists by name.
START_BITS = {}


def start_bit(key):
    return 1 << START_BITS.setdefault(key, len(START_BITS))


def start_values(key):
    seed = int.from_bytes(hashlib.sha1(key.encode()).digest()[:8], "little")
    generator = numpy.random.default_rng(seed)
    bits = numpy.concatenate([generator.random(BLOCK) < share for share in ONE_SHARES])
    return int.from_bytes(numpy.packbits(bits).tobytes(), "big")


# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxzXZ]+"
                         r"|\[\s*\d+\s*(?::\s*\d+\s*)?\]|\d+|[(){},;.:=]")
    return pattern.findall(text)


def read_netlist(path):
    """Ports, cells with the net of each pin bit, and the escaped names."""
    try:
        words = tokens(open(path).read())
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error}")
    position = 0
    escaped = set()

    def take():
        nonlocal position
        position += 1
        return words[position - 1]

    def peek():
        return words[position] if position < len(words) else ""

    def net_name():
        name = take()
        if name.startswith("\\"):
            name = name[1:]
            escaped.add(name)
        if peek().startswith("["):
            name += take().replace(" ", "")
        return name

    def expression():
        if peek() == "{":
            take()
            bits = []
            while peek() != "}":
                bits.extend(expression())
                if peek() == ",":
                    take()
            take()
            return bits
        if peek() == ")":
            return []
        if re.match(r"\d+'", peek()):
            digits = take().split("'")[1][1:]
            return [f"const:{digit}" for digit in digits]
        return [net_name()]

    ports = {}
    cells = []
    while position < len(words) and take() != "module":
        pass
    while position < len(words) and peek() != ";":
        take()
    take()
    while position < len(words):
        word = take()
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire"):
            width = None
            if peek().startswith("["):
                bounds = [int(value) for value in re.findall(r"\d+", take())]
                width = (min(bounds), max(bounds))
            names = []
            while peek() != ";":
                item = take()
                if item != ",":
                    names.append(item.lstrip("\\"))
            take()
            if word == "wire":
                continue
            for name in names:
                if width:
                    for bit in range(width[0], width[1] + 1):
                        ports[f"{name}[{bit}]"] = word
                else:
                    ports[name] = word
            continue
        if word == "assign":
            raise NetlistError(f"{path}: assign statements are not read")
        master = word
        name = net_name()
        if take() != "(":
            raise NetlistError(f"{path}: cell {name} has no pin list")
        pins = {}
        while peek() != ")":
            if take() != ".":
                raise NetlistError(f"{path}: cell {name} has positional pins")
            pin = take()
            take()
            bus = peek() == "{"
            bits = expression()
            take()
            if not bus:
                if bits:
                    pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            if peek() == ",":
                take()
        take()
        take()
        cells.append(Cell(name, master, pins))
    if not cells:
        raise NetlistError(f"{path} has no cells")
    return ports, cells, escaped


def base_pin(pin):
    return pin.split("[")[0]


def kind_of(master):
    if MACRO.match(master):
        return "macro"
    if CLOCK_GATE.match(master):
        return "gate"
    if REGISTER.match(master):
        return "register"
    return "logic"


def register_base(name):
    """A register's name without the cell-type suffix that synthesis adds."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


class Design:
    def __init__(self, path, functions):
        self.path = path
        self.functions = functions
        self.ports, cell_list, self.escaped = read_netlist(path)
        self.cells = {cell.name: cell for cell in cell_list}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for cell in cell_list:
            for pin, net in cell.pins.items():
                if base_pin(pin) in OUTPUT_PINS:
                    if not net.startswith("const:"):
                        self.driver[net] = (cell.name, pin)
                else:
                    self.loads[net].append((cell.name, pin))
        self.registers = {name for name, cell in self.cells.items() if kind_of(cell.master) == "register"}
        self.by_base = {register_base(name): name for name in self.registers}
        self.values = {}
        self.supports = {}
        self.shapes = {}

    def database_name(self, name):
        return name.replace("[", "\\[").replace("]", "\\]") if name in self.escaped else name

    def start_point(self, net):
        """Name of the start point that drives a net, or None for logic."""
        if net.startswith("const:"):
            return net
        if net not in self.driver:
            if self.ports.get(net) == "input":
                return f"port:{net}"
            return f"undriven:{net}"
        name, pin = self.driver[net]
        kind = kind_of(self.cells[name].master)
        if kind == "register":
            return f"register:{register_base(name)}/{pin}"
        if kind in ("macro", "gate"):
            return f"{kind}:{name}/{pin}"
        return None

    def value(self, net):
        """The net's values under the random patterns at the start points,
        and the start points that it depends on."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            start = self.start_point(current)
            if start is not None:
                if start.startswith("const:"):
                    self.values[current] = MASK if start.endswith("1") else 0
                    self.supports[current] = 0
                else:
                    self.values[current] = start_values(start)
                    self.supports[current] = start_bit(start)
                stack.pop()
                continue
            name, out_pin = self.driver[current]
            cell = self.cells[name]
            inputs = {pin: bit for pin, bit in cell.pins.items() if base_pin(pin) not in OUTPUT_PINS}
            missing = [bit for bit in inputs.values() if bit not in self.values]
            if missing:
                stack.extend(missing)
                continue
            cell_functions = self.functions.get(function_of(cell.master))
            if not cell_functions or out_pin not in cell_functions:
                raise NetlistError(f"{self.path}: no function for {cell.master} pin {out_pin}")
            values = {pin: self.values[bit] for pin, bit in inputs.items()}
            self.values[current] = evaluate(cell_functions[out_pin], values)
            support = 0
            for bit in inputs.values():
                support |= self.supports[bit]
            self.supports[current] = support
            stack.pop()
        return self.values[net]

    def signature(self, net):
        """Values and support together, equal for equal nets."""
        return (self.value(net), self.supports[net])

    def shape(self, net):
        """Structural hash of a net's cone, with gate names, sizes, flavours
        and buffers left out; equal shapes are equal functions."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.shapes:
                stack.pop()
                continue
            start = self.start_point(current)
            if start is not None:
                self.shapes[current] = hashlib.sha1(start.encode()).hexdigest()
                stack.pop()
                continue
            name, out_pin = self.driver[current]
            cell = self.cells[name]
            if function_of(cell.master) == "BUF":
                inputs = [("A", cell.pins["A"])]
            else:
                inputs = sorted((pin, bit) for pin, bit in cell.pins.items() if base_pin(pin) not in OUTPUT_PINS)
            missing = [bit for pin, bit in inputs if bit not in self.shapes]
            if missing:
                stack.extend(missing)
                continue
            if function_of(cell.master) == "BUF":
                self.shapes[current] = self.shapes[cell.pins["A"]]
            else:
                text = function_of(cell.master) + "/" + out_pin + "(" + \
                    ",".join(f"{pin}={self.shapes[bit]}" for pin, bit in inputs) + ")"
                self.shapes[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.shapes[net]

    def formula(self, net, tag, lines, declared):
        """SMT-LIB lines that define a net's cone over the start points, and
        the name of the net's variable."""
        names = {}

        def name_of(bit):
            start = self.start_point(bit)
            if start is not None:
                if start.startswith("const:"):
                    return "true" if start.endswith("1") else "false"
                variable = f"s{START_BITS.setdefault(start, len(START_BITS))}"
                if variable not in declared:
                    declared.add(variable)
                    lines.append(f"(declare-const {variable} Bool)")
                return variable
            return names[bit]

        stack = [net]
        while stack:
            current = stack[-1]
            if current in names or self.start_point(current) is not None:
                stack.pop()
                continue
            cell_name, out_pin = self.driver[current]
            cell = self.cells[cell_name]
            inputs = {pin: bit for pin, bit in cell.pins.items() if base_pin(pin) not in OUTPUT_PINS}
            missing = [bit for bit in inputs.values() if bit not in names and self.start_point(bit) is None]
            if missing:
                stack.extend(missing)
                continue
            function = self.functions[function_of(cell.master)][out_pin]
            if isinstance(function, int):
                expression = "true" if function else "false"
            else:
                terms = []
                for term in function:
                    literals = [f"(not {name_of(inputs[pin])})" if inverted else name_of(inputs[pin])
                                for pin, inverted in term]
                    terms.append(literals[0] if len(literals) == 1 else "(and " + " ".join(literals) + ")")
                expression = terms[0] if len(terms) == 1 else "(or " + " ".join(terms) + ")"
            variable = f"{tag}{len(names)}"
            names[current] = variable
            lines.append(f"(declare-const {variable} Bool)")
            lines.append(f"(assert (= {variable} {expression}))")
            stack.pop()
        return name_of(net)

    def endpoints(self):
        """Endpoint key -> net: register, gate and macro inputs, output ports."""
        found = {}
        for name, cell in self.cells.items():
            kind = kind_of(cell.master)
            if kind == "logic":
                continue
            for pin, net in cell.pins.items():
                if base_pin(pin) in OUTPUT_PINS | CLOCK_PINS | SCAN_PINS:
                    continue
                owner = register_base(name) if kind == "register" else name
                found[(kind, owner, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output" and not SCAN_PORTS.match(port):
                found[("port", port, "")] = port
        return found

    def clock_branch(self, net):
        """The clock gate or other cell where a clock net leaves the buffers."""
        while net in self.driver:
            name, pin = self.driver[net]
            if function_of(self.cells[name].master) == "BUF":
                net = self.cells[name].pins["A"]
                continue
            return name
        return f"port:{net}"


# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

def unit_of(name):
    parts = name.split(".")
    if len(parts) < 2:
        return "top"
    return re.sub(r"\[\d+\]", "[*]", ".".join(parts[:-1]))


def new_name(design, name):
    head, dot, leaf = design.database_name(name).rpartition(".")
    return f"{head}.eco1{leaf}" if dot else f"eco1{leaf}"


def braces(*fields):
    return " ".join("{" + str(field) + "}" for field in fields)


class Prover:
    """Equality of two nets of two netlists by a SAT solver (z3), one query
    at a time in one session."""

    def __init__(self):
        try:
            self.process = subprocess.Popen(["z3", "-in", "-smt2"], stdin=subprocess.PIPE,
                                            stdout=subprocess.PIPE, text=True)
        except OSError as error:
            raise NetlistError(f"cannot start the SAT solver z3: {error}")
        self.send([f"(set-option :timeout {SOLVER_TIMEOUT_MS})"])
        self.queries = 0
        self.unknown = 0

    def send(self, lines):
        self.process.stdin.write("\n".join(lines) + "\n")
        self.process.stdin.flush()

    def equal(self, first, first_net, second, second_net):
        if first.shape(first_net) == second.shape(second_net):
            return True
        lines = ["(push 1)"]
        declared = set()
        a = first.formula(first_net, "a", lines, declared)
        b = second.formula(second_net, "b", lines, declared)
        lines += [f"(assert (xor {a} {b}))", "(check-sat)", "(pop 1)"]
        self.send(lines)
        answer = self.process.stdout.readline().strip()
        self.queries += 1
        if answer not in ("sat", "unsat"):
            self.unknown += 1
            if answer != "unknown":
                raise NetlistError(f"the SAT solver answered {answer}")
        return answer == "unsat"


class Patch:
    """The patched netlist's logic for the changed endpoints, expressed on the
    database's nets wherever one of them carries the same function."""

    def __init__(self, patched, database, prover):
        self.patched = patched
        self.database = database
        self.prover = prover
        self.refused = 0
        self.copied = set()
        self.reused = {}
        self.lines = []
        # Registers and logic outputs are preferred to the inverters that
        # repair added, and buffered copies are never taken.
        self.index = {}
        for preferred in (True, False):
            for net in database.driver:
                start = database.start_point(net)
                if start is not None and not start.startswith("register:"):
                    continue
                function = function_of(database.cells[database.driver[net][0]].master)
                if function == "BUF" or (function == "INV") == preferred:
                    continue
                value = database.value(net)
                ones = bin(value).count("1")
                if min(ones, WIDTH - ones) >= MIN_MINORITY:
                    self.index.setdefault(database.signature(net), net)

    def reference(self, net):
        """The edit list's token for a patched net, copying its driver if no
        database net carries its function."""
        patched = self.patched
        if net.startswith("const:"):
            return f"tie:{net[-1]}"
        start = patched.start_point(net)
        if start is not None:
            kind, _, rest = start.partition(":")
            if kind == "register":
                base = rest.rsplit("/", 1)[0]
                return f"q:{patched.database_name(patched.by_base[base])}"
            if kind == "port":
                return f"in:{rest}"
            if kind == "undriven":
                raise NetlistError(f"{patched.path}: net {rest} has no driver")
            inst, pin = rest.rsplit("/", 1)
            return f"pin:{patched.database_name(inst)}/{pin}"
        match = self.index.get(patched.signature(net))
        if match is not None and not self.prover.equal(patched, net, self.database, match):
            self.refused += 1
            match = None
        if match is not None:
            self.reused[net] = match
            database_start = self.database.start_point(match)
            if database_start is not None:
                return f"q:{self.database.database_name(self.database.driver[match][0])}"
            return f"db:{self.database.database_name(match)}"
        name, out_pin = patched.driver[net]
        if name not in self.copied:
            self.copied.add(name)
            cell = patched.cells[name]
            self.lines.append(braces("cell", new_name(patched, name), cell.master))
            for pin, bit in sorted(cell.pins.items()):
                if base_pin(pin) in OUTPUT_PINS:
                    self.lines.append(braces("connect", new_name(patched, name), pin, "net:" + new_name(patched, bit)))
            for pin, bit in sorted(cell.pins.items()):
                if base_pin(pin) not in OUTPUT_PINS:
                    self.lines.append(braces("connect", new_name(patched, name), pin, self.reference(bit)))
        return "net:" + new_name(patched, net)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="synthesized netlist of the release")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--database", required=True, help="netlist of the released final layout")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""), help="the kit's platform folder")
    parser.add_argument("--edits", required=True, help="edit list for the layout stage")
    parser.add_argument("--report", required=True, help="changed endpoints by unit")
    arguments = parser.parse_args()

    try:
        functions = read_functions(arguments.platform)
        released = Design(arguments.released, functions)
        patched = Design(arguments.patched, functions)
        database = Design(arguments.database, functions)
    except NetlistError as error:
        print(f"FAIL: {error}")
        return 1
    if released.ports != patched.ports:
        print("FAIL: the netlists differ in their ports")
        return 1
    for kind in ("macro", "gate"):
        old = {name for name, cell in released.cells.items() if kind_of(cell.master) == kind}
        new = {name for name, cell in patched.cells.items() if kind_of(cell.master) == kind}
        if old != new:
            print(f"FAIL: the {kind} cells differ: added {sorted(new - old)[:5]}, removed {sorted(old - new)[:5]}")
            return 1

    # Registers are paired by name, apart from the suffix of their cell type
    new_registers = sorted(set(patched.by_base) - set(released.by_base))
    removed_registers = sorted(set(released.by_base) - set(patched.by_base))
    renamed = sorted((released.by_base[base], patched.by_base[base])
                     for base in set(released.by_base) & set(patched.by_base)
                     if released.by_base[base] != patched.by_base[base])
    missing = sorted(set(released.by_base) - set(database.by_base))
    if missing:
        print(f"FAIL: {len(missing)} registers of the released netlist are not in the database, such as {missing[0]}")
        return 1

    # Endpoints whose function changed
    try:
        old_endpoints = released.endpoints()
        new_endpoints = patched.endpoints()
        prover = Prover()
        changed = []
        for key, net in sorted(new_endpoints.items()):
            kind, owner, pin = key
            if (kind == "register" and owner in new_registers) or key not in old_endpoints:
                changed.append(key)
            elif released.signature(old_endpoints[key]) != patched.signature(net):
                changed.append(key)
            elif not prover.equal(released, old_endpoints[key], patched, net):
                changed.append(key)
        endpoint_queries = prover.queries
        for key in old_endpoints:
            if key not in new_endpoints and not (key[0] == "register" and key[1] in removed_registers):
                print(f"FAIL: endpoint {key} is gone from the patched netlist")
                return 1

        clock_moves = []
        for base, name in sorted(patched.by_base.items()):
            if base in released.by_base:
                branch = patched.clock_branch(patched.cells[name].pins["CLK"])
                if branch != released.clock_branch(released.cells[released.by_base[base]].pins["CLK"]):
                    clock_moves.append((name, branch))

        patch = Patch(patched, database, prover)
        endpoint_lines = []
        for key in changed:
            kind, owner, pin = key
            token = patch.reference(new_endpoints[key])
            if kind == "register":
                owner = patched.database_name(patched.by_base[owner])
            elif kind != "port":
                owner = patched.database_name(owner)
            endpoint_lines.append(braces("endpoint", kind, owner, pin, token))
    except NetlistError as error:
        print(f"FAIL: {error}")
        return 1

    lines = [f"# edits from {arguments.released} to {arguments.patched} on {arguments.database}"]
    for base in new_registers:
        name = patched.by_base[base]
        branch = patched.clock_branch(patched.cells[name].pins["CLK"])
        lines.append(braces("register", patched.database_name(name), patched.cells[name].master,
                            patched.database_name(branch)))
    for old, new in renamed:
        lines.append(braces("rename", released.database_name(old), patched.database_name(new)))
    lines.extend(patch.lines)
    lines.extend(endpoint_lines)
    for name, branch in clock_moves:
        lines.append(braces("clock", patched.database_name(name), patched.database_name(branch)))
    for base in removed_registers:
        lines.append(braces("remove", released.database_name(released.by_base[base])))
    with open(arguments.edits, "w") as edits:
        edits.write("\n".join(lines) + "\n")

    # Report
    by_unit = collections.Counter()
    for kind, owner, pin in changed:
        by_unit[(unit_of(owner) if kind != "port" else "ports", kind)] += 1
    copied_by_unit = collections.Counter(unit_of(name) for name in patch.copied)
    summary = (f"changed endpoints {len(changed)}, new registers {len(new_registers)}, "
               f"removed registers {len(removed_registers)}, renamed registers {len(renamed)}, "
               f"clock moves {len(clock_moves)}, cells copied {len(patch.copied)}, "
               f"database nets reused {len(set(patch.reused.values()))}, "
               f"solver queries {endpoint_queries} on endpoints and {prover.queries - endpoint_queries} on reuse, "
               f"{patch.refused} reuses refused, {prover.unknown} without an answer")
    with open(arguments.report, "w") as report:
        report.write(f"released {arguments.released}: {len(released.cells)} cells, {len(released.registers)} registers\n")
        report.write(f"patched  {arguments.patched}: {len(patched.cells)} cells, {len(patched.registers)} registers\n")
        report.write(f"database {arguments.database}: {len(database.cells)} cells\n")
        report.write(summary + "\n\n")
        report.write(f"{'unit':<56} {'kind':<9} {'endpoints':>9}\n")
        for (unit, kind), count in sorted(by_unit.items()):
            report.write(f"{unit:<56} {kind:<9} {count:>9}\n")
        report.write(f"\n{'unit':<56} {'cells copied':>19}\n")
        for unit, count in sorted(copied_by_unit.items()):
            report.write(f"{unit:<56} {count:>19}\n")
        report.write("\n")
        for kind, owner, pin in changed:
            report.write(f"changed {kind} {owner} {pin}\n")
        for base in new_registers:
            report.write(f"new register {patched.by_base[base]}\n")
        for base in removed_registers:
            report.write(f"removed register {released.by_base[base]}\n")
        for old, new in renamed:
            report.write(f"renamed register {old} -> {new}\n")
        for name, branch in clock_moves:
            report.write(f"clock move {name} -> {branch}\n")
    print(summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
