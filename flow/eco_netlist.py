# ==========================================================================
# eco_netlist.py: gate-level netlists and matching for late changes
# ==========================================================================
import re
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
            module.cells[instance] = (master, {pin: bits[0] for pin, bits in pins.items() if len(bits) == 1})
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


def module_names(path):
    text = Path(path).read_text()
    return [plain(name) for name in re.findall(r"^module\s+(" + IDENT + r")\s*\(", text, re.M)]


# ==========================================================================
# Matching
# ==========================================================================

def match(old, new, outputs_of, is_state):
    """Pairs the new module's cells with the old one's.

    Registers, clock gates and macros pair by name. Any other cell pairs with
    an unused old cell of the same master whose inputs carry the same nets,
    starting from the ports and the paired registers, so that the logic the
    change leaves alone keeps its cells. Returns the cell pairs and the map
    of new nets to old ones."""
    net_map = {bit: bit for bit, kind in new.port_bits.items() if kind == "input" and old.port_bits.get(bit) == "input"}
    pairs = {}
    for name, (master, pins) in new.cells.items():
        if is_state(master) and name in old.cells and family(old.cells[name][0]) == family(master):
            pairs[name] = name
            for pin in outputs_of(master):
                if pin in pins and pin in old.cells[name][1]:
                    net_map[pins[pin]] = old.cells[name][1][pin]

    index = {}
    for name, (master, pins) in old.cells.items():
        if is_state(master):
            continue
        outputs = outputs_of(master)
        key = (master, tuple(sorted((pin, net) for pin, net in pins.items() if pin not in outputs)))
        index.setdefault(key, []).append(name)

    pending = [name for name, (master, _) in new.cells.items() if not is_state(master)]
    changed = True
    while changed:
        changed = False
        waiting = []
        for name in pending:
            master, pins = new.cells[name]
            outputs = outputs_of(master)
            inputs = [(pin, net) for pin, net in pins.items() if pin not in outputs]
            if any(net not in net_map and not net.startswith("1'b") for pin, net in inputs):
                waiting.append(name)
                continue
            key = (master, tuple(sorted((pin, net_map.get(net, net)) for pin, net in inputs)))
            candidates = index.get(key, [])
            chosen = None
            for candidate in candidates:
                old_pins = old.cells[candidate][1]
                if all(same_port_role(pins.get(pin), old_pins.get(pin), new, old) for pin in outputs):
                    chosen = candidate
                    break
            if chosen is None:
                continue
            candidates.remove(chosen)
            pairs[name] = chosen
            for pin in outputs:
                if pin in pins and pin in old.cells[chosen][1]:
                    net_map[pins[pin]] = old.cells[chosen][1][pin]
            changed = True
        pending = waiting
    return pairs, net_map


def family(master):
    return re.sub(r"_\d+$", "", master)


def same_port_role(new_net, old_net, new, old):
    if new_net is None or old_net is None:
        return new_net is None and old_net is None
    new_port = new.port_bits.get(new_net) == "output"
    old_port = old.port_bits.get(old_net) == "output"
    return new_net == old_net if (new_port or old_port) else True
