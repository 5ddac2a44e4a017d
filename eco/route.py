# Run with 'openroad -python'. Detailed route of the ECO's changed nets alone.
# A detailed route of the whole routed lane took it past 12 GB, since the router's first pass
# routes every net again. Every net that kept its wires is made special for the run, with
# its wires and vias as special shapes, so that the router takes them as fixed; afterwards the
# shapes are dropped and the nets are plain again. The router's write-back drops the held
# nets' wires, so the routed nets' wiring is spliced into the DEF of the database as it was,
# which eco/eco.tcl reads back. The held nets' global route guides are dropped, since the
# router reads a special net's guides as unconnected (DRT-0218).
import os
import sys

import odb
from openroad import Design, Tech

build = os.environ["BUILD_DIR"]
level = os.environ["LEVEL"]
threads = os.environ.get("THREADS", "2")

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/5_eco_placed.odb")
block = design.getBlock()
design.writeDef(f"{build}/5_eco_placed.def")
if os.path.exists(f"{build}/5_eco.def"):
    os.remove(f"{build}/5_eco.def")
design.evalTclString(f"set_thread_count {threads}")
design.evalTclString(f"source flow/lib/platform.tcl; source flow/{level}/setup.tcl; source flow/lib/routing.tcl")
design.evalTclString("set_routing_layers -signal M2-$max_route_layer -clock M4-$max_route_layer")
design.evalTclString("set level " + level + "; load_routing_settings")

# RIPPED NETS
# A pass that ends with markers lists the nets in them, and the next pass routes those
# nets again too, held wires among them.
rip_file = f"{build}/eco_rip_nets.txt"
ripped = set()
if os.path.exists(rip_file):
    with open(rip_file) as handle:
        ripped = set(handle.read().split())
for name in sorted(ripped):
    net = block.findNet(name) or block.findNet(name.replace("\\", ""))
    if net is None:
        print(f"ECO route: no net {name}")
        sys.exit(1)
    if net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())
print(f"ECO route: {len(ripped)} nets ripped up from the markers of earlier passes")

# ACCESS POINTS
# The access points that revision A's instances prefer are cleared, and the router finds its own: with
# them kept, it crashed writing its access points back (odb::dbITerm::setAccessPoint, signal
# 11), and with them read in place of its own (-no_pin_access) it took the lane past 12 GB.
for inst in block.getInsts():
    for iterm in inst.getITerms():
        iterm.clearPrefAccessPoints()

# NETS TO ROUTE
# The router keeps close to a net's guides, which keep close to its pins, so only the shapes
# of held nets within REACH of the pins of a net to route are kept. With every held shape the
# router took the lane past 12 GB again.
REACH = design.micronToDBU(10.0)
regions = []
to_route = 0
to_route_names = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.isSpecial() or net.getWire() is not None:
        continue
    if len(net.getITerms()) + len(net.getBTerms()) < 2:
        continue
    guides = net.getGuides()
    if not guides:
        print(f"ECO route: {net.getName()} has no global route guides")
        sys.exit(1)
    to_route += 1
    to_route_names.add(net.getName())
    boxes = [iterm.getInst().getBBox() for iterm in net.getITerms()] + [bterm.getBBox() for bterm in net.getBTerms()]
    regions.append((min(box.xMin() for box in boxes) - REACH, min(box.yMin() for box in boxes) - REACH,
                    max(box.xMax() for box in boxes) + REACH, max(box.yMax() for box in boxes) + REACH))


# Regions by grid cell, so that each shape is compared with the few regions around it.
CELL = design.micronToDBU(5.0)
grid = {}
for region in regions:
    left, bottom, right, top = region
    for column in range(left // CELL, right // CELL + 1):
        for row in range(bottom // CELL, top // CELL + 1):
            grid.setdefault((column, row), []).append(region)


def near(x1, y1, x2, y2):
    for column in range(x1 // CELL, x2 // CELL + 1):
        for row in range(y1 // CELL, y2 // CELL + 1):
            for left, bottom, right, top in grid.get((column, row), ()):
                if x1 <= right and x2 >= left and y1 <= top and y2 >= bottom:
                    return True
    return False


# HELD NETS
# Only the shapes near a net to route are kept for the run.

held = []
kept = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        continue
    net.setSpecial()
    net.clearGuides()
    held.append(net)
    special = None
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    point = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(point):
            box = point.shape
            if not near(box.xMin(), box.yMin(), box.xMax(), box.yMax()):
                continue
            if special is None:
                special = odb.dbSWire.create(net, "ROUTED")
            if box.isVia():
                x, y = box.getViaXY()
                odb.dbSBox.create(special, box.getTechVia() or box.getVia(), x, y, "NONE")
            else:
                odb.dbSBox.create(special, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
            kept += 1
print(f"ECO route: {len(held)} nets held, {kept} of their shapes kept, {to_route} to route")

# DETAILED ROUTE
# The router's first five passes; its sixth, on stubborn tiles, took the lane past 12 GB.
os.makedirs(f"{build}/reports", exist_ok=True)
design.evalTclString(f"detailed_route -output_drc {build}/reports/eco_drc.rpt -droute_end_iter 4 -verbose 1")

# HELD NETS RELEASED
for net in held:
    for special in list(net.getSWires()):
        odb.dbSWire.destroy(special)
    net.clearSpecial()
routed = set()
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND") and net.getWire() is not None:
        routed.add(net.getName())
unrouted = [name for name in sorted(to_route_names) if name not in routed]
markers = []
if os.path.exists(f"{build}/reports/eco_drc.rpt"):
    with open(f"{build}/reports/eco_drc.rpt") as handle:
        for line in handle:
            if line.lstrip().startswith("srcs:"):
                markers.append([source[4:] for source in line.split()[1:] if source.startswith("net:")])
print(f"Router markers: {len(markers)}")
print(f"ECO route: {len(routed)} nets routed, {len(unrouted)} of the {len(to_route_names)} nets to route without wires")
if markers:
    with open(rip_file, "w") as handle:
        handle.write("\n".join(sorted(ripped.union(*markers))) + "\n")
    print(f"ECO route: the nets of the markers are listed in {rip_file} for the next pass")
elif unrouted:
    print("ECO route: " + " ".join(unrouted[:20]))
    sys.exit(1)


def net_entries(path):
    """The DEF's text before, inside and after its NETS section, and each net's entry."""
    with open(path) as handle:
        lines = handle.readlines()
    start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    end = next(index for index, line in enumerate(lines) if line.startswith("END NETS"))
    entries = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        if line.startswith("    - "):
            current = line.split()[1]
            order.append(current)
            entries[current] = []
        entries[current].append(line)
    return lines[:start + 1], order, entries, lines[end:]


# SPLICE
# A pass without markers writes 5_eco.def, the routed nets' wiring with the held nets' own.
if not markers:
    design.writeDef(f"{build}/5_eco_routed.def")
    head, order, routed_entries, tail = net_entries(f"{build}/5_eco_routed.def")
    _, _, placed_entries, _ = net_entries(f"{build}/5_eco_placed.def")
    held_names = {net.getName() for net in held}
    spliced = 0
    with open(f"{build}/5_eco.def", "w") as out:
        out.writelines(head)
        for name in order:
            if name in held_names or name.replace("\\", "") in held_names:
                out.writelines(placed_entries[name])
                spliced += 1
            else:
                out.writelines(routed_entries[name])
        out.writelines(tail)
    print(f"ECO route: {spliced} held nets' wiring spliced back into {build}/5_eco.def")
    print("ECO route done")
