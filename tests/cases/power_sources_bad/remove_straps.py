"""usage: openroad -python -exit remove_straps.py ROUTED_ODB DAMAGED_ODB"""

import sys

import odb

source_path, damaged_path = sys.argv[1:]
db = odb.dbDatabase.create()
odb.read_db(db, source_path)
block = db.getChip().getBlock()

# the TopMetal1 straps of VSS, which leaves its vias and pins in place
removed = 0
for swire in block.findNet("VSS").getSWires():
    for box in list(swire.getWires()):
        if not box.isVia() and box.getTechLayer().getName() == "TopMetal1":
            odb.dbSBox.destroy(box)
            removed += 1
if removed == 0:
    sys.exit("remove_straps: VSS has no TopMetal1 wire to remove, so the bad case is void")

print(f"removed {removed} TopMetal1 wires of VSS")
odb.write_db(db, damaged_path)
