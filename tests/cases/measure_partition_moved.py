import sys

import odb

# Shifts one partition by the given distance in um, which widens the channel behind it.
source, target, name, dx, dy = sys.argv[1:6]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
inst = block.findInst(name)
x, y = inst.getLocation()
inst.setPlacementStatus("PLACED")
inst.setLocation(x + int(float(dx) * dbu), y + int(float(dy) * dbu))
inst.setPlacementStatus("FIRM")
odb.write_db(db, target)
