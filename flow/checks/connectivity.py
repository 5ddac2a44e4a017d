# TOP-LEVEL CONNECTIVITY CHECK
# Stands in for the sign-off lvs check of the top, which needs more memory than the machine
# has (signoff/pending). The top's GDS is read with each placed block (partitions and SRAMs)
# replaced by its pins, the metal and vias from M1 to M7 are extracted flat, and every pin of
# every signal net of the database, the top's ports included, is probed at the centre of its
# first shape. The check fails on an open (a net whose pins reach more than one extracted
# net, or a pin on no metal), on a short (an extracted net reached from two database nets, or
# from a signal net and VDD or VSS), and on a pin point that it cannot read.
# It does not judge the blocks' insides (their own runs do), a top wire that touches a
# block's inner metal (cleared here; the routing and drc checks see it), wells, the cells'
# own layouts, or supplies beyond the shorts to VDD and VSS, and it probes one shape of each
# pin, taking a cell's pin shapes as joined inside the cell.
# Usage: GDS=... PINS=... TOP=... $PYTHON_EXE flow/checks/connectivity.py
import os
import sys
from collections import defaultdict

import klayout.db as kdb

# ASAP7 layer numbers, from the platform's layer map.
METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}
VIAS = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65}
STACK = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]
BLOCKS = os.environ.get("BLOCKS", "crypto_lane mac_partition fakeram7_64x256 fakeram_256x128").split()


def fail(message):
    print(f"FAIL {message}")
    print("CONNECTIVITY CHECK FAIL")
    sys.exit(1)


layout = kdb.Layout()
layout.read(os.environ["GDS"])
top = layout.cell(os.environ["TOP"])
if top is None:
    fail(f"no cell {os.environ['TOP']} in {os.environ['GDS']}")

# PINS AND BLOCK PINS
pins = []
supplies = []
block_pins = []
dbu = None
with open(os.environ["PINS"]) as handle:
    for line in handle:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "dbu":
            dbu = int(fields[1])
        elif fields[0] == "pin" and len(fields) == 6:
            pins.append((fields[1], fields[2], fields[3], int(fields[4]), int(fields[5])))
        elif fields[0] == "supply" and len(fields) == 6:
            supplies.append((fields[1], fields[2], fields[3], int(fields[4]), int(fields[5])))
        elif fields[0] == "blockpin" and len(fields) == 6:
            block_pins.append((fields[1], *map(int, fields[2:])))
        elif fields[0] == "noshape":
            fail(f"pin {fields[2]} of net {fields[1]} has no metal shape")
        else:
            fail(f"unread line in {os.environ['PINS']}: {line.strip()}")
if dbu is None or not pins:
    fail("no pins read")
scale = layout.dbu * dbu  # GDS units per database unit, 1.0 when both are 1 nm

# BLOCKS AS THEIR PINS
replaced = []
for name in BLOCKS:
    cell = layout.cell(name)
    if cell is not None and name != os.environ["TOP"]:
        cell.clear()
        replaced.append(name)
indexes = {name: layout.layer(number, 0) for name, number in {**METALS, **VIAS}.items()}
# The flow's GDS draws the ports on the pin datatypes only (16, and 251 in the platform's map):
# they join their metal for the extraction.
for name, number in METALS.items():
    for datatype in (16, 251):
        source = layout.find_layer(number, datatype)
        if source is not None:
            layout.copy_layer(source, indexes[name])
for layer, x1, y1, x2, y2 in block_pins:
    if layer in indexes:
        top.shapes(indexes[layer]).insert(
            kdb.Box(round(x1 / scale), round(y1 / scale), round(x2 / scale), round(y2 / scale)))
print(f"blocks replaced by their pins: {' '.join(replaced)}; {len(block_pins)} block pin shapes")

# LABELS
# Each pin point and each supply port becomes a label on a text layer of its metal, named by
# its index, so that one extraction tells which piece of metal every pin is on.
text_indexes = {name: layout.layer(1000 + number, 0) for name, number in METALS.items()}
points = pins + supplies
for index, (net, pin, layer, x, y) in enumerate(points):
    if layer not in text_indexes:
        fail(f"pin {pin} of net {net} on layer {layer}, which is not extracted")
    top.shapes(text_indexes[layer]).insert(
        kdb.Text(f"P{index}", kdb.Trans(round(x / scale), round(y / scale))))

# FLAT EXTRACTION
l2n = kdb.LayoutToNetlist(kdb.RecursiveShapeIterator(layout, top, []))
regions = {name: l2n.make_layer(index, name) for name, index in indexes.items()}
texts = {name: l2n.make_text_layer(index, f"{name}.text") for name, index in text_indexes.items()}
for name in STACK:
    l2n.connect(regions[name])
for lower, upper in zip(STACK, STACK[1:]):
    l2n.connect(regions[lower], regions[upper])
for name, text_layer in texts.items():
    l2n.connect(regions[name], text_layer)
l2n.extract_netlist()
circuit = l2n.netlist().circuit_by_name(top.name)
if circuit is None:
    fail("no extracted circuit of the top cell")

# PIECES OF METAL
piece_of = {}
for piece, net in enumerate(circuit.each_net()):
    if not net.name:
        continue
    for label in net.name.split(","):
        if not label.startswith("P") or not label[1:].isdigit():
            fail(f"unread label {label!r} on an extracted net")
        piece_of[int(label[1:])] = piece

reached = defaultdict(set)   # database net -> pieces
owners = defaultdict(set)    # piece -> signal nets
opens = []
for index, (net, pin, layer, x, y) in enumerate(pins):
    if index not in piece_of:
        opens.append(f"{net}: {pin} on {layer} at ({x / dbu:.3f}, {y / dbu:.3f}) um touches no metal")
        continue
    reached[net].add(piece_of[index])
    owners[piece_of[index]].add(net)
for net, keys in reached.items():
    if len(keys) > 1:
        opens.append(f"{net}: its pins reach {len(keys)} separate pieces of metal")
shorts = [f"{' and '.join(sorted(nets)[:4])}{' and more' if len(nets) > 4 else ''}"
          for key, nets in owners.items() if len(nets) > 1]

# SUPPLIES
supply_keys = {}
for offset, (net, pin, layer, x, y) in enumerate(supplies):
    index = len(pins) + offset
    if index not in piece_of:
        fail(f"supply {net} port {pin} on {layer} is on no extracted metal")
    supply_keys.setdefault(net, set()).add(piece_of[index])
for net in ("VDD", "VSS"):
    if net not in supply_keys:
        fail(f"no port of {net} was read")
if supply_keys["VDD"] & supply_keys["VSS"]:
    shorts.append("VDD and VSS")
for net, keys in supply_keys.items():
    for key in keys:
        if key in owners:
            shorts.append(f"{net} and {' and '.join(sorted(owners[key])[:4])}")
print(f"pins read: {len(pins)} on {len(reached)} signal nets, {len(supplies)} supply ports")
print(f"opens: {len(opens)}")
for line in opens[:20]:
    print(f"  open {line}")
print(f"shorts: {len(shorts)}")
for line in shorts[:20]:
    print(f"  short {line}")
if opens or shorts:
    print("CONNECTIVITY CHECK FAIL")
    sys.exit(1)
print("CONNECTIVITY CHECK PASS")
