import sys

import odb

# Adds a placed input that belongs to no interface of the plan.
source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
die = block.getDieArea()

net = odb.dbNet_create(block, "debug_probe")
bterm = odb.dbBTerm_create(net, "debug_probe")
bterm.setIoType("INPUT")
layer = db.getTech().findLayer("M7")
pin = odb.dbBPin_create(bterm)
middle = die.xMin() + die.dx() // 2
odb.dbBox_create(pin, layer, middle, die.yMax() - 480, middle + layer.getWidth(), die.yMax())
pin.setPlacementStatus("FIRM")
odb.write_db(db, target)
