import sys

from openroad import Design, Tech

# Turns the westernmost macro from MY to R0, so that its pins face away from its channel.
source, target = sys.argv[1], sys.argv[2]
tech = Tech()
design = Design(tech)
design.readDb(source)
macros = sorted((inst for inst in design.getBlock().getInsts() if inst.getMaster().isBlock()),
                key=lambda inst: inst.getBBox().xMin())
location = macros[0].getBBox().xMin(), macros[0].getBBox().yMin()
macros[0].setPlacementStatus("PLACED")
macros[0].setOrient("R0")
macros[0].setLocation(*location)
macros[0].setPlacementStatus("FIRM")
design.writeDb(target)
