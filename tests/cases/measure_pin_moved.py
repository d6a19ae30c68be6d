import sys

import odb

# Moves one pin to the given edge, at the given fraction of its length from the west or south end.
source, target, name, edge, fraction = sys.argv[1:6]
fraction = float(fraction)
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
die = block.getDieArea()

bterm = block.findBTerm(name)
if bterm is None:
    sys.exit(f"no pin {name}")
old = bterm.getBPins()[0]
layer = old.getBoxes()[0].getTechLayer()
odb.dbBPin_destroy(old)

size = 480
if edge in ("north", "south"):
    x = die.xMin() + int(fraction * die.dx())
    y = die.yMax() - size if edge == "north" else die.yMin()
    box = (x, y, x + layer.getWidth(), y + size)
else:
    y = die.yMin() + int(fraction * die.dy())
    x = die.xMax() - size if edge == "east" else die.xMin()
    box = (x, y, x + size, y + layer.getWidth())
pin = odb.dbBPin_create(bterm)
odb.dbBox_create(pin, layer, *box)
pin.setPlacementStatus("FIRM")
odb.write_db(db, target)
