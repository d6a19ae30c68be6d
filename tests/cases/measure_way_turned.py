import sys

import odb

# Mirrors one WAY about its vertical axis in place, so that its pins face away from the spine.
source, target, name = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, source)
inst = db.getChip().getBlock().findInst(name)
box = inst.getBBox()
turned = {"R0": "MY", "MY": "R0", "MX": "R180", "R180": "MX"}[inst.getOrient()]
inst.setPlacementStatus("PLACED")
inst.setOrient(turned)
inst.setLocation(box.xMin(), box.yMin())
inst.setPlacementStatus("FIRM")
odb.write_db(db, target)
