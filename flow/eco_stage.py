# ==========================================================================
# eco_stage.py: a late change applied to the routed database
# ==========================================================================
import os
import re
import sys
from pathlib import Path

import odb
import ord as openroad_db
from openroad import Design, Tech

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eco_netlist  # noqa: E402
import eco_undriven  # noqa: E402

env = os.environ
tech = Tech()
design = Design(tech)
tcl = design.evalTclString


def fail(message):
    print(f"ECO: FAIL {message}", flush=True)
    sys.exit(1)


def say(message):
    print(f"ECO: {message}", flush=True)


# evalTclString does not raise on a Tcl error, so each script runs under
# catch and its status is read back
def source(script):
    status = tcl(f"if {{[catch {{source {script}}} message]}} {{puts $::errorInfo; list 1}} else {{list 0}}")
    if status.strip() != "0":
        fail(f"{script} stopped")


# ==========================================================================
# Start database
# ==========================================================================

source(f"{env['TCC_FLOW']}/eco_open.tcl")
db = openroad_db.get_db()
block = db.getChip().getBlock()
top_name = block.getName()

start_cells = {}
for inst in block.getInsts():
    if not inst.getMaster().isFiller():
        start_cells[inst.getName()] = (inst.getMaster().getName(), tuple(inst.getLocation()))

start_undriven = set(eco_undriven.undriven_pins(block))
say(f"{len(start_undriven)} undriven inputs at the start")

masters = {master.getName(): master for lib in db.getLibs() for master in lib.getMasters()}
output_pins = {}


def outputs_of(master_name):
    if master_name not in output_pins:
        master = masters[master_name]
        output_pins[master_name] = {term.getName() for term in master.getMTerms() if term.getIoType() == "OUTPUT"}
    return output_pins[master_name]


def is_state(master_name):
    return any(part in master_name for part in ("dfrbp", "sdfrbp", "dll", "lgcp")) or master_name.startswith("RM_")


def is_flop(master_name):
    return "dfrbp" in master_name


def is_buffer(master_name):
    return master_name.startswith(("sg13g2_buf_", "sg13g2_dlygate"))


SCAN_TWIN = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}
SCAN_MASTERS = set(SCAN_TWIN.values())
FANOUT = 8


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def db_name(scope, cell):
    return escape(cell) if scope == "" else f"{escape(scope)}/{escape(cell)}"


def location(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# ==========================================================================
# Netlists
# ==========================================================================

changed = env["ECO_MODULES"].split()
say(f"reading {env['ECO_NETLIST_A']}")
old_modules = eco_netlist.read_modules(
    env["ECO_NETLIST_A"], lambda name: name == top_name or "$" in name, masters)
top = old_modules[top_name]
say(f"reading {env['ECO_NETLIST']}")
new_modules = eco_netlist.read_modules(env["ECO_NETLIST"], lambda name: name.split("$")[0] in changed, masters)

scopes = {"": top}
parent_bits = {}
for instance, (master, pins) in top.instances.items():
    if master not in old_modules:
        fail(f"module {master} of {instance} is not in {env['ECO_NETLIST_A']}")
    module = old_modules[master]
    scopes[instance] = module
    bits = {}
    for port in module.ports:
        port_bits = module.expand(port)
        outer = pins.get(port, [])
        if len(outer) != len(port_bits):
            fail(f"{instance}.{port}: {len(outer)} bits connected, {len(port_bits)} declared")
        bits.update(zip(port_bits, outer))
    parent_bits[instance] = bits

child_bits = {}
for instance, bits in parent_bits.items():
    for inner, outer in bits.items():
        child_bits.setdefault(outer, []).append((instance, inner))

pin_index = {}
for scope, module in scopes.items():
    index = {}
    for cell, (master, pins) in module.cells.items():
        for pin, net in pins.items():
            index.setdefault(net, []).append((cell, pin))
    pin_index[scope] = index

# ==========================================================================
# Logical nets on the database
# ==========================================================================

# A logical net of the netlist is found on the database through the pins of
# its cells, which keep their names. Synthesis buffers that the floorplan
# removed are crossed, and so are module ports.
pin_cache = {}


def logical_pins(scope, net, exclude=None, downstream=False, seen=None):
    if seen is None:
        key = (scope, net, exclude, downstream)
        if key not in pin_cache:
            pin_cache[key] = logical_pins(scope, net, exclude, downstream, set())
        return pin_cache[key]
    if (scope, net) in seen or scope == exclude:
        return []
    seen.add((scope, net))
    module = scopes[scope]
    found = []
    for cell, pin in pin_index[scope].get(net, []):
        master = module.cells[cell][0]
        inst = block.findInst(db_name(scope, cell))
        if inst is None:
            if is_buffer(master):
                pins = module.cells[cell][1]
                if pin == "A" and "X" in pins:
                    found += logical_pins(scope, pins["X"], exclude, downstream, seen)
                elif pin == "X" and "A" in pins and not downstream:
                    found += logical_pins(scope, pins["A"], exclude, downstream, seen)
            continue
        iterm = inst.findITerm(pin)
        if iterm is not None:
            found.append(iterm)
    if scope == "":
        bterm = block.findBTerm(escape(net))
        if bterm is not None and not downstream:
            found.append(bterm)
        for child, inner in child_bits.get(net, []):
            found += logical_pins(child, inner, exclude, downstream, seen)
    elif net in module.port_bits:
        found += logical_pins("", parent_bits[scope][net], exclude, downstream, seen)
    return found


def is_driver(term):
    if isinstance(term, odb.dbBTerm):
        return term.getIoType() == "INPUT"
    return term.isOutputSignal()


def term_location(term):
    if isinstance(term, odb.dbBTerm):
        box = term.getBBox()
        return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
    return location(term.getInst())


def buffer_tree(net):
    """Every net of the buffer tree that a net belongs to."""
    root = net
    for _ in range(64):
        driver = next((iterm for iterm in root.getITerms() if iterm.isOutputSignal()), None)
        if driver is None or not is_buffer(driver.getInst().getMaster().getName()):
            break
        upstream = driver.getInst().findITerm("A").getNet()
        if upstream is None:
            break
        root = upstream
    nets, work = {}, [root]
    while work:
        current = work.pop()
        if current.getName() in nets:
            continue
        nets[current.getName()] = current
        for iterm in current.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and is_buffer(inst.getMaster().getName()):
                downstream = inst.findITerm("X").getNet()
                if downstream is not None:
                    work.append(downstream)
    return nets


# ==========================================================================
# Plan: cells kept, removed and added
# ==========================================================================

functions = eco_netlist.cell_functions(
    f"{env['FLOW_HOME']}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
plans = []
for scope, module in scopes.items():
    if scope == "" or module.name.split("$")[0] not in changed:
        continue
    if module.name not in new_modules:
        fail(f"{module.name} is not in {env['ECO_NETLIST']}")
    new = new_modules[module.name]
    if set(new.port_bits) != set(module.port_bits):
        fail(f"{scope}: ports of the new {new.name} differ from revision A's")
    # The floorplan's eliminate_dead_logic removes the registers whose
    # outputs load nothing in the flat design, which the hierarchical
    # netlist keeps (on 56fa757, candidate SRAM word 1's read register of
    # bit 126 and its hold multiplexer: the extractor reads no bit 126 of
    # merge_data). Such a register is left out of both netlists, provided
    # that it loads nothing in the new netlist either: no cell that reaches
    # a kept register, a macro or a module output whose net outside loads a
    # cell on the database. The floorplan's removed buffers are found
    # through logical_pins as before.
    absent = {cell for cell, (master, _) in module.cells.items()
              if is_state(master) and block.findInst(db_name(scope, cell)) is None}
    if absent:
        drivers = {}
        for cell, (master, pins) in new.cells.items():
            for pin in outputs_of(master):
                if pin in pins:
                    drivers[pins[pin]] = cell
        live = set()
        work = [cell for cell, (master, _) in new.cells.items()
                if (is_state(master) or master.startswith("RM_")) and cell not in absent]
        for bit, kind in new.port_bits.items():
            if kind != "output" or bit not in drivers:
                continue
            outer = block.findNet(escape(parent_bits[scope][bit]))
            if outer is not None and (any(term.isInputSignal() for term in outer.getITerms())
                                      or any(term.getIoType() == "OUTPUT" for term in outer.getBTerms())):
                work.append(drivers[bit])
        while work:
            cell = work.pop()
            if cell in live:
                continue
            live.add(cell)
            master, pins = new.cells[cell]
            for pin, net in pins.items():
                if pin not in outputs_of(master) and net in drivers:
                    work.append(drivers[net])
        for cell in sorted(absent):
            if cell in live:
                fail(f"{scope}/{cell} is in the netlist of revision A but not on the database, "
                     f"and the new netlist uses its output")
        say(f"{scope}: {len(absent)} registers of revision A's netlist are not on the database (dead logic "
            f"that the floorplan removed) and load nothing in the new netlist; left out of both: "
            f"{' '.join(sorted(absent))}")
        for cell in absent:
            for pin, net in module.cells.pop(cell)[1].items():
                pin_index[scope][net] = [entry for entry in pin_index[scope][net] if entry[0] != cell]
            new.cells.pop(cell, None)
    pairs, net_map, added, removed, rewired, changed_ports = eco_netlist.match(module, new, functions, is_state)
    for cell, old in pairs.items():
        if block.findInst(db_name(scope, old)) is None:
            fail(f"{scope}/{old} is in the netlist of revision A but not on the database")
    macros = [cell for cell in removed if module.cells[cell][0].startswith("RM_")]
    if macros:
        fail(f"{scope}: the change would remove macros {' '.join(macros)}")
    renamed = sum(1 for cell, old in pairs.items() if cell != old)
    say(f"{scope}: {len(pairs)} registers kept ({renamed} by their inputs), {len(removed)} removed, "
        f"{sum(len(pins) for pins in rewired.values())} pins changed, {len(added)} cells added, "
        f"{len(changed_ports)} outputs changed")
    plans.append((scope, module, new, pairs, net_map, removed, added, rewired, changed_ports))

if not plans:
    fail(f"no instance of {' '.join(changed)} in {env['ECO_NETLIST_A']}")

# ==========================================================================
# Nets of the new cells
# ==========================================================================

# An output whose function changed gets a net of its own, and its loads
# outside the module move there from the old driver's net. A port that
# synthesis drove with a buffer, which the floorplan removed, shares its
# net with an input in the same way.
created_nets = {}
alias_moves = []
port_nets = {}
work_items = []

for scope, module, new, pairs, net_map, removed, added, rewired, changed_ports in plans:
    for bit in sorted(changed_ports):
        outer = parent_bits[scope][bit]
        port = block.findBTerm(escape(outer))
        if port is not None and port.getIoType() == "OUTPUT":
            fail(f"{scope}.{bit} drives the block port {outer}, whose net cannot move")
        loads = [term for term in logical_pins("", outer, exclude=scope, downstream=True)
                 if isinstance(term, odb.dbITerm) and term.isInputSignal()]
        name = escape(outer) if block.findNet(escape(outer)) is None else f"{escape(scope)}/{escape(bit)}"
        port_nets[(scope, bit)] = ("create", name)
        alias_moves.append((scope, bit, name, loads))

    scope_cells = [block.findInst(db_name(scope, cell)) for cell in module.cells]
    scope_cells = [inst for inst in scope_cells if inst is not None]
    centre = (sum(location(inst)[0] for inst in scope_cells) // max(1, len(scope_cells)),
              sum(location(inst)[1] for inst in scope_cells) // max(1, len(scope_cells)))
    work_items.append((scope, module, new, pairs, net_map, removed, added, rewired, centre))


def old_net_of(new_net, module, net_map):
    if new_net in net_map:
        return net_map[new_net]
    if module.port_bits.get(new_net) == "input":
        return new_net
    return None


def fixed_net(scope, module, net_map, new_net):
    """The database net of a new net, or the pins of its logical net."""
    if (scope, new_net) in port_nets:
        return port_nets[(scope, new_net)]
    old = old_net_of(new_net, module, net_map)
    if old is None:
        return None
    return ("terms", logical_pins(scope, old))


# Places of the added cells: the middle of the cells they connect to
places = {}
for scope, module, new, pairs, net_map, removed, added, rewired, centre in work_items:
    neighbours = {}
    for cell in added:
        master, pins = new.cells[cell]
        points = []
        for pin, net in pins.items():
            if pin in ("CLK", "RESET_B"):
                continue
            old = old_net_of(net, module, net_map)
            if old is None:
                continue
            for term in logical_pins(scope, old)[:8]:
                points.append(term_location(term))
        neighbours[cell] = points
    by_net = {}
    for cell in added:
        for pin, net in new.cells[cell][1].items():
            by_net.setdefault(net, []).append(cell)
    for _ in range(4):
        for cell in added:
            points = list(neighbours[cell])
            if not points:
                for net in new.cells[cell][1].values():
                    points += [places[(scope, other)] for other in by_net.get(net, [])
                               if (scope, other) in places and other != cell]
            if points:
                places[(scope, cell)] = (sum(p[0] for p in points) // len(points),
                                         sum(p[1] for p in points) // len(points))
    for cell in added:
        places.setdefault((scope, cell), centre)

# ==========================================================================
# Scan chains
# ==========================================================================

def scan_next(net, depth=0):
    """The next scan input or scan output port after a net, through
    buffers and inverters."""
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            return bterm
    for iterm in net.getITerms():
        if iterm.isInputSignal() and iterm.getMTerm().getName() == "SCD":
            return iterm
    for iterm in net.getITerms():
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if depth < 16 and iterm.isInputSignal() and (is_buffer(master) or master.startswith("sg13g2_inv_")):
            downstream = inst.findITerm("X") or inst.findITerm("Y")
            if downstream is not None and downstream.getNet() is not None:
                found = scan_next(downstream.getNet(), depth + 1)
                if found is not None:
                    return found
    return None


def trace_chain(index):
    """The flops of one chain, from its scan input port to its scan output."""
    port = block.findBTerm(f"scan_in[{index}]")
    if port is None or port.getNet() is None:
        fail(f"scan_in[{index}] is not connected")
    flops = []
    following = scan_next(port.getNet())
    while isinstance(following, odb.dbITerm):
        inst = following.getInst()
        if len(flops) > 100000 or inst.getMaster().getName() not in SCAN_MASTERS:
            fail(f"chain {index} runs into {inst.getName()}")
        flops.append(inst)
        following = scan_next(inst.findITerm("Q").getNet())
    if following is None or following.getName() != f"scan_out[{index}]":
        fail(f"chain {index} does not reach scan_out[{index}]")
    return flops


chain_clocks = {}
if env.get("ECO_SCAN_IN"):
    for line in Path(env["ECO_SCAN_IN"]).read_text().splitlines():
        index, clock, count, first, last = line.split()
        chain_clocks[int(index)] = clock
if not chain_clocks:
    fail("no scan chains in the start report")
chain_of = {}
for index in chain_clocks:
    for inst in trace_chain(index):
        chain_of[inst.getName()] = index
say(f"{len(chain_of)} flops on {len(chain_clocks)} chains at the start")

# Removed scan flops leave their chain: the next scan input takes this
# flop's own scan input
bypassed = 0
for scope, module, new, pairs, net_map, removed, added, rewired, centre in work_items:
    for cell in removed:
        inst = block.findInst(db_name(scope, cell))
        if inst is None or inst.getMaster().getName() not in SCAN_MASTERS:
            continue
        scan_in = inst.findITerm("SCD").getNet()
        following = scan_next(inst.findITerm("Q").getNet())
        if following is None or scan_in is None:
            fail(f"scan chain around {inst.getName()} not found")
        following.disconnect()
        following.connect(scan_in)
        bypassed += 1

# ==========================================================================
# Edit
# ==========================================================================

# Flops take the nearest clock leaf, reset branch and scan enable branch
# that has fewer than eight sinks, the fanout limit of the library. The
# leaf must already clock flops of a scan chain, which the new flop then
# joins. Other pins take the net at the driver, which pin swaps during
# repair cannot have moved.
branch_load = {}


def nearest_branch(loads, place, what):
    choices = {}
    for term in loads:
        branch = term.getNet()
        sinks = sum(1 for iterm in branch.getITerms() if iterm.isInputSignal())
        if sinks + branch_load.get(branch.getName(), 0) < FANOUT:
            driver = next((iterm for iterm in branch.getITerms() if iterm.isOutputSignal()), None)
            point = location(driver.getInst()) if driver else term_location(term)
            choices[branch.getName()] = (distance(point, place), branch)
    if not choices:
        fail(f"no {what} branch with room near {place}")
    branch = min(choices.values(), key=lambda item: item[0])[1]
    branch_load[branch.getName()] = branch_load.get(branch.getName(), 0) + 1
    return branch


def net_source(net):
    driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
    if driver is not None:
        return location(driver.getInst())
    return term_location(net.getBTerms()[0]) if net.getBTerms() else None


# A new load joins the repeated copy of its net whose buffer is nearest,
# so that the driver's own wire does not grow across the die. Delay cells
# of hold repair are not crossed, because the signal arrives late behind
# them.
def nearest_repeat(root, place):
    nets, work = [], [root]
    while work and len(nets) < 256:
        current = work.pop()
        nets.append(current)
        for iterm in current.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and inst.getMaster().getName().startswith("sg13g2_buf_"):
                downstream = inst.findITerm("X").getNet()
                if downstream is not None and not downstream.getSigType() == "CLOCK":
                    work.append(downstream)
    placed = [(distance(net_source(net), place), net) for net in nets if net_source(net) is not None]
    return min(placed, key=lambda item: item[0])[1] if placed else root


def choose_net(terms, scope, cell, master, pin, net, place):
    if is_flop(master) and pin in ("CLK", "RESET_B"):
        loads = [term for term in terms if isinstance(term, odb.dbITerm) and term.getNet() is not None
                 and term.getMTerm().getName() == pin and term.getInst().getName() in chain_of]
        return nearest_branch(loads, place, f"{scope}/{cell}.{pin}")
    drivers = [term for term in terms if is_driver(term) and term.getNet() is not None]
    if drivers:
        return nearest_repeat(drivers[0].getNet(), place)
    loads = [term for term in terms if term.getNet() is not None]
    if not loads:
        fail(f"{scope}/{cell}.{pin}: net {net} not found on the database")
    return min(loads, key=lambda term: distance(term_location(term), place)).getNet()


# Resolve every pin before any cell goes, since the pins of the old cells
# are what finds the nets
connections = []
for scope, module, new, pairs, net_map, removed, added, rewired, centre in work_items:
    for cell in list(added) + list(rewired):
        master, pins = new.cells[cell]
        keep = cell in pairs
        for pin, net in pins.items():
            if net.startswith("1'b"):
                fail(f"{scope}/{cell}.{pin} tied to a constant without a tie cell")
            if keep and pin not in rewired[cell]:
                continue
            target = fixed_net(scope, module, net_map, net)
            place = places.get((scope, cell))
            if keep:
                place = location(block.findInst(db_name(scope, pairs[cell])))
            if target is None:
                key = f"{escape(scope)}/{escape(net)}"
                target = ("create", key)
            elif isinstance(target, tuple) and target[0] == "terms":
                target = choose_net(target[1], scope, cell, master, pin, net, place)
            connections.append((scope, cell, keep, pin, target))

say(f"{len(connections)} pins to connect, {bypassed} flops taken off their chains")

# Outside loads of changed ports, and of ports that shared an input's net
sweep = {}
moved_loads = 0
for scope, bit, name, loads in alias_moves:
    unique = name
    while block.findNet(unique) is not None or block.findInst(unique) is not None:
        unique += "_eco"
    net = odb.dbNet_create(block, unique)
    created_nets[name] = net
    shared = loads[0].getNet() if loads else None
    tree = buffer_tree(shared) if shared is not None else {}
    for iterm in loads:
        if iterm.getNet() is None or iterm.getNet().getName() not in tree:
            fail(f"{scope}.{bit}: load {iterm.getInst().getName()}/{iterm.getMTerm().getName()} is off the shared net")
        sweep[iterm.getNet().getName()] = iterm.getNet()
        iterm.disconnect()
        iterm.connect(net)
        moved_loads += 1
say(f"{len(alias_moves)} output ports on nets of their own, {moved_loads} loads moved")

# Old cells go
removed_count = 0
for scope, module, new, pairs, net_map, removed, added, rewired, centre in work_items:
    for cell in removed:
        inst = block.findInst(db_name(scope, cell))
        if inst is None:
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and not net.isSpecial():
                sweep[net.getName()] = net
        odb.dbInst_destroy(inst)
        removed_count += 1

# New cells come, flops as their scan twins
new_insts = {}
for scope, module, new, pairs, net_map, removed, added, rewired, centre in work_items:
    db_module = block.findModule(escape(module.name))
    for cell in added:
        master = new.cells[cell][0]
        master = SCAN_TWIN.get(master, master)
        name = db_name(scope, cell)
        while block.findInst(name) is not None or block.findNet(name) is not None:
            name += "_eco"
        inst = odb.dbInst_create(block, masters[master], name)
        if db_module is not None:
            db_module.addInst(inst)
        x, y = places[(scope, cell)]
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED")
        new_insts[(scope, cell)] = inst


# Synthesis numbers nets and cells afresh from one counter, so a new net
# can carry the name of an unrelated old net or cell, which the written
# netlist cannot hold
def net_for(target):
    if isinstance(target, tuple):
        name = target[1]
        if name not in created_nets:
            unique = name
            while block.findNet(unique) is not None or block.findInst(unique) is not None:
                unique += "_eco"
            created_nets[name] = odb.dbNet_create(block, unique)
        return created_nets[name]
    return target


rewired = 0
for scope, cell, keep, pin, target in connections:
    net = net_for(target)
    if keep:
        plan = next(item for item in work_items if item[0] == scope)
        inst = block.findInst(db_name(scope, plan[3][cell]))
        iterm = inst.findITerm(pin)
        if iterm.getNet() is not None:
            sweep[iterm.getNet().getName()] = iterm.getNet()
            iterm.disconnect()
        rewired += 1
    else:
        iterm = new_insts[(scope, cell)].findITerm(pin)
    iterm.connect(net)
say(f"{removed_count} old cells removed, {len(new_insts)} added, {rewired} pins of kept cells rewired")

# New flops join the chain after the nearest scan flop on their clock leaf
enable_pins = [inst.findITerm("SCE") for inst in block.getInsts()
               if inst.getMaster().getName() in SCAN_MASTERS and inst.findITerm("SCE").getNet() is not None]
stitched = 0
for (scope, cell), inst in new_insts.items():
    if inst.getMaster().getName() not in SCAN_MASTERS:
        continue
    leaf = inst.findITerm("CLK").getNet()
    here = location(inst)
    neighbours = [iterm.getInst() for iterm in leaf.getITerms()
                  if iterm.getInst() != inst and iterm.getInst().getName() in chain_of]
    if not neighbours:
        fail(f"no scan flop on the clock leaf {leaf.getName()} of {inst.getName()}")
    neighbour = min(neighbours, key=lambda other: distance(location(other), here))
    following = scan_next(neighbour.findITerm("Q").getNet())
    if following is None:
        fail(f"scan chain after {neighbour.getName()} not found")
    scan_path = following.getNet()
    q_net = inst.findITerm("Q").getNet()
    if q_net is None:
        q_net = odb.dbNet_create(block, f"{inst.getName()}_Q")
        inst.findITerm("Q").connect(q_net)
    following.disconnect()
    following.connect(q_net)
    inst.findITerm("SCD").connect(scan_path)
    enable = nearest_branch(enable_pins, here, f"{inst.getName()}.SCE")
    inst.findITerm("SCE").connect(enable)
    chain_of[inst.getName()] = chain_of[neighbour.getName()]
    stitched += 1
    say(f"{inst.getName()}: clock {leaf.getName()}, scan chain {chain_of[inst.getName()]} after {neighbour.getName()}")

# Cells that drive nothing any more go too. An antenna diode is no load:
# on run 24's database a buffer of revision A's cleaner kept an antenna
# diode as its only load once the change had moved its loads, so the
# buffer and the gate before it stayed, with an input on the net of the
# register that the change removed (run 27). A net left with diodes and
# no driver loses its diodes.
def is_diode(inst):
    return "antenna" in inst.getMaster().getName()


def has_load(net):
    return bool(net.getBTerms()) or any(iterm.isInputSignal() and not is_diode(iterm.getInst())
                                        for iterm in net.getITerms())


swept = 0
diodes = 0
while sweep:
    net = sweep.popitem()[1]
    if has_load(net):
        continue
    for iterm in list(net.getITerms()):
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if not iterm.isOutputSignal() or is_state(master) or not outputs_of(master):
            continue
        if any(out.getNet() is not None and has_load(out.getNet())
               for out in inst.getITerms() if out.isOutputSignal()):
            continue
        for other in inst.getITerms():
            if other.getNet() is not None and not other.getNet().isSpecial() and other.isInputSignal():
                sweep[other.getNet().getName()] = other.getNet()
        odb.dbInst_destroy(inst)
        swept += 1
    if not net.getBTerms() and not any(iterm.isOutputSignal() for iterm in net.getITerms()):
        for iterm in list(net.getITerms()):
            if is_diode(iterm.getInst()):
                odb.dbInst_destroy(iterm.getInst())
                diodes += 1
    if not net.getITerms() and not net.getBTerms():
        odb.dbNet_destroy(net)
say(f"{swept} cells without loads removed, {diodes} antenna diodes on their nets removed, {stitched} flops stitched")

# The router's antenna repair names a new diode ANTENNA_ and the number of
# diodes in the block plus one, so a name freed below the highest makes it
# create a diode whose name is taken, and it crashed on that (run 27's
# second ECO 2 start, in repair_antennas after the first route). The
# highest-numbered diodes take the freed names, so that the names run from
# 1 to the count again; each such diode counts as moved.
numbered = {}
for inst in block.getInsts():
    match = re.fullmatch(r"ANTENNA_(\d+)", inst.getName())
    if match:
        numbered[int(match.group(1))] = inst
free = [number for number in range(1, len(numbered) + 1) if number not in numbered]
highest = sorted((number for number in numbered if number > len(numbered)), reverse=True)
for number, old_number in zip(free, highest):
    numbered[old_number].rename(f"ANTENNA_{number}")
    say(f"ANTENNA_{old_number} renamed ANTENNA_{number}")

# No input that the change left undriven
undriven = [name for name in eco_undriven.undriven_pins(block) if name not in start_undriven]
if undriven:
    fail(f"{len(undriven)} inputs left undriven: {' '.join(undriven[:10])}")

# The chains are traced again for the report that the scan check reads
with open(env["ECO_SCAN_OUT"], "w") as handle:
    for index, clock in sorted(chain_clocks.items()):
        flops = trace_chain(index)
        handle.write(f"{index} {clock} {len(flops)} {flops[0].getName()} {flops[-1].getName()}\n")
        say(f"scan chain {index}: {len(flops)} flops")

# ==========================================================================
# Place, repair and route
# ==========================================================================

tcl("global_connect")
source(f"{env['TCC_FLOW']}/eco_close.tcl")

undriven = [name for name in eco_undriven.undriven_pins(block) if name not in start_undriven]
if undriven:
    fail(f"{len(undriven)} inputs undriven after repair and routing: {' '.join(undriven[:10])}")

# ==========================================================================
# Counts against the start
# ==========================================================================

final_cells = {}
for inst in block.getInsts():
    if not inst.getMaster().isFiller():
        final_cells[inst.getName()] = (inst.getMaster().getName(), tuple(inst.getLocation()))
added_names = [name for name in final_cells if name not in start_cells]
removed_names = [name for name in start_cells if name not in final_cells]
resized = [name for name in final_cells if name in start_cells and final_cells[name][0] != start_cells[name][0]]
# A resized cell counts as moved, wherever it stands
moved = [name for name in final_cells if name in start_cells and final_cells[name] != start_cells[name]]
counts = {"cells_added": len(added_names), "cells_removed": len(removed_names),
          "cells_resized": len(resized), "cells_moved": len(moved)}
with open(Path(env["ECO_REPORTS"]) / "eco_cells.rpt", "w") as handle:
    for key, value in counts.items():
        handle.write(f"{key} {value}\n")
    for label, names in (("added", added_names), ("removed", removed_names), ("resized", resized), ("moved", moved)):
        for name in sorted(names):
            handle.write(f"{label} {name}\n")
say(" ".join(f"{key} {value}" for key, value in counts.items()))
limit = int(env.get("ECO_CELL_LIMIT", "300"))
if counts["cells_added"] + counts["cells_moved"] > limit:
    fail(f"{counts['cells_added'] + counts['cells_moved']} cells added or moved, over {limit}")
