#!/usr/bin/env python3
# ==========================================================================
# count_cells.py: logic cells per unit for a lane count
# ==========================================================================
"""Synthesizes the RTL with yosys and abc at the slow corner and prints the
mapped cells of every unit under the top level, macros and clock gates
included. Usage: count_cells.py LANES [LANES ...]"""

import json
import os
import re
import subprocess
import sys
import tempfile

PDK = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_LIB = f"{PDK}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
SRAM_LIB = f"{PDK}/ihp-sg13g2/libs.ref/sg13g2_sram/lib"
MACROS = ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist",
          "RM_IHPSG13_1P_256x64_c2_bm_bist"]


def synthesize(lanes, files, folder):
    stat = os.path.join(folder, f"stat_{lanes}.txt")
    macro_libs = " ".join(f"{SRAM_LIB}/{name}_slow_1p08V_125C.lib" for name in MACROS)
    script = "\n".join([
        f"read_liberty -lib -ignore_miss_dir {CELL_LIB}",
        f"read_liberty -lib {macro_libs}",
        f"read_slang {' '.join(files)} --top tcc -G LANES={lanes} --keep-hierarchy",
        "hierarchy -top tcc",
        "synth -top tcc",
        f"dfflibmap -liberty {CELL_LIB}",
        f"abc -liberty {CELL_LIB} -D 7142",
        "opt_clean",
        f"tee -o {stat} stat -liberty {CELL_LIB}",
    ])
    path = os.path.join(folder, f"count_{lanes}.ys")
    with open(path, "w") as handle:
        handle.write(script + "\n")
    log = os.path.join(folder, f"count_{lanes}.log")
    env = dict(os.environ, TMPDIR="/tmp")
    result = subprocess.run(["yosys", "-q", "-l", log, path], env=env,
                            stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    if result.returncode != 0:
        sys.exit(f"yosys failed for LANES={lanes}, see {log}")
    with open(stat) as handle:
        return handle.read()


def units(text):
    blocks = re.split(r"\n=== (.+?) ===\n", text)
    counts = {}
    for index in range(1, len(blocks), 2):
        name = blocks[index]
        module, _, path = name.partition("$")
        if not path:
            continue
        match = re.search(r"^\s+(\d+)\s+\S+\s+cells$", blocks[index + 1], re.M)
        if match is None:
            sys.exit(f"no cell count for module {name}")
        parts = path.split(".")
        unit = re.sub(r"\[\d+\]", "", parts[1]) if len(parts) > 1 else "tcc"
        counts[unit] = counts.get(unit, 0) + int(match.group(1))
    if not counts:
        sys.exit("no units found in the statistics")
    return counts


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    with open("design.json") as handle:
        files = json.load(handle)["files"]
    table = {}
    with tempfile.TemporaryDirectory(prefix="count_cells_") as folder:
        for lanes in sys.argv[1:]:
            table[lanes] = units(synthesize(int(lanes), files, folder))
    names = sorted({name for counts in table.values() for name in counts})
    print(f"{'unit':24s}" + "".join(f"{'LANES=' + lanes:>12s}" for lanes in table))
    for name in names:
        print(f"{name:24s}" + "".join(f"{table[lanes].get(name, 0):12d}" for lanes in table))
    print(f"{'total':24s}" + "".join(f"{sum(table[lanes].values()):12d}" for lanes in table))


if __name__ == "__main__":
    main()
