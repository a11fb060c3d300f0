"""Floorplan and scan targets of a placed partition.

Run under OpenROAD's Python from the repository root:
    DESIGN=dpc_mast openroad -python -no_init -exit scripts/check_floorplan.py build/dpc_mast/7_scan_stitch.odb
"""
import os
import re
import sys

import odb
from openroad import Design, Tech

utilization_target = 53.0
utilization_tolerance = 3.0
placement_tolerance = 3.3
chain_count = 22
chain_limit = 400
top_layer = "M5"
spine_edge = "bottom"

tech = Tech()
design = Design(tech)
tcl = design.evalTclString
tcl("source flow/common/load.tcl")
tcl("read_timing")
tcl(f"read_db {sys.argv[1]}")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
halo_target = round(float(tcl("set macro_halo")) * dbu)
slvt_limit = 35.0
misses = []


def um(value):
    return value / dbu


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]

# utilization: standard cells, taps and macros over the core, fill and decap left out
counted = [inst for inst in insts
           if not re.match(r"(FILLER|DECAP)", inst.getMaster().getName())]
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in counted)
core_area = core.dx() * core.dy()
utilization = 100.0 * cell_area / core_area
print(f"utilization {utilization:.1f}% ({cell_area / dbu ** 2:.0f} of {core_area / dbu ** 2:.0f} um2), "
      f"target {utilization_target:.0f}%")

# the target is the routed partition's, and repair buffers, the clock tree and hold cells come after placement,
# so a placed database is allowed the 3.3 points between the placed 51% and the routed 54.3% of the first outline
routed = any(net.getWire() is not None for net in block.getNets())
tolerance = utilization_tolerance if routed else placement_tolerance
stage = "routed" if routed else "placed"
offset = utilization - utilization_target
print(f"utilization judged on a {stage} database, within {tolerance:.1f} points of {utilization_target:.0f}%")
if abs(offset) > tolerance:
    side = "below" if offset < 0 else "above"
    misses.append(f"utilization {utilization:.1f}% is {abs(offset):.1f} points {side} {utilization_target:.0f}%, "
                  f"more than the {tolerance:.1f} allowed on a {stage} database")

# macro halos and keep-outs
keep_outs = []
for macro in macros:
    halo = macro.getHalo()
    body = rect(macro.getBBox())
    if halo is None:
        misses.append(f"macro {macro.getName()} has no halo")
        keep_outs.append((macro, body))
        continue
    widths = (halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax())
    if min(widths) < halo_target:
        misses.append(f"macro {macro.getName()} halo {um(min(widths)):.2f} um below {um(halo_target):.2f} um")
    keep_outs.append((macro, (body[0] - widths[0], body[1] - widths[1], body[2] + widths[2], body[3] + widths[3])))
for index, macro in enumerate(macros):
    for other in macros[index + 1:]:
        if overlaps(rect(macro.getBBox()), rect(other.getBBox())):
            misses.append(f"macros {macro.getName()} and {other.getName()} overlap")
intruders = {}
for inst in insts:
    if inst.getMaster().isBlock() or not inst.isPlaced():
        continue
    box = rect(inst.getBBox())
    for macro, area in keep_outs:
        if overlaps(box, area):
            intruders.setdefault(macro.getName(), []).append(inst.getName())
for name, cells in intruders.items():
    misses.append(f"{len(cells)} cells inside the keep-out of {name}, e.g. {cells[0]}")

# macro orientation and pin edges, which must face free core area
turned = {
    "R0": {"west": "west", "east": "east", "south": "south", "north": "north"},
    "MX": {"west": "west", "east": "east", "south": "north", "north": "south"},
    "MY": {"west": "east", "east": "west", "south": "south", "north": "north"},
    "R180": {"west": "east", "east": "west", "south": "north", "north": "south"},
    "R90": {"west": "south", "east": "north", "south": "east", "north": "west"},
    "R270": {"west": "north", "east": "south", "south": "west", "north": "east"},
    "MXR90": {"west": "south", "east": "north", "south": "west", "north": "east"},
    "MYR90": {"west": "north", "east": "south", "south": "east", "north": "west"},
}
for macro in macros:
    if macro.getOrient() != "R0":
        misses.append(f"macro {macro.getName()} is {macro.getOrient()}, not R0")
    master = macro.getMaster()
    sides = set()
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                if box.xMin() <= 0:
                    sides.add(turned[macro.getOrient()]["west"])
                elif box.xMax() >= master.getWidth():
                    sides.add(turned[macro.getOrient()]["east"])
                elif box.yMin() <= 0:
                    sides.add(turned[macro.getOrient()]["south"])
                elif box.yMax() >= master.getHeight():
                    sides.add(turned[macro.getOrient()]["north"])
    body = rect(macro.getBBox())
    facing = {
        "west": (body[0] - 2 * halo_target, body[1], body[0], body[3]),
        "east": (body[2], body[1], body[2] + 2 * halo_target, body[3]),
        "south": (body[0], body[1] - 2 * halo_target, body[2], body[1]),
        "north": (body[0], body[3], body[2], body[3] + 2 * halo_target),
    }
    for side in sorted(sides):
        area = facing[side]
        if area[0] < core.xMin() or area[1] < core.yMin() or area[2] > core.xMax() or area[3] > core.yMax():
            misses.append(f"macro {macro.getName()} has its pins on the {side} edge, facing the boundary")
        for other in macros:
            if other != macro and overlaps(area, rect(other.getBBox())):
                misses.append(f"macro {macro.getName()} has its {side} pins facing {other.getName()}")
    print(f"macro {macro.getName()} {macro.getOrient()} pins {' '.join(sorted(sides))}")

# partition pins: all on the spine edge, the clock in the middle
edge_y = die.yMin()
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        misses.append(f"pin {bterm.getName()} is not placed")
        continue
    for box in boxes:
        if box.yMin() != edge_y:
            misses.append(f"pin {bterm.getName()} is off the {spine_edge} edge at "
                          f"({um(box.xMin()):.3f}, {um(box.yMin()):.3f})")
        if box.getTechLayer().getName() != top_layer:
            misses.append(f"pin {bterm.getName()} is on {box.getTechLayer().getName()}")
clock_pins = [box for bpin in block.findBTerm("clk_core").getBPins() for box in bpin.getBoxes()]
if clock_pins:
    middle = (die.xMin() + die.xMax()) / 2
    offset = abs((clock_pins[0].xMin() + clock_pins[0].xMax()) / 2 - middle)
    if offset > dbu:
        misses.append(f"clock pin is {um(offset):.2f} um from the middle of the edge")

# routing layers, in the flow's settings and in the database
routing = block.getTech().findLayer(top_layer).getRoutingLevel()
if tcl("set max_layer") != top_layer:
    misses.append(f"flow routes up to {tcl('set max_layer')}, not {top_layer}")
for net in block.getNets():
    for swire in net.getSWires():
        for wire in swire.getWires():
            layer = wire.getTechLayer()
            if layer is not None and layer.getRoutingLevel() > routing:
                misses.append(f"supply wire of {net.getName()} on {layer.getName()}")
                break
    wire = net.getWire()
    if wire is None:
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

# scan chains, traced through buffers from scan_in to scan_out
first_stage = re.compile(r"(^|\.)stage1(\[\d+\])?_reg$|(^|\.)stage1_reg(\[\d+\])?$")


def passes(inst):
    return re.match(r"(BUF|INV|HB|CKINV)", inst.getMaster().getName()) is not None


def input_sinks(net, seen=None):
    seen = set() if seen is None else seen
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if passes(inst):
            output = inst.getFirstOutput()
            if output and output.getNet() and output.getNet().getId() not in seen:
                seen.add(output.getNet().getId())
                found += input_sinks(output.getNet(), seen)
        else:
            found.append(iterm)
    return found


def port_sinks(net, seen=None):
    seen = set() if seen is None else seen
    found = [bterm.getName() for bterm in net.getBTerms()]
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and passes(inst):
            output = inst.getFirstOutput()
            if output and output.getNet() and output.getNet().getId() not in seen:
                seen.add(output.getNet().getId())
                found += port_sinks(output.getNet(), seen)
    return found


def clock_root(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        driver = drivers[0].getInst()
        source = driver.findITerm("CLK") or driver.findITerm("A")
        net = source.getNet() if source else None
    return None


scan_flops = {inst.getName() for inst in insts if inst.getMaster().getName().startswith("SDF")}
chained = set()
for index in range(chain_count):
    start = block.findBTerm(f"scan_in[{index}]")
    if start is None or start.getNet() is None:
        misses.append(f"chain {index} has no scan_in")
        continue
    net = start.getNet()
    members = []
    while True:
        sinks = [iterm for iterm in input_sinks(net) if iterm.getMTerm().getName() == "SI"]
        if len(sinks) != 1:
            if f"scan_out[{index}]" not in port_sinks(net):
                misses.append(f"chain {index} breaks after {len(members)} flops")
            break
        flop = sinks[0].getInst()
        if flop.getName() in chained:
            misses.append(f"chain {index} loops at {flop.getName()}")
            break
        members.append(flop)
        chained.add(flop.getName())
        net = flop.findITerm("QN").getNet()
        if net is None:
            misses.append(f"chain {index} ends unconnected at {flop.getName()}")
            break
    roots = {clock_root(flop) for flop in members}
    if len(members) > chain_limit:
        misses.append(f"chain {index} has {len(members)} flops, above {chain_limit}")
    if len(roots) != 1 or None in roots:
        misses.append(f"chain {index} has clocks {sorted(str(root) for root in roots)}")
    if members and first_stage.search(members[-1].getName().replace("\\", "")):
        misses.append(f"chain {index} ends on synchronizer stage {members[-1].getName()}")
    print(f"chain {index}: {len(members)} flops, clock {' '.join(sorted(str(root) for root in roots))}")
left = scan_flops - chained
if left:
    misses.append(f"{len(left)} scan flops are in no chain, e.g. {sorted(left)[0]}")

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
print(f"check_floorplan: {len(misses)} misses")
sys.exit(1 if misses else 0)
