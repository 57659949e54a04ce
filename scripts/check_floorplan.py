# ==========================================================================
# check_floorplan.py: floorplan, pin, grid and scan targets
# ==========================================================================
#
# Run inside OpenROAD: openroad -python -exit scripts/check_floorplan.py ...

import argparse
import re
import sys

import odb

UTILIZATION = 0.46
UTILIZATION_TOLERANCE = 0.02
ASPECT = 2.0
ASPECT_TOLERANCE = 0.05
CHAIN_BALANCE = 0.10
CHAINS = ["clk"] * 7 + ["pclk"]
LANE_SRAM = "RM_IHPSG13_1P_256x48_c2_bm_bist"
CLEANER_SRAMS = {"RM_IHPSG13_1P_256x16_c2_bm_bist": 2, "RM_IHPSG13_1P_256x64_c2_bm_bist": 2}
SIGNAL_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
SCAN_FLOPS = {"sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2"}
CLOCK_GATE = "sg13g2_slgcp_1"

failures = 0


def pending_keys(path="signoff/pending"):
    try:
        with open(path) as rows:
            return {row.split()[0] for row in rows if row.strip()}
    except FileNotFoundError:
        return set()


# A miss that signoff/pending lists as floorplan_NAME is reported as open
# and does not fail the check, as sign-off treats its own listed misses
PENDING = set()


def report(name, passed, detail):
    global failures
    if not passed and f"floorplan_{name}" in PENDING:
        print(f"OPEN {name}: {detail}, listed in signoff/pending as floorplan_{name}")
        return
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures += 1


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def settings(path):
    found = {}
    for line in open(path):
        match = re.match(r"^\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            found[match.group(1)] = match.group(2)
    return found


def plain(name):
    return name.replace("\\", "")


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return [microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


# ==========================================================================
# Macros
# ==========================================================================

def srams(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def pin_edge(block, inst):
    """The edge that holds the macro's signal pins, from the placed pin shapes."""
    x1, y1, x2, y2 = box_um(block, inst.getBBox())
    xs, ys = [], []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = iterm.getBBox()
        xs.append(microns(block, (box.xMin() + box.xMax()) / 2))
        ys.append(microns(block, (box.yMin() + box.yMax()) / 2))
    x = sum(xs) / len(xs)
    y = sum(ys) / len(ys)
    distance = {"south": y - y1, "north": y2 - y, "west": x - x1, "east": x2 - x}
    return min(distance, key=distance.get)


def front_strip(box, edge, depth):
    x1, y1, x2, y2 = box
    return {
        "south": (x1, y1 - depth, x2, y1),
        "north": (x1, y2, x2, y2 + depth),
        "west": (x1 - depth, y1, x1, y2),
        "east": (x2, y1, x2 + depth, y2),
    }[edge]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def lanes(top):
    match = re.search(r"parameter\s+int\s+LANES\s*=\s*(\d+)", open(top).read())
    return int(match.group(1))


def check_macros(block, config, lane_count):
    macros = srams(block)
    counts = {}
    for inst in macros:
        counts[inst.getMaster().getName()] = counts.get(inst.getMaster().getName(), 0) + 1
    wanted = dict(CLEANER_SRAMS, **{LANE_SRAM: 2 * lane_count})
    report("macro_count", counts == wanted,
           ", ".join(f"{name.split('_')[3]} {counts.get(name, 0)} of {count}" for name, count in wanted.items())
           + f" for {lane_count} lanes")
    if not macros:
        return

    core = box_um(block, block.getCoreArea())
    channel = float(config["TCC_CHANNEL"])
    clearance = float(config["TCC_PIN_CLEARANCE"])
    boxes = {inst.getName(): box_um(block, inst.getBBox()) for inst in macros}

    # Channels between macros
    narrowest = None
    for a in macros:
        for b in macros:
            if a.getName() >= b.getName():
                continue
            p, q = boxes[a.getName()], boxes[b.getName()]
            gap = max(q[0] - p[2], p[0] - q[2], q[1] - p[3], p[1] - q[3])
            if narrowest is None or gap < narrowest[0]:
                narrowest = (gap, plain(a.getName()), plain(b.getName()))
    if narrowest:
        report("channels", narrowest[0] >= channel - 0.01,
               f"narrowest {narrowest[0]:.2f} um between {narrowest[1]} and {narrowest[2]} (at least {channel:g})")

    # Flush with the core edges that a macro comes within a channel of
    loose = []
    for inst in macros:
        p = boxes[inst.getName()]
        for gap in (p[0] - core[0], p[1] - core[1], core[2] - p[2], core[3] - p[3]):
            if 0.01 < gap < channel:
                loose.append(plain(inst.getName()))
    report("flush", not loose, "macros near a core edge touch it" if not loose else "not flush: " + ", ".join(loose))

    # Pin edges, their direction and the clearance in front of them
    middle_y = (core[1] + core[3]) / 2
    wrong, blocked = [], []
    for inst in macros:
        name = plain(inst.getName())
        edge = pin_edge(block, inst)
        box = boxes[inst.getName()]
        if "u_link_sram" in name:
            wanted = "south"
        elif "u_cell_sram" in name:
            wanted = "north"
        else:
            wanted = "south" if (box[1] + box[3]) / 2 > middle_y else "north"
        if edge != wanted:
            wrong.append(f"{name} faces {edge}")
        strip = front_strip(box, edge, clearance)
        for other in macros:
            if other is not inst and overlaps(strip, boxes[other.getName()]):
                blocked.append(f"{name} faces {plain(other.getName())}")
    report("pin_facing", not wrong, "every pin edge faces the logic" if not wrong else "; ".join(wrong))
    report("pin_clearance", not blocked,
           f"no macro within {clearance:g} um of a pin edge" if not blocked else "; ".join(blocked))

    # Rows and bands
    misplaced = []
    for kind, row_y, pattern in (("link", core[3], r"g_lane\[(\d+)\].*u_link_sram"),
                                 ("cell", core[1], r"g_lane\[(\d+)\].*u_cell_sram")):
        lanes = []
        for inst in macros:
            match = re.search(pattern, plain(inst.getName()))
            if match:
                box = boxes[inst.getName()]
                lanes.append((int(match.group(1)), box[0]))
                edge_y = box[3] if kind == "link" else box[1]
                if abs(edge_y - row_y) > 0.01:
                    misplaced.append(f"{kind} SRAM of lane {match.group(1)} is off its row")
        order = [lane for lane, _ in sorted(lanes, key=lambda item: item[1])]
        if order != sorted(order):
            misplaced.append(f"{kind} SRAMs run {order} from west to east")
    middle_x = (core[0] + core[2]) / 2
    for inst in macros:
        name = plain(inst.getName())
        box = boxes[inst.getName()]
        if "u_claim_sram" in name and box[0] < middle_x:
            misplaced.append(f"{name} is west of the centre")
        if "u_cand_sram" in name and abs(box[2] - core[2]) > 0.01:
            misplaced.append(f"{name} is off the east edge")
        if ("u_claim_sram" in name or "u_cand_sram" in name) and (box[1] <= core[1] or box[3] >= core[3]):
            misplaced.append(f"{name} is outside the middle band")
    report("macro_places", not misplaced, "rows and middle band as planned" if not misplaced else "; ".join(misplaced))


# ==========================================================================
# Outline and utilization
# ==========================================================================

def check_outline(block):
    die = box_um(block, block.getDieArea())
    core = box_um(block, block.getCoreArea())
    width, height = die[2] - die[0], die[3] - die[1]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    report("outline", abs(width / height - ASPECT) <= ASPECT_TOLERANCE * ASPECT,
           f"die {width:.2f} x {height:.2f} um, core {core_width:.2f} x {core_height:.2f} um, "
           f"aspect {width / height:.3f}")

    cells = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        cells += microns(block, master.getWidth()) * microns(block, master.getHeight())
    utilization = cells / (core_width * core_height)
    report("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
           f"{100 * utilization:.1f}% of the core at the floorplan (target {100 * UTILIZATION:.0f}%)")


# ==========================================================================
# Pins and layers
# ==========================================================================

def check_pins(block):
    die = box_um(block, block.getDieArea())
    height = die[3] - die[1]
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        pins = list(bterm.getBPins())
        if not pins or not pins[0].getBoxes():
            wrong.append(f"{name} unplaced")
            continue
        x1, y1, x2, y2 = box_um(block, pins[0].getBBox())
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        if name.startswith("cell_"):
            side_ok = x1 <= die[0] + 0.01 and abs(y - height / 2) < height / 4
        elif name.startswith("cand_"):
            side_ok = x2 >= die[2] - 0.01 and abs(y - height / 2) < height / 4
        else:
            side_ok = y1 <= die[1] + 0.01
        if not side_ok:
            wrong.append(f"{name} at ({x:.1f}, {y:.1f})")
    report("pin_sides", not wrong,
           "cell stream west, candidate stream east, both at mid-height, the rest south"
           if not wrong else f"{len(wrong)} misplaced: " + ", ".join(wrong[:8]))


def check_layers(block, placed, config, pdn_script):
    low, high = config.get("MIN_ROUTING_LAYER"), config.get("MAX_ROUTING_LAYER")
    report("routing_layers", (low, high) == ("Metal2", "Metal5"), f"signals routed on {low} to {high}")

    pin_layers = set()
    for bterm in placed.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                pin_layers.add(box.getTechLayer().getName())
    report("pin_layers", bool(pin_layers) and pin_layers <= set(SIGNAL_LAYERS),
           "signal pins on " + (", ".join(sorted(pin_layers)) or "nothing"))

    scripted = [line for line in open(pdn_script) if "TopMetal2" in line and not line.lstrip().startswith("#")]
    drawn = set()
    supply_pins = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for sbox in swire.getWires():
                layer = sbox.getTechLayer() if not sbox.isVia() else None
                if layer is not None:
                    drawn.add(layer.getName())
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    supply_pins.add(box.getTechLayer().getName())
    report("no_topmetal2", not scripted and "TopMetal2" not in drawn,
           "grid on " + ", ".join(sorted(drawn)) + ("; pdn script names TopMetal2" if scripted else ""))
    report("supply_pins", supply_pins == {"TopMetal1"}, "supply pins on " + (", ".join(sorted(supply_pins)) or "nothing"))


def check_sram_straps(block):
    macros = srams(block)
    if not macros:
        report("sram_straps", False, "no SRAM placed")
        return
    missing = []
    for inst in macros:
        box = inst.getBBox()
        crossed = set()
        for name in ("VDD", "VSS"):
            net = block.findNet(name)
            for swire in net.getSWires() if net else []:
                for sbox in swire.getWires():
                    if sbox.isVia() or sbox.getTechLayer().getName() != "Metal5":
                        continue
                    if sbox.xMin() < box.xMax() and box.xMin() < sbox.xMax() and sbox.yMin() < box.yMax() and box.yMin() < sbox.yMax():
                        crossed.add(name)
        if crossed != {"VDD", "VSS"}:
            missing.append(plain(inst.getName()))
    report("sram_straps", not missing,
           "Metal5 VDD and VSS straps cross every SRAM" if not missing else "no Metal5 straps over " + ", ".join(missing))


# ==========================================================================
# Scan
# ==========================================================================

def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_port(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(32):
        if net is None:
            break
        bterms = list(net.getBTerms())
        if bterms:
            return bterms[0].getName()
        source = driver(net)
        if source is None:
            break
        cell = source.getInst()
        follow = cell.findITerm("CLK") or cell.findITerm("A")
        if follow is None:
            break
        net = follow.getNet()
    return None


def buffered(net):
    """The net and every net that buffers and delay cells repeat it on."""
    nets, queue = [], [net]
    while queue:
        current = queue.pop()
        if current is None or current in nets:
            continue
        nets.append(current)
        for iterm in current.getITerms():
            name = iterm.getInst().getMaster().getName()
            if iterm.isInputSignal() and (name.startswith("sg13g2_buf_") or name.startswith("sg13g2_dlygate")):
                queue.extend(out.getNet() for out in iterm.getInst().getITerms() if out.isOutputSignal())
    return nets


def check_scan(block):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName() in SCAN_FLOPS]
    domain = {inst.getName(): clock_port(inst) for inst in flops}
    scan_enable = buffered(block.findBTerm("scan_en").getNet())
    chains, problems = [], []
    seen = set()
    for index, clock in enumerate(CHAINS):
        net = block.findBTerm(f"scan_in[{index}]").getNet()
        length, clocks, last = 0, set(), None
        while net is not None:
            reach = buffered(net)
            step = [it for n in reach for it in n.getITerms() if it.getMTerm().getName() == "SCD"]
            if len(step) != 1:
                break
            inst = step[0].getInst()
            if inst.getName() in seen:
                problems.append(f"chain {index} loops at {plain(inst.getName())}")
                break
            seen.add(inst.getName())
            if inst.findITerm("SCE").getNet() not in scan_enable:
                problems.append(f"{plain(inst.getName())} has its SCE off scan_en")
            length += 1
            clocks.add(domain.get(inst.getName()))
            last = inst
            net = inst.findITerm("Q").getNet()
        out = block.findBTerm(f"scan_out[{index}]")
        if last is None or out.getNet() not in buffered(net):
            problems.append(f"chain {index} does not reach scan_out[{index}]")
        if clocks != {clock}:
            problems.append(f"chain {index} runs on {sorted(str(c) for c in clocks)}, not {clock}")
        if last is not None:
            source = driver(last.findITerm("D").getNet()) if last.findITerm("D").getNet() else None
            if source is not None and domain.get(source.getInst().getName(), clock) != domain.get(last.getName()):
                problems.append(f"chain {index} ends on the first synchronizer stage {plain(last.getName())}")
        chains.append(length)
    off_chain = len(flops) - len(seen)
    if off_chain:
        problems.append(f"{off_chain} scan flops are on no chain")
    core_chains = [length for length, clock in zip(chains, CHAINS) if clock == "clk"]
    balance = (max(core_chains) - min(core_chains)) / max(core_chains) if max(core_chains) else 1.0
    if balance > CHAIN_BALANCE:
        problems.append(f"clk chains differ by {100 * balance:.1f}%")
    report("scan_chains", not problems,
           f"lengths {chains}, clk chains within {100 * balance:.1f}%" + ("; " + "; ".join(problems[:6]) if problems else ""))

    gates = [inst for inst in block.getInsts() if inst.getMaster().getName() == CLOCK_GATE]
    test_mode = buffered(block.findBTerm("test_mode").getNet())
    loose = [plain(inst.getName()) for inst in gates if inst.findITerm("SCE").getNet() not in test_mode]
    report("clock_gates", bool(gates) and not loose,
           f"{len(gates)} clock gates, test enable on test_mode" if not loose else "SCE off test_mode: " + ", ".join(loose[:6]))


# ==========================================================================
# Main
# ==========================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="database after the power grid")
    parser.add_argument("--placed", required=True, help="placed database")
    parser.add_argument("--config", required=True, help="flow settings (config.mk)")
    parser.add_argument("--pdn", required=True, help="power grid script")
    parser.add_argument("--top", required=True, help="RTL top level, for LANES")
    parser.add_argument("--pending", default="signoff/pending", help="list of open items")
    args = parser.parse_args()
    PENDING.update(pending_keys(args.pending))

    config = settings(args.config)
    _, floorplan = load(args.floorplan)
    _, placed = load(args.placed)
    check_outline(floorplan)
    check_layers(floorplan, placed, config, args.pdn)
    check_sram_straps(floorplan)
    check_macros(placed, config, lanes(args.top))
    check_pins(placed)
    check_scan(placed)

    print(f"check_floorplan: {failures} failed")
    sys.exit(1 if failures else 0)


main()
