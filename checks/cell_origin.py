#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

CELL_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef"]
MACRO_LEFS = ["fakeram7_256x34.lef", "fakeram_256x128.lef"]

STANDARD_CELL = re.compile(r"^(?P<base>[A-Z0-9]+?)(?P<drive>x[0-9A-Za-z]+)?_ASAP7_75t_(?P<vt>R|L|SL)$")
PLAIN_FLOP = re.compile(r"^DFF(?P<edge>[HL])QN?x(?P<drive>\d)_ASAP7_75t_(?P<vt>\w+)$")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
TIE = re.compile(r"^TIE(HI|LO)")
FLOP = re.compile(r"^DFF")
CLOCK_GATE = re.compile(r"^ICG")
TAP = re.compile(r"^TAPCELL")
FILL = re.compile(r"^(FILLER|DECAP)")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{}:;,.=])
  | (?P<error>.)
""", re.S | re.X)


class CheckError(Exception):
    pass


# LEF
class Master:
    def __init__(self, name):
        self.name = name
        self.area = None
        self.block = False
        self.pins = {}


def read_lef(path, masters):
    master = None
    pin = None
    with open(path, encoding="utf-8") as lef:
        for number, line in enumerate(lef, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = Master(words[1])
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master.block = words[1] == "BLOCK"
            elif words[0] == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    raise CheckError(f"{path}:{number}: unread SIZE line")
                master.area = float(words[1]) * float(words[3])
            elif words[0] == "PIN":
                pin = words[1].split("[")[0]
            elif words[0] == "DIRECTION" and pin is not None:
                master.pins[pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1].split("[")[0] == pin:
                    pin = None
                elif words[1] == master.name:
                    if master.area is None:
                        raise CheckError(f"{path}: {master.name} has no SIZE")
                    masters[master.name] = master
                    master = None
    if master is not None:
        raise CheckError(f"{path}: {master.name} has no END")


def read_library(flow_home, extra_lefs):
    if not flow_home:
        raise CheckError("FLOW_HOME is not set and no --flow-home given")
    lef_dir = os.path.join(flow_home, "platforms", "asap7", "lef")
    masters = {}
    for name in CELL_LEFS + MACRO_LEFS:
        read_lef(os.path.join(lef_dir, name), masters)
    for path in extra_lefs:
        read_lef(path, masters)
    return masters


# NETLIST
class Instance:
    def __init__(self, name, master, position):
        self.name = name
        self.master = master
        self.position = position
        self.pins = {}


class Netlist:
    def __init__(self, path, text):
        self.path = path
        self.text = text
        self.module = None
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.aliases = []

    def fail(self, position, message):
        line = self.text.count("\n", 0, position) + 1
        raise CheckError(f"{self.path}:{line}: {message}")


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute"):
            continue
        yield kind, match.group(), match.start()


def identifier(kind, value):
    if kind == "escaped":
        body = value[1:]
        return body if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", body) else value
    return value


class Statement:
    def __init__(self, netlist, items, position):
        self.netlist = netlist
        self.items = items
        self.index = 0
        self.position = position

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else (None, None)

    def take(self, kind=None, value=None):
        if self.index >= len(self.items):
            self.netlist.fail(self.position, "statement ends early")
        item = self.items[self.index]
        if (kind and item[0] not in kind) or (value and item[1] != value):
            self.netlist.fail(self.position, f"unexpected '{item[1]}'")
        self.index += 1
        return item

    def done(self):
        if self.index != len(self.items):
            self.netlist.fail(self.position, f"unread text from '{self.items[self.index][1]}'")

    def range(self):
        self.take(("symbol",), "[")
        high = int(self.take(("number",))[1])
        self.take(("symbol",), ":")
        low = int(self.take(("number",))[1])
        self.take(("symbol",), "]")
        step = 1 if high <= low else -1
        return list(range(high, low + step, step))

    # One expression as a list of net bits, with None for a constant bit
    def expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = self.expression()
            while self.peek()[1] == ",":
                self.take()
                bits += self.expression()
            self.take(("symbol",), "}")
            return bits
        if kind == "number":
            self.take()
            if "'" not in value:
                self.netlist.fail(self.position, f"unsized constant {value}")
            return [None] * int(value.split("'")[0])
        name = identifier(*self.take(("name", "escaped")))
        if self.peek()[1] == "[":
            self.take()
            high = int(self.take(("number",))[1])
            if self.peek()[1] == ":":
                self.take()
                low = int(self.take(("number",))[1])
                self.take(("symbol",), "]")
                step = 1 if high <= low else -1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            self.take(("symbol",), "]")
            return [f"{name}[{high}]"]
        if name in self.netlist.vectors:
            return [f"{name}[{bit}]" for bit in self.netlist.vectors[name]]
        return [name]


def read_netlist(path):
    with open(path, encoding="utf-8") as source:
        text = source.read()
    netlist = Netlist(path, text)
    items = []
    start = 0
    ended = False
    for kind, value, position in tokens(text):
        if kind == "error":
            netlist.fail(position, f"unreadable character '{value}'")
        if ended:
            netlist.fail(position, "text after endmodule")
        if not items:
            start = position
        if kind == "name" and value == "endmodule" and not items:
            if netlist.module is None:
                netlist.fail(position, "endmodule without module")
            ended = True
            continue
        if kind == "symbol" and value == ";":
            statement(netlist, Statement(netlist, items, start))
            items = []
            continue
        items.append((kind, value))
    if items:
        netlist.fail(start, "statement without its semicolon")
    if not ended:
        raise CheckError(f"{path}: no endmodule")
    if not netlist.instances:
        raise CheckError(f"{path}: no instance")
    return netlist


def statement(netlist, words):
    kind, value = words.peek()
    if value == "module":
        if netlist.module is not None:
            netlist.fail(words.position, "a second module; only flat netlists are read")
        words.take()
        netlist.module = identifier(*words.take(("name", "escaped")))
        words.take(("symbol",), "(")
        if words.peek()[1] != ")":
            words.take(("name", "escaped"))
            while words.peek()[1] == ",":
                words.take()
                words.take(("name", "escaped"))
        words.take(("symbol",), ")")
        words.done()
    elif netlist.module is None:
        netlist.fail(words.position, "statement outside a module")
    elif value in ("input", "output", "inout", "wire"):
        words.take()
        bits = words.range() if words.peek()[1] == "[" else None
        while True:
            name = identifier(*words.take(("name", "escaped")))
            if bits is not None:
                netlist.vectors[name] = bits
            if value != "wire":
                for bit in ([f"{name}[{index}]" for index in bits] if bits is not None else [name]):
                    netlist.ports[bit] = value
            if words.peek()[1] != ",":
                break
            words.take()
        words.done()
    elif value == "assign":
        words.take()
        left = words.expression()
        words.take(("symbol",), "=")
        right = words.expression()
        words.done()
        if len(left) != len(right):
            netlist.fail(words.position, "assign of unequal widths")
        netlist.aliases += list(zip(left, right))
    elif kind in ("name", "escaped"):
        master = identifier(*words.take())
        name = identifier(*words.take(("name", "escaped")))
        instance = Instance(name, master, words.position)
        words.take(("symbol",), "(")
        more = words.peek()[1] != ")"
        while more:
            words.take(("symbol",), ".")
            pin = identifier(*words.take(("name", "escaped")))
            words.take(("symbol",), "(")
            bits = [] if words.peek()[1] == ")" else words.expression()
            words.take(("symbol",), ")")
            if pin in instance.pins:
                netlist.fail(words.position, f"pin {pin} of {name} connected twice")
            instance.pins[pin] = bits
            more = words.peek()[1] == ","
            if more:
                words.take()
        words.take(("symbol",), ")")
        words.done()
        if name in netlist.instances:
            netlist.fail(words.position, f"instance {name} declared twice")
        netlist.instances[name] = instance
    else:
        netlist.fail(words.position, f"unread statement starting with '{value}'")


# CONNECTIVITY
class Connections:
    def __init__(self, netlist, masters):
        parent = {}

        def root(bit):
            while parent.get(bit, bit) != bit:
                bit = parent[bit]
            return bit

        for left, right in netlist.aliases:
            if left is not None and right is not None:
                parent[root(left)] = root(right)
        self.drivers = defaultdict(list)
        self.sinks = defaultdict(list)
        self.outputs = {}
        for bit, direction in netlist.ports.items():
            if direction == "input":
                self.drivers[root(bit)].append(("port", bit))
            else:
                self.sinks[root(bit)].append(("port", bit))
        for instance in netlist.instances.values():
            master = masters[instance.master]
            outputs = []
            for pin, bits in instance.pins.items():
                direction = master.pins.get(pin)
                if direction is None:
                    netlist.fail(instance.position, f"{instance.master} has no pin {pin} in its LEF")
                for bit in bits:
                    if bit is None:
                        continue
                    if direction == "OUTPUT":
                        self.drivers[root(bit)].append((instance, pin))
                        outputs.append(root(bit))
                    else:
                        self.sinks[root(bit)].append((instance, pin))
            self.outputs[instance.name] = outputs
        self.root = root


def kind_of(master_name):
    found = STANDARD_CELL.match(master_name)
    return found.group("base") if found else master_name


def is_buffer(master_name):
    return bool(BUFFER.match(kind_of(master_name)))


# Sink classes of a buffer: each chain of buffers is followed to the first pin that is not a buffer input.
def buffer_sinks(instance, connections, masters, cache):
    if instance.name in cache:
        return cache[instance.name]
    cache[instance.name] = set()
    classes = set()
    for net in connections.outputs[instance.name]:
        for sink, pin in connections.sinks[net]:
            if sink == "port":
                classes.add("output port")
            elif is_buffer(sink.master):
                classes |= buffer_sinks(sink, connections, masters, cache)
            elif masters[sink.master].block:
                classes.add("SRAM input pin")
            elif kind_of(sink.master).startswith("SDF") and pin == "SI":
                classes.add("scan input (shift path)")
            else:
                classes.add("other data pin")
    if not classes:
        raise CheckError(f"buffer {instance.name} drives nothing")
    cache[instance.name] = classes
    return classes


# CLASSIFICATION
def scan_twin(master_name):
    found = PLAIN_FLOP.match(master_name)
    if not found:
        return None
    return f"SDF{found.group('edge')}x{found.group('drive')}_ASAP7_75t_{found.group('vt')}"


# Scan stitching takes the constant off each scan_out port and removes the tie, buffer and inverter cone
# behind it where that drives nothing else.
def scan_out_cone(synthesized, final, masters):
    connections = Connections(synthesized, masters)
    cone = set()
    nets = [connections.root(bit) for bit, direction in synthesized.ports.items()
            if direction == "output" and bit.startswith("scan_out[")]
    while nets:
        for driver, _ in connections.drivers[nets.pop()]:
            if driver == "port" or driver.name in final.instances or driver.name in cone:
                continue
            if not re.match(r"^(TIE|BUF|INV)", kind_of(driver.master)):
                continue
            cone.add(driver.name)
            for pin, bits in driver.pins.items():
                if masters[driver.master].pins[pin] != "OUTPUT":
                    nets += [connections.root(bit) for bit in bits if bit is not None]
    return cone


REPAIR_BUFFERS = "timing and design-rule buffers (rebuffer, split, load_slew)"
ADDED_RULES = [
    (r"^clkbuf_", "clock tree buffers (tree builder)", r"^(BUF|INV|CKINV)"),
    (r"_clock_buffer$", "SRAM clock pin buffers (clock script)", r"^BUF"),
    (r"^\w+_tree$", "buffers of clocks without a tree", r"^BUF"),
    (r"^hold\d+$", "hold buffers, clock tree and global route", r"^(HB|BUF)"),
    (r"^eco_hold\d*$", "hold cells, ECO round", r"^(HB|BUF)"),
    (r"^(rebuffer|split|load_slew)\d+$", REPAIR_BUFFERS, r"^(BUF|HB|INV|CKINV)"),
    (r"^remap\d+$", "logic rebuilt for timing (remap)", r"."),
    (r"^(input|output)\d+$", "port buffers", r"^(BUF|HB)"),
    (r"^port_buffer\d+$", "port buffers restored after repair", r"^BUF"),
    (r"^scan_en_buffer\d+(_\d+)?$", "scan enable tree buffers", r"^BUF"),
]

ROWS = [
    ("synthesized", "kept as synthesized"),
    ("synthesized", "flops left out of scan"),
    ("synthesized", "resized in layout: drive"),
    ("synthesized", "resized in layout: threshold voltage"),
    ("synthesized", "resized in layout: drive and threshold voltage"),
    ("synthesized", "flops swapped to scan twins"),
    ("synthesized", "flops swapped to scan twins, then resized"),
    ("synthesized", "clock gates kept"),
    ("synthesized", "clock gates resized"),
    ("synthesized", "SRAM macros"),
    ("synthesized", "removed at scan stitching (scan_out constant drivers)"),
    ("synthesized", "removed in layout: buffers"),
    ("synthesized", "removed in layout: inverters"),
    ("synthesized", "removed in layout: other logic"),
    ("added", "clock tree buffers (tree builder)"),
    ("added", "SRAM clock pin buffers (clock script)"),
    ("added", "buffers of clocks without a tree"),
    ("added", "hold buffers, clock tree and global route"),
    ("added", "hold cells, ECO round"),
    ("added", REPAIR_BUFFERS),
    ("added", "logic rebuilt for timing (remap)"),
    ("added", "port buffers"),
    ("added", "port buffers restored after repair"),
    ("added", "scan enable tree buffers"),
    ("added", "scan output inverters (scan swap)"),
    ("added", "tie cells added by repair"),
]
SPLIT_BY_SINK = ("hold buffers, clock tree and global route", "hold cells, ECO round")
SINK_CLASSES = ["scan input (shift path)", "SRAM input pin", "other data pin", "output port"]
SUB_ROWS = {label: [f"to {sink}" for sink in SINK_CLASSES[:3]] for label in SPLIT_BY_SINK}
SUB_ROWS[REPAIR_BUFFERS] = ["buffers", "inverters"]


# Cells of one function under another name: repair may size an inverter up to the kit's large clock inverter.
SAME_FUNCTION = {"CKINVDC": "INV"}


def resize_kind(before, after):
    old = STANDARD_CELL.match(before)
    new = STANDARD_CELL.match(after)
    if not old or not new:
        return None
    if SAME_FUNCTION.get(old.group("base"), old.group("base")) != SAME_FUNCTION.get(new.group("base"), new.group("base")):
        return None
    drive = old.group("drive") != new.group("drive")
    voltage = old.group("vt") != new.group("vt")
    return "drive and threshold voltage" if drive and voltage else "drive" if drive else "threshold voltage"


def classify(synthesized, final, masters):
    for netlist in (synthesized, final):
        for instance in netlist.instances.values():
            if instance.master not in masters:
                netlist.fail(instance.position, f"{instance.master} is in none of the LEFs read")

    rows = defaultdict(lambda: [0, 0, 0.0, 0.0])
    origin = {}
    detail = {}

    def count(row, before=None, after=None):
        figures = rows[row]
        if before is not None:
            figures[0] += 1
            figures[2] += masters[before.master].area
        if after is not None:
            figures[1] += 1
            figures[3] += masters[after.master].area
            origin[after.name] = row

    cone = scan_out_cone(synthesized, final, masters)
    for name, before in synthesized.instances.items():
        after = final.instances.get(name)
        base = kind_of(before.master)
        if after is None:
            if name in cone:
                row = "removed at scan stitching (scan_out constant drivers)"
            elif BUFFER.match(base):
                row = "removed in layout: buffers"
            elif INVERTER.match(base):
                row = "removed in layout: inverters"
            else:
                row = "removed in layout: other logic"
        elif masters[before.master].block:
            if after.master != before.master:
                final.fail(after.position, f"macro {name} is {after.master}, was {before.master}")
            row = "SRAM macros"
        elif scan_twin(before.master) and after.master.startswith("SDF"):
            twin = scan_twin(before.master)
            if after.master == twin:
                row = "flops swapped to scan twins"
            elif resize_kind(twin, after.master):
                row = "flops swapped to scan twins, then resized"
            else:
                final.fail(after.position, f"flop {name} became {after.master}, not a size of {twin}")
        elif after.master == before.master:
            if CLOCK_GATE.match(base):
                row = "clock gates kept"
            elif FLOP.match(base):
                row = "flops left out of scan"
            else:
                row = "kept as synthesized"
        else:
            change = resize_kind(before.master, after.master)
            if change is None:
                final.fail(after.position, f"{name} changed from {before.master} to {after.master}")
            if CLOCK_GATE.match(base):
                row = "clock gates resized"
            elif FLOP.match(base):
                row = "flops left out of scan"
            else:
                row = f"resized in layout: {change}"
        count(row, before, after)

    unknown = []
    for name, after in final.instances.items():
        if name in synthesized.instances:
            continue
        base = kind_of(after.master)
        row = None
        for pattern, label, allowed in ADDED_RULES:
            if re.search(pattern, name):
                if not re.match(allowed, base):
                    final.fail(after.position, f"{name} ({after.master}) is named as {label} but is no such cell")
                row = label
                break
        if row is None and TIE.match(base):
            row = "tie cells added by repair"
        if row is None and INVERTER.match(base) and name.endswith("_q") \
                and name[:-2] in final.instances and final.instances[name[:-2]].master.startswith("SDF"):
            row = "scan output inverters (scan swap)"
        if row is None:
            unknown.append(f"{name} ({after.master})")
            continue
        count(row, None, after)
        if row == REPAIR_BUFFERS:
            detail[name] = f"{row}: {'buffers' if BUFFER.match(base) else 'inverters'}"
    if unknown:
        raise CheckError(f"{len(unknown)} instances of the final netlist have no known origin: "
                         + "; ".join(unknown[:10]))

    # HOLD BUFFERS BY SINK
    connections = Connections(final, masters)
    cache = {}
    for name, row in list(origin.items()):
        if row not in SPLIT_BY_SINK:
            continue
        instance = final.instances[name]
        classes = buffer_sinks(instance, connections, masters, cache)
        detail[name] = f"{row}: to " + " and ".join(sorted(classes, key=SINK_CLASSES.index))
    for name, key in detail.items():
        figures = rows[key]
        figures[1] += 1
        figures[3] += masters[final.instances[name].master].area
    return rows, origin, detail


# DEF AND FLOORPLAN
def read_def_components(path):
    with open(path, encoding="utf-8") as source:
        text = source.read()
    found = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not found:
        raise CheckError(f"{path}: no COMPONENTS section")
    masters = Counter()
    for entry in found.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"{path}: unread component '{entry.strip()[:80]}'")
        masters[words[2]] += 1
    if sum(masters.values()) != int(found.group(1)):
        raise CheckError(f"{path}: {sum(masters.values())} components read, {found.group(1)} declared")
    return masters


def read_floorplan_log(path):
    with open(path, encoding="utf-8") as log:
        text = log.read()
    found = re.search(r"^cells ([\d.]+) um2, macros ([\d.]+) um2, core ([\d.]+) x ([\d.]+) um", text, re.M)
    if not found:
        raise CheckError(f"{path}: no line of cell, macro and core areas")
    cells, macros, width, height = (float(value) for value in found.groups())
    return cells, macros, width * height


# REPORT
def table(rows, synthesized, final, masters, placed):
    lines = [f"{'origin':<62}{'synth':>8}{'final':>8}{'synth um2':>12}{'final um2':>12}{'change':>11}"
             + (f"{'placed':>8}" if placed else "")]

    def line(label, figures, key=None):
        text = f"{label:<62}{figures[0]:>8}{figures[1]:>8}{figures[2]:>12.2f}{figures[3]:>12.2f}" \
               f"{figures[3] - figures[2]:>+11.2f}"
        if placed and key is not None:
            names, origin, detail = placed
            text += f"{sum(1 for name in names if key in (origin[name], detail.get(name))):>8}"
        lines.append(text)

    group = None
    for section, label in ROWS:
        if section != group:
            group = section
            lines.append("SYNTHESIZED CELLS" if section == "synthesized" else "ADDED IN LAYOUT")
        line("  " + label, rows[label], label if section == "added" else None)
        if label in SUB_ROWS:
            found = {key.split(": ", 1)[1] for key in rows if key.startswith(f"{label}: ")}
            for sub in SUB_ROWS[label] + sorted(found - set(SUB_ROWS[label])):
                line(f"    {sub}", rows[f"{label}: {sub}"], f"{label}: {sub}" if section == "added" else None)
    taps = rows["tap cells"]
    lines.append(f"  {'tap cells (left out of the netlist)':<60}{'-':>8}{taps[1] if taps[1] else '-':>8}"
                 f"{'':>12}{taps[3]:>12.2f}")

    totals = [0, 0, 0.0, 0.0]
    for _, label in ROWS:
        for index in range(4):
            totals[index] += rows[label][index]
    line("TOTAL", totals)
    expected = [len(synthesized.instances), len(final.instances),
                sum(masters[instance.master].area for instance in synthesized.instances.values()),
                sum(masters[instance.master].area for instance in final.instances.values())]
    if totals[:2] != expected[:2] or abs(totals[2] - expected[2]) > 1e-6 or abs(totals[3] - expected[3]) > 1e-6:
        raise CheckError(f"rows sum to {totals[:2]} cells, netlists hold {expected[:2]}")
    labels = {label for _, label in ROWS}
    for label in rows:
        if label not in labels and label != "tap cells" and label.split(": ")[0] not in SUB_ROWS:
            raise CheckError(f"row {label} is not in the table")
    for label in SUB_ROWS:
        split = sum(figures[1] for key, figures in rows.items() if key.startswith(f"{label}: "))
        if split != rows[label][1]:
            raise CheckError(f"{label}: sub-rows hold {split} of {rows[label][1]} cells")
    return lines, totals


def main():
    parser = argparse.ArgumentParser(description="Where the cells of a routed netlist come from, "
                                                 "against the synthesized netlist.")
    parser.add_argument("synthesized")
    parser.add_argument("final")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME"))
    parser.add_argument("--lef", action="append", default=[], help="a further LEF of cells or macros")
    parser.add_argument("--def", dest="def_file", help="final DEF: taps are counted from it")
    parser.add_argument("--floorplan-log", help="floorplan log: core area for the utilization")
    parser.add_argument("--placed", help="placed netlist: the column placed counts the added cells of each row "
                                         "that it already holds")
    args = parser.parse_args()

    try:
        masters = read_library(args.flow_home, args.lef)
        synthesized = read_netlist(args.synthesized)
        final = read_netlist(args.final)
        rows, origin, detail = classify(synthesized, final, masters)

        placed = None
        if args.placed:
            names = set(read_netlist(args.placed).instances) & set(origin)
            placed = (names, origin, detail)

        # The final netlist is written without taps and fill, so taps are counted from the DEF.
        def_masters = None
        if args.def_file:
            def_masters = read_def_components(args.def_file)
            placed_cells = Counter({name: number for name, number in def_masters.items()
                                    if not TAP.match(name) and not FILL.match(name)})
            if placed_cells != Counter(instance.master for instance in final.instances.values()):
                raise CheckError(f"{args.def_file} holds other cells than {args.final}, taps and fill apart")
            for name, number in def_masters.items():
                if TAP.match(name):
                    if name not in masters:
                        raise CheckError(f"tap cell {name} is in none of the LEFs read")
                    rows["tap cells"][1] += number
                    rows["tap cells"][3] += number * masters[name].area

        lines, totals = table(rows, synthesized, final, masters, placed)

        if args.floorplan_log:
            cells, macros, core = read_floorplan_log(args.floorplan_log)
            estimate = 0.0
            for instance in synthesized.instances.values():
                master = masters[instance.master]
                if not master.block:
                    twin = scan_twin(instance.master)
                    if twin and twin not in masters:
                        raise CheckError(f"scan twin {twin} of {instance.master} is in none of the LEFs read")
                    estimate += masters[twin].area if twin else master.area
            macro_area = rows["SRAM macros"][3]
            if abs(estimate - cells) > 0.05 or abs(macro_area - macros) > 0.05:
                raise CheckError(f"floorplan log gives {cells} um2 of cells and {macros} of macros, the netlist "
                                 f"with scan twins {estimate:.2f} and {macro_area:.2f}")
            cell_area = totals[3] - macro_area
            lines.append("")
            lines.append(f"core {core:.1f} um2 (floorplan log), macros {macro_area:.1f} um2")
            lines.append(f"floorplan estimate: synthesized cells with scan twins {estimate:.1f} um2, "
                         f"utilization {100 * (estimate + macro_area) / core:.1f}%")
            lines.append(f"final netlist: cells {cell_area:.1f} um2, utilization {100 * totals[3] / core:.1f}%")
            if def_masters is not None:
                taps = rows["tap cells"][3]
                lines.append(f"final netlist with {rows['tap cells'][1]} taps ({taps:.1f} um2): "
                             f"utilization {100 * (totals[3] + taps) / core:.1f}%")
    except (CheckError, OSError, UnicodeDecodeError, ValueError, RecursionError) as error:
        print(f"cell_origin: FAIL: {error}")
        return 1

    print(f"synthesized netlist {args.synthesized}: {totals[0]} instances")
    print(f"final netlist {args.final}: {totals[1]} instances")
    print("\n".join(lines))
    print(f"cell_origin: PASS: {totals[0]} synthesized and {totals[1]} final instances accounted for")
    return 0


if __name__ == "__main__":
    sys.exit(main())
