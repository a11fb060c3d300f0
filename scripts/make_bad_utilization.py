"""Writes a copy of a placed partition with about 2,600 um2 of unconnected buffers added, some ten points
of its core, a bad input for the utilization judgement of check_floorplan.py.

    openroad -python -no_init -exit scripts/make_bad_utilization.py IN.odb OUT.odb
"""
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.evalTclString(f"read_db {sys.argv[1]}")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

master = block.getDataBase().findMaster("BUFx24_ASAP7_75t_R")
added = 2600.0 * dbu ** 2
count = int(added // (master.getWidth() * master.getHeight())) + 1
for index in range(count):
    odb.dbInst_create(block, master, f"bad_utilization_{index}")
print(f"added {count} {master.getName()}")

design.evalTclString(f"write_db {sys.argv[2]}")
