# PIN POINTS FOR THE CONNECTIVITY CHECK
# Run with 'openroad -python'. Reads a level's database and writes one line for each pin of
# each signal net: the net, the pin, its metal layer and a point at the centre of its first
# shape on that layer, in database units. Pins of placed blocks (partitions and SRAMs) are
# also written as boxes, since the connectivity check replaces those blocks by their pins.
# Usage: ODB=... OUT=... openroad -python flow/checks/pin_points.py
import os
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["ODB"])
block = database.getChip().getBlock()
metal = {f"M{index}" for index in range(1, 10)}


def shapes_of(iterm):
    """The pin's shapes on metal layers, in the design's coordinates."""
    inst = iterm.getInst()
    transform = inst.getTransform()
    found = []
    for mpin in iterm.getMTerm().getMPins():
        for box in mpin.getGeometry():
            layer = box.getTechLayer()
            if layer is None or layer.getName() not in metal:
                continue
            low = odb.Point(box.xMin(), box.yMin())
            high = odb.Point(box.xMax(), box.yMax())
            transform.apply(low)
            transform.apply(high)
            x1, x2 = sorted((low.x(), high.x()))
            y1, y2 = sorted((low.y(), high.y()))
            found.append((layer.getName(), x1, y1, x2, y2))
    return found


pins = 0
missing = 0
with open(os.environ["OUT"], "w") as out:
    out.write(f"dbu {block.getDbUnitsPerMicron()}\n")
    for net in block.getNets():
        kind = net.getSigType()
        for iterm in net.getITerms():
            name = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
            shapes = shapes_of(iterm)
            if not shapes:
                missing += 1
                out.write(f"noshape {net.getName()} {name}\n")
                continue
            layer, x1, y1, x2, y2 = shapes[0]
            if iterm.getInst().getMaster().isBlock():
                for layer_b, bx1, by1, bx2, by2 in shapes:
                    out.write(f"blockpin {layer_b} {bx1} {by1} {bx2} {by2}\n")
            if kind in ("POWER", "GROUND"):
                continue
            out.write(f"pin {net.getName()} {name} {layer} {(x1 + x2) // 2} {(y1 + y2) // 2}\n")
            pins += 1
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                boxes = [box for box in bpin.getBoxes()
                         if box.getTechLayer() is not None and box.getTechLayer().getName() in metal]
                if not boxes:
                    continue
                box = boxes[0]
                record = "supply" if kind in ("POWER", "GROUND") else "pin"
                out.write(f"{record} {net.getName()} port/{bterm.getName()} {box.getTechLayer().getName()} "
                          f"{(box.xMin() + box.xMax()) // 2} {(box.yMin() + box.yMax()) // 2}\n")
                pins += 1
                break
print(f"pin points: {pins} pins written, {missing} without a metal shape")
