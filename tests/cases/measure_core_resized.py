import sys

import odb

# Moves the north edge of the core so that cells, taps and macros fill the given share of it.
source, target, percent = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
core = block.getCoreArea()
used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
           if inst.getMaster().getType() != "CORE_SPACER")
height = int(used / (float(percent) / 100.0) / core.dx())
block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax(), core.yMin() + height))
print(f"core {core.dx() / 1000:.2f} x {core.dy() / 1000:.2f} um made {height / 1000:.2f} um high")
odb.write_db(db, target)
