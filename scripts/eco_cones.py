"""usage: eco_cones.py [--new-registers] FROZEN.v CHANGED.v PATCH.txt LIBERTY...

Compares two synthesized netlists of the block endpoint by endpoint and
writes the fan-in cones of the endpoints whose function changed, taken from
the second netlist, for the layout ECO to copy.

An endpoint is a data pin of a register, clock gate or macro, or an output
port. Its cone reaches back through combinational gates to register, clock
gate and macro outputs, input ports and constants, which are matched between
the netlists by name. Two cones are the same when their gates, with size and
threshold voltage set aside and buffers skipped, form the same graph. Cones
that differ in form are simulated on the same random leaf values, and a
different response marks a changed endpoint. The rest are proved equal by SAT
sweeping a miter of both cones in ABC, and an endpoint that it does not prove
counts as changed, so that its cone is copied.

With --new-registers, a register of the second netlist that the first does
not have is written with a register of the first that shares its clock net,
so that the layout ECO can put it on that register's clock, scan and place.
Its data pins are changed endpoints.

PATCH.txt has one tab-separated record a line:
  endpoint INSTANCE PIN NET     (an output port: endpoint port NAME NET)
  register INSTANCE MASTER SIBLING
  leaf NET register INSTANCE PIN | leaf NET port NAME | leaf NET constant 0|1
  gate NAME MASTER PIN NET PIN NET ...
"""

import os
import random
import re
import subprocess
import sys
import tempfile

SIMULATION_WORDS = 64
WORD_BITS = 64
SAT_CONFLICTS = 10000
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def parse_liberty(paths):
    cells = {}
    token = re.compile(r'"[^"]*"|[A-Za-z_][\w.\[\]]*|[{}();:,]|\\\n|\S')
    for path in paths:
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        stack = []
        cell = None
        pins = []
        words = token.findall(text)
        i = 0
        pending = []
        while i < len(words):
            word = words[i]
            if word == "{":
                group = pending[0] if pending else ""
                argument = pending[2] if len(pending) > 2 else ""
                stack.append((group, argument))
                if group == "cell":
                    cell = {"pins": {}, "sequential": False}
                    cells[argument.strip('"')] = cell
                elif group in ("pin", "bus") and cell is not None and len(stack) == 3:
                    pins = [argument.strip('"')]
                    cell["pins"][pins[0]] = {"direction": None, "function": None}
                elif group in ("ff", "latch", "statetable") and cell is not None:
                    cell["sequential"] = True
                pending = []
            elif word == "}":
                group, _ = stack.pop()
                if group == "cell":
                    cell = None
                pending = []
            elif word == ";":
                if len(pending) >= 3 and pending[1] == ":" and cell is not None:
                    key, value = pending[0], pending[2].strip('"')
                    if key == "clock_gating_integrated_cell":
                        cell["sequential"] = True
                    elif len(stack) == 3 and stack[-1][0] in ("pin", "bus") and key in ("direction", "function"):
                        cell["pins"][pins[0]][key] = value
                pending = []
            else:
                pending.append(word)
            i += 1
    return cells


def python_function(expression):
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
    return compile(text, expression, "eval")


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.driver = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for statement in text.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] in ("input", "output"):
                names = statement.split(None, 1)[1]
                width = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", names, re.S)
                if width:
                    high, low, names = int(width.group(1)), int(width.group(2)), width.group(3)
                    bits = range(min(high, low), max(high, low) + 1)
                for name in [n.strip() for n in names.split(",") if n.strip()]:
                    ports = [f"{name}[{b}]" for b in bits] if width else [name]
                    (self.inputs if words[0] == "input" else self.outputs).extend(ports)
            elif words[0] in self.cells:
                master = words[0]
                match = re.match(r"\s*\S+\s+(\\\S+|\S+?)\s*\((.*)\)\s*$", statement, re.S)
                name = match.group(1).lstrip("\\")
                pins = parse_connections(match.group(2))
                self.instances[name] = (master, pins)
                for pin, net in pins.items():
                    if self.direction(master, pin) == "output":
                        self.driver[net] = (name, pin)
        for port in self.inputs:
            self.driver.setdefault(port, ("port", port))

    def direction(self, master, pin):
        return self.cells[master]["pins"].get(pin.split("[")[0], {}).get("direction") or "input"

    def is_cut(self, master):
        cell = self.cells[master]
        return cell["sequential"] or not any(p.get("function") for p in cell["pins"].values())

    def endpoints(self):
        points = {}
        for name, (master, pins) in self.instances.items():
            if not self.is_cut(master):
                continue
            for pin, net in pins.items():
                if self.direction(master, pin) == "input":
                    points[(base_name(name), pin)] = (name, pin)
        for port in self.outputs:
            points[("port", port)] = ("port", port)
        return points


def parse_connections(text):
    tokens = re.findall(r"\\\S+|1'b[01]|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|[.(){},]", text)
    pins = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != ".":
            position += 1
            continue
        pin = tokens[position + 1]
        position += 3
        nets = []
        while tokens[position] != ")":
            if tokens[position] not in "{},":
                nets.append(normal_net(tokens[position]))
            position += 1
        if len(nets) == 1:
            pins[pin] = nets[0]
        else:
            for bit, net in enumerate(reversed(nets)):
                pins[f"{pin}[{bit}]"] = net
    return pins


def normal_net(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:].strip()
    constant = re.fullmatch(r"1'b([01])", net)
    if constant:
        return "const" + constant.group(1)
    return re.sub(r"\s+", "", net)


def base_name(name):
    return SUFFIX.sub("", name)


def is_buffer(cell, pin):
    function = cell["pins"][pin].get("function")
    inputs = [p for p, d in cell["pins"].items() if d["direction"] == "input"]
    return len(inputs) == 1 and function is not None and function.strip("() ") == inputs[0]


def is_inverter(cell, pin):
    function = cell["pins"][pin].get("function") or ""
    inputs = [p for p, d in cell["pins"].items() if d["direction"] == "input"]
    return len(inputs) == 1 and function.replace(" ", "") in (f"!{inputs[0]}", f"(!{inputs[0]})")


SYMMETRY = {}


def symmetric_groups(function, inputs):
    """Inputs in classes that can be exchanged pairwise without changing the
    function, so that the order of their connections does not count."""
    key = (function, tuple(inputs))
    if key not in SYMMETRY:
        code = python_function(function)
        width = 1 << len(inputs)
        table = {p: sum(1 << row for row in range(width) if row >> i & 1) for i, p in enumerate(inputs)}
        reference = eval(code, {}, {"v": table}) & ((1 << width) - 1)
        groups = []
        for p in inputs:
            for group in groups:
                swapped = dict(table)
                swapped[p], swapped[group[0]] = table[group[0]], table[p]
                if eval(code, {}, {"v": swapped}) & ((1 << width) - 1) == reference:
                    group.append(p)
                    break
            else:
                groups.append([p])
        SYMMETRY[key] = groups
    return SYMMETRY[key]


class Cones:
    """Canonical forms and simulated responses of the nets of one netlist."""

    def __init__(self, netlist, shapes, leaf_values):
        self.netlist = netlist
        self.shapes = shapes
        self.leaf_values = leaf_values
        self.shape = {}
        self.inverted = {}
        self.value = {}
        self.code = {}
        self.index = {}

    def leaf(self, net):
        if net.startswith("const"):
            return ("constant", net[-1])
        source = self.netlist.driver.get(net)
        if source is None:
            return ("undriven", net)
        name, pin = source
        if name == "port":
            return ("port", pin)
        master = self.netlist.instances[name][0]
        if self.netlist.is_cut(master):
            return ("register", base_name(name), pin)
        return None

    def gate_inputs(self, net):
        name, pin = self.netlist.driver[net]
        master, pins = self.netlist.instances[name]
        cell = self.netlist.cells[master]
        inputs = sorted(p for p, d in cell["pins"].items() if d["direction"] == "input" and p in pins)
        return name, pin, master, cell, inputs, pins

    def canonical(self, root):
        stack = [root]
        while stack:
            net = stack[-1]
            if net in self.shape:
                stack.pop()
                continue
            leaf = self.leaf(net)
            if leaf is not None:
                self.shape[net] = self.shapes.setdefault(leaf, len(self.shapes))
                stack.pop()
                continue
            name, pin, master, cell, inputs, pins = self.gate_inputs(net)
            missing = [pins[p] for p in inputs if pins[p] not in self.shape]
            if missing:
                stack.extend(missing)
                continue
            function = cell["pins"][pin]["function"]
            if is_buffer(cell, pin):
                self.shape[net] = self.shape[pins[inputs[0]]]
                stack.pop()
                continue
            if is_inverter(cell, pin) and self.shape[pins[inputs[0]]] in self.inverted:
                self.shape[net] = self.inverted[self.shape[pins[inputs[0]]]]
                stack.pop()
                continue
            arranged = []
            for group in symmetric_groups(function, inputs):
                arranged.append(tuple(sorted(self.shape[pins[p]] for p in group)))
            key = ("gate", function, tuple(arranged))
            self.shape[net] = self.shapes.setdefault(key, len(self.shapes))
            if is_inverter(cell, pin):
                self.inverted[self.shape[net]] = self.shape[pins[inputs[0]]]
            stack.pop()
        return self.shape[root]

    def simulate(self, root):
        mask = (1 << (SIMULATION_WORDS * WORD_BITS)) - 1
        stack = [root]
        while stack:
            net = stack[-1]
            if net in self.value:
                stack.pop()
                continue
            leaf = self.leaf(net)
            if leaf is not None:
                if leaf[0] == "constant":
                    self.value[net] = mask if leaf[1] == "1" else 0
                else:
                    self.value[net] = self.leaf_values(leaf)
                stack.pop()
                continue
            name, pin, master, cell, inputs, pins = self.gate_inputs(net)
            missing = [pins[p] for p in inputs if pins[p] not in self.value]
            if missing:
                stack.extend(missing)
                continue
            function = cell["pins"][pin]["function"]
            if function not in self.code:
                self.code[function] = python_function(function)
            values = {p: self.value[pins[p]] for p in inputs}
            self.value[net] = eval(self.code[function], {}, {"v": values}) & mask
            stack.pop()
        return self.value[root]

    def cone(self, root):
        gates = set()
        leaves = {}
        stack = [root]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            leaf = self.leaf(net)
            if leaf is not None:
                leaves[net] = leaf
                continue
            name, pin, master, cell, inputs, pins = self.gate_inputs(net)
            gates.add(name)
            stack.extend(pins[p] for p in inputs)
        return gates, leaves

    def blif(self, root, prefix, lines, leaves, written):
        """Writes the gates of a cone as BLIF covers; returns the root's name."""
        gates, cone_leaves = self.cone(root)

        def name(net):
            if net in cone_leaves:
                leaf = cone_leaves[net]
                if leaf[0] == "constant":
                    return "one" if leaf[1] == "1" else "zero"
                identifier = leaves.setdefault(leaf, f"l{len(leaves)}")
                return identifier
            return prefix + str(self.netlist_index(net))

        for gate in gates:
            for pin, net in self.netlist.instances[gate][1].items():
                if self.netlist.driver.get(net) != (gate, pin) or net in written:
                    continue
                written.add(net)
                master = self.netlist.instances[gate][0]
                cell = self.netlist.cells[master]
                inputs = sorted(p for p, d in cell["pins"].items() if d["direction"] == "input")
                function = python_function(cell["pins"][pin]["function"])
                pins = self.netlist.instances[gate][1]
                lines.append(".names " + " ".join([name(pins[p]) for p in inputs] + [name(net)]))
                for row in range(1 << len(inputs)):
                    values = {p: row >> i & 1 for i, p in enumerate(inputs)}
                    if eval(function, {}, {"v": values}) & 1:
                        lines.append("".join(str(row >> i & 1) for i in range(len(inputs))) + " 1")
        return name(root)

    def netlist_index(self, net):
        if net not in self.index:
            self.index[net] = len(self.index)
        return self.index[net]


def proved_equal(frozen, changed, pairs):
    """Proves pairs of cone roots equal by SAT sweeping a miter in ABC;
    returns the indices of the pairs that it proved."""
    lines = [".names zero", ".names one", "1"]
    leaves = {}
    written_frozen = set()
    written_changed = set()
    outputs = []
    for index, (frozen_net, changed_net) in enumerate(pairs):
        left = frozen.blif(frozen_net, "f", lines, leaves, written_frozen)
        right = changed.blif(changed_net, "c", lines, leaves, written_changed)
        lines += [f".names {left} {right} m{index}", "01 1", "10 1"]
        outputs.append(f"m{index}")
    with tempfile.TemporaryDirectory() as folder:
        miter = os.path.join(folder, "miter.blif")
        swept = os.path.join(folder, "swept.blif")
        with open(miter, "w") as output:
            output.write(".model miter\n.inputs " + " ".join(leaves.values()) + "\n")
            output.write(".outputs " + " ".join(outputs) + "\n")
            output.write("\n".join(lines) + "\n.end\n")
        result = subprocess.run(["yosys-abc", "-c", f"read_blif {miter}; strash; fraig -C {SAT_CONFLICTS}; "
                                 f"write_blif {swept}"], capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(swept):
            sys.exit(f"ABC failed on the miter: {result.stdout[-500:]} {result.stderr[-500:]}")
        text = open(swept).read()
    proved = set()
    for output in re.findall(r"^\.names\s+(m\d+)\s*\n(?:\s*0\s*\n|(?=\.))", text, flags=re.M):
        proved.add(int(output[1:]))
    return proved


def endpoint_net(netlist, point, source):
    name, pin = source
    if name == "port":
        return pin
    return netlist.instances[name][1][pin]


def new_register_records(frozen, changed, frozen_points, changed_points, changed_cones):
    """Records of the registers that only the changed netlist has, each with
    a register of both netlists on the same clock net, and the endpoints of
    their data pins."""
    old_names = {name for name, _ in frozen_points}
    added = sorted({changed_points[point][0] for point in changed_points if point[0] not in old_names})
    registers = []
    endpoints = []
    for name in added:
        master, pins = changed.instances[name]
        if not changed.cells[master]["sequential"] or "CLK" not in pins:
            sys.exit(f"new endpoint {name} ({master}) is not a register with a clock pin")
        clock = pins["CLK"]
        data = [pin for pin in sorted(pins) if changed.direction(master, pin) == "input" and pin != "CLK"]
        cone_registers = set()
        for pin in data:
            _, leaves = changed_cones.cone(pins[pin])
            cone_registers |= {changed.driver[net][0] for net, leaf in leaves.items() if leaf[0] == "register"}
        candidates = [other for other, (other_master, other_pins) in changed.instances.items()
                      if other != name and base_name(other) in old_names and other_pins.get("CLK") == clock
                      and changed.cells[other_master]["sequential"]]
        if not candidates:
            sys.exit(f"new register {name} shares its clock net {clock} with no register of the start")
        module = name.rsplit(".", 1)[0] + "." if "." in name else ""
        local = {other for other in candidates if module and other.startswith(module)}
        preferred = (sorted(local & cone_registers) or sorted(local) or sorted(set(candidates) & cone_registers)
                     or sorted(candidates))
        registers.append(["register", name, master, preferred[0]])
        for pin in data:
            endpoints.append(((base_name(name), pin), name, pin, pins[pin]))
    return registers, endpoints


def main(frozen_path, changed_path, patch_path, liberty_paths, new_registers=False):
    cells = parse_liberty(liberty_paths)
    frozen = Netlist(frozen_path, cells)
    changed = Netlist(changed_path, cells)

    frozen_points = frozen.endpoints()
    changed_points = changed.endpoints()
    only_frozen = sorted(set(frozen_points) - set(changed_points))
    only_changed = sorted(set(changed_points) - set(frozen_points))
    if only_frozen or (only_changed and not new_registers):
        sys.exit(f"the netlists have other endpoints: {only_frozen[:10]} and {only_changed[:10]}")

    generator = random.Random(1)
    leaf_values = {}

    def values(leaf):
        if leaf not in leaf_values:
            leaf_values[leaf] = generator.getrandbits(SIMULATION_WORDS * WORD_BITS)
        return leaf_values[leaf]

    shapes = {}
    frozen_cones = Cones(frozen, shapes, values)
    changed_cones = Cones(changed, shapes, values)

    same_shape = 0
    differing = []
    undecided = []
    for point in sorted(frozen_points):
        frozen_net = endpoint_net(frozen, point, frozen_points[point])
        changed_net = endpoint_net(changed, point, changed_points[point])
        if frozen_cones.canonical(frozen_net) == changed_cones.canonical(changed_net):
            same_shape += 1
        elif frozen_cones.simulate(frozen_net) != changed_cones.simulate(changed_net):
            differing.append(point)
        else:
            undecided.append((point, frozen_net, changed_net))
    proved = proved_equal(frozen_cones, changed_cones, [(f, c) for _, f, c in undecided])
    unproved = [point for index, (point, _, _) in enumerate(undecided) if index not in proved]
    differing += unproved
    clock_pins = [p for p in differing if p[1] in ("CLK", "GCLK")]
    if clock_pins:
        sys.exit(f"clock pins changed, which a cone copy does not cover: {clock_pins[:10]}")

    registers, new_endpoints = new_register_records(frozen, changed, frozen_points, changed_points, changed_cones)

    gates = set()
    leaves = {}
    records = list(registers)
    for _, name, pin, net in new_endpoints:
        records.append(["endpoint", name, pin, net])
        cone_gates, cone_leaves = changed_cones.cone(net)
        gates |= cone_gates
        leaves.update(cone_leaves)
    for point in differing:
        name, pin = changed_points[point]
        net = endpoint_net(changed, point, changed_points[point])
        records.append(["endpoint", "port" if name == "port" else name, pin, net])
        cone_gates, cone_leaves = changed_cones.cone(net)
        gates |= cone_gates
        leaves.update(cone_leaves)
    for net, leaf in sorted(leaves.items()):
        if leaf[0] == "register":
            leaf = ("register", changed.driver[net][0], leaf[2])
        if leaf[0] == "undriven":
            sys.exit(f"net {net} in a changed cone has no driver")
        records.append(["leaf", net, *leaf])
    for name in sorted(gates):
        master, pins = changed.instances[name]
        records.append(["gate", name, master] + [word for pin in sorted(pins) for word in (pin, pins[pin])])

    with open(patch_path, "w") as patch:
        for record in records:
            patch.write("\t".join(record) + "\n")

    print(f"{len(frozen_points)} endpoints: {same_shape} of the same form, {len(proved)} proved equal, "
          f"{len(differing)} changed ({len(unproved)} of them not proved equal)")
    if registers:
        print(f"{len(registers)} new registers with {len(new_endpoints)} data pins")
    for _, name, master, sibling in registers:
        print(f"new register {name} ({master}), clocked as {sibling}")
    for point in differing:
        kind = "not proved equal" if point in unproved else "other response"
        print(f"changed {changed_points[point][0]} {point[1]} ({kind})")
    print(f"cones: {len(gates)} gates, {len(leaves)} leaf nets")


if __name__ == "__main__":
    arguments = sys.argv[1:]
    allow_new = arguments[:1] == ["--new-registers"]
    if allow_new:
        arguments = arguments[1:]
    if len(arguments) < 4:
        sys.exit(__doc__)
    main(arguments[0], arguments[1], arguments[2], arguments[3:], allow_new)
