# ==========================================================================
# eco_netlist.py: gate-level netlists and matching for late changes
# ==========================================================================
import hashlib
import random
import re
import sys
from pathlib import Path

IDENT = r"\\\S+|[A-Za-z_][\w$]*"
CONSTANT = re.compile(r"(\d+)'([bh])([0-9a-fA-FxzXZ_]+)")


def plain(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_bits = {}
        self.ranges = {}
        self.cells = {}
        self.instances = {}

    def expand(self, text):
        text = text.strip()
        if not text:
            return []
        if text.startswith("{"):
            bits = []
            for part in split_top(text[1:text.rindex("}")]):
                bits.extend(self.expand(part))
            return bits
        match = CONSTANT.fullmatch(text.replace(" ", ""))
        if match:
            width, base, digits = match.groups()
            value = int(digits.replace("_", ""), 2 if base == "b" else 16)
            return [f"1'b{(value >> i) & 1}" for i in reversed(range(int(width)))]
        if text.startswith("\\"):
            return [plain(text)]
        match = re.fullmatch(r"([A-Za-z_][\w$]*)\s*\[(\d+)(?::(\d+))?\]", text)
        if match:
            name, high, low = match.group(1), int(match.group(2)), match.group(3)
            if low is None:
                return [f"{name}[{high}]"]
            low = int(low)
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        if text in self.ranges:
            high, low = self.ranges[text]
            step = -1 if high >= low else 1
            return [f"{text}[{i}]" for i in range(high, low + step, step)]
        return [text]


def split_top(text):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part for part in parts if part.strip()]


def strip_attributes(text):
    return re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)


def parse_module(name, body, cell_masters):
    module = Module(name)
    for statement in strip_attributes(body).split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("endmodule"):
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "inout", "wire"):
            match = re.fullmatch(r"(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(" + IDENT + r")\s*", statement)
            if not match:
                raise ValueError(f"{name}: unparsed declaration: {statement[:80]}")
            kind, high, low, net = match.groups()
            net = plain(net)
            if high is not None:
                module.ranges[net] = (int(high), int(low))
            if kind != "wire":
                module.ports[net] = kind
                for bit in module.expand(net):
                    module.port_bits[bit] = kind
            continue
        if words[0] == "assign":
            raise ValueError(f"{name}: assign statements are not handled: {statement[:80]}")
        match = re.fullmatch(r"(" + IDENT + r")\s+(" + IDENT + r")\s*\((.*)\)", statement, re.S)
        if not match:
            raise ValueError(f"{name}: unparsed statement: {statement[:80]}")
        master, instance, connections = plain(match.group(1)), plain(match.group(2)), match.group(3)
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            bits = module.expand(expression)
            if bits:
                pins[pin] = bits
        if master in cell_masters:
            cell_pins = {}
            for pin, bits in pins.items():
                if len(bits) == 1:
                    cell_pins[pin] = bits[0]
                else:
                    cell_pins.update((f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits))
            module.cells[instance] = (master, cell_pins)
        else:
            module.instances[instance] = (master, pins)
    return module


def read_modules(path, wanted, cell_masters):
    """Module bodies of a Yosys netlist; wanted is a predicate on the name."""
    text = Path(path).read_text()
    modules = {}
    for match in re.finditer(r"^module\s+(" + IDENT + r")\s*\(", text, re.M):
        name = plain(match.group(1))
        if not wanted(name):
            continue
        start = text.index(";", match.end()) + 1
        end = text.index("\nendmodule", start)
        modules[name] = parse_module(name, text[start:end], cell_masters)
    return modules


# ==========================================================================
# Cell functions
# ==========================================================================

def cell_functions(liberty):
    """Output functions of the combinational cells of a Liberty file, as
    Python expressions on the input pin names."""
    functions = {}
    cell = pin = None
    for line in Path(liberty).read_text().splitlines():
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            functions[cell] = {}
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", line)
        if match and cell is not None:
            functions[cell][pin] = match.group(1)
    compiled = {}
    for cell, outputs in functions.items():
        if not outputs or any(re.search(r"IQ|int_", text) for text in outputs.values()):
            continue
        compiled[cell] = {}
        for pin, text in outputs.items():
            text = text.replace("!", "~").replace("*", "&").replace("+", "|")
            text = re.sub(r"\b0\b", "ZERO", re.sub(r"\b1\b", "ONE", text))
            compiled[cell][pin] = (compile(text, f"{cell}.{pin}", "eval"), re.findall(r"[A-Za-z_]\w*", text))
    return compiled


# ==========================================================================
# Matching
# ==========================================================================

WIDTH = 1 << 15
sys.setrecursionlimit(20000)


def pattern(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(WIDTH)


def simulate(module, functions, source_key):
    """Values of every net of a module under random patterns. Input ports
    and the outputs of every cell that is not combinational are sources,
    named by source_key(cell, pin), so that both netlists draw one pattern
    for a pair."""
    mask = (1 << WIDTH) - 1
    values = {"1'b0": 0, "1'b1": mask}
    for bit, kind in module.port_bits.items():
        if kind == "input":
            values[bit] = pattern(f"port {bit}")
    driver = {}
    for cell, (master, pins) in module.cells.items():
        if master in functions:
            for pin in functions[master]:
                if pin in pins:
                    driver[pins[pin]] = cell
        else:
            for pin, net in pins.items():
                if pin == "Q_N":
                    values[net] = mask ^ pattern(source_key(cell, "Q"))
                elif pin in ("Q", "GCLK") or master.startswith("RM_") and pin.startswith("A_DOUT"):
                    values[net] = pattern(source_key(cell, pin))

    def value(net, depth=0):
        if net in values:
            return values[net]
        cell = driver.get(net)
        if cell is None:
            values[net] = pattern(f"undriven {module.name} {net}")
            return values[net]
        master, pins = module.cells[cell]
        arguments = {"ZERO": 0, "ONE": mask}
        for pin, (code, names) in functions[master].items():
            for name in names:
                if name not in arguments:
                    arguments[name] = value(pins[name], depth + 1) if name in pins else 0
        for pin, (code, names) in functions[master].items():
            if pin in pins:
                values[pins[pin]] = eval(code, {}, arguments) & mask
        return values[net]

    for cell, (master, pins) in module.cells.items():
        for pin, net in pins.items():
            value(net)
    for bit in module.port_bits:
        value(bit)
    return values


def match(old, new, functions, is_state):
    """Plans a change of a module from its old netlist to its new one.

    Registers, clock gates and macros pair by name, and then by the values
    at their inputs. Every net of the new netlist whose values under random
    patterns equal those of an old net is that old net. A new cell is needed
    only where a new or changed input of a register, macro or output port
    has no old net to take. Returns the register pairs, the net map, the
    needed new cells, the old registers that go, the pins of paired cells
    to connect again and the output ports whose function changed."""
    def family(master):
        return re.sub(r"_\d+$", "", master)

    pairs = {name: name for name, (master, _) in new.cells.items()
             if is_state(master) and name in old.cells and family(old.cells[name][0]) == family(master)}
    while True:
        paired_old = set(pairs.values())
        old_values = simulate(old, functions, lambda cell, pin: f"state {cell} {pin}")
        new_values = simulate(new, functions,
                              lambda cell, pin: f"state {pairs.get(cell, 'new ' + cell)} {pin}")

        def signature(module, values, cell):
            master, pins = module.cells[cell]
            return (family(master),) + tuple((pin, values[net]) for pin, net in sorted(pins.items())
                                             if pin not in ("Q", "Q_N", "GCLK"))

        waiting = {}
        for name, (master, _) in old.cells.items():
            if is_state(master) and name not in paired_old:
                waiting.setdefault(signature(old, old_values, name), []).append(name)
        found = 0
        for name, (master, _) in new.cells.items():
            if is_state(master) and name not in pairs:
                candidates = waiting.get(signature(new, new_values, name))
                if candidates:
                    pairs[name] = candidates.pop(0)
                    found += 1
        if not found:
            break

    by_value = {}
    for net, value in old_values.items():
        by_value.setdefault(value, []).append(net)
    changed_ports = {bit for bit, kind in new.port_bits.items()
                     if kind == "output" and new_values[bit] != old_values.get(bit)}
    net_map = {}
    for net, value in new_values.items():
        if net in changed_ports or value not in by_value:
            continue
        candidates = by_value[value]
        net_map[net] = net if net in candidates else candidates[0]

    resubstitute(old, new, old_values, new_values, net_map, changed_ports, pairs, functions)

    drivers = {}
    for name, (master, pins) in new.cells.items():
        for pin, net in pins.items():
            if master in functions and pin in functions[master] or pin in ("Q", "Q_N", "GCLK") \
                    or master.startswith("RM_") and pin.startswith("A_DOUT"):
                drivers[net] = name
    needed = set()
    work = []

    def need(net):
        if net not in net_map and net in drivers and drivers[net] not in needed:
            needed.add(drivers[net])
            work.append(drivers[net])

    rewired = {}
    for name, (master, pins) in new.cells.items():
        if not (is_state(master) or master.startswith("RM_")):
            continue
        if name not in pairs:
            needed.add(name)
            work.append(name)
            continue
        old_pins = old.cells[pairs[name]][1]
        for pin, net in pins.items():
            if pin in ("Q", "Q_N", "GCLK") or master.startswith("RM_") and pin.startswith("A_DOUT"):
                continue
            if new_values[net] != old_values.get(old_pins.get(pin)):
                rewired.setdefault(name, []).append(pin)
                need(net)
    for bit in changed_ports:
        need(bit)
    while work:
        name = work.pop()
        master, pins = new.cells[name]
        for pin, net in pins.items():
            if drivers.get(net) != name:
                need(net)

    removed = [name for name, (master, _) in old.cells.items()
               if (is_state(master) or master.startswith("RM_")) and name not in set(pairs.values())]
    return pairs, net_map, sorted(needed), removed, rewired, changed_ports


# A changed output or register input is most often its old value gated,
# set or flipped by a new condition. Where one two-input cell on the old
# net and a net of the new netlist gives the new value, that cell replaces
# the new netlist's own cone, which synthesis builds afresh from the
# sources and which can be many times larger.
RESUBSTITUTIONS = [
    ("sg13g2_and2_1", "X", lambda x, y, mask: x & y, ("A", "B")),
    ("sg13g2_nor2b_1", "Y", lambda x, y, mask: x & (mask ^ y), ("B_N", "A")),
    ("sg13g2_or2_1", "X", lambda x, y, mask: x | y, ("A", "B")),
    ("sg13g2_nand2b_1", "Y", lambda x, y, mask: x | (mask ^ y), ("A_N", "B")),
    ("sg13g2_xor2_1", "X", lambda x, y, mask: x ^ y, ("A", "B")),
    ("sg13g2_xnor2_1", "Y", lambda x, y, mask: mask ^ x ^ y, ("A", "B")),
]


def resubstitute(old, new, old_values, new_values, net_map, changed_ports, pairs, functions):
    mask = (1 << WIDTH) - 1
    drivers = {}
    for name, (master, pins) in new.cells.items():
        for pin in functions.get(master, {}):
            if pin in pins:
                drivers[pins[pin]] = name

    def fanin(net):
        seen, work = set(), [net]
        while work:
            current = work.pop()
            if current in seen or current not in drivers:
                continue
            seen.add(current)
            master, pins = new.cells[drivers[current]]
            work.extend(value for pin, value in pins.items() if pin not in functions[master])
        return seen

    targets = [(bit, bit) for bit in sorted(changed_ports)]
    for name, (master, pins) in new.cells.items():
        if name in pairs:
            old_pins = old.cells[pairs[name]][1]
            for pin, net in pins.items():
                if pin in old_pins and net in drivers and net not in net_map \
                        and new_values[net] != old_values.get(old_pins[pin]):
                    targets.append((net, old_pins[pin]))

    # The cost of a net is the number of new cells in its cone
    def cost(net):
        return sum(1 for current in fanin(net) if current not in net_map)

    choices = [net for net in sorted(new_values) if not net.startswith("1'b")]
    for index, (net, old_net) in enumerate(targets):
        if net not in drivers or net in net_map:
            continue
        x, value = old_values[old_net], new_values[net]
        found = None
        for master, output, function, (x_pin, y_pin) in RESUBSTITUTIONS:
            for choice in choices:
                if new_values[choice] == value or function(x, new_values[choice], mask) != value:
                    continue
                cone = fanin(choice)
                if net in cone:
                    continue
                size = sum(1 for current in cone if current not in net_map)
                if found is None or size < found[0]:
                    found = (size, master, output, x_pin, y_pin, choice)
        if not found or found[0] >= cost(net):
            continue
        size, master, output, x_pin, y_pin, choice = found
        alias = f"eco_old {old_net}"
        net_map[alias] = old_net
        new_values[alias] = x
        cell = f"eco_resub_{index}"
        new.cells[cell] = (master, {x_pin: alias, y_pin: choice, output: net})
        master_old, pins_old = new.cells[drivers[net]]
        new.cells[drivers[net]] = (master_old, {pin: value for pin, value in pins_old.items()
                                                if value != net or pin not in functions[master_old]})
        drivers[net] = cell
