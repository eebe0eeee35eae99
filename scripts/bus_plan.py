# ======================================================================
# bus_plan.py    Bus plan of link_cluster read from its layout
# ======================================================================
#
# Run inside OpenROAD:
#   openroad -python -exit -no_splash scripts/bus_plan.py DATABASE OUTPUT.rst

import hashlib
import os
import re
import sys
from collections import defaultdict

import odb
from openroad import Design, Tech

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
SOUTH_LAYERS = ["M5", "M7"]
LEFT_PORTS = [0, 1, 2, 3]
RIGHT_PORTS = [4, 5, 6, 7]
PORTS = LEFT_PORTS + RIGHT_PORTS

# Straps closer than this to the south edge take a pin track
STRAP_REACH_UM = 10.0

# Wire within this distance of a partition outline is pin access, not a
# feedthrough
FEEDTHROUGH_MARGIN_UM = 1.0


# ======================================================================
# Database
# ======================================================================

if len(sys.argv) != 3:
    sys.stderr.write("usage: bus_plan.py DATABASE OUTPUT.rst\n")
    sys.exit(2)
database_path = os.path.abspath(sys.argv[1])
output_path = sys.argv[2]
if not os.path.isfile(database_path):
    sys.stderr.write("bus_plan: no database %s\n" % database_path)
    sys.exit(2)

# The Tech handle must outlive the Design, or reading the database crashes
platform = Tech()
design = Design(platform)
design.readDb(database_path)
block = design.getBlock()
if block is None or block.getName() != "link_cluster":
    sys.stderr.write("bus_plan: %s holds no link_cluster block\n" % database_path)
    sys.exit(2)
tech = block.getDataBase().getTech()
dbu = float(block.getDbUnitsPerMicron())


def um(value):
    return value / dbu


def centre(box):
    return ((box.xMin() + box.xMax()) / 2.0, (box.yMin() + box.yMax()) / 2.0)


def fmt_point(point):
    return "(%.1f, %.1f)" % (um(point[0]), um(point[1]))


failures = []


def fail(message):
    failures.append(message)


# ======================================================================
# Partitions and spine
# ======================================================================

partitions = {}
for inst in block.getInsts():
    if inst.getMaster().getName() != "link_port":
        continue
    match = re.fullmatch(r"u_port(\d)", inst.getName())
    if not match:
        fail("partition %s has no port number" % inst.getName())
        continue
    partitions[int(match.group(1))] = inst
if sorted(partitions) != PORTS:
    sys.stderr.write("bus_plan: expected u_port0 to u_port7, found %s\n" % sorted(partitions))
    sys.exit(1)

outlines = {number: inst.getBBox() for number, inst in partitions.items()}
for number, inst in partitions.items():
    expected = "R0" if number in LEFT_PORTS else "MY"
    if inst.getOrient() != expected:
        fail("u_port%d is placed in %s, not %s" % (number, inst.getOrient(), expected))

die = block.getDieArea()
spine_west = max(outlines[number].xMax() for number in LEFT_PORTS)
spine_east = min(outlines[number].xMin() for number in RIGHT_PORTS)


# ======================================================================
# Routing state
# ======================================================================

signal_nets = [net for net in block.getNets() if not net.isSpecial()
               and net.getSigType() not in ("POWER", "GROUND")]
routed_nets = sum(1 for net in signal_nets if net.getWire() is not None)
guided_nets = sum(1 for net in signal_nets if len(net.getGuides()) > 0)
if routed_nets > 0:
    route_source = "detailed route"
elif guided_nets > 0:
    route_source = "global route"
else:
    route_source = "not routed"

gcell = 0
grid = block.getGCellGrid()
if grid is not None and len(grid.getGridX()) > 1:
    gcell = grid.getGridX()[1] - grid.getGridX()[0]


def segment_inside(box, outline, margin):
    # Length of the centre line of a horizontal or vertical box that lies
    # inside an outline shrunk by margin
    low_x = outline.xMin() + margin
    high_x = outline.xMax() - margin
    low_y = outline.yMin() + margin
    high_y = outline.yMax() - margin
    if box.xMax() - box.xMin() >= box.yMax() - box.yMin():
        line = (box.yMin() + box.yMax()) / 2.0
        if not low_y < line < high_y:
            return 0
        return max(0, min(box.xMax(), high_x) - max(box.xMin(), low_x))
    line = (box.xMin() + box.xMax()) / 2.0
    if not low_x < line < high_x:
        return 0
    return max(0, min(box.yMax(), high_y) - max(box.yMin(), low_y))


net_cache = {}


def net_wiring(net):
    # Length on each layer and length over each partition, in dbu
    name = net.getName()
    if name in net_cache:
        return net_cache[name]
    lengths = defaultdict(float)
    over = defaultdict(float)
    margin = FEEDTHROUGH_MARGIN_UM * dbu
    wire = net.getWire()
    state = "none"
    terminals = len(net.getBTerms()) + sum(1 for iterm in net.getITerms()
                                           if iterm.getSigType() not in ("POWER", "GROUND"))
    if terminals < 2:
        # A pin with no load, such as an unused ring field, needs no wire
        state = "single"
    elif wire is not None:
        state = "wire"
        path_itr = odb.dbWirePathItr()
        path_itr.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while path_itr.getNextPath(path):
            previous = (path.point.getX(), path.point.getY())
            while path_itr.getNextShape(shape):
                point = (shape.point.getX(), shape.point.getY())
                if not shape.shape.isVia():
                    lengths[shape.layer.getName()] += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                    for number, outline in outlines.items():
                        over[number] += segment_inside(shape.shape.getBox(), outline, margin)
                previous = point
    elif len(net.getGuides()) > 0:
        # A guide is a run of gcells, so its length is taken from the
        # centre of the first gcell to the centre of the last
        state = "guide"
        for guide in net.getGuides():
            box = guide.getBox()
            width = box.xMax() - box.xMin()
            height = box.yMax() - box.yMin()
            lengths[guide.getLayer().getName()] += max(width, height) - min(width, height)
            for number, outline in outlines.items():
                over[number] += segment_inside(box, outline, margin + gcell)
    net_cache[name] = (state, lengths, over)
    return net_cache[name]


def net_hpwl(net):
    points = [centre(iterm.getBBox()) for iterm in net.getITerms()
              if iterm.getSigType() not in ("POWER", "GROUND")]
    points += [centre(bterm.getBBox()) for bterm in net.getBTerms()]
    if len(points) < 2:
        return 0.0
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return (max(xs) - min(xs)) + (max(ys) - min(ys))


# ======================================================================
# Cells on a bus
# ======================================================================

def cell_kind(inst):
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock():
        return "partition"
    if re.match(r"(BUF|HB)", name):
        return "buffer"
    if re.match(r"(INV|CKINV)", name):
        return "inverter"
    pins = {mterm.getName() for mterm in master.getMTerms()}
    if "CLK" in pins and "D" in pins:
        return "register"
    if re.match(r"(AND2|NOR2|NAND2|OR2)x", name):
        return "gate"
    if re.match(r"TIE", name):
        return "tie"
    if re.match(r"ICG", name):
        return "clock gate"
    return "logic"


def signal_pin(inst, names):
    for iterm in inst.getITerms():
        if iterm.getMTerm().getName() in names:
            return iterm
    return None


def output_pin(inst):
    outputs = [iterm for iterm in inst.getITerms()
               if iterm.isOutputSignal() and iterm.getSigType() not in ("POWER", "GROUND")]
    return outputs[0] if len(outputs) == 1 else None


def input_pins(inst):
    return [iterm for iterm in inst.getITerms()
            if iterm.isInputSignal() and iterm.getSigType() not in ("POWER", "GROUND", "CLOCK")]


def bank_of(inst_name):
    if "." in inst_name:
        return inst_name.rsplit(".", 1)[0]
    return re.sub(r"(\\\[\d+\\\])?\$.*$", "", inst_name)


def net_driver(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    inputs = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
    if len(drivers) + len(inputs) != 1:
        return None
    return drivers[0] if drivers else inputs[0]


reset_cache = {}


def is_reset_net(net):
    # Driven through buffers from the shared reset pipeline
    name = net.getName()
    if name in reset_cache:
        return reset_cache[name]
    result = False
    current = net
    for _ in range(64):
        driver = net_driver(current)
        if driver is None or not isinstance(driver, odb.dbITerm):
            break
        inst = driver.getInst()
        kind = cell_kind(inst)
        if kind == "register":
            result = inst.getName().startswith("u_reset_pipeline.")
            break
        if kind not in ("buffer", "inverter"):
            break
        inputs = input_pins(inst)
        if len(inputs) != 1 or inputs[0].getNet() is None:
            break
        current = inputs[0].getNet()
    reset_cache[name] = result
    return result


class Trace:
    def __init__(self):
        self.nets = []
        self.cells = []
        self.registers = []
        self.inversions = 0
        self.end = None
        self.error = None
        self.scan_taps = []


def end_of(iterm_or_bterm):
    if isinstance(iterm_or_bterm, odb.dbBTerm):
        return ("port", iterm_or_bterm.getName())
    inst = iterm_or_bterm.getInst()
    if inst.getMaster().isBlock():
        return ("pin", inst.getName(), iterm_or_bterm.getMTerm().getName())
    if inst.getName().startswith("u_ring_bridge."):
        return ("bridge",)
    return None


def trace_back(net, stop_at_reset):
    # From a partition input towards its source, through buffers,
    # inverters, registers and reset gating
    trace = Trace()
    current = net
    for _ in range(256):
        trace.nets.append(current)
        driver = net_driver(current)
        if driver is None:
            trace.error = "net %s has no single driver" % current.getName()
            return trace
        end = end_of(driver)
        if end is not None:
            trace.end = end
            return trace
        inst = driver.getInst()
        kind = cell_kind(inst)
        if kind == "register":
            if stop_at_reset and inst.getName().startswith("u_reset_pipeline."):
                trace.end = ("reset", inst.getName())
                return trace
            trace.registers.append(inst)
            if driver.getMTerm().getName() == "QN":
                trace.inversions += 1
            data = signal_pin(inst, ("D",))
            if data is None or data.getNet() is None:
                trace.error = "register %s has no data net" % inst.getName()
                return trace
            current = data.getNet()
        elif kind in ("buffer", "inverter"):
            trace.cells.append(inst)
            if kind == "inverter":
                trace.inversions += 1
            inputs = input_pins(inst)
            if len(inputs) != 1 or inputs[0].getNet() is None:
                trace.error = "%s %s has no single input" % (kind, inst.getName())
                return trace
            current = inputs[0].getNet()
        elif kind == "gate":
            # Synchronous reset of a station register, merged into its data
            inputs = input_pins(inst)
            data = [iterm for iterm in inputs
                    if iterm.getNet() is not None and not is_reset_net(iterm.getNet())]
            if len(inputs) != 2 or len(data) != 1:
                trace.error = "gate %s is not a reset gate" % inst.getName()
                return trace
            if inst.getMaster().getName().startswith("N"):
                trace.inversions += 1
            current = data[0].getNet()
        elif kind == "tie":
            trace.end = ("constant",)
            return trace
        else:
            trace.error = "net %s is driven by %s %s" % (
                current.getName(), inst.getMaster().getName(), inst.getName())
            return trace
    trace.error = "trace from %s does not end" % net.getName()
    return trace


def end_text(end, place):
    if end[0] == "pin":
        name = "%s/%s" % (end[1], end[2])
    elif end[0] == "port":
        name = "die pin %s" % end[1]
    else:
        name = end[0]
    return name + (" " + fmt_point(place) if place else "")


def reaches_bridge(inst, depth=8):
    # Flattened bridge logic keeps no instance names, so a load is taken
    # as the bridge's when its cone reaches a bridge register
    frontier = [inst]
    seen = set()
    for _ in range(depth):
        following = []
        for cell in frontier:
            if cell.getName().startswith("u_ring_bridge."):
                return True
            output = output_pin(cell)
            if output is None or output.getNet() is None or cell_kind(cell) == "register":
                continue
            for iterm in output.getNet().getITerms():
                if iterm.isInputSignal() and iterm.getInst().getName() not in seen:
                    seen.add(iterm.getInst().getName())
                    following.append(iterm.getInst())
        frontier = following
    return False


# The top's own registers form scan chains 8 to 11
TOP_SCAN_OUTS = {"scan_out[%d]" % chain for chain in (8, 9, 10, 11)}


def scan_branch(load, depth=0):
    # Cells and scan ends behind a load that only shifts a scan chain, or
    # None when any of it serves the bus
    if isinstance(load, odb.dbBTerm):
        if load.getIoType() == "OUTPUT" and load.getName() in TOP_SCAN_OUTS:
            return [], [load]
        return None
    inst = load.getInst()
    kind = cell_kind(inst)
    if kind == "register" and load.getMTerm().getName() == "SI":
        return [], [load]
    if kind != "buffer" or depth >= 16:
        return None
    output = output_pin(inst)
    if output is None or output.getNet() is None:
        return None
    net = output.getNet()
    following = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    following += [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if not following:
        return None
    cells = [inst]
    leaves = []
    for item in following:
        branch = scan_branch(item, depth + 1)
        if branch is None:
            return None
        cells += branch[0]
        leaves += branch[1]
    return cells, leaves


def trace_forward(net, source, into_bridge):
    # From a partition output to every load; each branch must end, and
    # all at one place
    trace = Trace()
    pending = [(net, source, 0)]
    ends = set()
    places = {}
    inversions = set()
    visited = 0
    while pending:
        current, driver, parity = pending.pop()
        visited += 1
        if visited > 4096:
            trace.error = "trace from %s does not end" % net.getName()
            return trace
        trace.nets.append(current)
        loads = [bterm for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT"]
        loads += [iterm for iterm in current.getITerms()
                  if iterm.isInputSignal() and iterm != driver]
        if not loads:
            if into_bridge:
                ends.add(("unused",))
                continue
            trace.error = "net %s has no load" % current.getName()
            return trace
        for load in loads:
            # Scan stitching taps every register output, also towards the
            # bridge and the top chains' die pins
            tap = scan_branch(load)
            if tap is not None:
                trace.scan_taps.append((current, tap[0], tap[1]))
                continue
            end = end_of(load)
            if end is not None:
                ends.add(end)
                places.setdefault(end, centre(load.getBBox()))
                inversions.add(parity % 2)
                continue
            inst = load.getInst()
            pin = load.getMTerm().getName()
            kind = cell_kind(inst)
            if kind == "clock gate":
                # The valid's clock gate is no part of the bus
                continue
            if into_bridge and kind in ("gate", "logic", "register") and reaches_bridge(inst):
                ends.add(("bridge",))
                places.setdefault(("bridge",), centre(inst.getBBox()))
                continue
            if kind == "register" and pin == "D":
                trace.registers.append(inst)
                output = signal_pin(inst, ("QN", "Q"))
                step = 1 if output is not None and output.getMTerm().getName() == "QN" else 0
            elif kind in ("buffer", "inverter"):
                trace.cells.append(inst)
                output = output_pin(inst)
                step = 1 if kind == "inverter" else 0
            elif kind == "gate":
                others = [iterm for iterm in input_pins(inst) if iterm != load]
                if len(others) != 1 or others[0].getNet() is None or not is_reset_net(others[0].getNet()):
                    trace.error = "gate %s is not a reset gate" % inst.getName()
                    return trace
                output = output_pin(inst)
                step = 1 if inst.getMaster().getName().startswith("N") else 0
            else:
                trace.error = "net %s feeds %s %s pin %s" % (
                    current.getName(), inst.getMaster().getName(), inst.getName(), pin)
                return trace
            if output is None or output.getNet() is None:
                trace.error = "cell %s has no output net" % inst.getName()
                return trace
            pending.append((output.getNet(), output, parity + step))
    if into_bridge and ends == {("bridge",), ("unused",)}:
        ends = {("bridge",)}
    if not ends:
        trace.error = "trace from %s reaches only scan inputs" % net.getName()
        return trace
    if len(ends) != 1:
        trace.error = "trace from %s ends at %d places: %s" % (
            net.getName(), len(ends), ", ".join(end_text(end, places.get(end)) for end in sorted(ends)))
        return trace
    trace.end = ends.pop()
    trace.inversions = 1 if 1 in inversions else 0
    return trace


# ======================================================================
# Expected far ends
# ======================================================================

def bit_suffix(name):
    match = re.search(r"(\[\d+\])$", name)
    return match.group(1) if match else ""


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


# Register ring, in frame order: up the left column, down it, across the
# spine through one register, up the right column, down it to the bridge
ring_hops = [("bridge", (0, "ring_up_in"))]
for number in (0, 1, 2):
    ring_hops.append(((number, "ring_up_out"), (number + 1, "ring_up_in")))
ring_hops.append(((3, "ring_up_out"), (3, "ring_down_in")))
for number in (3, 2, 1):
    ring_hops.append(((number, "ring_down_out"), (number - 1, "ring_down_in")))
ring_hops.append(((0, "ring_down_out"), (7, "ring_up_in")))
for number in (7, 6, 5):
    ring_hops.append(((number, "ring_up_out"), (number - 1, "ring_up_in")))
ring_hops.append(((4, "ring_up_out"), (4, "ring_down_in")))
for number in (4, 5, 6):
    ring_hops.append(((number, "ring_down_out"), (number + 1, "ring_down_in")))
ring_hops.append(((7, "ring_down_out"), "bridge"))

# Scan chains: 0 to 3 climb the left column, 4 to 7 descend from u_port7
scan_hops = [("scan_in", 0, (0, "scan_in"))]
for number in (0, 1, 2):
    scan_hops.append(((number, "scan_out"), (number + 1, "scan_in")))
scan_hops.append(((3, "scan_out"), ("scan_out", 0)))
scan_hops.append(("scan_in", 4, (7, "scan_in")))
for number in (7, 6, 5):
    scan_hops.append(((number, "scan_out"), (number - 1, "scan_in")))
scan_hops.append(((4, "scan_out"), ("scan_out", 4)))


def ring_partner(number, port):
    for source, target in ring_hops:
        if target == (number, port):
            return source
        if source == (number, port):
            return target
    return None


def scan_partner(number, port):
    for hop in scan_hops:
        if len(hop) == 3:
            if hop[2] == (number, port):
                return ("port", hop[0], hop[1])
        elif hop[0] == (number, port):
            if isinstance(hop[1][0], str):
                return ("port", hop[1][0], hop[1][1])
            return hop[1]
        elif hop[1] == (number, port):
            return hop[0]
    return None


def bus_of(pin_name):
    name = base_name(pin_name)
    for prefix in ("sw_tx", "sw_rx", "line_tx", "line_rx", "ring_up_in", "ring_up_out",
                   "ring_down_in", "ring_down_out", "scan_in", "scan_out"):
        if name.startswith(prefix):
            return prefix
    return name


def expected(number, pin_name):
    # Far end and register banks, from the partition outwards
    bus = bus_of(pin_name)
    suffix = bit_suffix(pin_name)
    if bus in ("sw_tx", "sw_rx"):
        side = bus[3:]
        banks = ["u_station_%s_b%d" % (side, number), "u_station_%s_a%d" % (side, number),
                 "u_south%d.u_%s" % (number, side)]
        return ("port", "sw%d_%s" % (number, pin_name[3:])), banks
    if bus in ("line_tx", "line_rx"):
        return ("port", "line%d_%s" % (number, pin_name[5:])), []
    if bus.startswith("ring_"):
        partner = ring_partner(number, bus)
        field = pin_name[len(bus):]
        banks = ["spine_ring" + field.split("[")[0]] if (number, bus) in ((0, "ring_down_out"), (7, "ring_up_in")) else []
        if partner == "bridge":
            return ("bridge",), banks
        return ("pin", "u_port%d" % partner[0], partner[1] + field), banks
    if bus in ("scan_in", "scan_out"):
        partner = scan_partner(number, bus)
        if partner[0] == "port":
            return ("port", "%s[%d]" % (partner[1], partner[2] + bit_index(pin_name))), []
        return ("pin", "u_port%d" % partner[0], partner[1] + suffix), []
    if pin_name == "port_rst_n":
        return ("reset", "u_reset_pipeline"), []
    return ("port", pin_name), []


# ======================================================================
# Tracing every partition pin
# ======================================================================

GROUP_OF = {"sw_tx": "switch", "sw_rx": "switch", "line_tx": "line", "line_rx": "line",
            "ring_up_in": "ring", "ring_up_out": "ring", "ring_down_in": "ring",
            "ring_down_out": "ring", "link_clk": "clock", "port_rst_n": "reset",
            "scan_in": "scan", "scan_out": "scan", "scan_en": "scan", "test_mode": "scan"}

buses = {}
trace_failures = 0
for number in PORTS:
    inst = partitions[number]
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin_name = iterm.getMTerm().getName()
        bus = bus_of(pin_name)
        key = (number, bus)
        record = buses.setdefault(key, {"bits": [], "group": GROUP_OF.get(bus, "other")})
        net = iterm.getNet()
        (want, banks) = expected(number, pin_name)
        if net is None:
            trace = Trace()
            trace.error = "no net"
        elif iterm.isOutputSignal():
            trace = trace_forward(net, iterm, want == ("bridge",))
        else:
            trace = trace_back(net, pin_name == "port_rst_n")
        if trace.error is None:
            found = [bank_of(register.getName()) for register in trace.registers]
            if want[0] == "reset":
                good_end = trace.end is not None and trace.end[0] == "reset"
            elif want == ("bridge",) and trace.end in (("constant",), ("unused",)):
                # The bridge drives the inner ring's fixed fields as
                # constants and ignores the fields of a response that it
                # keeps itself
                good_end = True
            else:
                good_end = trace.end == want
            if not good_end:
                trace.error = "reaches %s, not %s" % (trace.end, want)
            elif found != banks:
                trace.error = "passes registers %s, not %s" % (found or "none", banks or "none")
            elif trace.inversions % 2 and trace.end[0] in ("port", "pin"):
                # A bridge or reset register end drives through its own
                # cells, whose polarity is the bridge's business
                trace.error = "arrives inverted"
        if trace.error is not None:
            trace_failures += 1
            fail("u_port%d/%s: %s" % (number, pin_name, trace.error))
        record["bits"].append((pin_name, iterm, trace))


# ======================================================================
# Pin order
# ======================================================================

def pin_centre(iterm):
    return centre(iterm.getBBox())


def strictly_increasing(values):
    return all(low < high for low, high in zip(values, values[1:]))


def data_bits(record):
    # Bits of the widest indexed field of a bus, in index order
    fields = defaultdict(list)
    for pin_name, iterm, trace in record["bits"]:
        if "[" in pin_name:
            fields[base_name(pin_name)].append((bit_index(pin_name), pin_name, iterm, trace))
    if not fields:
        return None, []
    field = max(fields, key=lambda name: len(fields[name]))
    return field, sorted(fields[field], key=lambda bit: bit[0])


def partition_edge(number, iterm):
    box = outlines[number]
    x, y = pin_centre(iterm)
    distances = {"west": abs(x - box.xMin()), "east": abs(x - box.xMax()),
                 "south": abs(y - box.yMin()), "north": abs(y - box.yMax())}
    return min(distances, key=distances.get)


def pin_layers(iterm):
    layers = set()
    for mpin in iterm.getMTerm().getMPins():
        for shape in mpin.getGeometry():
            if shape.getTechLayer() is not None:
                layers.add(shape.getTechLayer().getName())
    return layers


def bterm_shape(bterm):
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            return box
    return None


order_rows = {}
for key, record in sorted(buses.items()):
    number, bus = key
    if record["group"] not in ("switch", "line"):
        continue
    edges = {partition_edge(number, iterm) for _, iterm, _ in record["bits"]}
    ordered = sorted(record["bits"], key=lambda bit: pin_centre(bit[1])[1])
    heights = [pin_centre(iterm)[1] for _, iterm, _ in ordered]
    layers = set()
    for _, iterm, _ in record["bits"]:
        layers |= pin_layers(iterm)
    fields = defaultdict(list)
    for pin_name, iterm, _ in record["bits"]:
        if "[" in pin_name:
            fields[base_name(pin_name)].append((bit_index(pin_name), pin_centre(iterm)[1]))
    partition_ok = True
    for field, bits in sorted(fields.items()):
        if not strictly_increasing([height for _, height in sorted(bits)]):
            partition_ok = False
            fail("u_port%d %s: %s is not in bit order from south to north" % (number, bus, field))
    if not strictly_increasing(heights):
        fail("u_port%d %s: two pins share a height" % (number, bus))
    order_rows[key] = {"edges": edges, "layers": layers, "partition_ok": partition_ok}


# ----------------------------------------------------------------------
# South edge groups
# ----------------------------------------------------------------------

bterms = {bterm.getName(): bterm for bterm in block.getBTerms()}
south_pins = {}
for name, bterm in bterms.items():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    box = bterm_shape(bterm)
    if box is None:
        fail("port %s is not placed" % name)
        continue
    if box.yMin() <= die.yMin() + int(0.5 * dbu):
        south_pins[name] = box

groups = {}
for number in PORTS:
    names = [name for name in south_pins if name.startswith("sw%d_" % number)]
    expected_count = sum(len(buses[(number, bus)]["bits"]) for bus in ("sw_tx", "sw_rx"))
    if len(names) != expected_count:
        fail("south edge: %d pins of port %d, %d expected" % (len(names), number, expected_count))
    # Partition pin height of every south pin, through its own trace
    height = {}
    for bus in ("sw_tx", "sw_rx"):
        for pin_name, iterm, trace in buses[(number, bus)]["bits"]:
            height["sw%d_%s" % (number, pin_name[3:])] = pin_centre(iterm)[1]
    west_to_east = sorted(names, key=lambda name: centre(south_pins[name])[0])
    reading = west_to_east if number in LEFT_PORTS else list(reversed(west_to_east))
    heights = [height.get(name, -1) for name in reading]
    monotonic = strictly_increasing(heights)
    if not monotonic:
        first = next(index for index in range(len(heights) - 1) if heights[index] >= heights[index + 1])
        fail("south edge: port %d pins %s and %s are out of partition order" % (
            number, reading[first], reading[first + 1]))
    xs = [centre(south_pins[name])[0] for name in names]
    layer_count = defaultdict(int)
    for name in names:
        layer_count[south_pins[name].getTechLayer().getName()] += 1
    groups[number] = {"west": min(xs), "east": max(xs), "count": len(names),
                      "monotonic": monotonic, "layers": layer_count, "reading": reading}

port_order_ok = all(groups[number]["east"] < groups[number + 1]["west"] for number in PORTS[:-1])
if not port_order_ok:
    fail("south edge: switch groups are not in port order from west to east")


# ----------------------------------------------------------------------
# South edge tracks
# ----------------------------------------------------------------------

track_rows = []
for layer_name in SOUTH_LAYERS:
    layer = tech.findLayer(layer_name)
    grid = block.findTrackGrid(layer)
    if grid is None:
        fail("no %s track grid" % layer_name)
        continue
    margin = layer.getSpacing() + layer.getWidth() / 2.0
    taken = []
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer() is None or box.getTechLayer().getName() != layer_name:
                    continue
                if box.yMin() > die.yMin() + STRAP_REACH_UM * dbu:
                    continue
                taken.append((box.xMin() - margin, box.xMax() + margin))
    spine_tracks = [x for x in grid.getGridX() if spine_west <= x <= spine_east]
    free = [x for x in spine_tracks if not any(low < x < high for low, high in taken)]
    pins = sum(1 for box in south_pins.values() if box.getTechLayer().getName() == layer_name)
    pitch = um(spine_tracks[1] - spine_tracks[0]) if len(spine_tracks) > 1 else 0.0
    track_rows.append({"layer": layer_name, "pitch": pitch, "tracks": len(spine_tracks),
                       "free": len(free), "pins": pins, "free_list": free})
    if pins > len(free):
        fail("south edge: %d pins on %s, %d free tracks" % (pins, layer_name, len(free)))
other_layers = {box.getTechLayer().getName() for box in south_pins.values()} - set(SOUTH_LAYERS)
if other_layers:
    fail("south edge: pins on %s" % ", ".join(sorted(other_layers)))


# ----------------------------------------------------------------------
# Line pins
# ----------------------------------------------------------------------

line_rows = {}
for number in PORTS:
    for bus in ("line_tx", "line_rx"):
        record = buses[(number, bus)]
        offsets = []
        tops = []
        for pin_name, iterm, trace in record["bits"]:
            name = "line%d_%s" % (number, pin_name[5:])
            box = bterm_shape(bterms[name]) if name in bterms else None
            if box is None:
                continue
            offsets.append(abs(centre(box)[1] - pin_centre(iterm)[1]))
            tops.append((pin_centre(iterm)[1], centre(box)[1], name))
        tops.sort()
        top_ok = strictly_increasing([top for _, top, _ in tops])
        side = "west" if number in LEFT_PORTS else "east"
        edge_ok = all(abs(centre(bterm_shape(bterms[name]))[0] - (die.xMin() if side == "west" else die.xMax())) < dbu
                      for _, _, name in tops)
        if not top_ok:
            fail("line%d %s: die pins are not in partition pin order" % (number, bus))
        if not edge_ok:
            fail("line%d %s: die pins are not on the %s edge" % (number, bus, side))
        line_rows[(number, bus)] = {"offset": max(offsets) if offsets else 0.0,
                                    "ok": top_ok and edge_ok, "side": side}


# ======================================================================
# Bus figures
# ======================================================================

def bus_figures(record):
    nets = {}
    cells = {}
    per_bit = []
    registers = defaultdict(list)
    inverted_outputs = set()
    for pin_name, iterm, trace in record["bits"]:
        for net in trace.nets:
            nets[net.getName()] = net
        for cell in trace.cells:
            cells[cell.getName()] = cell
        for register in trace.registers:
            registers[bank_of(register.getName())].append(register)
            output = signal_pin(register, ("QN",))
            if output is not None and output.getNet() is not None:
                inverted_outputs.add(register.getName())
        per_bit.append(sum(1 for cell in trace.cells if cell_kind(cell) == "buffer"))
    lengths = defaultdict(float)
    over = defaultdict(float)
    states = defaultdict(int)
    hpwl = 0.0
    for net in nets.values():
        state, net_lengths, net_over = net_wiring(net)
        states[state] += 1
        for layer, length in net_lengths.items():
            lengths[layer] += length
        for number, length in net_over.items():
            over[number] += length
        hpwl += net_hpwl(net)
    buffers = [cell for cell in cells.values() if cell_kind(cell) == "buffer"]
    inverters = sum(1 for cell in cells.values() if cell_kind(cell) == "inverter")
    types = defaultdict(int)
    for cell in buffers:
        types[re.sub(r"_ASAP7_75t_", "_", cell.getMaster().getName())] += 1
    return {"nets": nets, "lengths": lengths, "over": over, "states": states, "hpwl": hpwl,
            "buffers": buffers, "types": types,
            "extra_inverters": max(0, inverters - len(inverted_outputs)),
            "per_bit_max": max(per_bit) if per_bit else 0, "registers": registers}


figures = {key: bus_figures(record) for key, record in buses.items()}


def station_place(registers):
    xs = [centre(register.getBBox())[0] for register in registers]
    ys = [centre(register.getBBox())[1] for register in registers]
    return (sum(xs) / len(xs), sum(ys) / len(ys))


def bus_pin_centre(record):
    points = [pin_centre(iterm) for _, iterm, _ in record["bits"]]
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def wiring_cells(figure):
    if route_source == "not routed":
        return ["-"] * len(LAYERS) + ["-"]
    cells = ["%.0f" % um(figure["lengths"].get(layer, 0.0)) if figure["lengths"].get(layer, 0.0) else "0"
             for layer in LAYERS]
    total = "%.0f" % um(sum(figure["lengths"].values()))
    missing = unrouted(figure)
    cells.append(total + (" (%d nets unrouted)" % missing if missing else ""))
    return cells


def feedthrough_text(figure, number=None):
    if route_source == "not routed":
        return "not routed"
    parts = ["u_port%d %.0f um" % (other, um(length))
             for other, length in sorted(figure["over"].items()) if um(length) >= 0.5]
    return ", ".join(parts) if parts else "none"


def repeater_text(figure):
    if not figure["buffers"]:
        return "none"
    return ", ".join("%d %s" % (count, name) for name, count in sorted(figure["types"].items()))


def unrouted(figure):
    if route_source == "detailed route":
        return figure["states"].get("none", 0) + figure["states"].get("guide", 0)
    if route_source == "global route":
        return figure["states"].get("none", 0)
    return 0


missing_states = {"detailed route": ("none", "guide"), "global route": ("none",)}.get(route_source, ())
unrouted_nets = sorted({name for figure in figures.values() for name, net in figure["nets"].items()
                        if net_wiring(net)[0] in missing_states})
if unrouted_nets:
    fail("%d bus nets carry no %s, among them %s" % (len(unrouted_nets), route_source, unrouted_nets[0]))


# ======================================================================
# Document
# ======================================================================

def table(headers, rows):
    widths = [len(header) for header in headers]
    for row in rows:
        for index, cell in enumerate(row):
            widths[index] = max(widths[index], len(cell))
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def section(title, mark):
    return "%s\n%s\n" % (title, mark * len(title))


def relative(path):
    real_root = os.path.realpath(ROOT)
    for base, shown in ((ROOT, ""), (real_root, ""), (os.path.realpath(os.path.join(ROOT, "build")), "build/")):
        if path.startswith(base + os.sep):
            return shown + os.path.relpath(path, base)
    return path


digest = hashlib.md5()
with open(database_path, "rb") as handle:
    for chunk in iter(lambda: handle.read(1 << 20), b""):
        digest.update(chunk)

switch_bits = sum(len(buses[(number, bus)]["bits"]) for number in PORTS for bus in ("sw_tx", "sw_rx"))
total_bits = sum(len(record["bits"]) for record in buses.values())

out = []
out.append(".. " + "=" * 70 + "\n")
out.append(".. bus_plan.rst    Bus plan of link_cluster, read from its layout\n")
out.append(".. " + "=" * 70 + "\n\n")
out.append("=" * 44 + "\n")
out.append("Ischitella-LL Link-Layer Cluster: Bus Plan\n")
out.append("=" * 44 + "\n\n")
out.append("This document is generated by ``scripts/bus_plan.py`` (``make bus-plan``) from\n"
           "the database ``%s``\n(MD5 %s). Routing state of that database: %s.\n\n"
           % (relative(database_path), digest.hexdigest(), route_source))

# ----------------------------------------------------------------------
# 1 Design
# ----------------------------------------------------------------------

out.append(section("1 Design", "=") + "\n")
out.append(
    "The eight ``link_port`` copies reach the die through the spine. Each switch\n"
    "link runs north from its pin group at the south edge through the south\n"
    "boundary and stations A and B to its partition's spine edge, each line link\n"
    "crosses the core margin to the partition's outer edge, and the register ring\n"
    "and scan chains pass from partition to partition through the channels.\n\n"
    "Every signal pin of every partition copy is traced through the top's netlist\n"
    "to the far end that the specification gives it: a die pin, the neighbouring\n"
    "partition, the ring bridge or the reset pipeline. The trace passes buffers,\n"
    "inverters, registers and the reset gating of the stations, and it records\n"
    "every register and buffer on the way. %s pins were traced, %s of them\n"
    "on the switch links, and %d could not be traced as specified.\n\n"
    % (format(total_bits, ","), format(switch_bits, ","), trace_failures))
out.append(
    "Locations are in um in the top's coordinates, with the origin at the south-west\n"
    "corner of the die (%.1f x %.1f um). A station is placed at the mean location of\n"
    "its registers on the bus. The spine runs from x = %.2f um to x = %.2f um.\n\n"
    % (um(die.xMax()), um(die.yMax()), um(spine_west), um(spine_east)))
if route_source == "not routed":
    out.append(
        "The database carries no routing, so the layers, wire lengths and feedthroughs\n"
        "are marked as not routed. The half-perimeter length of the placed nets is\n"
        "given instead.\n\n")
elif route_source == "global route":
    out.append(
        "Wire lengths come from the global-route guides, measured from the first to\n"
        "the last gcell of every guide on each layer. They are estimates until the\n"
        "design is routed in detail.\n\n")
else:
    out.append("Wire lengths are those of the detailed route, measured along the wire centre lines.\n\n")

out.append("The following table lists the partition ports by group.\n\n")
summary_rows = []
for group, title in (("switch", "switch links"), ("line", "line links"), ("ring", "register ring"),
                     ("clock", "clock"), ("reset", "reset"), ("scan", "scan and test")):
    keys = [key for key, record in buses.items() if record["group"] == group]
    bits = sum(len(buses[key]["bits"]) for key in keys)
    names = sorted({key[1] for key in keys})
    bad = sum(1 for key in keys for bit in buses[key]["bits"] if bit[2].error is not None)
    summary_rows.append([title, ", ".join("``%s``" % name for name in names), str(bits), str(bad)])
out.append(table(["Group", "Buses of each partition", "Pins", "Untraced"], summary_rows) + "\n")

# ----------------------------------------------------------------------
# 2 South edge
# ----------------------------------------------------------------------

out.append(section("2 South edge", "=") + "\n")
out.append(section("2.1 Pin budget", "-") + "\n")
south_total = len(south_pins)
out.append(
    "The south edge carries %s pins on the vertical layers M5 and M7. A track is\n"
    "free when no supply strap within %.0f um of the edge covers it. The following\n"
    "table compares the pins on each layer with the tracks across the spine.\n\n"
    % (format(south_total, ","), STRAP_REACH_UM))
rows = []
for row in track_rows:
    rows.append([row["layer"], "%.3f" % row["pitch"], str(row["tracks"]), str(row["free"]), str(row["pins"]),
                 "%.0f%%" % (100.0 * row["pins"] / row["free"]) if row["free"] else "-"])
if track_rows:
    rows.append(["both", "", str(sum(r["tracks"] for r in track_rows)), str(sum(r["free"] for r in track_rows)),
                 str(sum(r["pins"] for r in track_rows)),
                 "%.0f%%" % (100.0 * sum(r["pins"] for r in track_rows) / max(1, sum(r["free"] for r in track_rows)))])
out.append(table(["Layer", "Pitch (um)", "Tracks", "Free", "Pins", "Fill"], rows) + "\n")

out.append(section("2.2 Switch groups", "-") + "\n")
out.append(
    "Each port's switch pins form one group, and the groups stand in port order from\n"
    "west to east (%s). Within a group the pins must follow the south-to-north order\n"
    "of the partition pins that they reach. A left-column group is read from west to\n"
    "east and a right-column group, whose partition is mirrored in MY, from east to\n"
    "west. The following table gives each group with the tracks that its span holds.\n\n"
    % ("in order" if port_order_ok else "out of order"))
rows = []
free_all = sorted(x for row in track_rows for x in row["free_list"])
for number in PORTS:
    group = groups[number]
    tracks = sum(1 for x in free_all if group["west"] <= x <= group["east"])
    rows.append(["%d" % number, "%.2f" % um(group["west"]), "%.2f" % um(group["east"]),
                 "%.1f" % um(group["east"] - group["west"]), str(group["count"]),
                 "%d / %d" % (group["layers"].get("M5", 0), group["layers"].get("M7", 0)), str(tracks),
                 "west to east" if number in LEFT_PORTS else "east to west",
                 "yes" if group["monotonic"] else "no"])
out.append(table(["Port", "West (um)", "East (um)", "Span (um)", "Pins", "M5 / M7", "Tracks", "Read",
                  "In order"], rows) + "\n")

# ----------------------------------------------------------------------
# 3 Switch links
# ----------------------------------------------------------------------

out.append(section("3 Switch links", "=") + "\n")
out.append(section("3.1 Stations", "-") + "\n")
out.append(
    "Each switch link passes the south boundary and stations A and B between the\n"
    "south-edge pins and the partition. The following table gives where each bank\n"
    "stands and the Manhattan distance of each stage, from the middle of the pin\n"
    "group through the banks to the middle of the partition pins.\n\n")
rows = []
for number in PORTS:
    for bus in ("sw_tx", "sw_rx"):
        record = buses[(number, bus)]
        figure = figures[(number, bus)]
        side = bus[3:]
        group = groups[number]
        start = ((group["west"] + group["east"]) / 2.0, die.yMin())
        places = []
        for bank in ("u_south%d.u_%s" % (number, side), "u_station_%s_a%d" % (side, number),
                     "u_station_%s_b%d" % (side, number)):
            registers = figure["registers"].get(bank, [])
            places.append(station_place(registers) if registers else None)
        end = bus_pin_centre(record)
        banks = ("u_south%d.u_%s" % (number, side), "u_station_%s_a%d" % (side, number),
                 "u_station_%s_b%d" % (side, number))
        cells = ["%s %s" % (bank, fmt_point(place)) if place else "%s missing" % bank
                 for bank, place in zip(banks, places)]
        points = [start] + [place for place in places if place] + [end]
        stages = [abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(points, points[1:])]
        rows.append(["%d" % number, side] + cells + [fmt_point(end),
                     "%.0f" % um(sum(stages)), "%.0f" % um(max(stages))])
out.append(table(["Port", "Link", "South boundary", "Station A", "Station B", "Partition pins",
                  "Route (um)", "Longest stage (um)"], rows) + "\n")

out.append(section("3.2 Layers and wire lengths", "-") + "\n")
out.append(
    "The following table gives the wire of each switch link summed over all its bits\n"
    "and all its stages, in um per layer, with the half-perimeter length of the\n"
    "placed nets beside it.\n\n")
rows = []
for number in PORTS:
    for bus in ("sw_tx", "sw_rx"):
        figure = figures[(number, bus)]
        rows.append(["%d" % number, bus[3:], str(len(figure["nets"])), "%.0f" % um(figure["hpwl"])]
                    + wiring_cells(figure))
out.append(table(["Port", "Link", "Nets", "HPWL (um)"] + LAYERS + ["Total"], rows) + "\n")

out.append(section("3.3 Repeaters and feedthroughs", "-") + "\n")
out.append(
    "Repeaters are the buffers that the flow inserted on the bus nets, and any\n"
    "inverters beyond the one behind each register's inverted output, which\n"
    "restores the polarity. A feedthrough is wire of the top that lies over a partition outline\n"
    "more than %.1f um inside its edge. The following table gives both for each link.\n\n"
    % FEEDTHROUGH_MARGIN_UM)
rows = []
for number in PORTS:
    for bus in ("sw_tx", "sw_rx"):
        figure = figures[(number, bus)]
        rows.append(["%d" % number, bus[3:], str(len(figure["buffers"])), str(figure["per_bit_max"]),
                     str(figure["extra_inverters"]), repeater_text(figure), feedthrough_text(figure)])
out.append(table(["Port", "Link", "Buffers", "Most on a bit", "Inverters", "Buffer cells", "Feedthrough"],
                 rows) + "\n")

out.append(section("3.4 Bit order", "-") + "\n")
out.append(
    "At the partition every bus stands in bit order from south to north on its\n"
    "spine edge. The following table gives both ends of each link and whether the\n"
    "order holds.\n\n")
rows = []
for number in PORTS:
    for bus in ("sw_tx", "sw_rx"):
        order = order_rows[(number, bus)]
        group = groups[number]
        first = "bit 0 south" if order["partition_ok"] else "out of order"
        rows.append(["%d" % number, bus[3:], "/".join(sorted(order["edges"])), "/".join(sorted(order["layers"])),
                     first, "yes" if order["partition_ok"] else "no",
                     "west to east" if number in LEFT_PORTS else "east to west",
                     "yes" if group["monotonic"] else "no"])
out.append(table(["Port", "Link", "Partition edge", "Layers", "Partition order", "In order",
                  "South-edge reading", "In order"], rows) + "\n")

# ----------------------------------------------------------------------
# 4 Line links
# ----------------------------------------------------------------------

out.append(section("4 Line links", "=") + "\n")
out.append(
    "Each line pin stands on the die edge at the height of the partition pin that it\n"
    "feeds, so a line link passes no station. The following table gives each line\n"
    "bus with its largest height offset between die pin and partition pin.\n\n")
rows = []
for number in PORTS:
    for bus in ("line_tx", "line_rx"):
        figure = figures[(number, bus)]
        line = line_rows[(number, bus)]
        order = order_rows[(number, bus)]
        rows.append(["%d" % number, bus[5:], line["side"], "/".join(sorted(order["layers"])),
                     "%.3f" % um(line["offset"]), "%.0f" % um(figure["hpwl"]),
                     "-" if route_source == "not routed" else "%.0f" % um(sum(figure["lengths"].values())),
                     str(len(figure["buffers"])), feedthrough_text(figure),
                     "yes" if (line["ok"] and order["partition_ok"]) else "no"])
out.append(table(["Port", "Link", "Die edge", "Layers", "Offset (um)", "HPWL (um)", "Wire (um)", "Buffers",
                  "Feedthrough", "In order"], rows) + "\n")
if route_source != "not routed":
    out.append("The following table splits the wire of the line links by layer, in um.\n\n")
    rows = [["%d" % number, bus[5:]] + wiring_cells(figures[(number, bus)])
            for number in PORTS for bus in ("line_tx", "line_rx")]
    out.append(table(["Port", "Link"] + LAYERS + ["Total"], rows) + "\n")

# ----------------------------------------------------------------------
# 5 Register ring
# ----------------------------------------------------------------------

out.append(section("5 Register ring", "=") + "\n")
out.append(
    "The inner ring runs as 57-bit hops (valid and frame) between the partitions'\n"
    "north and south edges, in frame order. The hop across the spine from ``u_port0``\n"
    "to ``u_port7`` passes the spine register. The following table gives every hop.\n\n")


bridge_registers = [inst for inst in block.getInsts() if inst.getName().startswith("u_ring_bridge.")
                    and cell_kind(inst) == "register"]
bridge_text = "bridge %s" % fmt_point(station_place(bridge_registers)) if bridge_registers else "bridge"


def ring_name(end):
    if end == "bridge":
        return bridge_text
    return "u_port%d ``%s``" % end


rows = []
layer_rows = []
for source, target in ring_hops:
    key = (source[0], source[1]) if source != "bridge" else (target[0], target[1])
    figure = figures[key]
    registers = [register for bank, found in figure["registers"].items() for register in found]
    station = "spine_ring %s" % fmt_point(station_place(registers)) if registers else "none"
    record = buses[key]
    xs = [pin_centre(bit[2])[0] for bit in data_bits(record)[1]]
    reading = "bit 0 west" if xs and xs[0] < xs[-1] else "bit 0 east"
    fixed = sum(1 for bit in record["bits"] if bit[2].end in (("constant",), ("unused",)))
    rows.append([ring_name(source), ring_name(target), station, str(fixed), "%.0f" % um(figure["hpwl"]),
                 "-" if route_source == "not routed" else "%.0f" % um(sum(figure["lengths"].values())),
                 str(len(figure["buffers"])), feedthrough_text(figure), reading])
    layer_rows.append([ring_name(source), ring_name(target)] + wiring_cells(figure))
out.append(table(["From", "To", "Station", "Tied or unused", "HPWL (um)", "Wire (um)", "Buffers",
                  "Feedthrough", "Order at source pins"], rows) + "\n")
out.append(
    "Bits marked tied or unused are fields of the inner ring that the bridge drives\n"
    "as constants or does not read, so they end in a tie cell or in no load.\n\n")
if route_source != "not routed":
    out.append("The following table splits the wire of each hop by layer, in um.\n\n")
    out.append(table(["From", "To"] + LAYERS + ["Total"], layer_rows) + "\n")

# ----------------------------------------------------------------------
# 6 Clock, reset and test
# ----------------------------------------------------------------------

out.append(section("6 Clock, reset and test", "=") + "\n")
out.append(
    "The clock, the partition reset, ``scan_en`` and ``test_mode`` reach every\n"
    "partition through trees shared with the spine, so the half-perimeter length\n"
    "below is that of the whole tree net that feeds the partition pin. The following\n"
    "table gives, for each partition, the buffers between the pin and its source.\n\n")
rows = []
for number in PORTS:
    row = ["%d" % number]
    for bus in ("link_clk", "port_rst_n", "scan_en", "test_mode"):
        figure = figures[(number, bus)]
        trace = buses[(number, bus)]["bits"][0][2]
        last = trace.nets[0] if trace.nets else None
        fan = len([iterm for iterm in last.getITerms() if iterm.isInputSignal()]) if last is not None else 0
        row.append("%d buf, fanout %d" % (len(figure["buffers"]), fan))
    rows.append(row)
out.append(table(["Port", "link_clk", "port_rst_n", "scan_en", "test_mode"], rows) + "\n")
if route_source != "not routed":
    out.append("The following table splits the wire of these trees by layer, in um, each tree\n"
               "counted whole for every partition that it feeds.\n\n")
    rows = [["%d" % number, bus] + wiring_cells(figures[(number, bus)])
            for number in PORTS for bus in ("link_clk", "port_rst_n", "scan_en", "test_mode")]
    out.append(table(["Port", "Pin"] + LAYERS + ["Total"], rows) + "\n")

out.append(
    "The scan chains pass from partition to partition as the ring does. The\n"
    "following table gives each hop of chains 0 to 7.\n\n")
rows = []
for hop in scan_hops:
    if len(hop) == 3:
        source = "``%s[%d:%d]``" % (hop[0], hop[1] + 3, hop[1])
        target = hop[2]
        key = target
        target_text = "u_port%d ``%s[3:0]``" % target
    else:
        source_pin, target = hop
        key = source_pin
        source = "u_port%d ``%s[3:0]``" % source_pin
        if isinstance(target[0], str):
            target_text = "``%s[%d:%d]``" % (target[0], target[1] + 3, target[1])
        else:
            target_text = "u_port%d ``%s[3:0]``" % target
    figure = figures[key]
    rows.append([source, target_text, "%.0f" % um(figure["hpwl"]), str(len(figure["buffers"])),
                 feedthrough_text(figure)])
out.append(table(["From", "To", "HPWL (um)", "Buffers", "Feedthrough"], rows) + "\n")

tap_counts = defaultdict(lambda: defaultdict(int))
far_taps = []
for key, record in sorted(buses.items()):
    for pin_name, iterm, trace in record["bits"]:
        banks = {bank_of(register.getName()) for register in trace.registers}
        for net, cells, leaves in trace.scan_taps:
            counts = tap_counts[record["group"]]
            counts["buffers"] += len(cells)
            for leaf in leaves:
                if isinstance(leaf, odb.dbBTerm):
                    place = "die pin"
                    target = "die pin ``%s``" % leaf.getName()
                elif leaf.getInst().getName().startswith("u_ring_bridge."):
                    place = "bridge"
                    target = "``%s``" % leaf.getInst().getName().replace("\\", "")
                else:
                    place = "bus" if bank_of(leaf.getInst().getName()) in banks else "other"
                counts[place] += 1
                if place in ("bridge", "die pin"):
                    driver = net_driver(net)
                    source = driver.getInst().getName() if isinstance(driver, odb.dbITerm) else net.getName()
                    far_taps.append(["u_port%d ``%s``" % (key[0], pin_name), "``%s``" % source.replace("\\", ""),
                                     target, fmt_point(centre(leaf.getBBox())), str(len(cells))])

out.append(
    "Once the chains are stitched, every register on a bus also drives the scan\n"
    "input of the next flop in its chain, and hold repair can put buffers on these\n"
    "links. Such a scan tap is no part of the bus, so its buffers and wire are left\n"
    "out of the figures above.\n")
if tap_counts:
    out.append("The following table counts the taps of the traced buses by where they lead.\n\n")
    rows = [[group, str(counts["bus"]), str(counts["other"]), str(counts["bridge"]), str(counts["die pin"]),
             str(counts["buffers"])] for group, counts in sorted(tap_counts.items())]
    out.append(table(["Group", "Banks of the bus", "Other top flops", "Bridge", "Die pins", "Buffers"], rows)
               + "\n")
else:
    out.append("No bus register drives a scan input in this database.\n\n")
if far_taps:
    out.append("The following table gives every scan tap that leads into the bridge or to a\n"
               "die pin, with the location of its end.\n\n")
    out.append(table(["Partition pin", "Bus register", "Scan end", "Location", "Buffers"], far_taps) + "\n")

# ----------------------------------------------------------------------
# 7 Checks
# ----------------------------------------------------------------------

out.append(section("7 Checks", "=") + "\n")
out.append(
    "The generator exits with an error when any check below fails, and the document\n"
    "then lists every failure. The following table gives the checks.\n\n")
check_rows = [
    ["every partition pin reaches its specified far end through the specified registers, "
     "not inverted", "%s of %s" % (format(total_bits - trace_failures, ","), format(total_bits, ","))],
    ["switch and line buses in bit order from south to north at the partition",
     "pass" if all(order["partition_ok"] for order in order_rows.values()) else "fail"],
    ["switch groups at the south edge in partition pin order",
     "pass" if all(group["monotonic"] for group in groups.values()) else "fail"],
    ["switch groups in port order from west to east", "pass" if port_order_ok else "fail"],
    ["south-edge pins on M5 and M7 within the free tracks",
     "pass" if track_rows and all(row["pins"] <= row["free"] for row in track_rows) and not other_layers else "fail"],
    ["line pins on their die edge in partition pin order",
     "pass" if all(line["ok"] for line in line_rows.values()) else "fail"],
    ["every bus net with a load carries wire of the database's routing state (%s)" % route_source,
     "fail" if unrouted_nets else "pass"],
]
out.append(table(["Check", "Result"], check_rows) + "\n")
if failures:
    out.append("The following failures were found (%d in all, the first 50 listed).\n\n" % len(failures))
    for message in failures[:50]:
        out.append("* %s\n" % message.replace("\\", ""))
    out.append("\n")

with open(output_path, "w") as handle:
    handle.write("".join(out))

for message in failures[:20]:
    sys.stderr.write("bus_plan: %s\n" % message)
if failures:
    sys.stderr.write("bus_plan: FAIL, %d problems, see %s\n" % (len(failures), output_path))
    sys.exit(1)
print("bus_plan: %d pins traced, bit order holds, wrote %s" % (total_bits, output_path))
