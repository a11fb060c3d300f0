import os

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
tcl = design.evalTclString

tcl("source flow/common/load.tcl")
tcl("read_timing")
tcl(f"read_db {os.environ['STAGE_IN']}")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
layer = block.getTech().findLayer("M5")


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


# order along the spine edge, west to east
# the downlink bus feeds the ingress under the delay lines, the srs and prediction groups lie under
# the srs and kalman macros on the east side, and the broadcast, ru and config groups fill the middle
west_groups = [
    ["dl_valid"] + bus("dl_stream", 3) + bus("dl_index", 16) + bus("dl_data", 512) + ["dl_credit"],
]
east_groups = [
    ["rst_n", "test_mode", "scan_en"],
    ["bc_tick", "bc_slot_start", "bc_inc_load"] + bus("bc_index", 16) + bus("bc_inc", 128),
    ["ru_valid", "ru_layer", "ru_last"] + bus("ru_data", 32) + ["ru_credit"],
    ["pcfg_req", "pcfg_we"] + bus("pcfg_addr", 8) + bus("pcfg_wdata", 32) + ["pcfg_ack"] + bus("pcfg_rdata", 32),
    bus("pred_valid", 4) + bus("pred_doppler", 128),
    ["srs_valid", "srs_first"] + bus("srs_data", 64),
    [name for bit in range(22) for name in (f"scan_in[{bit}]", f"scan_out[{bit}]")],
]

named = {name for group in west_groups + east_groups for name in group} | {"clk_core"}
ports = {bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}
if named != ports:
    raise SystemExit(f"pin order and netlist differ: missing {sorted(ports - named)[:8]}, "
                     f"unknown {sorted(named - ports)[:8]}")

# free M5 tracks along the bottom edge, clear of the supply straps by the wide-wire spacing
pin_width = layer.getWidth()
pin_length = round(0.192 * dbu)
clearance = round(0.072 * dbu) + pin_width // 2
straps = []
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for wire in swire.getWires():
            if wire.getTechLayer() == layer and wire.yMin() <= die.yMin() + pin_length:
                straps.append((wire.xMin() - clearance, wire.xMax() + clearance))

tracks = block.findTrackGrid(layer).getGridX()
edge_margin = round(1.0 * dbu)
free = [x for x in tracks
        if die.xMin() + edge_margin <= x <= die.xMax() - edge_margin
        and not any(low < x < high for low, high in straps)]

# the clock pin takes the free track nearest the middle of the edge
middle = (die.xMin() + die.xMax()) // 2
clock_x = min(free, key=lambda x: abs(x - middle))
keep_clear = round(1.0 * dbu)
west_slots = [x for x in free if x < clock_x - keep_clear]
east_slots = [x for x in free if x > clock_x + keep_clear]


def spread(groups, slots, gap=8):
    # pins spread evenly over the slots, with a few empty slots between groups
    sequence = []
    for group in groups:
        if sequence:
            sequence += [None] * gap
        sequence += group
    if len(sequence) > len(slots):
        raise SystemExit(f"{len(sequence)} pins do not fit in {len(slots)} slots")
    step = (len(slots) - 1) / max(len(sequence) - 1, 1)
    return [(name, slots[round(index * step)]) for index, name in enumerate(sequence) if name]


def make_pin(name, x):
    bterm = block.findBTerm(name)
    for pin in list(bterm.getBPins()):
        odb.dbBPin_destroy(pin)
    pin = odb.dbBPin_create(bterm)
    odb.dbBox_create(pin, layer, x - pin_width // 2, die.yMin(), x + pin_width // 2, die.yMin() + pin_length)
    pin.setPlacementStatus("FIRM")


make_pin("clk_core", clock_x)
placed = spread(west_groups, west_slots) + spread(east_groups, east_slots)
for name, x in placed:
    make_pin(name, x)

spacing = min(b - a for (_, a), (_, b) in zip(placed, placed[1:]) if b > a)
print(f"pins: {len(placed) + 1} on M5 along the bottom edge, clock at {clock_x / dbu:.3f} um, "
      f"closest pitch {spacing / dbu:.3f} um")
tcl(f"save_stage {os.environ['STAGE_OUT']}")
