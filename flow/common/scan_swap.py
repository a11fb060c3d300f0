import os
import re

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
tcl = design.evalTclString

tcl("source flow/common/load.tcl")
tcl("read_timing")
tcl(f"read_db {os.environ['STAGE_IN']}")
block = design.getBlock()
db = block.getDb()

# every plain flop has a scan twin of the same drive, clock edge and Vt
twin_pattern = re.compile(r"^DFF([HL])QNx([123])_ASAP7_75t_(L|R)$")


def find_master(name):
    for library in db.getLibs():
        master = library.findMaster(name)
        if master:
            return master
    raise SystemExit(f"no master {name}")


scan_enable = block.findBTerm("scan_en")
enable_net = scan_enable.getNet()
if enable_net is None:
    enable_net = odb.dbNet_create(block, "scan_en")
    scan_enable.connect(enable_net)

flops = sorted((inst for inst in block.getInsts() if twin_pattern.match(inst.getMaster().getName())),
               key=lambda inst: inst.getName())
# flops with an asynchronous reset have no scan twin; they may only be reset synchronizers,
# which test_mode bypasses, so they stay out of the chains
unscanned = re.compile(r"(^|\.)u_\w*sync\.stage[12]_reg$")
others = sorted({inst.getMaster().getName() for inst in block.getInsts()
                 if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
                 and not twin_pattern.match(inst.getMaster().getName())
                 and not inst.getMaster().getName().startswith("ICG")
                 and not (inst.getMaster().getName().startswith("DFFASRHQN")
                          and unscanned.search(inst.getName().replace("\\", "")))})
if others:
    raise SystemExit(f"sequential cells without a scan twin: {' '.join(others)}")
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("DFFASRHQN"):
        print(f"left out of scan: {inst.getName()}")

# a master can't be swapped for one with more pins, so each flop is made again under its own name
for inst in flops:
    edge, drive, vt = twin_pattern.match(inst.getMaster().getName()).groups()
    master = find_master(f"SDF{edge}x{drive}_ASAP7_75t_{vt}")
    name = inst.getName()
    nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms() if iterm.getNet()}

    # a floorplan's place, fence group and placement property go to the twin
    status = inst.getPlacementStatus()
    box = inst.getBBox()
    location = (box.xMin(), box.yMin())
    orient = inst.getOrient()
    group = inst.getGroup()
    label = odb.dbStringProperty_find(inst, "placement_group")
    label = label.getValue() if label else None
    odb.dbInst_destroy(inst)
    twin = odb.dbInst_create(block, master, name)
    for pin, net in nets.items():
        twin.findITerm(pin).connect(net)
    twin.findITerm("SE").connect(enable_net)
    if status != "NONE":
        twin.setOrient(orient)
        twin.setLocation(*location)
        twin.setPlacementStatus(status)
    if group:
        group.addInst(twin)
    if label:
        odb.dbStringProperty_create(twin, "placement_group", label)

print(f"scan swap: {len(flops)} flops")
tcl(f"save_stage {os.environ['STAGE_OUT']}")
