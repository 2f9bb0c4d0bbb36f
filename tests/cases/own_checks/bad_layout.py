"""Writes a partition and a top that miss the layout targets, for the own checks' self-test.

Run as: openroad -exit -no_splash -no_init -python bad_layout.py -- PLATFORM_DIR OUT_DIR
"""

import os
import sys

import odb

platform, out = [arg for arg in sys.argv[1:] if arg != "--"]
lef = os.path.join(platform, "lef")


def new_block(name, width, height):
    db = odb.dbDatabase.create()
    odb.read_lef(db, os.path.join(lef, "asap7_tech_1x_201209.lef"))
    for cells in ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
                  "fakeram7_256x256.lef"):
        odb.read_lef(db, os.path.join(lef, cells))
    chip = odb.dbChip.create(db, db.getTech())
    block = odb.dbBlock.create(chip, name)
    unit = block.getDbUnitsPerMicron()
    block.setDieArea(odb.Rect(0, 0, int(width * unit), int(height * unit)))
    block.setCoreArea(odb.Rect(0, 0, int(width * unit), int(height * unit)))
    return db, block, unit


def place(db, block, master, name, x, y):
    inst = odb.dbInst.create(block, db.findMaster(master), name)
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")
    return inst


# partition: one row of 100 sites, 69 of them taken by 23 inverters, 20 of them SLVT
db, block, unit = new_block("vbe_part", 5.4, 0.27)
site = [lib.findSite("asap7sc7p5t") for lib in db.getLibs() if lib.findSite("asap7sc7p5t")][0]
odb.dbRow.create(block, "row0", site, 0, 0, "R0", "HORIZONTAL", 100, site.getWidth())
for index in range(20):
    place(db, block, "INVx1_ASAP7_75t_SL", f"slvt{index}", index * 3 * site.getWidth(), 0)
for index in range(3):
    place(db, block, "INVx1_ASAP7_75t_L", f"lvt{index}", (60 + index * 3) * site.getWidth(), 0)
odb.write_db(db, os.path.join(out, "vbe_part.odb"))

# top: four partitions and one SRAM in a 1 by 0.1 mm strip, with channels
# of 20 and 40 um and the SRAM far from the third partition
db, block, unit = new_block("vbe_top", 1000.0, 100.0)
library = db.getLibs()[0]
partition = odb.dbMaster.create(library, "vbe_part")
partition.setType("BLOCK")
partition.setWidth(int(180 * unit))
partition.setHeight(int(90 * unit))
partition.setFrozen()
for index, x in enumerate((40.0, 230.0, 600.0, 800.0)):
    place(db, block, "vbe_part", f"u_part{index}", int(x * unit), int(5 * unit))
place(db, block, "fakeram7_256x256", "u_in0.u_macro", int(430 * unit), int(8 * unit))
place(db, block, "INVx1_ASAP7_75t_L", "top0", int(500 * unit), 0)
odb.write_db(db, os.path.join(out, "vbe_top.odb"))
