import sys

from openroad import Design, Tech
import odb

# Closes the scan port gate at the end of chain 0: its enable input leaves scan_en for a net
# of its own with no driver, so that the chain can no longer reach scan_out[0].
source, target = sys.argv[1], sys.argv[2]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
gate = block.findInst("scan_out_gate_0")
if gate is None:
    sys.exit("check_floorplan_closed_gate: no instance scan_out_gate_0")
enable = gate.findITerm("B")
enable.disconnect()
enable.connect(odb.dbNet_create(block, "closed_gate_enable"))
design.writeDb(target)
