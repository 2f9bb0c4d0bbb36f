"""Floorplan and scan targets of a placed partition.

Run as: openroad -exit -no_splash -no_init -python scripts/check_floorplan.py -- DB CONFIG
"""

import re
import sys

import odb

# Utilization of the placeable rows may sit from 6 points below the target
# to 3 above it. The outline reserves about 4 points for hold buffers and the
# clock tree, which a placed database doesn't hold yet, and timing repair
# moves the rest by a point or two. More than 3 points above means the
# outline no longer fits the netlist.
UTIL_BELOW = 0.06
UTIL_ABOVE = 0.03
PIN_LAYERS = {"M4"}
PIN_EDGE = "east"
SUPPLY_LAYER = "M6"
MACRO_ORIENTS = {"R0", "MY"}
MACRO_MASTERS = {"fakeram_256x64", "fakeregfile_128x64"}
SLVT_LIMIT = 0.32

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    args = [arg for arg in sys.argv[1:] if arg != "--"]
    if len(args) != 2:
        print("usage: check_floorplan.py DB CONFIG")
        return 2
    db_path, config_path = args
    settings = read_settings(config_path)
    for key in ("MAX_ROUTING_LAYER", "PART_TARGET_UTIL", "MACRO_ROWS_HALO_X",
                "MACRO_ROWS_HALO_Y", "PART_CHANNEL"):
        if key not in settings:
            fail(f"{config_path} sets no {key}")
    if failures:
        return 1

    db = odb.dbDatabase.create()
    if odb.read_db(db, db_path) is None:
        fail(f"cannot read {db_path}")
        return 1
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()

    # routing layers
    if settings["MAX_ROUTING_LAYER"] != "M6":
        fail(f"MAX_ROUTING_LAYER is {settings['MAX_ROUTING_LAYER']}, not M6")

    # utilization of the placeable rows
    row_area = 0
    for row in block.getRows():
        box = row.getBBox()
        row_area += box.dx() * box.dy()
    cell_area = 0
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros.append(inst)
        else:
            cell_area += master.getWidth() * master.getHeight()
    target = float(settings["PART_TARGET_UTIL"])
    utilization = cell_area / row_area if row_area else 0.0
    low = target - UTIL_BELOW
    high = target + UTIL_ABOVE
    print(f"utilization {100 * utilization:.1f}% of {row_area / unit**2:.0f} um2 placeable "
          f"(target {100 * target:.0f}%, {100 * low:.0f}% to {100 * high:.0f}% accepted)")
    if not low <= utilization <= high:
        fail(f"utilization {100 * utilization:.1f}% is outside {100 * low:.0f}% to {100 * high:.0f}%")

    # Vt mix, taps and fill aside
    logic = [i.getMaster().getName() for i in block.getInsts()
             if not i.getMaster().isBlock() and not i.getMaster().getName().startswith("TAPCELL")]
    slvt = sum(1 for name in logic if name.endswith("_SL"))
    share = slvt / len(logic) if logic else 0.0
    print(f"SLVT {100 * share:.1f}% of {len(logic)} cells")
    if share > SLVT_LIMIT:
        fail(f"SLVT is {100 * share:.1f}% of cells, over {100 * SLVT_LIMIT:.0f}%")

    # macros: orientation, halo, pin channel, edge rows
    halo_x = round(float(settings["MACRO_ROWS_HALO_X"]) * unit)
    halo_y = round(float(settings["MACRO_ROWS_HALO_Y"]) * unit)
    channel = round(float(settings["PART_CHANNEL"]) * unit)
    row_height = min((row.getBBox().dy() for row in block.getRows()), default=270)
    boxes = {inst.getName(): inst.getBBox() for inst in macros}
    if len(macros) != 15:
        fail(f"{len(macros)} macros, expected 15")
    for inst in macros:
        name = inst.getName()
        master = inst.getMaster().getName()
        box = inst.getBBox()
        orient = inst.getOrient()
        if not (core.xMin() <= box.xMin() and box.xMax() <= core.xMax()
                and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()):
            fail(f"{name}: outside the core")
        for other, obox in boxes.items():
            if other > name and overlaps((box.xMin(), box.yMin(), box.xMax(), box.yMax()),
                                         (obox.xMin(), obox.yMin(), obox.xMax(), obox.yMax())):
                fail(f"{name}: overlaps {other}")
        if master not in MACRO_MASTERS:
            fail(f"{name}: unexpected macro {master}")
        if orient not in MACRO_ORIENTS:
            fail(f"{name}: orientation {orient}, only R0 or MY keep the pin edge upright")
            continue
        if not inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"):
            fail(f"{name}: placement status {inst.getPlacementStatus()}, not fixed")
        keepout = (box.xMin() - halo_x + 1, box.yMin() - halo_y + 1,
                   box.xMax() + halo_x - 1, box.yMax() + halo_y - 1)
        for row in block.getRows():
            rbox = row.getBBox()
            if overlaps(keepout, (rbox.xMin(), rbox.yMin(), rbox.xMax(), rbox.yMax())):
                fail(f"{name}: row {row.getName()} enters its halo")
                break
        # The pins are on the master's west edge, so R0 faces west and MY east.
        if orient == "R0":
            lane = (box.xMin() - channel, box.yMin(), box.xMin(), box.yMax())
        else:
            lane = (box.xMax(), box.yMin(), box.xMax() + channel, box.yMax())
        if lane[0] < core.xMin() or lane[2] > core.xMax():
            fail(f"{name}: pin edge faces the core boundary, not a channel")
        for other, obox in boxes.items():
            if other != name and overlaps(lane, (obox.xMin(), obox.yMin(), obox.xMax(), obox.yMax())):
                fail(f"{name}: pin channel is blocked by {other}")
        near_south = box.yMin() - core.yMin() < row_height
        near_north = core.yMax() - box.yMax() < row_height
        if not (near_south or near_north):
            fail(f"{name}: not in the north or south macro row")

    # signal pins on the planned edge and layers
    for bterm in block.getBTerms():
        net = bterm.getNet()
        supply = bterm.getSigType() in ("POWER", "GROUND")
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                layer = shape.getTechLayer().getName()
                if supply:
                    if layer != SUPPLY_LAYER:
                        fail(f"supply pin {bterm.getName()} on {layer}, not {SUPPLY_LAYER}")
                    continue
                if layer not in PIN_LAYERS:
                    fail(f"pin {bterm.getName()} on {layer}, not {' or '.join(sorted(PIN_LAYERS))}")
                if shape.xMax() != die.xMax():
                    fail(f"pin {bterm.getName()} is not on the {PIN_EDGE} edge")
        if not bterm.getBPins():
            fail(f"port {bterm.getName()} has no pin")
        if net is None and not supply:
            fail(f"port {bterm.getName()} is not connected")
    supplies = [b for b in block.getBTerms() if b.getSigType() in ("POWER", "GROUND")]
    if {b.getSigType() for b in supplies} != {"POWER", "GROUND"}:
        fail("no VDD and VSS block pins")

    # scan: every flop but the spare cells is a scan flop and every chain reaches its port
    plain = [i.getName() for i in block.getInsts()
             if i.getMaster().getName().startswith("DFFHQN") and not i.getName().startswith("spare_")]
    if plain:
        fail(f"{len(plain)} flops without scan, e.g. {plain[0]}")
    flops = {i.getName(): i for i in block.getInsts() if i.getMaster().getName().startswith("SDFH")}
    chained = 0
    index = 0
    while True:
        scan_out = block.findBTerm(f"scan_out[{index}]")
        scan_in = block.findBTerm(f"scan_in[{index}]")
        if scan_out is None or scan_in is None:
            break
        net = scan_out.getNet()
        length = 0
        while net is not None:
            if scan_in.getNet() is not None and net.getName() == scan_in.getNet().getName():
                break
            driver = None
            for iterm in net.getITerms():
                if iterm.isOutputSignal():
                    driver = iterm.getInst()
            if driver is None:
                net = None
                break
            if driver.getName() in flops:
                length += 1
                net = driver.findITerm("SI").getNet()
            elif driver.getMaster().getName().startswith(("BUF", "HB")):
                net = [i for i in driver.getITerms() if i.isInputSignal()][0].getNet()
            else:
                net = None
        if net is None:
            fail(f"scan_out[{index}] does not reach scan_in[{index}] through scan flops")
        else:
            print(f"scan chain {index}: {length} flops")
        chained += length
        index += 1
    if chained != len(flops):
        fail(f"{chained} of {len(flops)} scan flops are on a chain")

    if failures:
        print(f"FLOORPLAN CHECK FAILED: {len(failures)} problems")
        return 1
    print("FLOORPLAN CHECK PASSED")
    return 0


sys.exit(main())
