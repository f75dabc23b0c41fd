"""Floorplan and scan check of the placed design"""

import os
import re
import sys

import odb

# Rules from the plan's Floorplan section
UTILIZATION_TARGET = 56.0
UTILIZATION_TOLERANCE = 3.0
FETCH_STRIP_MIN = 15.0
PIN_CHANNEL_MIN = 15.0
BLOCKED_CHANNEL = 14.0
FLUSH = 0.06
CHAIN_COUNT = 16
TOP_SIGNAL_LAYER = "M7"
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
DOMAINS = ("core_clk", "fab_clk", "reg_clk")

PIN_SIDES = [
    ("north", re.compile(r"^(axi_|pose_|fab_clk$|fab_rst_n$)")),
    ("west", re.compile(r"^(reg_|scan_)")),
    ("east", re.compile(r"^(lnk_|core_clk$|core_rst_n$)")),
]

failures = []
passes = 0
keys = set()


def check(condition, message, key=None):
    global passes
    if key:
        keys.add(key)
    if condition:
        passes += 1
    else:
        failures.append((message, key))
        print(f"FAIL {message}")
    return condition


def report(message):
    print(f"  {message}", flush=True)


def unescape(name):
    return name.replace("\\", "")


def index_of(name, word):
    match = re.search(word + r"\[(\d+)\]", unescape(name))
    return int(match.group(1)) if match else None


# Read the settings and the database
root = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
results = os.environ.get("WRP_RESULTS", os.path.join(root, "build/flow/results/asap7/wrp/base"))
odb_path = os.environ.get("WRP_ODB", os.path.join(results, "3_place.odb"))
config_path = os.path.join(root, "flow/config.mk")
print(f"Floorplan check of {odb_path}")
if not os.path.exists(odb_path):
    print(f"FAIL no placed database at {odb_path}")
    print("0 passed, 1 failed")
    sys.exit(1)

settings = {}
with open(config_path) as config:
    for line in config:
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)

db = odb.dbDatabase.create()
db = odb.read_db(db, odb_path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()
core_box = [core.xMin() / dbu, core.yMin() / dbu, core.xMax() / dbu, core.yMax() / dbu]
core_area = (core_box[2] - core_box[0]) * (core_box[3] - core_box[1])


def box_of(inst):
    box = inst.getBBox()
    return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]


# Utilization
# Cells, taps and macros over the core, as sign-off counts it. The core was sized for 56% from the trial
# placement, and a miss of more than 3 points means about 1,000 um2 (one tenth of the cell area) more or
# less logic than it was sized for, so the core must be sized again.
print("Utilization")
cell_area = 0.0
macro_area = 0.0
unplaced = 0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / dbu / dbu
    if master.isBlock():
        macro_area += area
    elif master.getType() not in ("CORE_SPACER", "CORE_ANTENNACELL") and not master.getName().startswith(("FILLER", "DECAP")):
        cell_area += area
    if not inst.isPlaced():
        unplaced += 1
utilization = 100.0 * (cell_area + macro_area) / core_area
report(f"core {core_box[2] - core_box[0]:.2f} x {core_box[3] - core_box[1]:.2f} um, cells {cell_area:.0f} um2, macros {macro_area:.0f} um2")
report(f"utilization {utilization:.1f}% (target {UTILIZATION_TARGET}% +- {UTILIZATION_TOLERANCE})")
check(abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE, f"utilization {utilization:.1f}% is outside {UTILIZATION_TARGET} +- {UTILIZATION_TOLERANCE}%")
check(unplaced == 0, f"{unplaced} instances are not placed")
width = core_box[2] - core_box[0]
height = core_box[3] - core_box[1]
check(1.5 <= width / height <= 1.7, f"core aspect {width / height:.2f} is not about 1.6 with the long edge north")

# Macros by kind
print("Macros")
macros = {"cache": {}, "fifo": [], "basis": [], "band": []}
for inst in block.getInsts():
    master = inst.getMaster().getName()
    name = unescape(inst.getName())
    if master == "fakeregfile_128x64":
        if "xbar" in name:
            macros["cache"][index_of(name, "")] = inst
        else:
            macros["fifo"].append(inst)
    elif master == "fakeram_256x64":
        macros["basis"].append(inst)
    elif master == "fakeram7_64x256":
        macros["band"].append(inst)
counts = {"cache": 12, "fifo": 2, "basis": 4, "band": 2}
for kind, count in counts.items():
    check(len(macros[kind]) == count, f"{len(macros[kind])} {kind} macros, expected {count}")
all_macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
report(f"{len(all_macros)} macros")

# Cache pairs: left bank mirrored, pin edges facing a channel of at least 15 um, below the fetch strip
cache = macros["cache"]
for pair in range(6):
    left = cache.get(2 * pair)
    right = cache.get(2 * pair + 1)
    if not (left and right):
        check(False, f"cache pair {pair} is incomplete")
        continue
    left_box = box_of(left)
    right_box = box_of(right)
    channel = right_box[0] - left_box[2]
    report(f"cache pair {pair}: {left.getOrient()} / {right.getOrient()}, channel {channel:.2f} um, top {left_box[3]:.2f} um")
    check(left.getOrient() == "MY" and right.getOrient() == "R0", f"cache pair {pair} orientations {left.getOrient()} {right.getOrient()}, expected MY R0")
    check(channel >= PIN_CHANNEL_MIN, f"cache pair {pair} pin channel {channel:.2f} um is under {PIN_CHANNEL_MIN}")
    check(abs(left_box[1] - right_box[1]) < FLUSH, f"cache pair {pair} banks are not level")
    strip = core_box[3] - left_box[3]
    check(strip >= FETCH_STRIP_MIN, f"cache pair {pair} leaves a fetch strip of {strip:.2f} um")
    check(left_box[1] > (core_box[1] + core_box[3]) / 2, f"cache pair {pair} is not in the north half")

# Each color's pairs above that color's filter
COLORS = {"r": 0, "g": 1, "b": 2, "0": 0, "1": 1, "2": 2}
filters = {}
for inst in block.getInsts():
    match = re.match(r"^[^.]*filter_?\[?([rgb012])\]?\.", unescape(inst.getName()))
    color = COLORS[match.group(1)] if match else None
    if color is not None and not inst.getMaster().isBlock():
        box = box_of(inst)
        filters.setdefault(color, []).append((box[0] + box[2]) / 2)
check(sorted(filters) == [0, 1, 2], f"filter cells found for colors {sorted(filters)}, expected 0 to 2")
for color, xs in sorted(filters.items()):
    center = sum(xs) / len(xs)
    banks = [cache.get(4 * color + bank) for bank in range(4)]
    if not all(banks):
        continue
    x0 = min(box_of(bank)[0] for bank in banks)
    x1 = max(box_of(bank)[2] for bank in banks)
    report(f"filter {color}: {len(xs)} cells centred at x {center:.1f} um, its banks span {x0:.1f} to {x1:.1f} um")
    check(x0 <= center <= x1, f"filter {color} centre {center:.1f} um is not under its banks", "floorplan_filters")

# South and east memories
for kind in ("basis", "band"):
    for inst in macros[kind]:
        box = box_of(inst)
        check(abs(box[1] - core_box[1]) < FLUSH, f"{kind} {unescape(inst.getName())} is not flush with the south edge")
for inst in macros["fifo"]:
    box = box_of(inst)
    check(abs(box[2] - core_box[2]) < FLUSH, f"fifo {unescape(inst.getName())} is not flush with the east edge")
    check(inst.getOrient() == "R0", f"fifo {unescape(inst.getName())} has its pins away from the core ({inst.getOrient()})")
for kind in ("basis", "band"):
    insts = sorted(macros[kind], key=lambda inst: box_of(inst)[0])
    for left, right in zip(insts[0::2], insts[1::2]):
        channel = box_of(right)[0] - box_of(left)[2]
        check(left.getOrient() == "MY" and right.getOrient() == "R0", f"{kind} pair {unescape(left.getName())} has orientations {left.getOrient()} {right.getOrient()}")
        check(channel >= PIN_CHANNEL_MIN, f"{kind} pair {unescape(left.getName())} pin channel {channel:.2f} um is under {PIN_CHANNEL_MIN}")

# Keep-outs: every channel under 14 um, between macros or to the core edge, is blocked and empty
print("Keep-outs")
blockages = [[b.getBBox().xMin() / dbu, b.getBBox().yMin() / dbu, b.getBBox().xMax() / dbu, b.getBBox().yMax() / dbu] for b in block.getBlockages()]


def covered(region):
    x0, y0, x1, y1 = region
    for bx0, by0, bx1, by1 in blockages:
        if bx0 <= x0 + 0.01 and by0 <= y0 + 0.01 and bx1 >= x1 - 0.01 and by1 >= y1 - 0.01:
            return True
    return False


narrow = []
boxes = [box_of(inst) for inst in all_macros]
for a in boxes:
    for b in boxes:
        gap = b[0] - a[2]
        if 0 < gap < BLOCKED_CHANNEL and min(a[3], b[3]) > max(a[1], b[1]):
            narrow.append([a[2], max(a[1], b[1]), b[0], min(a[3], b[3])])
        gap = b[1] - a[3]
        if 0 < gap < BLOCKED_CHANNEL and min(a[2], b[2]) > max(a[0], b[0]):
            narrow.append([max(a[0], b[0]), a[3], min(a[2], b[2]), b[1]])
    for gap, region in (
        (a[0] - core_box[0], [core_box[0], a[1], a[0], a[3]]),
        (core_box[2] - a[2], [a[2], a[1], core_box[2], a[3]]),
        (a[1] - core_box[1], [a[0], core_box[1], a[2], a[1]]),
        (core_box[3] - a[3], [a[0], a[3], a[2], core_box[3]]),
    ):
        if 0 < gap < BLOCKED_CHANNEL:
            narrow.append(region)
report(f"{len(narrow)} narrow channels, {len(blockages)} placement blockages")
cells = [(inst, box_of(inst)) for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
for region in narrow:
    check(covered(region), f"narrow channel {region} is not blocked")
    inside = [inst for inst, box in cells if box[0] < region[2] and box[2] > region[0] and box[1] < region[3] and box[3] > region[1]]
    check(not inside, f"{len(inside)} cells placed in the narrow channel {region}")
halo = float(settings.get("MACRO_ROWS_HALO_X", "0") or 0)
crowded = 0
for inst, box in cells:
    for a in boxes:
        if box[0] < a[2] + halo - 0.01 and box[2] > a[0] - halo + 0.01 and box[1] < a[3] + halo - 0.01 and box[3] > a[1] - halo + 0.01:
            crowded += 1
            break
report(f"{crowded} cells inside a macro halo of {halo} um")
check(crowded == 0, f"{crowded} cells lie inside a macro halo")

# Pin sides
print("Pins")
edges = {"north": die.yMax(), "south": die.yMin(), "west": die.xMin(), "east": die.xMax()}
placed_pins = 0
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    side = next((side for side, pattern in PIN_SIDES if pattern.match(name)), None)
    if not check(side is not None, f"port {name} belongs to no interface"):
        continue
    pins = bterm.getBPins()
    if not check(len(pins) > 0, f"port {name} has no pin"):
        continue
    box = pins[0].getBBox()
    on_side = {
        "north": box.yMax() == edges["north"],
        "west": box.xMin() == edges["west"],
        "east": box.xMax() == edges["east"],
    }[side]
    check(on_side, f"port {name} is not on the {side} edge")
    for shape in pins[0].getBoxes():
        layer = shape.getTechLayer().getName()
        check(layer in SIGNAL_LAYERS, f"port {name} pin is on {layer}")
    placed_pins += 1
report(f"{placed_pins} signal pins on their edges")

# Routing layers
print("Routing layers")
check(settings.get("MAX_ROUTING_LAYER") == TOP_SIGNAL_LAYER, f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, expected {TOP_SIGNAL_LAYER}")
check(settings.get("MIN_ROUTING_LAYER") in SIGNAL_LAYERS, f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}")
check(settings.get("MIN_CLK_ROUTING_LAYER") in SIGNAL_LAYERS, f"MIN_CLK_ROUTING_LAYER is {settings.get('MIN_CLK_ROUTING_LAYER')}")
high_signal = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        layer = decoder.getLayer()
        if layer is not None and layer.getName() not in SIGNAL_LAYERS:
            high_signal += 1
            break
check(high_signal == 0, f"{high_signal} signal nets are wired above {TOP_SIGNAL_LAYER}")
mesh_layers = set()
for net in block.getNets():
    for swire in net.getSWires():
        for shape in swire.getWires():
            layer = shape.getTechLayer()
            if layer is not None:
                if net.getSigType() not in ("POWER", "GROUND"):
                    check(layer.getName() in SIGNAL_LAYERS, f"special wire of signal net {net.getName()} on {layer.getName()}")
                mesh_layers.add(layer.getName())
report(f"supply wires on {', '.join(sorted(mesh_layers))}")
check({"M8", "M9"} <= mesh_layers, "the power mesh does not reach M8 and M9")

# Scan: every flop outside the synchronizers is a scan flop, in one of 16 chains of one clock domain
print("Scan")
# Flops with an asynchronous clear have no scan twin; only the reset synchronizers and wrp_sync stages use them.
flops = [inst for inst in block.getInsts() if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
         and not inst.getMaster().getName().startswith("ICG")]
scan = [inst for inst in flops if inst.getMaster().getName().startswith("SDFH")]
plain = [inst for inst in flops if not inst.getMaster().getName().startswith("SDFH")]
unscanned = [inst for inst in plain if not any("sync" in scope for scope in unescape(inst.getName()).split(".")[:-1])
             and not inst.getMaster().getName().startswith("DFFASRHQN")]
report(f"{len(scan)} scan flops, {len(plain) - len(unscanned)} plain synchronizer flops, {len(unscanned)} plain flops elsewhere")
check(not unscanned, f"{len(unscanned)} flops outside the synchronizers are not scan flops, first {[unescape(i.getName()) for i in unscanned[:3]]}")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


domain_cache = {}


def clock_domain(net):
    """Functional root clock of a clock net: the core, fab or reg port behind the buffers, gates and root mux"""
    if net is None:
        return set()
    key = net.getName()
    if key in domain_cache:
        return domain_cache[key]
    domain_cache[key] = set()
    found = set()
    for bterm in net.getBTerms():
        if bterm.getName() in DOMAINS:
            found.add(bterm.getName())
    source = driver(net)
    if source is not None:
        inst = source.getInst()
        master = inst.getMaster()
        if master.getName().startswith("ICG"):
            found |= clock_domain(inst.findITerm("CLK").getNet())
        elif not master.isSequential():
            for iterm in inst.getITerms():
                if iterm.isInputSignal():
                    found |= clock_domain(iterm.getNet())
    domain_cache[key] = found
    return found


stitched = all(block.findBTerm(f"scan_in[{index}]").getNet() is not None and
               len(block.findBTerm(f"scan_in[{index}]").getNet().getITerms()) > 0 for index in range(CHAIN_COUNT))
if not stitched:
    report("chains are not stitched yet, only the scan enables are checked")
scan_en = block.findBTerm("scan_en").getNet()
loose = [inst for inst in scan if inst.findITerm("SE").getNet() is None]
check(not loose, f"{len(loose)} scan flops have no scan enable")

if stitched:
    chained = {}
    for index in range(CHAIN_COUNT):
        net = block.findBTerm(f"scan_in[{index}]").getNet()
        members = []
        seen = set()
        while True:
            # Follow the net through buffers and inverters to the next scan input or to the scan output gate
            hops, frontier, visited = [], [(net, 0)], set()
            while frontier:
                current, depth = frontier.pop()
                if current.getName() in visited or depth > 8:
                    continue
                visited.add(current.getName())
                if any(bterm.getName() == f"scan_out[{index}]" for bterm in current.getBTerms()):
                    hops.append(("out", None))
                for iterm in current.getITerms():
                    if not iterm.isInputSignal():
                        continue
                    inst = iterm.getInst()
                    master = inst.getMaster().getName()
                    if iterm.getMTerm().getName() == "SI" and master.startswith("SDFH"):
                        hops.append(("flop", inst))
                    elif master.startswith(("BUF", "INV", "AND2")):
                        for output in inst.getITerms():
                            if output.isOutputSignal() and output.getNet() is not None:
                                frontier.append((output.getNet(), depth + 1))
            flops_next = [inst for kind, inst in hops if kind == "flop"]
            if len(flops_next) == 1 and flops_next[0].getName() not in seen:
                inst = flops_next[0]
                seen.add(inst.getName())
                members.append(inst)
                net = inst.findITerm("QN").getNet()
                continue
            if not flops_next and any(kind == "out" for kind, inst in hops):
                chained[index] = members
            elif len(flops_next) > 1:
                check(False, f"chain {index} forks after {len(members)} flops")
            break
        if not check(index in chained, f"chain {index} does not reach scan_out[{index}]"):
            continue
        domains = set()
        for inst in members:
            domains |= clock_domain(inst.findITerm("CLK").getNet())
        report(f"chain {index}: {len(members)} flops, {', '.join(sorted(domains)) or 'no domain'}")
        check(len(domains) == 1, f"chain {index} mixes clock domains {sorted(domains)}")
        if members:
            last = unescape(members[-1].getName())
            check(not any("sync" in scope for scope in last.split(".")[:-1]), f"chain {index} ends on a synchronizer stage {last}")
    in_chains = sum(len(members) for members in chained.values())
    report(f"{in_chains} of {len(scan)} scan flops in {len(chained)} chains")
    check(in_chains == len(scan), f"{len(scan) - in_chains} scan flops are in no chain")

# Take a miss as open only where signoff/pending lists its key
listed = set()
with open(os.path.join(root, "signoff/pending")) as rows:
    for row in rows:
        words = row.split()
        if words and ":" not in words[0]:
            listed.add(words[0])
missed = {key for _, key in failures if key}
unlisted = [message for message, key in failures if key not in listed]
stale = sorted((keys & listed) - missed)
for message, key in failures:
    if key in listed:
        print(f"OPEN {message} (listed in signoff/pending as {key})")
for key in stale:
    print(f"FAIL signoff/pending lists {key}, but nothing fails under it: remove the row")
print(f"{passes} passed, {len(failures) - len(unlisted)} open, {len(unlisted) + len(stale)} failed")
sys.exit(1 if unlisted or stale else 0)
