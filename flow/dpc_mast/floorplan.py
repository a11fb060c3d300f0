import os

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
tcl = design.evalTclString

tcl("source flow/common/load.tcl")
tcl("read_physical")
tcl("read_timing")
tcl(f"read_verilog {os.environ['STAGE_IN']}")
tcl("link_design dpc_mast")

# outline
width = float(tcl("set die_width"))
height = float(tcl("set die_height"))
margin = float(tcl("set core_margin"))
tcl(f"initialize_floorplan -die_area {{0 0 {width} {height}}} "
    f"-core_area {{0 {margin} {width} {height - margin}}} -site [set site]")
tcl("source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl")

block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
halo = round(float(tcl("set macro_halo")) * dbu)

# macro origins sit on the M4 and M5 track pitch, so the M4 pins land on tracks
grid = round(0.048 * dbu)


def snap(value):
    return (value // grid) * grid


def macros_of(master_name):
    found = [inst for inst in block.getInsts()
             if inst.getMaster().isBlock() and inst.getMaster().getName() == master_name]
    return sorted(found, key=lambda inst: inst.getName())


def place(inst, x, y):
    inst.setOrient("R0")
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")
    # a halo box holds the widths on the left, bottom, right and top
    odb.dbBox_create(inst, halo, halo, halo, halo)


delay_lines = macros_of("fakeram_256x64")
srs_rams = macros_of("fakeram_256x128")
kalman_rams = macros_of("fakeram7_64x28")
if (len(delay_lines), len(srs_rams), len(kalman_rams)) != (4, 1, 1):
    raise SystemExit(f"expected 4, 1 and 1 macros, found {len(delay_lines)}, "
                     f"{len(srs_rams)} and {len(kalman_rams)}")

# srs ram on the east edge, flush with the far edge, pins facing west into the core
srs = srs_rams[0]
srs_x = snap(core.xMax() - srs.getMaster().getWidth())
srs_y = snap(core.yMax() - srs.getMaster().getHeight())
place(srs, srs_x, srs_y)

# kalman ram right under it, also flush east
kalman = kalman_rams[0]
kalman_x = snap(core.xMax() - kalman.getMaster().getWidth())
kalman_y = snap(srs_y - kalman.getMaster().getHeight())
place(kalman, kalman_x, kalman_y)

# delay lines in a row along the far edge from the west, each with its routing channel on its west side
# the rest of the width, between the row and the srs ram, stays open for the srs path
line_width = delay_lines[0].getMaster().getWidth()
line_height = delay_lines[0].getMaster().getHeight()
channel = round(float(tcl("set line_channel")) * dbu)
line_y = snap(core.yMax() - line_height)
line_x = []
for index, inst in enumerate(delay_lines):
    x = snap(core.xMin() + (index + 1) * channel + index * line_width)
    line_x.append(x)
    place(inst, x, line_y)

# taps and end caps, rows cut around the halos
tcl("tapcell -distance [set tap_distance] -tapcell_master [set tap_cell] "
    "-endcap_master [set tap_cell] -halo_width_x [set macro_halo] -halo_width_y [set macro_halo]")

# channels between the macros of the far row keep logic out and leave room to the pins
# the blockages are soft and drawn after the taps, so their rows stay for repair and hold buffers
edges = [core.xMin()] + [x + line_width + halo for x in line_x[:-1]]
ends = [x - halo for x in line_x]
east_gap = srs_x - (line_x[-1] + line_width)
if east_gap < 2 * channel:
    edges.append(line_x[-1] + line_width + halo)
    ends.append(srs_x - halo)
for left, right in zip(edges, ends):
    blockage = odb.dbBlockage_create(block, left, line_y - halo, right, core.yMax())
    blockage.setSoft()

for inst in delay_lines + srs_rams + kalman_rams:
    box = inst.getBBox()
    print(f"macro {inst.getName()} {inst.getMaster().getName()} {inst.getOrient()} "
          f"({box.xMin() / dbu:.3f} {box.yMin() / dbu:.3f}) ({box.xMax() / dbu:.3f} {box.yMax() / dbu:.3f})")

tcl(f"save_stage {os.environ['STAGE_OUT']}")
