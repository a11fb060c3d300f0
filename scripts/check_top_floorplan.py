"""Floorplan targets of the placed top.

Run under OpenROAD's Python from the repository root:
    DESIGN=dpc_top openroad -python -no_init -exit scripts/check_top_floorplan.py build/dpc_top/6_detail_place.odb
"""
import re
import sys

import odb
from openroad import Design, Tech

aspect_target = 2.5
aspect_tolerance = 0.01
channel_limit = 12.0
top_layer = "M7"
supply_layers = ("M8", "M9")
sides = [
    ("west", re.compile(r"^(dl_|ub_in_)")),
    ("east", re.compile(r"^ub_out_")),
    ("north", re.compile(r"^ru\d+_")),
    ("south", re.compile(r"^(srs_|cfg_|clk_|rst_|test_mode$|scan_)")),
]

tech = Tech()
design = Design(tech)
tcl = design.evalTclString
tcl("source flow/common/load.tcl")
tcl("read_physical")
tcl(f"read_db {sys.argv[1]}")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
slvt_limit = 35.0
misses = []


def um(value):
    return value / dbu


# outline: 2.5 to 1, long side east to west
aspect = die.dx() / die.dy()
print(f"die {um(die.dx()):.2f} x {um(die.dy()):.2f} um, aspect {aspect:.3f}")
if abs(aspect - aspect_target) > aspect_tolerance * aspect_target:
    misses.append(f"die aspect {aspect:.3f} is not {aspect_target}:1")
if die.dx() <= die.dy():
    misses.append("the long side of the die does not run east to west")

# partitions: two rows of four, north R0 and south MX, pin edge towards the spine
partitions = [inst for inst in block.getInsts() if inst.getMaster().getName() == "dpc_mast"]
middle_y = (die.yMin() + die.yMax()) / 2
north = sorted((inst for inst in partitions if (inst.getBBox().yMin() + inst.getBBox().yMax()) / 2 > middle_y), key=lambda inst: inst.getBBox().xMin())
south = sorted((inst for inst in partitions if (inst.getBBox().yMin() + inst.getBBox().yMax()) / 2 < middle_y), key=lambda inst: inst.getBBox().xMin())
if len(north) != 4 or len(south) != 4:
    misses.append(f"partitions stand {len(north)} north and {len(south)} south of the spine, not 4 and 4")
for row, orientation in ((north, "R0"), (south, "MX")):
    for inst in row:
        if inst.getOrient() != orientation:
            misses.append(f"partition {inst.getName()} is {inst.getOrient()}, not {orientation}")
        box = inst.getBBox()
        pin_y = []
        for iterm in inst.getITerms():
            if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
                continue
            found, x, y = iterm.getAvgXY()
            if found:
                pin_y.append(y)
        spine_edge = box.yMin() if row is north else box.yMax()
        far = [y for y in pin_y if abs(y - spine_edge) > 2 * dbu]
        if not pin_y or far:
            misses.append(f"partition {inst.getName()} has {len(far)} of {len(pin_y)} pins away from its spine edge")
        print(f"partition {inst.getName()} {inst.getOrient()} at ({um(box.xMin()):.3f}, {um(box.yMin()):.3f})")

# plain channels between the columns
for row in (north, south):
    for west, east in zip(row, row[1:]):
        gap = um(east.getBBox().xMin() - west.getBBox().xMax())
        print(f"channel {west.getName()} to {east.getName()}: {gap:.3f} um")
        if gap <= 0 or gap > channel_limit:
            misses.append(f"channel between {west.getName()} and {east.getName()} is {gap:.3f} um")


# pins by side
def side_of(box):
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMax() >= die.yMax():
        return "north"
    if box.yMin() <= die.yMin():
        return "south"
    return "inside"


counts = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    wanted = next((side for side, pattern in sides if pattern.match(name)), None)
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if wanted is None:
        misses.append(f"pin {name} belongs to no interface")
        continue
    if not boxes:
        misses.append(f"pin {name} is not placed")
        continue
    for box in boxes:
        side = side_of(box)
        counts[wanted] = counts.get(wanted, 0) + 1
        if side != wanted:
            misses.append(f"pin {name} is on the {side} side, not {wanted}")
        layer = box.getTechLayer()
        if layer.getName() in supply_layers or layer.getRoutingLevel() > block.getTech().findLayer(top_layer).getRoutingLevel():
            misses.append(f"pin {name} is on {layer.getName()}")
print("pins by side: " + ", ".join(f"{side} {count}" for side, count in sorted(counts.items())))

# clk_core at the middle of the south edge, in the middle channel
clock = [box for bpin in block.findBTerm("clk_core").getBPins() for box in bpin.getBoxes()]
if clock and len(south) == 4:
    x = (clock[0].xMin() + clock[0].xMax()) / 2
    if abs(x - (die.xMin() + die.xMax()) / 2) > dbu:
        misses.append(f"clk_core is {um(abs(x - (die.xMin() + die.xMax()) / 2)):.2f} um from the middle of the south edge")
    if not south[1].getBBox().xMax() < x < south[2].getBBox().xMin():
        misses.append("clk_core is not in the middle channel")


# crossing bus data: stage 1 in the first channel and stage 2 in the third, found from the pins through buffers
# an ECO stage's repairs put up to six buffers and an inverter between a stage's flop and its pin (top-pass4)
def passes(inst):
    return re.match(r"(BUF|INV|HB)", inst.getMaster().getName()) is not None


def is_flop(inst):
    return re.match(r"(DFF|SDF)", inst.getMaster().getName()) is not None


def flops_after(net, depth=12):
    found = set()
    for iterm in net.getITerms() if net else []:
        inst = iterm.getInst()
        if not iterm.isInputSignal():
            continue
        if is_flop(inst) and iterm.getMTerm().getName() == "D":
            found.add(inst)
        elif passes(inst) and depth > 0:
            found |= flops_after(inst.getFirstOutput().getNet(), depth - 1)
    return found


def flop_before(net, depth=12):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()] if net else []
    if len(drivers) != 1 or depth == 0:
        return None
    inst = drivers[0].getInst()
    if is_flop(inst):
        return inst
    if passes(inst):
        source = next((iterm for iterm in inst.getITerms() if iterm.isInputSignal()), None)
        return flop_before(source.getNet(), depth - 1) if source else None
    return None


if len(north) == 4:
    channels = {
        "first": (north[0].getBBox().xMax(), north[1].getBBox().xMin()),
        "third": (north[2].getBBox().xMax(), north[3].getBBox().xMin()),
    }
    stages = {"first": set(), "third": set()}
    for bterm in block.getBTerms():
        if bterm.getName().startswith("ub_in_data"):
            stages["first"] |= flops_after(bterm.getNet())
        elif bterm.getName().startswith("ub_out_data"):
            flop = flop_before(bterm.getNet())
            if flop is not None:
                stages["third"].add(flop)
    for channel, flops in stages.items():
        low, high = channels[channel]
        outside = [inst for inst in flops if not (low <= inst.getBBox().xMin() and inst.getBBox().xMax() <= high)]
        print(f"crossing bus stage in the {channel} channel: {len(flops)} flops, {len(outside)} outside")
        if len(flops) != 512:
            misses.append(f"crossing bus stage for the {channel} channel has {len(flops)} data flops, not 512")
        if outside:
            misses.append(f"{len(outside)} crossing bus flops lie outside the {channel} channel, e.g. {outside[0].getName()}")

# routing layers: the flow's limit, no signal wire above M7, supplies alone on M8 and M9
routing = block.getTech().findLayer(top_layer).getRoutingLevel()
if tcl("set max_layer") != top_layer:
    misses.append(f"flow routes up to {tcl('set max_layer')}, not {top_layer}")
supply_seen = {layer: set() for layer in supply_layers}
for net in block.getNets():
    supply = net.getSigType() in ("POWER", "GROUND")
    for swire in net.getSWires():
        for wire in swire.getWires():
            layer = wire.getTechLayer()
            if layer is None:
                continue
            if layer.getName() in supply_layers:
                if supply:
                    supply_seen[layer.getName()].add(net.getName())
                else:
                    misses.append(f"signal net {net.getName()} has a special wire on {layer.getName()}")
    wire = net.getWire()
    if wire is None or supply:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        layer = decoder.getLayer()
        if layer is not None and layer.getRoutingLevel() > routing:
            misses.append(f"net {net.getName()} is routed on {layer.getName()}")
            break
        opcode = decoder.next()
for layer, nets in supply_seen.items():
    if nets != {"VDD", "VSS"}:
        misses.append(f"{layer} carries supplies {sorted(nets)}, not VDD and VSS")

# threshold voltage: SLVT at most 35% of the logic, and never a sequential cell
logic = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()
         and not re.match(r"(TAPCELL|FILLER|DECAP)", inst.getMaster().getName())]
slvt = [inst for inst in logic if inst.getMaster().getName().endswith("_SL")]
slvt_sequential = [inst for inst in slvt if inst.getMaster().isSequential()
                   or inst.getMaster().getName().startswith("ICG")]
share = 100.0 * len(slvt) / len(logic) if logic else 100.0
print(f"slvt share {share:.1f}% ({len(slvt)} of {len(logic)} cells), {len(slvt_sequential)} sequential")
if share > slvt_limit:
    misses.append(f"SLVT share {share:.1f}% above {slvt_limit:.0f}%")
if slvt_sequential:
    misses.append(f"{len(slvt_sequential)} SLVT sequential cells, e.g. {slvt_sequential[0].getName()}")

for miss in misses[:60]:
    print(f"MISS {miss}")
print(f"check_top_floorplan: {len(misses)} misses")
sys.exit(1 if misses else 0)
