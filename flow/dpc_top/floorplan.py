import json
import math
import os
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
tcl = design.evalTclString

tcl("source flow/common/load.tcl")
tcl("read_physical")
tcl("read_timing")
# a partition port that the abstract lacks would be dropped at link with a warning only
tcl("utl::teeStringBegin")
tcl(f"read_verilog {os.environ['STAGE_IN']}")
tcl("link_design dpc_top")
linked = tcl("utl::teeStringEnd")
mismatches = [line for line in linked.splitlines() if "STA-0200" in line]
if mismatches:
    sys.exit(f"floorplan: netlist and partition abstract disagree: {mismatches[0]}")
block = design.getBlock()


def setting(name):
    return float(tcl(f"set {name}"))


def um(value):
    return design.micronToDBU(value)


def snap(value, pitch, offset=0.0):
    return round((value - offset) / pitch) * pitch + offset


def snap_down(value, pitch):
    return int(value / pitch + 1e-9) * pitch


# partitions
partitions = sorted(
    (inst for inst in block.getInsts() if inst.getMaster().getName() == "dpc_mast"),
    key=lambda inst: int(inst.getName().removeprefix("u_mast")),
)
if len(partitions) != 8:
    sys.exit(f"floorplan: expected 8 dpc_mast instances, found {len(partitions)}")
dbu = block.getDbUnitsPerMicron()
master = partitions[0].getMaster()
part_width = master.getWidth() / dbu
part_height = master.getHeight() / dbu

# outline
row_height = 0.27
site_width = 0.054
# column origins must sit on both the site grid and the M5 track pitch
column_grid = 0.432
channel = setting("channel_width")
spine = setting("spine_height")
margin_ns = setting("margin_north_south")
aspect = setting("aspect_ratio")

# the height follows the rows and the spine, the width the columns; the aspect ratio then sets the other
# side, so a wide partition grows the spine and a tall one the east and west margins
column_pitch = snap_down(part_width + channel, column_grid)
row_span = 3 * column_pitch + part_width
row_pair = 2 * row_height
height = max(2 * part_height + spine + 2 * margin_ns, (row_span + 2 * margin_ns) / aspect)
height = math.ceil(height / row_pair - 1e-6) * row_pair
width = aspect * height
margin_ew = snap_down((width - row_span) / 2, column_grid)
south_y = math.ceil(margin_ns / row_height - 1e-6) * row_height
spine_bottom = south_y + part_height
north_y = math.floor((height - margin_ns - part_height) / row_height + 1e-6) * row_height
spine_top = north_y
columns = [margin_ew + c * column_pitch for c in range(4)]

# rows stop two row heights inside the die, so that the outer rails keep their vias to M5
inset = row_pair
tcl(
    f"initialize_floorplan -die_area {{0 0 {width:.3f} {height:.3f}}} "
    f"-core_area {{{inset:.3f} {inset:.3f} {width - inset:.3f} {height - inset:.3f}}} -site [set site]"
)
tcl("source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl")

# partitions: u_mast<2c> north of the spine and u_mast<2c+1> south of it in column c
halo = setting("partition_halo")
for index, inst in enumerate(partitions):
    column = index // 2
    north = index % 2 == 0
    y = north_y if north else south_y
    orientation = "R0" if north else "MX"
    tcl(
        f"place_macro -macro_name {inst.getName()} "
        f"-location {{{columns[column]:.3f} {y:.3f}}} -orientation {orientation}"
    )
    inst.setPlacementStatus("FIRM")
    odb.dbBox_create(inst, um(halo), um(halo), um(halo), um(halo))

# taps, with rows kept clear of the partitions so that their pin edge stays free for access
tcl(f"tapcell -distance [set tap_distance] -tapcell_master [set tap_cell] -endcap_master [set tap_cell] "
    f"-halo_width_x {halo} -halo_width_y {halo}")

# top pins
layer_ew = "M6"
layer_ns = "M7"
track_ew = (0.016, 0.064)
track_ns = (0.016, 0.064)


def bits(name, count):
    return [f"{name}[{bit}]" for bit in range(count)]


def spread(names, low, high, track):
    offset, pitch = track
    slots = int((high - low) / pitch)
    if len(names) > slots:
        sys.exit(f"floorplan: {len(names)} pins do not fit between {low:.2f} and {high:.2f} um")
    step = (high - low) / len(names)
    return [(name, snap(low + step * (k + 0.5), pitch, offset)) for k, name in enumerate(names)]


pins = []
pin_position = {}


def place_side(side, placed):
    layer = layer_ew if side in ("west", "east") else layer_ns
    for name, position in placed:
        pin_position[name] = position
        if side == "west":
            location, size = (0.0, position), (0.5, 0.032)
        elif side == "east":
            location, size = (width, position), (0.5, 0.032)
        elif side == "north":
            location, size = (position, height), (0.032, 0.5)
        else:
            location, size = (position, 0.0), (0.032, 0.5)
        tcl(
            f"place_pin -pin_name {{{name}}} -layer {layer} "
            f"-location {{{location[0]:.3f} {location[1]:.3f}}} "
            f"-pin_size {{{size[0]} {size[1]}}} -force_to_die_boundary -placed_status"
        )
        pins.append((name, side))


# west and east: the downlink band faces the spine, and the crossing bus runs straight across at the same heights
spine_centre = (spine_bottom + spine_top) / 2
downlink = (
    bits("dl_tdata", 512) + ["dl_tvalid", "dl_tready"] + bits("dl_tdest", 3)
    + bits("dl_tid", 3) + bits("dl_tuser", 16) + ["dl_tlast"]
)
band = len(downlink) * 2 * track_ew[1] / 2 + 2
place_side("west", spread(downlink, spine_centre - band, spine_centre + band, track_ew))
bus_in = bits("ub_in_data", 512) + ["ub_in_valid", "ub_in_last"]
bus_out = bits("ub_out_data", 512) + ["ub_out_valid", "ub_out_last"]
half = len(bus_in) // 2
edge = 2.0
for names, low, high in (
    ((bus_in[:half], bus_out[:half]), edge, spine_centre - band - 1),
    ((bus_in[half:], bus_out[half:]), spine_centre + band + 1, height - edge),
):
    placed_in = spread(names[0], low, high, track_ew)
    place_side("west", placed_in)
    place_side("east", [(name, position) for name, (_, position) in zip(names[1], placed_in)])

# north: each RU stream above its own partition's column half
for index in range(8):
    column = index // 2
    low = columns[column] + (index % 2) * part_width / 2
    stream = bits(f"ru{index}_tdata", 32) + [f"ru{index}_tuser", f"ru{index}_tlast", f"ru{index}_tvalid", f"ru{index}_tready"]
    place_side("north", spread(stream, low + 2, low + part_width / 2 - 2, track_ns))

# south: each partition's chains straight below the partition's own scan pins, so that they rise
# over the partition on M7; spread over a column they ran along the south margin and overflowed it
# partition m owns chains k*m to k*m + k - 1, with k its own chain count; the top's chains follow
part_chains = sum(1 for mterm in master.getMTerms() if mterm.getName().startswith("scan_in["))
all_chains = sum(1 for bterm in block.getBTerms() if bterm.getName().startswith("scan_in["))
scan_pin_x = [mterm.getBBox().xMin() / dbu for mterm in master.getMTerms()
              if mterm.getName().startswith(("scan_in[", "scan_out["))]
scan_low = min(scan_pin_x) - 10
scan_high = min(max(scan_pin_x) + 10, part_width + channel - 1)
chains = {m: [] for m in range(4)}
for partition in range(8):
    for chain in range(part_chains * partition, part_chains * (partition + 1)):
        chains[partition // 2] += [f"scan_in[{chain}]", f"scan_out[{chain}]"]
for column in range(4):
    low = columns[column] + scan_low
    high = columns[column] + scan_high
    if column == 1:
        # clear of the clock and the global inputs at the die centre
        high = min(high, width / 2 - 6)
    place_side("south", spread(chains[column], low, high, track_ns))

# the top's own chains in four groups from west to east, the order in which they are stitched
top_chains = list(range(8 * part_chains, all_chains))
groups_of_chains = [top_chains[k * len(top_chains) // 4:(k + 1) * len(top_chains) // 4] for k in range(4)]
for column, group in enumerate(groups_of_chains):
    names = [name for chain in group for name in (f"scan_in[{chain}]", f"scan_out[{chain}]")]
    place_side("south", spread(names, columns[column] + 100, columns[column] + scan_low - 4, track_ns))

# srs and control beside them, west of the clock and east of it
srs = bits("srs_data", 64) + ["srs_valid"]
control = ["cfg_req", "cfg_we", "cfg_ack"] + bits("cfg_addr", 16) + bits("cfg_wdata", 32) + bits("cfg_rdata", 32)
place_side("south", spread(srs, columns[1] + 2, columns[1] + 96, track_ns))
place_side("south", spread(control, columns[2] + 2, columns[2] + 96, track_ns))

# clk_core at the die centre of the south edge, the other global inputs beside it in channel 2
centre = width / 2
place_side("south", [("clk_core", snap(centre, track_ns[1], track_ns[0]))])
beside = ["clk_cfg", "rst_core_n", "rst_cfg_n", "test_mode", "scan_en"]
offsets = [-1.5, 1.5, -3.0, 3.0, -4.5]
place_side("south", [(name, snap(centre + offset, track_ns[1], track_ns[0])) for name, offset in zip(beside, offsets)])

unplaced = [bterm.getName() for bterm in block.getBTerms() if bterm.getName() not in dict(pins)
            and bterm.getSigType() not in ("POWER", "GROUND")]
if unplaced:
    sys.exit(f"floorplan: pins without a side: {' '.join(unplaced[:10])}")


# registers found by connectivity
def is_flop(inst):
    return design.isSequential(inst.getMaster())


def is_repeater(inst):
    return design.isBuffer(inst.getMaster()) or design.isInverter(inst.getMaster())


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet():
            return iterm.getNet()
    return None


def driving_flop(iterm, depth=3):
    # the flop behind an input pin, through buffers and inverters only
    net = iterm.getNet()
    while net is not None and depth > 0:
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        if is_flop(inst):
            return inst
        if not is_repeater(inst):
            return None
        net = next((other.getNet() for other in inst.getITerms() if other.isInputSignal()), None)
        depth -= 1
    return None


def first_flops(bterm, depth=3, limit=4):
    # flops whose data input is reached from the port through at most depth cells
    found = set()
    frontier = [bterm.getNet()]
    for level in range(depth + 1):
        following = []
        for net in frontier:
            if net is None:
                continue
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                if is_flop(inst):
                    if iterm.getMTerm().getSigType() != "CLOCK":
                        found.add(inst)
                elif level < depth and inst.getMaster().getName() != "dpc_mast":
                    following.append(output_net(inst))
        frontier = following
    return found if len(found) <= limit else set()


def ports(prefixes):
    return [bterm for bterm in block.getBTerms() if bterm.getName().startswith(prefixes)]


# the crossing bus's two stages and the downlink input register are placed in their channel at the
# height of their pin, so that the bus runs straight across the partitions on M6 and M7 and stays out
# of the spine; left to the placer, 492 of the bus's stage nets ran along the spine
# the downlink input register stands in the west margin beside its pins: in the first channel, next to the
# crossing bus's first stage, it filled the channel's free area where the channel meets the spine, and the
# router left all of its 357 markers there (top-pass3)
channel_1_x = (columns[0] + part_width + halo, columns[1] - halo)
channel_3_x = (columns[2] + part_width + halo, columns[3] - halo)
west_margin_x = (inset, columns[0] - halo)
lined_up = {"crossing_bus_1": ([], channel_1_x), "crossing_bus_3": ([], channel_3_x),
            "downlink_input": ([], west_margin_x)}
for bterm in ports(("ub_in_",)):
    for flop in first_flops(bterm):
        lined_up["crossing_bus_1"][0].append((pin_position[bterm.getName()], flop))
for bterm in ports(("ub_out_",)):
    net = bterm.getNet()
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()] if net else []
    flop = None
    if drivers:
        flop = drivers[0].getInst() if is_flop(drivers[0].getInst()) else driving_flop(drivers[0])
    if flop is not None:
        lined_up["crossing_bus_3"][0].append((pin_position[bterm.getName()], flop))
for bterm in ports(("dl_tdata", "dl_tuser", "dl_tid", "dl_tdest", "dl_tlast")):
    for flop in first_flops(bterm):
        lined_up["downlink_input"][0].append((pin_position[bterm.getName()], flop))

# endcaps and taps keep a micron at either side of a channel's rows
site_dbu = um(site_width)
row_dbu = um(row_height)
occupied = {}
for name, (members, (low, high)) in lined_up.items():
    if len(members) < 500:
        sys.exit(f"floorplan: only {len(members)} registers found for {name}")
    left = um(low + 1.0)
    right = um(high - 1.0)
    for y, flop in sorted(members, key=lambda item: item[0]):
        row = int(um(y) // row_dbu)
        cell = flop.getMaster().getWidth() + 4 * site_dbu
        while True:
            x = occupied.get((left, row), left)
            if x + cell <= right and row_dbu * (row + 1) <= um(height - inset):
                break
            row += 1
        occupied[(left, row)] = x + cell
        # the orientation turns the cell about its origin, so it is set before the lower-left corner
        flop.setOrient("R0" if row % 2 == 0 else "MX")
        flop.setLocation(x, row * row_dbu + um(inset) % row_dbu)
        flop.setPlacementStatus("FIRM")
        odb.dbStringProperty_create(flop, "placement_group", name)



def last_flops(bterm, depth=3, limit=4):
    # flops whose output reaches the port through at most depth cells
    found = set()
    frontier = [bterm.getNet()]
    for level in range(depth + 1):
        following = []
        for net in frontier:
            if net is None:
                continue
            for iterm in net.getITerms():
                if not iterm.isOutputSignal():
                    continue
                inst = iterm.getInst()
                if is_flop(inst):
                    found.add(inst)
                elif level < depth and inst.getMaster().getName() != "dpc_mast":
                    following += [other.getNet() for other in inst.getITerms() if other.isInputSignal()]
        frontier = following
    return found if len(found) <= limit else set()


# the RU egress registers stand in the spine's top rows below their pins: at the north edge their leaves
# hung at the end of long clock wires and were up to 175 ps late against the mean (top-pass3), while in
# the spine they were within 50 ps in a trial, with their outputs crossing the partition on M7
egress_top_row = int(um(spine_top - halo) // row_dbu) - 1
egress = {}
for index in range(8):
    for bterm in ports((f"ru{index}_tdata", f"ru{index}_tuser", f"ru{index}_tlast", f"ru{index}_tvalid")):
        for flop in last_flops(bterm):
            if flop.getPlacementStatus() != "FIRM" and flop.getName() not in egress:
                egress[flop.getName()] = (index, pin_position[bterm.getName()], flop)
egress_count = 0
for index in range(8):
    members = sorted((position, flop.getName(), flop) for ru, position, flop in egress.values() if ru == index)
    if not members:
        sys.exit(f"floorplan: no egress register found for RU {index}")
    low = um(members[0][0] - 2.0)
    high = um(members[-1][0] + 2.0)
    row = egress_top_row
    x = low
    for position, _, flop in members:
        cell = flop.getMaster().getWidth() + 4 * site_dbu
        if x + cell > high:
            row -= 1
            x = low
        flop.setOrient("R0" if row % 2 == 0 else "MX")
        flop.setLocation(x, row * row_dbu + um(inset) % row_dbu)
        flop.setPlacementStatus("FIRM")
        odb.dbStringProperty_create(flop, "placement_group", "ru_egress")
        x += cell
        egress_count += 1

# the downlink ingress's credit loop (check stage, credit flags and counters, skid buffer control) stands
# together in the spine beside the skid buffer: left to the placer, the counters and flags went towards
# the partitions' credit pins, and the check stage's credit select crossed about 250 um twice (top-pass7,
# and -46.2 ps after top-pass8's first clock tree stage with the registered flags)
loop_names = ("check_valid", "check_drop_window", "check_drop_last", "check_dest", "has_credit", "credits",
              "skid_count", "skid_read", "skid_write")
loop_flops = sorted(
    (inst for inst in block.getInsts()
     if is_flop(inst) and inst.getName().replace("\\", "").split("[")[0].removesuffix("_reg")
     in {f"u_dl_ingress.{name}" for name in loop_names}),
    key=lambda inst: inst.getName(),
)
if len(loop_flops) != 34:
    sys.exit(f"floorplan: expected 34 credit loop registers, found {len(loop_flops)}")
loop_left = um(columns[0] + 20.0)
loop_right = um(columns[0] + 36.0)
row = int(um((spine_bottom + spine_top) / 2) // row_dbu) - 2
x = loop_left
for flop in loop_flops:
    cell = flop.getMaster().getWidth() + 4 * site_dbu
    if x + cell > loop_right:
        row += 1
        x = loop_left
    flop.setOrient("R0" if row % 2 == 0 else "MX")
    flop.setLocation(x, row * row_dbu + um(inset) % row_dbu)
    flop.setPlacementStatus("FIRM")
    odb.dbStringProperty_create(flop, "placement_group", "credit_loop")
    x += cell

report = {"die_um": [round(width, 3), round(height, 3)], "columns_um": [round(c, 3) for c in columns],
          "south_row_um": round(south_y, 3), "north_row_um": round(north_y, 3),
          "spine_um": [round(spine_bottom, 3), round(spine_top, 3)], "margin_ew_um": round(margin_ew, 3),
          "channel_um": round(column_pitch - part_width, 3), "lined_up": {}}
for name, (members, _) in lined_up.items():
    report["lined_up"][name] = len(members)
report["lined_up"]["ru_egress"] = egress_count
report["lined_up"]["credit_loop"] = len(loop_flops)

report_dir = os.path.join(os.path.dirname(os.environ["STAGE_OUT"]), "reports")
os.makedirs(report_dir, exist_ok=True)
with open(os.path.join(report_dir, "2_floorplan.json"), "w") as handle:
    json.dump(report, handle, indent=1)
print(json.dumps(report, indent=1))
tcl(f"save_stage {os.environ['STAGE_OUT']}")
