# ----------------------------------------------------------------------------
# netlist_reader.py: netlist reader and cell rules of the report tables
# ----------------------------------------------------------------------------

import collections
import os
import re

# ---- Cell names -------------------------------------------------------------
STD_CELL     = re.compile(r"^([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)$")
FLOP         = re.compile(r"^(DFF|SDF)")
LATCH        = re.compile(r"^(DLL|DHL)")
GATE         = re.compile(r"^ICG")
BUFFER       = re.compile(r"^(BUF|INV|CKINV|HB)")
PHYSICAL     = re.compile(r"^(FILLER|TAPCELL|DECAP)")

CLOCK_NAME   = re.compile(r"^(clkbuf|clkload)|clock")
SPARE_NAME   = re.compile(r"^spare_")
LOCKUP_NAME  = re.compile(r"^scan_lockup")
HOLD_NAME    = re.compile(r"^hold|_delay_")
PORT_NAME    = re.compile(r"^(input\d+$|output\d+$|port_buffer_)")
SYNTH_NAME   = re.compile(r"^_\d+_$")
CLOCK_PORTS  = ("core_clk", "cfg_clk")


class TableError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise TableError(f"missing file {path}")
    return path


def is_std(cell):
    return bool(STD_CELL.match(cell))


def base(cell):
    match = STD_CELL.match(cell)
    return match.group(1) if match else cell


def is_register(cell):
    name = base(cell)
    return bool(FLOP.match(name) or LATCH.match(name) or GATE.match(name)) or not is_std(cell)


# ---- Verilog ----------------------------------------------------------------
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
UNSUPPORTED   = ("inout", "assign", "supply0", "supply1", "tri", "reg", "module")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # bit -> direction
        self.instances = []      # (cell, name, [(pin, bit name, net)])


def parse_verilog(path, flat=False):
    # A flat file must hold exactly one module and nothing after it.
    with open(need(path)) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    tokens = VERILOG_TOKEN.findall(text)
    modules = {}
    ranges, declared, seen = {}, set(), set()
    index = 0

    def fail(message):
        raise TableError(f"{path}: {message} near token {index} ({' '.join(tokens[index:index + 6])!r})")

    def expect(token):
        nonlocal index
        if index >= len(tokens) or tokens[index] != token:
            fail(f"expected {token!r}")
        index += 1

    def name_at():
        nonlocal index
        if index >= len(tokens):
            fail("unexpected end of file")
        token = tokens[index]
        index += 1
        if token.startswith("\\"):
            return token[1:]
        if not re.match(r"[A-Za-z_]", token):
            fail("expected a name")
        return token

    def number_at():
        nonlocal index
        if index >= len(tokens) or not tokens[index].isdigit():
            fail("expected a number")
        index += 1
        return int(tokens[index - 1])

    def bits_of(name, high, low):
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def expression():
        # Bits of one connection, most significant first.
        nonlocal index
        token = tokens[index]
        if token == ")":
            return []
        if token == "{":
            index += 1
            bits = []
            while True:
                bits += expression()
                if tokens[index] == ",":
                    index += 1
                    continue
                expect("}")
                return bits
        literal = re.match(r"(\d+)'[bBhHdD]", token)
        if literal:
            index += 1
            return [None] * int(literal.group(1))
        name = name_at()
        if tokens[index] == "[":
            index += 1
            high = number_at()
            low = high
            if tokens[index] == ":":
                index += 1
                low = number_at()
            expect("]")
            bits = bits_of(name, high, low)
        elif name in ranges:
            bits = bits_of(name, *ranges[name])
        else:
            bits = [name]
        for bit in bits:
            if bit not in declared:
                fail(f"undeclared net {bit}")
        return bits

    try:
        while index < len(tokens):
            expect("module")
            module = Module(name_at())
            if module.name in modules:
                fail(f"module {module.name} defined twice")
            modules[module.name] = module
            ranges, declared, seen = {}, set(), set()
            expect("(")
            while tokens[index] != ")":
                name_at()
                if tokens[index] == ",":
                    index += 1
            expect(")")
            expect(";")

            while True:
                if index == len(tokens):
                    raise TableError(f"{path}: no complete module (file truncated?)" if flat else
                                     f"{path}: unexpected end of file (truncated?)")
                keyword = tokens[index]
                if keyword == "endmodule":
                    index += 1
                    if flat and index != len(tokens):
                        fail("text after endmodule")
                    break
                if keyword in ("input", "output", "wire"):
                    index += 1
                    span = None
                    if tokens[index] == "[":
                        index += 1
                        high = number_at()
                        expect(":")
                        low = number_at()
                        expect("]")
                        span = (high, low)
                    while True:
                        name = name_at()
                        bits = [name] if span is None else bits_of(name, *span)
                        if span is not None:
                            ranges[name] = span
                        declared.update(bits)
                        if keyword != "wire":
                            for bit in bits:
                                module.ports[bit] = keyword
                        if tokens[index] == ",":
                            index += 1
                            continue
                        expect(";")
                        break
                elif keyword == "module" and flat:
                    fail("more than one module; the netlist must be flat")
                elif keyword in UNSUPPORTED:
                    fail(f"unsupported statement {keyword}")
                else:
                    cell = name_at()
                    instance = name_at()
                    if instance in seen:
                        fail(f"instance {instance} defined twice")
                    seen.add(instance)
                    expect("(")
                    connections = []
                    while tokens[index] != ")":
                        expect(".")
                        pin = name_at()
                        expect("(")
                        bits = expression()
                        expect(")")
                        for position, net in enumerate(bits):
                            bit_name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                            connections.append((pin, bit_name, net))
                        if tokens[index] == ",":
                            index += 1
                    expect(")")
                    expect(";")
                    module.instances.append((cell, instance, connections))
    except IndexError:
        raise TableError(f"{path}: unexpected end of file (truncated?)")
    if not modules:
        raise TableError(f"{path}: no complete module (file truncated?)" if flat else f"{path}: no module")
    return modules


# ---- Flat netlist -----------------------------------------------------------
class Netlist:
    def __init__(self):
        self.ports = {}          # bit -> input/output
        self.cells = {}          # instance -> cell
        self.pins = {}           # instance -> [(pin, bit name, net)]
        self.driver = {}         # net -> (instance or None, pin bit or port)
        self.loads = collections.defaultdict(list)


def flatten(path, cell_pins, top=None):
    # Without a top the file must be one flat module. cell_pins(instance, cell)
    # returns the direction lookup of one cell's pins and raises the script's
    # own message where the cell has none.
    modules = parse_verilog(path, flat=top is None)
    if top is None:
        top = next(iter(modules))
    if top not in modules:
        raise TableError(f"{path}: no module {top}")
    netlist = Netlist()
    netlist.ports = dict(modules[top].ports)

    def place(module, prefix, binding):
        for cell, name, connections in module.instances:
            full = prefix + name
            nets = []
            for pin, bit, net in connections:
                if net is not None:
                    net = binding.get(net, prefix + net) if prefix else net
                nets.append((pin, bit, net))
            if cell in modules:
                # A submodule's cells take the instance name and a slash.
                inner = modules[cell]
                mapping = {bit: net for pin, bit, net in nets if net is not None}
                unknown = [bit for bit in mapping if bit not in inner.ports]
                if unknown:
                    raise TableError(f"{path}: {full} connects {unknown[0]}, which {cell} lacks")
                place(inner, full + "/", mapping)
                continue
            if full in netlist.cells:
                raise TableError(f"{path}: instance {full} defined twice")
            netlist.cells[full] = cell
            netlist.pins[full] = nets

    place(modules[top], "", {})

    for bit, direction in netlist.ports.items():
        if direction == "input":
            netlist.driver[bit] = (None, bit)
        else:
            netlist.loads[bit].append((None, bit))
    for instance, connections in netlist.pins.items():
        direction = cell_pins(instance, netlist.cells[instance])
        for pin, bit, net in connections:
            if net is None:
                continue
            if direction(pin, bit) == "output":
                if net in netlist.driver:
                    raise TableError(f"{path}: net {net} has more than one driver")
                netlist.driver[net] = (instance, bit)
            else:
                netlist.loads[net].append((instance, bit))
    return netlist


def outputs_of(netlist, instance):
    return [net for pin, bit, net in netlist.pins[instance]
            if net is not None and netlist.driver.get(net) == (instance, bit)]


def inputs_of(netlist, instance):
    return [net for pin, bit, net in netlist.pins[instance]
            if net is not None and netlist.driver.get(net) != (instance, bit)]


# ---- Units ------------------------------------------------------------------
def name_units(instances, rules, cells, where=""):
    named = {}
    unmapped = []
    for instance in instances:
        for pattern, unit in rules:
            if pattern.match(instance):
                named[instance] = unit
                break
        else:
            if instance in cells and is_register(cells[instance]):
                unmapped.append(instance)
    if unmapped:
        groups = collections.Counter(re.sub(r"\[\d+\]", "[*]", name) for name in unmapped)
        listing = "\n  ".join(f"{name} ({count})" for name, count in sorted(groups.items()))
        raise TableError(f"{where}{len(unmapped)} registers match no unit rule:\n  {listing}")
    return named


def endpoint(instance, cell, pin, forward, clock_cells):
    # A macro pin counts as a register pin, a clock gate only at its enable.
    name = base(cell)
    if not is_std(cell):
        return "register"
    if GATE.match(name):
        return "register" if forward and pin == "ENA" else "stop"
    if FLOP.match(name) or LATCH.match(name):
        return "register"
    if instance in clock_cells:
        return "stop"
    return "logic"


def cone_unit(netlist, start, forward, clock_cells, unit_of, special=None, edge_unit=None):
    # Breadth first through logic to the first depth that reaches registers,
    # where the unit with most register pins wins (ties alphabetical).
    # special(instance) may give a script's own endpoint kind ahead of the
    # rule above. A search that meets only ports and "edge" kinds gives
    # edge_unit.
    edge = False
    seen = {start}
    frontier = [start]
    while frontier:
        hits = collections.Counter()
        following = []
        for instance in frontier:
            nets = outputs_of(netlist, instance) if forward else inputs_of(netlist, instance)
            for net in nets:
                ends = netlist.loads.get(net, ()) if forward else [netlist.driver.get(net, (None, None))]
                for other, pin in ends:
                    if other is None:
                        edge = True
                        continue
                    cell = netlist.cells[other]
                    kind = special(other, cell) if special else None
                    kind = kind or endpoint(other, cell, pin, forward, clock_cells)
                    if kind == "register":
                        hits[unit_of(other)] += 1
                    elif kind == "logic" and other not in seen:
                        seen.add(other)
                        following.append(other)
                    elif kind == "edge":
                        edge = True
        if hits:
            return min(hits, key=lambda unit: (-hits[unit], unit))
        frontier = following
    return edge_unit if edge else None


# ---- Tables -----------------------------------------------------------------
def simple_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    numeric = [column > 0 and all(re.match(r"^[-+]?[\d.,]+%?$|^-$", str(row[column])) for row in rows)
               for column in range(len(header))]

    def line(row):
        cells = [str(value).rjust(width) if numeric[column] else str(value).ljust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        return "  ".join(cells).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def print_block(title, header, rows, notes=()):
    print(title)
    print()
    print(simple_table(header, rows))
    for note in notes:
        print()
        print(note)
    print()
    print()
