# ==========================================================================
# unit_centres.py: placement centre of each unit's flops
# ==========================================================================
#
# openroad -python -exit scripts/unit_centres.py DATABASE

import re
import sys

import odb

UNITS = [
    ("cell input", r"u_cell_in\b"),
    ("loader", r"u_loader\b"),
    ("lane 0", r"g_lane\\?\[0\\?\][./]u_lane\b"),
    ("lane 1", r"g_lane\\?\[1\\?\][./]u_lane\b"),
    ("lane 2", r"g_lane\\?\[2\\?\][./]u_lane\b"),
    ("counter core", r"u_core\b"),
    ("evolution control", r"u_evolve\b"),
    ("extractor walkers", r"u_extractor[./](?!u_chi2)"),
    ("chi-square", r"u_extractor[./]u_chi2\b"),
    ("sorter", r"u_sorter\b"),
    ("cleaner", r"u_cleaner\b"),
    ("candidate output", r"u_cand_out\b"),
    ("APB", r"u_apb\b"),
]

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()

sums = {name: [0.0, 0.0, 0] for name, _ in UNITS}
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isSequential() and "dfr" not in master.getName() and "sdf" not in master.getName():
        continue
    name = inst.getName().replace("\\", "")
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            box = inst.getBBox()
            total = sums[unit]
            total[0] += (box.xMin() + box.xMax()) / 2 / units
            total[1] += (box.yMin() + box.yMax()) / 2 / units
            total[2] += 1
            break

missing = [unit for unit, total in sums.items() if total[2] == 0]
print(f"{'Unit':20s} {'Flops':>6s} {'x (um)':>9s} {'y (um)':>9s}")
for unit, total in sums.items():
    if total[2]:
        print(f"{unit:20s} {total[2]:6d} {total[0] / total[2]:9.1f} {total[1] / total[2]:9.1f}")
if missing:
    print("FAIL no flops found for " + ", ".join(missing))
    sys.exit(1)
