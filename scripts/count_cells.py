#!/usr/bin/env python3
# ==========================================================================
# count_cells.py: logic cells per unit for a lane count
# ==========================================================================
"""Synthesizes the RTL with yosys and abc at the slow corner and prints the
mapped cells of every unit under the top level, macros and clock gates
included. With --stat, reads the statistics of a hierarchical flow
synthesis instead and prints every unit with and without buffers.
Usage: count_cells.py LANES [LANES ...]
       count_cells.py --stat synth_stat.txt
       count_cells.py --netlist synth.v"""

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


def buffers(text):
    blocks = re.split(r"\n=== (.+?) ===\n", text)
    counts = {}
    for index in range(1, len(blocks), 2):
        module, _, path = blocks[index].partition("$")
        if not path:
            continue
        parts = path.split(".")
        unit = re.sub(r"\[\d+\]", "", parts[1]) if len(parts) > 1 else "tcc"
        found = re.findall(r"^\s+(\d+)\s+\S+\s+sg13g2_buf_\d+$", blocks[index + 1], re.M)
        counts[unit] = counts.get(unit, 0) + sum(int(number) for number in found)
    return counts


def flow_table(path):
    with open(path) as handle:
        text = handle.read()
    cells = units(text)
    buffered = buffers(text)
    print(f"{'unit':24s}{'cells':>10s}{'buffers':>10s}{'logic':>10s}")
    for name in sorted(cells, key=lambda unit: -cells[unit]):
        print(f"{name:24s}{cells[name]:10d}{buffered.get(name, 0):10d}{cells[name] - buffered.get(name, 0):10d}")
    total = sum(cells.values())
    total_buffers = sum(buffered.values())
    print(f"{'total':24s}{total:10d}{total_buffers:10d}{total - total_buffers:10d}")


def netlist_table(path):
    masters = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s", line)
            if match:
                masters[match.group(1)] = masters.get(match.group(1), 0) + 1
    if not masters:
        sys.exit(f"no cells found in {path}")
    total = sum(masters.values())
    buffered = sum(count for name, count in masters.items() if name.startswith("sg13g2_buf_"))
    macros = sum(count for name, count in masters.items() if name.startswith("RM_IHPSG13_"))
    print(f"mapped cells  {total:8d}")
    print(f"buffers       {buffered:8d}")
    print(f"macros        {macros:8d}")
    print(f"logic cells   {total - buffered - macros:8d}")


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    if sys.argv[1] == "--netlist":
        if len(sys.argv) != 3:
            sys.exit(__doc__)
        netlist_table(sys.argv[2])
        return
    if sys.argv[1] == "--stat":
        if len(sys.argv) != 3:
            sys.exit(__doc__)
        flow_table(sys.argv[2])
        return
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
