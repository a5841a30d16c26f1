"""Floorplan targets of urc_lane on a placed database."""

import os
import re
import sys

import odb

UTILIZATION = 47.0
UTILIZATION_PLACED_SPAN = (42.0, 55.0)
ASPECT_SPAN = (3.5, 5.0)
CHANNEL_LIMIT = 14.0
TOP_SIGNAL_LAYER = "M7"
FLOW_FILE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "flow.mk")

misses = []


def report(item, passed, detail):
    print(f"{'PASS' if passed else 'MISS'}  {item}: {detail}")
    if not passed:
        misses.append(item)


def flow_setting(name):
    with open(FLOW_FILE) as handle:
        for line in handle:
            match = re.match(rf"{name}\s*\?=\s*(\S*)", line)
            if match:
                return match.group(1)
    return None


def box_um(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


arguments = sys.argv[1:]
routed = "--routed" in arguments
arguments = [argument for argument in arguments if argument != "--routed"]
if len(arguments) == 3 and arguments[0] == "--flow":
    FLOW_FILE = arguments[1]
    arguments = arguments[2:]
if len(arguments) != 1:
    sys.exit("usage: check_floorplan.py [--routed] [--flow FLOW_SETTINGS] DATABASE")
if not os.path.isfile(arguments[0]):
    print(f"MISS  database: no file {arguments[0]}")
    print(f"FLOORPLAN FAIL: no database {arguments[0]}")
    sys.exit(1)
print(f"Checking {arguments[0]}{' as routed' if routed else ''}")
database = odb.dbDatabase.create()
odb.read_db(database, arguments[0])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
tech = database.getTech()
core = box_um(block.getCoreArea(), dbu)
die = box_um(block.getDieArea(), dbu)
core_width = core[2] - core[0]
core_height = core[3] - core[1]

# Utilization, setting and placed
setting = flow_setting("CORE_UTILIZATION")
report("utilization setting", setting is not None and float(setting) == UTILIZATION,
       f"CORE_UTILIZATION = {setting}, target {UTILIZATION:.0f}%")
macro_area = 0.0
cell_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / dbu / dbu
    if master.isBlock():
        macro_area += area
    elif master.getType() not in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"):
        cell_area += area
utilization = 100.0 * (cell_area + macro_area) / (core_width * core_height)
if not routed:
    # The specification's starting utilization, judged where it applies: on the placed database
    report("utilization placed", UTILIZATION_PLACED_SPAN[0] <= utilization <= UTILIZATION_PLACED_SPAN[1],
           f"{utilization:.1f}% of cells and macros over the core, expected {UTILIZATION_PLACED_SPAN[0]:.0f} to {UTILIZATION_PLACED_SPAN[1]:.0f}%")
else:
    # After placement the clock tree, the hold cells and the repair add cells into the room that the placer
    # left around the placed ones. The placer spreads the cells to the target density PLACE_DENSITY over the
    # area open to them (the core less the macros and the placement blockages), so the routed lane's cells must
    # still fit within that density there (see the floorplan section of the plan).
    density_setting = flow_setting("PLACE_DENSITY")
    open_area = core_width * core_height - macro_area - sum(
        (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / dbu / dbu for box in (b.getBBox() for b in block.getBlockages()))
    density = 100.0 * cell_area / open_area
    limit_density = 100.0 * float(density_setting) if density_setting is not None else None
    report("cell density final", limit_density is not None and density <= limit_density,
           f"{cell_area:,.0f} um2 of cells over {open_area:,.0f} um2 open to them, {density:.1f}%, "
           + (f"at most PLACE_DENSITY = {density_setting}" if density_setting is not None else f"no PLACE_DENSITY in {FLOW_FILE}")
           + f"; utilization {utilization:.1f}% of cells and macros over the core")

# Aspect ratio
aspect = core_width / core_height
report("aspect", ASPECT_SPAN[0] <= aspect <= ASPECT_SPAN[1],
       f"core {core_width:.2f} x {core_height:.2f} um, {aspect:.2f}:1")

# Pin edges
expected_edge = lambda name: "north" if name.startswith("in_") else "south" if name.startswith("out_") else "west"
wrong = []
unplaced = []
signal_ports = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
for bterm in signal_ports:
    name = bterm.getName()
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        unplaced.append(name)
        continue
    x0, y0, x1, y1 = box_um(boxes[0], dbu)
    edges = []
    if abs(y1 - die[3]) < 1e-3:
        edges.append("north")
    if abs(y0 - die[1]) < 1e-3:
        edges.append("south")
    if abs(x0 - die[0]) < 1e-3:
        edges.append("west")
    if abs(x1 - die[2]) < 1e-3:
        edges.append("east")
    if edges != [expected_edge(name)]:
        wrong.append(f"{name} on {edges or 'no edge'}")
report("pin edges", not wrong and not unplaced,
       f"{len(signal_ports)} signal ports, in_* north, out_* south, others west, none east"
       + (f"; wrong: {', '.join(wrong[:5])}" if wrong else "")
       + (f"; unplaced: {', '.join(unplaced[:5])}" if unplaced else ""))

# Byte order on both long edges
for prefix, edge in (("in_data", "north"), ("out_data", "south")):
    positions = []
    for bterm in block.getBTerms():
        match = re.fullmatch(rf"{prefix}\[(\d+)\]", bterm.getName())
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if match and boxes:
            positions.append((int(match.group(1)), boxes[0].xMin() / dbu))
    positions.sort()
    ordered = len(positions) == 256 and all(a[1] < b[1] for a, b in zip(positions, positions[1:]))
    span = f"{positions[0][1]:.1f} to {positions[-1][1]:.1f} um" if positions else "none"
    report(f"{prefix} order", ordered, f"{len(positions)} bits, bit 0 at the west, from {span}")

# Macros by master
banks = {}
stack = []
side = []
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if master == "fakeram_256x64":
        match = re.search(r"g_bank\\?\[(\d+)\\?\]", inst.getName())
        banks[int(match.group(1)) if match else -1] = inst
    elif master == "fakeram7_64x256":
        stack.append(inst)
    elif master == "fakeram7_64x28":
        side.append(inst)
report("macro count", sorted(banks) == list(range(16)) and len(stack) == 1 and len(side) == 2,
       f"{len(banks)} banks, {len(stack)} 64x256, {len(side)} 64x28")

# Bank order and orientation
faults = []
previous_x = None
for index in sorted(banks):
    inst = banks[index]
    want = "MY" if index % 2 == 0 else "R0"
    if inst.getOrient() != want:
        faults.append(f"bank {index} is {inst.getOrient()}, not {want}")
    x0 = inst.getBBox().xMin() / dbu
    if previous_x is not None and x0 <= previous_x:
        faults.append(f"bank {index} is not east of bank {index - 1}")
    previous_x = x0
for pair in range(8):
    if 2 * pair in banks and 2 * pair + 1 in banks:
        gap = (banks[2 * pair + 1].getBBox().xMin() - banks[2 * pair].getBBox().xMax()) / dbu
        if not 4.0 <= gap <= 6.0:
            faults.append(f"pair {pair} pin channel is {gap:.2f} um")
report("bank order and orientation", not faults and banks,
       "banks 0 to 15 west to east, 2p MY and 2p+1 R0, pin channels of about 5 um" + (f"; {'; '.join(faults)}" if faults else ""))

# Context macros
faults = []
if stack and banks:
    stack_box = box_um(stack[0].getBBox(), dbu)
    if stack[0].getOrient() != "MY":
        faults.append(f"64x256 is {stack[0].getOrient()}, not MY")
    if stack_box[0] < box_um(banks[max(banks)].getBBox(), dbu)[2] - 1e-3:
        faults.append("64x256 is not east of bank 15")
    for inst in side:
        side_box = box_um(inst.getBBox(), dbu)
        if inst.getOrient() != "MY":
            faults.append(f"{inst.getName()} is {inst.getOrient()}, not MY")
        if side_box[1] < stack_box[3] - 1e-3:
            faults.append(f"{inst.getName()} is not above the 64x256")
report("context macro orientation", not faults and stack,
       "64x256 MY east of the bank row, both 64x28 MY above it" + (f"; {'; '.join(faults)}" if faults else ""))

# Blockages in narrow channels
boxes = [box_um(inst.getBBox(), dbu) for inst in block.getInsts() if inst.getMaster().isBlock()]
blockages = [box_um(blockage.getBBox(), dbu) for blockage in block.getBlockages()]
channels = []
for a in boxes:
    for b in boxes:
        low, high = max(a[1], b[1]), min(a[3], b[3])
        if b[0] >= a[2] and b[0] - a[2] < CHANNEL_LIMIT and high > low:
            between = (a[2], low, b[0], high)
            if b[0] - a[2] > 1e-3 and not any(c[0] < between[2] and c[2] > between[0] and c[1] < between[3] and c[3] > between[1] for c in boxes):
                channels.append(between)
uncovered = [c for c in channels
             if not any(k[0] <= c[0] + 1e-3 and k[2] >= c[2] - 1e-3 and k[1] <= c[1] + 1e-3 and k[3] >= c[3] - 1e-3 for k in blockages)]
report("narrow channel blockages", not uncovered,
       f"{len(channels)} channels under {CHANNEL_LIMIT:.0f} um between macros, {len(blockages)} blockages"
       + (f"; open: {', '.join(f'({c[0]:.2f}, {c[1]:.2f})' for c in uncovered[:5])}" if uncovered else ""))

# Signal layer limit
def wire_levels(net):
    # A via counts at its upper layer, so that a via up to M8 is caught as well as a wire on it
    levels = set()
    if net.getWire() is not None:
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        opcode = decoder.next()
        while opcode != odb.dbWireDecoder.END_DECODE:
            if opcode == odb.dbWireDecoder.TECH_VIA:
                levels.add(decoder.getTechVia().getTopLayer().getRoutingLevel())
            elif opcode == odb.dbWireDecoder.VIA:
                levels.add(decoder.getVia().getTopLayer().getRoutingLevel())
            if decoder.getLayer() is not None:
                levels.add(decoder.getLayer().getRoutingLevel())
            opcode = decoder.next()
    for swire in net.getSWires():
        for box in swire.getWires():
            via = (box.getTechVia() or box.getBlockVia()) if box.isVia() else None
            layer = via.getTopLayer() if via is not None else box.getTechLayer()
            if layer is not None:
                levels.add(layer.getRoutingLevel())
    return levels


top = block.getMaxRoutingLayer()
top_layer = tech.findRoutingLayer(top) if top > 0 else None
limit = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
high_pins = [bterm.getName() for bterm in signal_ports
             for pin in bterm.getBPins() for box in pin.getBoxes()
             if box.getTechLayer().getRoutingLevel() > limit]
signal_nets = [net for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")]
high_wires = []
for net in signal_nets:
    if any(level > limit for level in wire_levels(net)):
        high_wires.append(net.getName())
report("signal layers", top_layer is not None and top <= limit and not high_pins and not high_wires,
       f"top signal layer {top_layer.getName() if top_layer else 'unset'}, limit {TOP_SIGNAL_LAYER}, "
       f"{len(high_pins)} pins and {len(high_wires)} nets above it"
       + (f"; {', '.join(high_wires[:5])}" if high_wires else ""))

# Routed signal nets
# A routed database must hold a wire for every net that joins two or more pins, or the layer check above sees nothing.
if routed:
    connected = [net for net in signal_nets if len(net.getITerms()) + len(net.getBTerms()) >= 2]
    unrouted = [net.getName() for net in connected if net.getWire() is None]
    report("signal routing", connected and not unrouted,
           f"{len(connected) - len(unrouted)} of {len(connected)} connected signal nets routed"
           + (f"; unrouted: {', '.join(unrouted[:5])}" if unrouted else ""))

# Scan chains
def clock_root(net):
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        inputs = [iterm for iterm in inst.getITerms()
                  if iterm.isInputSignal() and iterm.getMTerm().getName() in ("A", "CLK")]
        net = inputs[0].getNet() if inputs else None
    return None


def scan_in_pin(net, depth=0):
    # Follow repair buffers between one link of a chain and the next
    found = [iterm for iterm in net.getITerms()
             if iterm.getMTerm().getName() == "SI" and iterm.getInst().getMaster().getName().startswith("SDFH")]
    if found or depth > 8:
        return found
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster().getName()
        if iterm.isInputSignal() and master.startswith(("BUF", "HB")):
            output = [pin for pin in iterm.getInst().getITerms() if pin.isOutputSignal()][0].getNet()
            if output is not None:
                found = scan_in_pin(output, depth + 1)
                if found:
                    return found
    return []


scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
chains = []
seen = set()
broken = []
for bit in range(8):
    bterm = block.findBTerm(f"scan_in[{bit}]")
    net = bterm.getNet() if bterm else None
    length = 0
    clocks = set()
    while net is not None:
        loads = scan_in_pin(net)
        if not loads:
            break
        flop = loads[0].getInst()
        if flop.getName() in seen:
            broken.append(f"chain {bit} loops at {flop.getName()}")
            break
        seen.add(flop.getName())
        clocks.add(clock_root(flop.findITerm("CLK").getNet()))
        length += 1
        net = flop.findITerm("QN").getNet()
    chains.append((bit, length, clocks))
lengths = [length for _, length, clocks in chains if clocks == {"clk"}]
mixed = [bit for bit, _, clocks in chains if len(clocks) != 1]
unchained = len(scan_flops) - len(seen)
report("scan chains",
       len(chains) == 8 and not mixed and not broken and unchained == 0 and lengths
       and max(lengths) - min(lengths) <= 1,
       f"{len(scan_flops)} scan flops, chains " + ", ".join(f"{bit}: {length} on {'/'.join(sorted(str(c) for c in clocks))}"
                                                    for bit, length, clocks in chains)
       + (f"; {unchained} flops in no chain" if unchained else "")
       + (f"; chains mixing clocks: {mixed}" if mixed else "")
       + (f"; {'; '.join(broken)}" if broken else ""))

print(f"FLOORPLAN FAIL: {len(misses)} miss{'es' if len(misses) > 1 else ''}, {', '.join(misses)}" if misses else "FLOORPLAN PASS: every target met")
sys.exit(1 if misses else 0)
