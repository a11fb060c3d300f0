import math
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
dbu = block.getDbUnitsPerMicron()

chain_count = 22
chain_limit = 400
band_height = round(5.4 * dbu)

# a chain must never end on the first stage of a synchronizer
first_stage = re.compile(r"(^|\.)stage1(\[\d+\])?_reg$|(^|\.)stage1_reg(\[\d+\])?$")

flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
if any(flop.findITerm("SI").getNet() for flop in flops):
    raise SystemExit("scan inputs are connected already")
chain_length = math.ceil(len(flops) / chain_count)

# the port count fixes the number of chains, so an RTL with too many flops still gets stitched
# for placement and timing, and the floorplan check reports the long chains
if chain_length > chain_limit:
    print(f"WARNING: {len(flops)} flops need chains of {chain_length}, above {chain_limit}")


# serpentine order over bands of rows, so that every chain covers one compact region
def position(inst):
    x, y = inst.getLocation()
    band = y // band_height
    return (band, x if band % 2 == 0 else -x, inst.getName())


flops.sort(key=position)


def plain_name(inst):
    return inst.getName().replace("\\", "")


def ends_badly(inst):
    net = inst.findITerm("QN").getNet()
    return bool(first_stage.search(plain_name(inst))) or (net is not None and bool(net.getBTerms()))


chains = [flops[index * chain_length:(index + 1) * chain_length] for index in range(chain_count)]
for index, chain in enumerate(chains):
    # rotate a bad last flop to the front of the chain; all flops of a chain share one region
    turns = 0
    while ends_badly(chain[-1]):
        chain.insert(0, chain.pop())
        turns += 1
        if turns == len(chain):
            raise SystemExit(f"chain {index} has no flop to end on")


def output_net(inst):
    iterm = inst.findITerm("QN")
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"{inst.getName()}_scan_qn")
        iterm.connect(net)
    return net


def port_net(name):
    bterm = block.findBTerm(name)
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        bterm.connect(net)
    return net


tie_nets = set()
lines = []
for index, chain in enumerate(chains):
    chain[0].findITerm("SI").connect(port_net(f"scan_in[{index}]"))
    for previous, flop in zip(chain, chain[1:]):
        flop.findITerm("SI").connect(output_net(previous))

    # scan_out is tied low in the RTL; the tie is dropped once its last load is gone
    scan_out = block.findBTerm(f"scan_out[{index}]")
    old = scan_out.getNet()
    if old is not None:
        scan_out.disconnect()
        tie_nets.add(old)
    scan_out.connect(output_net(chain[-1]))
    lines.append(f"chain {index} scan_in[{index}] scan_out[{index}] {len(chain)} " + " ".join(plain_name(flop) for flop in chain))

for net in tie_nets:
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()] + list(net.getBTerms())
    if not loads:
        for iterm in list(net.getITerms()):
            inst = iterm.getInst()
            if inst.getMaster().getName().startswith("TIE"):
                odb.dbInst_destroy(inst)
        odb.dbNet_destroy(net)

with open(os.environ["STAGE_OUT"].replace(".odb", ".chains"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"scan stitch: {len(flops)} flops in {chain_count} chains of at most {chain_length}")
tcl(f"save_stage {os.environ['STAGE_OUT']}")
