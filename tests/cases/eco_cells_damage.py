# Writes a copy of a level's database in which every 25th cell (4% of the cells) is one site
# to the right of its place, which the ECO cell count must reject.
# Usage: ODB=... OUT=... openroad -python tests/cases/eco_cells_damage.py
import os

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["ODB"])
block = database.getChip().getBlock()
site = block.getRows()[0].getSite().getWidth()
cells = [inst for inst in block.getInsts()
         if not inst.getMaster().isBlock() and inst.getMaster().getType() not in ("CORE_SPACER", "CORE_WELLTAP")]
shifted = 0
for inst in cells[::25]:
    x, y = inst.getLocation()
    inst.setLocation(x + site, y)
    shifted += 1
odb.write_db(database, os.environ["OUT"])
print(f"damaged copy written: {shifted} of {len(cells)} cells one site to the right")
