"""Structural Verilog netlist reader and scan chain tracer"""

import re

TOKEN = re.compile(
    r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)"
    r"|(\\\S+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)"
    r"|(\d+)"
    r"|([()\[\]{}:;,.=#])",
    re.S,
)

# Cells that a scan path passes through
BUFFER_PREFIXES = ("BUF", "HB")
INVERTER_PREFIXES = ("INV", "CKINV")
SCAN_FLOP_PREFIXES = ("SDF",)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bits of a whole net, most significant first"""
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, word, based, number, punct = match.groups()
        if escaped is not None:
            tokens.append(("id", escaped[1:]))
        elif word is not None:
            tokens.append(("id", word))
        elif based is not None:
            tokens.append(("const", based))
        elif number is not None:
            tokens.append(("num", number))
        elif punct is not None:
            tokens.append(("p", punct))
    return tokens


def constant_bits(text):
    width, value = text.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value[1:] if value[0] not in "sS" else value[2:]
    digits = digits.replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else d * 4 for d in digits)
    elif base == "o":
        bits = "".join(format(int(d, 8), "03b") if d not in "xXzZ" else d * 3 for d in digits)
    else:
        bits = format(int(digits), "b")
    count = int(width) if width else len(bits)
    bits = bits.rjust(count, "0")[-count:]
    return ["'" + bit.lower() for bit in bits]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.at = 0

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else (None, None)

    def take(self, value=None):
        token = self.tokens[self.at]
        if value is not None and token[1] != value:
            raise NetlistError(f"expected {value!r}, found {token[1]!r} at token {self.at}")
        self.at += 1
        return token[1]

    def number(self):
        kind, value = self.tokens[self.at]
        if kind != "num":
            raise NetlistError(f"expected a number, found {value!r}")
        self.at += 1
        return int(value)

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if kind == "const":
            self.take()
            return constant_bits(value)
        if kind == "num":
            self.take()
            return constant_bits(f"32'd{value}")
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = self.number()
            if self.peek()[1] == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def declaration(self, module, kind):
        msb = lsb = None
        while self.peek()[1] in ("wire", "reg", "logic", "signed"):
            self.take()
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
        while True:
            name = self.take()
            if msb is not None:
                module.ranges[name] = (msb, lsb)
            if kind in ("input", "output", "inout"):
                module.direction[name] = kind
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                module.ports.append(self.take())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire", "reg", "logic"):
                self.take()
                self.declaration(module, value)
            elif value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
                module.assigns += list(zip(left, right))
            elif kind == "id":
                cell = self.take()
                if self.peek()[1] == "#":
                    raise NetlistError(f"{module.name}: parameters on {cell} are not read")
                name = self.take()
                connections = {}
                self.take("(")
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    bits = [] if self.peek()[1] == ")" else self.expression(module)
                    self.take(")")
                    connections[pin] = bits
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append((cell, name, connections))
            else:
                raise NetlistError(f"{module.name}: unexpected {value!r}")


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            parser = Parser(tokenize(handle.read()))
        while parser.peek()[0] is not None:
            if parser.peek()[1] != "module":
                raise NetlistError(f"{path}: unexpected {parser.peek()[1]!r} outside a module")
            module = parser.module()
            modules[module.name] = module
    return modules


class Design:
    """A hierarchy of netlist modules, indexed for tracing drivers"""

    def __init__(self, modules, top):
        if top not in modules:
            raise NetlistError(f"no module {top} in the netlists")
        self.modules = modules
        self.top = top
        self.drivers = {}
        self.alias = {}
        self.instances = {}
        for module in modules.values():
            self.instances[module.name] = {name: (cell, connections) for cell, name, connections in module.instances}
            self.index(module)

    def index(self, module):
        drivers = {}
        for name in module.ports:
            if module.direction.get(name) == "input":
                for bit in module.bits(name):
                    drivers[bit] = ("port", bit)
        for cell, name, connections in module.instances:
            child = self.modules.get(cell)
            for pin, bits in connections.items():
                if child is not None:
                    if child.direction.get(pin) != "output":
                        continue
                    child_bits = child.bits(pin)
                    if len(child_bits) != len(bits):
                        raise NetlistError(f"{module.name}.{name}.{pin}: {len(bits)} bits for {len(child_bits)}")
                    for bit, child_bit in zip(bits, child_bits):
                        drivers[bit] = ("child", name, cell, child_bit)
                elif is_output(cell, pin):
                    for bit in bits:
                        drivers[bit] = ("cell", name, cell, pin)
        self.drivers[module.name] = drivers
        self.alias[module.name] = dict(module.assigns)

    def connection(self, module, instance, pin_bit):
        """Parent bit that an instance's port bit is joined to"""
        cell, connections = self.instances[module][instance]
        child = self.modules[cell]
        pin = pin_bit.split("[")[0]
        bits = connections.get(pin)
        if bits is None:
            return None
        return bits[child.bits(pin).index(pin_bit)]

    def cell_pin(self, module, instance, pin):
        bits = self.instances[module][instance][1].get(pin)
        return bits[0] if bits else None

    def driver(self, scope, bit):
        """Follow a bit to the leaf pin or top port that drives it

        scope is a list of (module, instance) pairs from the top down.
        Returns (scope, kind, details) with kind 'port' or 'cell'.
        """
        for _ in range(10000):
            module = scope[-1][0]
            if bit.startswith("'"):
                return scope, "const", bit
            if bit in self.alias[module]:
                bit = self.alias[module][bit]
                continue
            found = self.drivers[module].get(bit)
            if found is None:
                return scope, "none", bit
            if found[0] == "port":
                if len(scope) == 1:
                    return scope, "port", bit
                parent, instance = scope[-2][0], scope[-1][1]
                upper = self.connection(parent, instance, bit)
                if upper is None:
                    return scope, "none", bit
                scope, bit = scope[:-1], upper
                continue
            if found[0] == "child":
                _, instance, cell, child_bit = found
                scope, bit = scope + [(cell, instance)], child_bit
                continue
            return scope, "cell", found[1:]
        raise NetlistError(f"no driver found for {bit}: loop in the netlist")

    def scan_flops(self, scope=None):
        """Every scan flop of the hierarchy, as (scope, instance)"""
        scope = scope or [(self.top, None)]
        module = self.modules[scope[-1][0]]
        found = []
        for cell, name, connections in module.instances:
            if cell in self.modules:
                found += self.scan_flops(scope + [(cell, name)])
            elif cell.startswith(SCAN_FLOP_PREFIXES):
                found.append((tuple(scope), name))
        return found


def is_output(cell, pin):
    if cell.startswith("fakeram"):
        return pin.startswith("rd_out")
    return pin in ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN")


def path_of(scope, instance):
    return tuple(name for _, name in scope[1:]) + (instance,)


def trace_chains(design, scan_in="scan_in", scan_out="scan_out"):
    """Walk every chain back from its scan_out bit, along SI pins

    Returns (chains, problems). A chain is a dict with its index, the scan_in
    bit it starts from, the inversions into its first flop, its flops from
    scan_in to scan_out with the inversions into each, and the inversions
    from its last flop to scan_out.
    """
    top = design.modules[design.top]
    outputs = top.bits(scan_out)
    chains = []
    problems = []
    owner = {}
    for out_bit in reversed(outputs):
        index = int(out_bit.split("[")[1].rstrip("]")) if "[" in out_bit else 0
        scope = [(design.top, None)]
        bit = out_bit
        inversions = 0
        flops = []
        start = None
        out_inversions = None
        while True:
            scope, kind, details = design.driver(scope, bit)
            if kind == "port":
                start = details
                break
            if kind != "cell":
                problems.append(f"chain {index}: {bit} in {scope[-1][0]} has no driver ({kind} {details})")
                break
            instance, cell = details[0], details[1]
            if cell.startswith(BUFFER_PREFIXES):
                bit = design.cell_pin(scope[-1][0], instance, "A")
                continue
            if cell.startswith(INVERTER_PREFIXES):
                inversions ^= 1
                bit = design.cell_pin(scope[-1][0], instance, "A")
                continue
            if cell.startswith(SCAN_FLOP_PREFIXES) and details[2] == "QN":
                if out_inversions is None:
                    out_inversions = inversions
                else:
                    flops[-1]["inversions"] = inversions
                key = (tuple(scope), instance)
                if key in owner:
                    problems.append(f"chain {index}: {'/'.join(path_of(scope, instance))} is already on chain "
                                    f"{owner[key]}")
                    break
                owner[key] = index
                flops.append({"scope": tuple(scope), "instance": instance, "cell": cell, "inversions": None})
                bit = design.cell_pin(scope[-1][0], instance, "SI")
                inversions = 0
                if bit is None:
                    problems.append(f"chain {index}: SI of {'/'.join(path_of(scope, instance))} is open")
                    break
                continue
            problems.append(f"chain {index}: scan path reaches {cell} {'/'.join(path_of(scope, instance))} "
                            f"pin {details[2]}")
            break
        if start is None:
            continue
        if flops:
            flops[-1]["inversions"] = inversions
        else:
            out_inversions = inversions
        flops.reverse()
        expected_start = f"{scan_in}[{index}]" if "[" in out_bit else scan_in
        if start != expected_start:
            problems.append(f"chain {index}: starts at {start}, not at {expected_start}")
        chains.append({"index": index, "start": start, "flops": flops, "out_inversions": out_inversions})

    # Every scan flop belongs to exactly one chain
    loose = [key for key in design.scan_flops() if key not in owner]
    if loose:
        shown = ", ".join("/".join(path_of(list(scope), instance)) for scope, instance in loose[:5])
        problems.append(f"{len(loose)} scan flops are on no chain ({shown})")
    chains.sort(key=lambda chain: chain["index"])
    return chains, problems


def polarities(chain):
    """Inversion from scan_in to each flop's stored bit, and to scan_out"""
    parity = []
    value = 0
    for position, flop in enumerate(chain["flops"]):
        value = flop["inversions"] if position == 0 else value ^ 1 ^ flop["inversions"]
        parity.append(value)
    if chain["flops"]:
        out = parity[-1] ^ 1 ^ chain["out_inversions"]
    else:
        out = chain["out_inversions"]
    return parity, out
