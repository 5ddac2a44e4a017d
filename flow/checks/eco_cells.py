# Run with 'openroad -python'. Usage: LEVEL=... REVA=build REVB=build_revb openroad -python flow/checks/eco_cells.py
# START and FINAL name the two databases of one level in place of REVA and REVB.
import os
import sys

import odb

LIMIT = 0.03                                   # share of the level's cells
PHYSICAL = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
level = os.environ["LEVEL"]
failures = []


def stop(message):
    print(f"ECO CELLS FAIL {level}: {message}")
    sys.exit(1)


def read_cells(path):
    if not os.path.exists(path):
        stop(f"{path} does not exist")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        stop(f"{path} holds no design")
    cells = {}
    blocks = {}
    for inst in chip.getBlock().getInsts():
        master = inst.getMaster()
        if master.isBlock():
            blocks[inst.getName()] = master.getName()
            continue
        if master.getType() in PHYSICAL or master.isEndCap():
            continue
        cells[inst.getName()] = (master.getName(), inst.getLocation(), inst.getOrient())
    return cells, blocks


def compare(start, final):
    added = [name for name in final if name not in start]
    removed = [name for name in start if name not in final]
    resized = set()
    moved = set()
    for name, (master, location, orient) in start.items():
        if name not in final:
            continue
        new_master, new_location, new_orient = final[name]
        if new_master != master:
            resized.add(name)
        if tuple(new_location) != tuple(location) or new_orient != orient:
            moved.add(name)
    return added, removed, resized, moved


def databases(name):
    if name == level and "START" in os.environ:
        return os.environ["START"], os.environ["FINAL"]
    return (os.path.join(os.environ["REVA"], name, "final.odb"),
            os.path.join(os.environ["REVB"], name, "final.odb"))


def report(instance, name, start, final):
    added, removed, resized, moved = compare(start, final)
    changed = len(added) + len(removed) + len(resized | moved)
    share = changed / len(start) if start else 1.0
    verdict = "PASS" if start and share <= LIMIT else "FAIL"
    print(f"{verdict}  {instance:<14} {name:<14} {len(start):>7} cells: {len(added)} added, {len(removed)} removed, "
          f"{len(resized)} resized, {len(moved)} moved, {changed} changed ({100 * share:.2f}%), limit {100 * LIMIT:.0f}%")
    if verdict == "FAIL":
        failures.append(instance)


# OWN CELLS
start_path, final_path = databases(level)
start, start_blocks = read_cells(start_path)
final, final_blocks = read_cells(final_path)
print(f"Revision A: {start_path}")
print(f"Revision B: {final_path}")
report(level, level, start, final)

# PARTITION COPIES
# Each placed copy of a partition carries that partition's own database, so every copy
# reports its partition's figures.
if start_blocks != final_blocks:
    stop("the blocks placed in the two databases differ")
partitions = {}
for instance, master in sorted(start_blocks.items()):
    if master in ("crypto_lane", "mac_partition"):
        if master not in partitions:
            partition_start, partition_final = databases(master)
            partitions[master] = (read_cells(partition_start)[0], read_cells(partition_final)[0])
        report(instance, master, *partitions[master])

if failures:
    print(f"ECO CELLS FAIL {level}: {' '.join(failures)}")
    sys.exit(1)
print(f"ECO CELLS PASS {level}")
