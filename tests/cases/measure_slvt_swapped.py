import re
import sys

import odb

# Swaps every standard cell that has an SLVT twin to that twin.
source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
swapped = 0
for inst in db.getChip().getBlock().getInsts():
    master = inst.getMaster()
    if master.getType() != "CORE":
        continue
    twin = db.findMaster(re.sub(r"_ASAP7_75t_(R|L)$", "_ASAP7_75t_SL", master.getName()))
    if twin is not None and twin.getName() != master.getName() and inst.swapMaster(twin):
        swapped += 1
print(f"swapped {swapped} cells to SLVT")
odb.write_db(db, target)
