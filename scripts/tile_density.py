# Cell and pin density of a routed database in square tiles, to find where
# the detailed router works hardest.
#   openroad -python -exit -no_splash scripts/tile_density.py DB [TILE_UM]
# Prints the tiles with the most instance pins (power pins included), with
# their instances and standard-cell area (fill, tap and decap cells left
# out), and the pins in each column of tiles.
import collections
import os
import sys

import odb

if len(sys.argv) < 2:
    sys.exit("usage: tile_density.py DB [TILE_UM]")
if not os.path.isfile(sys.argv[1]):
    sys.exit(f"tile_density: no file {sys.argv[1]}")
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
chip = db.getChip()
if chip is None:
    sys.exit(f"tile_density: no design in {sys.argv[1]}")
block = chip.getBlock()
dbu = block.getDbUnitsPerMicron()
tile = float(sys.argv[2]) if len(sys.argv) > 2 else 25.0

pins = collections.Counter()
insts = collections.Counter()
area = collections.Counter()
for inst in block.getInsts():
    box = inst.getBBox()
    key = (int((box.xMin() + box.xMax()) / 2 / dbu / tile),
           int((box.yMin() + box.yMax()) / 2 / dbu / tile))
    insts[key] += 1
    pins[key] += len(inst.getITerms())
    master = inst.getMaster()
    if master.isBlock() or master.getName().startswith(("FILLER", "TAP", "DECAP")):
        continue
    area[key] += master.getWidth() * master.getHeight() / dbu / dbu
if not pins:
    sys.exit("tile_density: no instance")

print(f"tiles of {tile:g} um, (column, row) from the die's lower left")
for key, count in pins.most_common(8):
    print(f"tile {key}: {count} pins, {insts[key]} instances, "
          f"cell area {area[key]:.1f} um2 of {tile * tile:.0f} ({100 * area[key] / tile / tile:.0f}%)")
columns = collections.Counter()
for (column, _), count in pins.items():
    columns[column] += count
print("pins by column:", ", ".join(f"{c}: {n}" for c, n in sorted(columns.items())))
