import sys

import odb

# Removes every second standard cell, leaving taps and macros.
source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
cells = [inst for inst in db.getChip().getBlock().getInsts() if inst.getMaster().getType() == "CORE"]
for inst in cells[::2]:
    odb.dbInst_destroy(inst)
print(f"removed {len(cells[::2])} of {len(cells)} cells")
odb.write_db(db, target)
