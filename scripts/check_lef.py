"""Abstract check of urc_lane."""

import re
import sys

EPSILON = 0.0005
SIGNAL_LAYERS = {f"M{level}" for level in range(1, 8)}
SUPPLY_LAYERS = {"M8", "M9"}
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
DATA_SPAN_UM = (80.0, 290.0)
DATA_SPAN_TOLERANCE_UM = 5.0
LISTED = 8

# Ports by edge: name, direction, width
PORTS = {
    "west": (
        ("clk", "INPUT", 1),
        ("ctrl_clk", "INPUT", 1),
        ("rst_n", "INPUT", 1),
        ("ctrl_rst_n", "INPUT", 1),
        ("scan_en", "INPUT", 1),
        ("test_mode", "INPUT", 1),
        ("scan_in", "INPUT", 8),
        ("scan_out", "OUTPUT", 8),
        ("axil_awvalid", "INPUT", 1),
        ("axil_awready", "OUTPUT", 1),
        ("axil_awaddr", "INPUT", 12),
        ("axil_wvalid", "INPUT", 1),
        ("axil_wready", "OUTPUT", 1),
        ("axil_wdata", "INPUT", 32),
        ("axil_wstrb", "INPUT", 4),
        ("axil_bvalid", "OUTPUT", 1),
        ("axil_bready", "INPUT", 1),
        ("axil_bresp", "OUTPUT", 2),
        ("axil_arvalid", "INPUT", 1),
        ("axil_arready", "OUTPUT", 1),
        ("axil_araddr", "INPUT", 12),
        ("axil_rvalid", "OUTPUT", 1),
        ("axil_rready", "INPUT", 1),
        ("axil_rdata", "OUTPUT", 32),
        ("axil_rresp", "OUTPUT", 2),
    ),
    "north": (
        ("in_valid", "INPUT", 1),
        ("in_ready", "OUTPUT", 1),
        ("in_data", "INPUT", 256),
        ("in_count", "INPUT", 6),
        ("in_ctx", "INPUT", 6),
        ("in_sop", "INPUT", 1),
        ("in_eop", "INPUT", 1),
    ),
    "south": (
        ("out_valid", "OUTPUT", 1),
        ("out_ready", "INPUT", 1),
        ("out_data", "OUTPUT", 256),
        ("out_count", "OUTPUT", 6),
        ("out_ctx", "OUTPUT", 6),
        ("out_sop", "OUTPUT", 1),
        ("out_eop", "OUTPUT", 1),
        ("out_flags", "OUTPUT", 8),
    ),
}
DATA_BUSES = {"north": "in_data", "south": "out_data"}


class ParseError(Exception):
    pass


misses = []


def report(item, passed, detail, faults=()):
    print(f"{'PASS' if passed else 'MISS'}  {item}: {detail}")
    for fault in list(faults)[:LISTED]:
        print(f"        {fault}")
    if len(faults) > LISTED:
        print(f"        and {len(faults) - LISTED} more")
    if not passed:
        misses.append(item)


def fail(reason):
    print(f"lef: {reason}")
    print(f"LEF FAIL: {reason}")
    sys.exit(1)


def expected_ports():
    ports = {}
    for edge, entries in PORTS.items():
        for name, direction, width in entries:
            bits = [name] if width == 1 else [f"{name}[{index}]" for index in range(width)]
            for bit in bits:
                ports[bit] = (edge, direction)
    return ports


# LEF reader for one macro
def tokenize(path):
    tokens = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0]
            for token in re.findall(r'"[^"]*"|;|[^\s;]+', line):
                tokens.append((token, number))
    return tokens


class Reader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def line(self):
        if self.position < len(self.tokens):
            return self.tokens[self.position][1]
        return self.tokens[-1][1] if self.tokens else 0

    def next(self):
        if self.position >= len(self.tokens):
            raise ParseError(f"file ends early after line {self.line()}")
        token = self.tokens[self.position][0]
        self.position += 1
        return token

    def done(self):
        return self.position >= len(self.tokens)

    def statement(self):
        words = []
        while True:
            token = self.next()
            if token == ";":
                return words
            words.append(token)

    def numbers(self, words, count, what):
        try:
            values = [float(word) for word in words]
        except ValueError:
            raise ParseError(f"line {self.line()}: {what} has a value that is not a number: {' '.join(words)}")
        if len(values) != count:
            raise ParseError(f"line {self.line()}: {what} needs {count} numbers, has {' '.join(words)}")
        return values


def read_geometry(reader, pin_name):
    # Rectangles of one PORT or OBS group, each with its layer
    shapes = []
    layer = None
    while True:
        keyword = reader.next()
        if keyword == "END":
            return shapes
        words = reader.statement()
        if keyword == "LAYER":
            if not words:
                raise ParseError(f"line {reader.line()}: LAYER without a name in {pin_name}")
            layer = words[0]
        elif keyword in ("RECT", "POLYGON"):
            if layer is None:
                raise ParseError(f"line {reader.line()}: {keyword} before any LAYER in {pin_name}")
            if words and words[0] == "MASK":
                words = words[2:]
            if keyword == "RECT":
                shapes.append((layer, reader.numbers(words, 4, "RECT")))
            else:
                points = reader.numbers(words, len(words), "POLYGON")
                if len(points) < 6 or len(points) % 2:
                    raise ParseError(f"line {reader.line()}: POLYGON with {len(points)} coordinates in {pin_name}")
                xs, ys = points[0::2], points[1::2]
                shapes.append((layer, [min(xs), min(ys), max(xs), max(ys)]))
        elif keyword == "CLASS" and words:
            continue
        else:
            raise ParseError(f"line {reader.line()}: cannot judge {keyword} in {pin_name}")


def read_pin(reader, name):
    pin = {"direction": None, "use": "SIGNAL", "shapes": [], "line": reader.line()}
    while True:
        keyword = reader.next()
        if keyword == "END":
            closing = reader.next()
            if closing != name:
                raise ParseError(f"line {reader.line()}: PIN {name} ends as {closing}")
            return pin
        if keyword == "PORT":
            pin["shapes"] += read_geometry(reader, name)
            continue
        words = reader.statement()
        if keyword == "DIRECTION":
            pin["direction"] = " ".join(words)
        elif keyword == "USE":
            pin["use"] = " ".join(words)
        elif keyword in ("SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                         "PROPERTY") or keyword.startswith("ANTENNA"):
            continue
        else:
            raise ParseError(f"line {reader.line()}: cannot parse {keyword} in PIN {name}")


def read_lef(path):
    reader = Reader(tokenize(path))
    macros = []
    while not reader.done():
        keyword = reader.next()
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            reader.statement()
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS"):
            while not (reader.next() == "END" and reader.next() == keyword):
                pass
        elif keyword == "MACRO":
            macros.append(read_macro(reader, reader.next()))
        elif keyword == "END":
            if reader.next() != "LIBRARY":
                raise ParseError(f"line {reader.line()}: END outside a block")
            break
        else:
            raise ParseError(f"line {reader.line()}: cannot parse {keyword} at the top level")
    if len(macros) != 1:
        raise ParseError(f"{len(macros)} macros, expected one")
    return macros[0]


def read_macro(reader, name):
    macro = {"name": name, "size": None, "origin": (0.0, 0.0), "pins": {}, "obstructions": []}
    while True:
        keyword = reader.next()
        if keyword == "END":
            closing = reader.next()
            if closing != name:
                raise ParseError(f"line {reader.line()}: MACRO {name} ends as {closing}")
            if macro["size"] is None:
                raise ParseError(f"MACRO {name} has no SIZE")
            return macro
        if keyword == "PIN":
            pin_name = reader.next()
            if pin_name in macro["pins"]:
                raise ParseError(f"line {reader.line()}: PIN {pin_name} twice")
            macro["pins"][pin_name] = read_pin(reader, pin_name)
            continue
        if keyword == "OBS":
            macro["obstructions"] += read_geometry(reader, "OBS")
            continue
        words = reader.statement()
        if keyword == "SIZE":
            if len(words) != 3 or words[1] != "BY":
                raise ParseError(f"line {reader.line()}: SIZE reads {' '.join(words)}")
            macro["size"] = tuple(reader.numbers([words[0], words[2]], 2, "SIZE"))
        elif keyword == "ORIGIN":
            macro["origin"] = tuple(reader.numbers(words, 2, "ORIGIN"))
        elif keyword in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "SOURCE", "EEQ", "FIXEDMASK", "PROPERTY"):
            continue
        else:
            raise ParseError(f"line {reader.line()}: cannot parse {keyword} in MACRO {name}")


def gds_box(path):
    try:
        import klayout.db as db
    except ImportError as error:
        fail(f"no klayout module in {sys.executable}: {error}")
    # Refuse any other format, because KLayout reads a LEF as a layout too.
    try:
        with open(path, "rb") as handle:
            header = handle.read(4)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if header != b"\x00\x06\x00\x02":
        fail(f"{path} does not begin with a GDS header record")
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, expected one")
    box = tops[0].dbbox()
    if box.empty():
        fail(f"top cell {tops[0].name} of {path} is empty")
    return tops[0].name, (box.left, box.bottom, box.right, box.top)


def edges_touched(box, outline):
    x0, y0, x1, y1 = box
    left, bottom, right, top = outline
    edges = []
    if y1 >= top - EPSILON:
        edges.append("north")
    if y0 <= bottom + EPSILON:
        edges.append("south")
    if x0 <= left + EPSILON:
        edges.append("west")
    if x1 >= right - EPSILON:
        edges.append("east")
    return edges


def bounding_box(shapes):
    return (min(s[1][0] for s in shapes), min(s[1][1] for s in shapes),
            max(s[1][2] for s in shapes), max(s[1][3] for s in shapes))


if len(sys.argv) != 3:
    fail("usage: check_lef.py LEF GDS")
lef_path, gds_path = sys.argv[1:]

# Read the abstract and the layout
print(f"lef: reading {lef_path}")
try:
    macro = read_lef(lef_path)
except OSError as error:
    fail(f"cannot read {lef_path}: {error.strerror}")
except UnicodeDecodeError:
    fail(f"cannot parse {lef_path}: not a text file")
except ParseError as error:
    fail(f"cannot parse {lef_path}: {error}")
pins = macro["pins"]
width, height = macro["size"]
origin_x, origin_y = macro["origin"]
outline = (0.0 - origin_x, 0.0 - origin_y, width - origin_x, height - origin_y)
print(f"lef: MACRO {macro['name']}, SIZE {width:g} BY {height:g}, {len(pins)} pins")
print(f"lef: reading {gds_path}")
top_name, box = gds_box(gds_path)
print(f"lef: GDS top cell {top_name}, box ({box[0]:g}, {box[1]:g}) to ({box[2]:g}, {box[3]:g})")

# Compare the outline with the layout
gds_width = box[2] - box[0]
gds_height = box[3] - box[1]
report("size", abs(gds_width - width) < EPSILON and abs(gds_height - height) < EPSILON,
       f"SIZE {width:g} x {height:g} um, GDS {gds_width:g} x {gds_height:g} um")
report("origin", abs(box[0] - outline[0]) < EPSILON and abs(box[1] - outline[1]) < EPSILON
       and top_name == macro["name"],
       f"GDS cell {top_name} starts at ({box[0]:g}, {box[1]:g}), abstract {macro['name']} at "
       f"({outline[0]:g}, {outline[1]:g})")

# Compare the pin list with the ports
expected = expected_ports()
signal_pins = {name: pin for name, pin in pins.items() if name not in SUPPLY_PINS}
missing = [name for name in expected if name not in signal_pins]
unknown = sorted(set(signal_pins) - set(expected))
report("port list", not missing and not unknown,
       f"{len(signal_pins)} signal pins, {len(expected)} ports expected",
       [f"{name} has no known edge" for name in unknown] + [f"no pin {name}" for name in missing])

# Check directions
wrong = [f"{name} is {pin['direction']}, expected {expected[name][1]}"
         for name, pin in sorted(signal_pins.items())
         if name in expected and pin["direction"] != expected[name][1]]
report("directions", not wrong, f"{len(signal_pins) - len(wrong)} of {len(signal_pins)} as the port list", wrong)

# Check each signal pin's edge
wrong = []
places = {}
for name, pin in sorted(signal_pins.items()):
    if not pin["shapes"]:
        wrong.append(f"{name} has no shape")
        continue
    pin_box = bounding_box(pin["shapes"])
    outside = any(shape[1][0] < outline[0] - EPSILON or shape[1][1] < outline[1] - EPSILON
                  or shape[1][2] > outline[2] + EPSILON or shape[1][3] > outline[3] + EPSILON
                  for shape in pin["shapes"])
    touched = edges_touched(pin_box, outline)
    want = expected[name][0] if name in expected else None
    if outside:
        wrong.append(f"{name} reaches outside the outline")
    elif want is None:
        wrong.append(f"{name} on {' and '.join(touched) or 'no edge'}, a pin of no known edge")
    elif touched != [want]:
        wrong.append(f"{name} on {' and '.join(touched) or 'no edge'}, expected {want}")
    else:
        along = pin_box[1] + pin_box[3] if want == "west" else pin_box[0] + pin_box[2]
        places[name] = along / 2
report("pin edges", not wrong and len(places) == len(signal_pins),
       f"{len(places)} of {len(signal_pins)} signal pins on their edge "
       "(in_* north, out_* south, AXI4-Lite, clocks, resets and test west)", wrong)

# Check pin layers
wrong = []
for name, pin in sorted(signal_pins.items()):
    layers = sorted({shape[0] for shape in pin["shapes"]})
    if set(layers) - SIGNAL_LAYERS or pin["use"] not in ("SIGNAL", "CLOCK"):
        wrong.append(f"{name} on {', '.join(layers)}, USE {pin['use']}")
report("signal pin layers", not wrong, f"{len(signal_pins) - len(wrong)} of {len(signal_pins)} on M1 to M7", wrong)
wrong = []
found = []
for name, use in SUPPLY_PINS.items():
    pin = pins.get(name)
    if pin is None:
        wrong.append(f"no pin {name}")
        continue
    layers = sorted({shape[0] for shape in pin["shapes"]})
    if not layers or set(layers) - SUPPLY_LAYERS or pin["use"] != use:
        wrong.append(f"{name} on {', '.join(layers) or 'no layer'}, USE {pin['use']}, expected {use} on M8 and M9")
    else:
        found.append(f"{name} {len(pin['shapes'])} shapes on {' and '.join(layers)}")
report("supply pin layers", not wrong, f"VDD and VSS on M8 and M9 only ({', '.join(found) or 'none found'})", wrong)

# Check the byte order on the long edges
# The data bytes run west to east from byte 0, each byte's bits from bit 0, and the interface's other pins sit
# between bytes 15 and 16.
for edge, bus in DATA_BUSES.items():
    wrong = []
    width_bits = next(entry[2] for entry in PORTS[edge] if entry[0] == bus)
    bits = [places.get(f"{bus}[{index}]") for index in range(width_bits)]
    if None in bits:
        report(f"{bus} order", False, f"{bits.count(None)} of {width_bits} bits not placed on the {edge} edge")
        continue
    for index in range(1, width_bits):
        if bits[index] <= bits[index - 1]:
            wrong.append(f"{bus}[{index}] at x = {bits[index]:.3f} is not east of {bus}[{index - 1}] "
                         f"at {bits[index - 1]:.3f}")
    middle = width_bits // 2
    low, high = bits[middle - 1], bits[middle]
    other_bits = [name for name, place in places.items()
                  if expected.get(name, ("",))[0] == edge and not name.startswith(f"{bus}[")]
    for name in sorted(other_bits):
        if not low < places[name] < high:
            wrong.append(f"{name} at x = {places[name]:.3f} is not between byte {middle // 8 - 1} and byte "
                         f"{middle // 8} ({low:.3f} to {high:.3f})")
    span_start, span_end = DATA_SPAN_UM
    if abs(bits[0] - span_start) > DATA_SPAN_TOLERANCE_UM or abs(bits[-1] - span_end) > DATA_SPAN_TOLERANCE_UM:
        wrong.append(f"bytes span x = {bits[0]:.3f} to {bits[-1]:.3f}, expected about {span_start:g} to {span_end:g}")
    report(f"{bus} order", not wrong,
           f"{width_bits} bits from x = {bits[0]:.3f} to {bits[-1]:.3f} in order from byte 0 at the west, and "
           f"{len(other_bits)} other pins between bytes {middle // 8 - 1} and {middle // 8} "
           f"(x = {low:.3f} to {high:.3f})", wrong)

# Verdict
if misses:
    print(f"LEF FAIL: {len(misses)} misses ({', '.join(misses)})")
    sys.exit(1)
print(f"LEF PASS: {len(signal_pins)} signal pins on their edges in order, supplies on M8 and M9, "
      f"SIZE {width:g} x {height:g} um as the GDS")
