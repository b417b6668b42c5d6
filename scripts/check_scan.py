#!/usr/bin/env python3
"""usage: check_scan.py NETLIST LIBERTY_DIR OUT_DIR MACRO_MODEL... -- SIMULATOR...

SIMULATOR gets the path of the file list as its last argument.
"""

import os
import random
import re
import shlex
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import fail, finish, liberty_files, need, read_netlist, stop, tcl_settings

PATTERN_EXTRA = 96


# liberty
def read_liberty(files):
    cells = {}
    for path in files:
        cell = None
        pin = None
        group = None
        depth = 0
        with open(need(path)) as source:
            for line in source:
                bare = re.sub(r'"[^"]*"', '""', line)
                if depth == 1:
                    match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                    if match:
                        cell = {"pins": {}, "ff": None, "latch": None, "icg": False}
                        cells[match.group(1)] = cell
                elif depth == 2 and cell is not None:
                    match = re.match(r"\s*(pin|ff|latch|statetable)\s*\(([^)]*)\)", line)
                    if match:
                        kind, names = match.groups()
                        if kind == "pin":
                            pin = {"direction": None, "function": None, "roles": set()}
                            cell["pins"][names.strip().strip('"')] = pin
                            group = pin
                        elif kind in ("ff", "latch"):
                            group = {"vars": [name.strip().strip('"') for name in names.split(",")]}
                            cell[kind] = group
                        else:
                            group = None
                    elif re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                        cell["icg"] = True
                elif depth == 3 and group is not None:
                    match = re.match(r'\s*(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
                    if match:
                        key, value = match.groups()
                        if key.startswith("clock_gate_") and key.endswith("_pin") and value.strip() == "true":
                            group["roles"].add(key[len("clock_gate_"):-len("_pin")])
                        else:
                            group[key] = value.strip()
                depth += bare.count("{") - bare.count("}")
                if depth <= 2:
                    group = None if depth < 2 else group
                if depth <= 1:
                    cell = None if depth < 1 else cell
        if depth != 0:
            stop(f"{path}: braces do not balance")
    if not cells:
        stop("no cell in the Liberty files")
    return cells


def expression(function, names):
    """A Liberty function as a Verilog expression over the given names."""
    tokens = re.findall(r"\w+|[!'*&+|^()]|\S", function)
    out = []
    previous = None
    for token in tokens:
        if token == "'":
            if not out:
                stop(f"unparsed function '{function}'")
            out.insert(find_operand_start(out), "~")
            previous = "operand"
            continue
        operand = re.fullmatch(r"\w+", token) is not None
        if (operand or token in "(!") and previous == "operand":
            out.append("&")
        if operand:
            if token in ("0", "1"):
                out.append("1'b" + token)
            elif token in names:
                out.append(names[token])
            else:
                stop(f"function '{function}' names {token}, which is no pin or state")
            previous = "operand"
        elif token == ")":
            out.append(")")
            previous = "operand"
        elif token in ("(", "!"):
            out.append("(" if token == "(" else "~")
            previous = None
        elif token in "*&":
            out.append("&")
            previous = None
        elif token in "+|":
            out.append("|")
            previous = None
        elif token == "^":
            out.append("^")
            previous = None
        else:
            stop(f"unparsed function '{function}'")
    return " ".join(out)


def find_operand_start(out):
    if out[-1] != ")":
        return len(out) - 1
    depth = 0
    for index in range(len(out) - 1, -1, -1):
        depth += out[index] == ")"
        depth -= out[index] == "("
        if depth == 0:
            return index
    stop("unbalanced function")


def evaluate(function, values):
    text = expression(function, {name: name for name in values})
    text = text.replace("1'b1", "1").replace("1'b0", "0").replace("~", "1^")
    return eval(text, {}, dict(values)) & 1


# models
def cell_model(name, cell):
    pins = cell["pins"]
    inputs = [pin for pin, item in pins.items() if item.get("direction") == "input"]
    outputs = [pin for pin, item in pins.items() if item.get("direction") == "output"]
    lines = [f"module {name} ({', '.join(inputs + outputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]
    names = {pin: pin for pin in inputs}
    if cell["icg"]:
        roles = {role: pin for pin, item in pins.items() for role in item["roles"]}
        if set(roles) != {"clock", "enable", "test", "out"}:
            stop(f"{name}: clock gate pins {sorted(roles)}")
        lines += ["  reg enable_latched;",
                  f"  always @(*) if (!{roles['clock']}) enable_latched = {roles['enable']} | {roles['test']};",
                  f"  assign {roles['out']} = {roles['clock']} & enable_latched;"]
    elif cell["ff"] or cell["latch"]:
        kind = "ff" if cell["ff"] else "latch"
        group = cell[kind]
        state, inverse = group["vars"]
        names.update({state: "state", inverse: "~state"})
        lines.append("  reg state;")
        clear = expression(group["clear"], names) if "clear" in group else None
        preset = expression(group["preset"], names) if "preset" in group else None
        both = {"L": "1'b0", "H": "1'b1", "N": "state", "T": "~state", "X": "1'bx"}.get(group.get("clear_preset_var1", "X"), "1'bx")
        if kind == "ff":
            data = expression(group["next_state"], names)
            events = [expression(group["clocked_on"], names)] + [term for term in (clear, preset) if term]
            lines.append("  always @(" + " or ".join(f"posedge ({term})" for term in events) + ")")
        else:
            data = expression(group["data_in"], names)
            enable = expression(group["enable"], names)
            lines.append("  always @(*)")
        body = []
        if clear and preset:
            body.append(f"if (({clear}) && ({preset})) state <= {both};")
        if clear:
            body.append(f"{'else ' if body else ''}if ({clear}) state <= 1'b0;")
        if preset:
            body.append(f"{'else ' if body else ''}if ({preset}) state <= 1'b1;")
        if kind == "ff":
            body.append(f"{'else ' if body else ''}state <= {data};")
        else:
            body.append(f"{'else ' if body else ''}if ({enable}) state <= {data};")
        lines.append("    " + "\n    ".join(body))
    for pin in outputs:
        function = pins[pin].get("function")
        if cell["icg"]:
            continue
        if function is None:
            stop(f"{name}/{pin} has no function")
        lines.append(f"  assign {pin} = {expression(function, names)};")
    lines.append("endmodule")
    return "\n".join(lines)


# chains
def main(arguments):
    if "--" not in arguments or len(arguments) < 5:
        print(__doc__)
        sys.exit(2)
    split = arguments.index("--")
    netlist, liberty_dir, out_dir, *macro_models = arguments[:split]
    simulator = arguments[split + 1:]
    if not simulator:
        stop("no simulator command")
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    config = tcl_settings(os.path.join(root, "flow", "config.tcl"))
    sync_master = config["reset_sync_master"]
    global CHAIN_CLOCKS
    CHAIN_CLOCKS = ["clk"] * int(config["scan_chains_core"]) + ["ring_clk"] * int(config["scan_chains_ring"])
    chain_count = len(CHAIN_CLOCKS)

    top, ports, instances = read_netlist(netlist)
    cells = read_liberty(liberty_files(liberty_dir))
    cells["assign"] = {"pins": {"A": {"direction": "input", "function": None, "roles": set()},
                                "Y": {"direction": "output", "function": "A", "roles": set()}},
                       "ff": None, "latch": None, "icg": False}
    print(f"{netlist}: {len(instances)} instances")

    loads = {}
    drivers = {}
    for name, (master, pins) in instances.items():
        cell = cells.get(master)
        for pin, net in pins.items():
            if not net:
                continue
            direction = cell["pins"].get(pin, {}).get("direction") if cell else None
            if direction == "output":
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    def single_input(master):
        cell = cells.get(master)
        if not cell or cell["ff"] or cell["latch"] or cell["icg"]:
            return None
        inputs = [pin for pin, item in cell["pins"].items() if item["direction"] == "input"]
        outputs = [pin for pin, item in cell["pins"].items() if item["direction"] == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        function = cell["pins"][outputs[0]].get("function", "")
        inverts = [evaluate(function, {inputs[0]: value}) for value in (0, 1)]
        if inverts == [0, 1]:
            return inputs[0], outputs[0], 0
        if inverts == [1, 0]:
            return inputs[0], outputs[0], 1
        return None

    def scan_flop(master):
        cell = cells.get(master)
        return cell is not None and cell["ff"] is not None and "SI" in cell["pins"] and "SE" in cell["pins"]

    flop_polarity = {}

    def flop_inversion(master):
        if master not in flop_polarity:
            cell = cells[master]
            state, inverse = cell["ff"]["vars"]
            outputs = [pin for pin, item in cell["pins"].items() if item["direction"] == "output"]
            if len(outputs) != 1:
                stop(f"{master}: scan flop with outputs {outputs}")
            values = []
            for bit in (0, 1):
                inputs = {pin: 0 for pin, item in cell["pins"].items() if item["direction"] == "input"}
                inputs.update({"SE": 1, "SI": bit})
                stored = evaluate(cell["ff"]["next_state"], inputs)
                values.append(evaluate(cell["pins"][outputs[0]]["function"], {state: stored, inverse: 1 - stored}))
            if values not in ([0, 1], [1, 0]):
                stop(f"{master}: SI does not reach {outputs[0]} in shift")
            flop_polarity[master] = (outputs[0], values[0])
        return flop_polarity[master]

    def next_stages(net, inversions, seen):
        found = []
        for name, pin in loads.get(net, []):
            master = instances[name][0]
            if scan_flop(master) and pin == "SI":
                found.append(("flop", name, inversions))
                continue
            through = single_input(master)
            if through and pin == through[0] and name not in seen:
                seen.add(name)
                output_net = instances[name][1].get(through[1])
                found += next_stages(output_net, inversions + through[2], seen)
        port = re.fullmatch(r"scan_out\[(\d+)\]", net or "")
        if port:
            found.append(("port", int(port.group(1)), inversions))
        return found

    def clock_root(net):
        seen = set()
        while net not in ("clk", "ring_clk"):
            if net in seen or net not in drivers:
                return net
            seen.add(net)
            name, pin = drivers[net]
            master, pins = instances[name]
            cell = cells[master]
            through = single_input(master)
            if through:
                net = pins[through[0]]
            elif cell["icg"]:
                clock_pin = [pin for pin, item in cell["pins"].items() if "clock" in item["roles"]][0]
                net = pins[clock_pin]
            else:
                return f"{name} ({master})"
        return net

    chains = []
    on_chain = {}
    for index in range(chain_count):
        net = f"scan_in[{index}]"
        flops = []
        parity = 0
        end = None
        while True:
            stages = next_stages(net, 0, set())
            if len(stages) != 1:
                fail(f"chain {index} {'breaks' if not stages else 'forks'} after {len(flops)} flops")
                break
            kind, target, inversions = stages[0]
            parity ^= inversions & 1
            if kind == "port":
                end = target
                break
            if target in on_chain:
                fail(f"chain {index} reaches {target}, already on chain {on_chain[target]}")
                break
            on_chain[target] = index
            flops.append(target)
            output, inverts = flop_inversion(instances[target][0])
            parity ^= inverts
            net = instances[target][1].get(output)
        if end != index:
            fail(f"chain {index} from scan_in[{index}] ends at scan_out[{end}]")
        roots = {}
        for flop in flops:
            root = clock_root(instances[flop][1].get("CLK"))
            roots[root] = roots.get(root, 0) + 1
        if set(roots) != {CHAIN_CLOCKS[index]}:
            fail(f"chain {index} is clocked by {roots}, planned {CHAIN_CLOCKS[index]}")
        chains.append((len(flops), parity))
        print(f"chain {index}: {len(flops)} flops on {CHAIN_CLOCKS[index]}, "
              f"{'inverting' if parity else 'not inverting'} from scan_in to scan_out")

    # flops off the chains
    sequential = {name: master for name, (master, _) in instances.items()
                  if master in cells and (cells[master]["ff"] or cells[master]["latch"])}
    off = sorted(name for name in sequential if name not in on_chain)
    synchronizers = [name for name in off if sequential[name] == sync_master]
    others = [name for name in off if sequential[name] != sync_master]
    print(f"{len(sequential)} flops, {len(on_chain)} on chains, {len(off)} off the chains:")
    for name in off:
        print(f"  {name} ({sequential[name]})")
    if others:
        fail(f"{len(others)} flops other than {sync_master} are on no chain")
    if not synchronizers:
        fail(f"no {sync_master} synchronizer flop was found off the chains")
    if any(sequential[name] == sync_master for name in on_chain):
        fail(f"a {sync_master} synchronizer flop is on a chain")

    # models
    os.makedirs(out_dir, exist_ok=True)
    macro_modules = {}
    for path in macro_models:
        for module in re.findall(r"^\s*module\s+(\w+)", open(need(path)).read(), re.M):
            macro_modules[module] = path
    models = []
    for master in sorted({master for master, _ in instances.values()}):
        if master in macro_modules or master == "assign":
            continue
        if master in cells:
            models.append(cell_model(master, cells[master]))
        elif all(not pins for item_master, pins in instances.values() if item_master == master):
            models.append(f"module {master} ();\nendmodule")
        else:
            fail(f"{master} has no Liberty view and no model")
    cell_file = os.path.join(out_dir, "cells.v")
    with open(cell_file, "w") as output:
        output.write("\n\n".join(models) + "\n")

    # testbench
    bench_file = os.path.join(out_dir, "scan_tb.sv")
    with open(bench_file, "w") as output:
        output.write(testbench(top, ports, chains))
    list_file = os.path.join(out_dir, "files.f")
    with open(list_file, "w") as output:
        output.write("\n".join([os.path.abspath(cell_file)] + [os.path.abspath(path) for path in macro_models]
                               + [os.path.abspath(netlist), os.path.abspath(bench_file)]) + "\n")
    if any(length == 0 for length, _ in chains):
        fail("a chain has no flop, so nothing is simulated")
        finish("check_scan")

    # simulation
    log_file = os.path.join(out_dir, "sim.log")
    command = simulator + [list_file]
    print("running " + " ".join(shlex.quote(word) for word in command))
    with open(log_file, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    text = open(log_file).read()
    for line in text.splitlines():
        if line.startswith(("SCAN ", "chain ")):
            print("  " + line)
    if result.returncode != 0:
        fail(f"the simulator exited with {result.returncode} (see {log_file})")
    shifted = re.findall(r"^chain (\d+) shifted (\d+) bits", text, re.M)
    if sorted(int(index) for index, _ in shifted) != list(range(chain_count)):
        fail(f"{log_file} reports {len(shifted)} of {chain_count} chains")
    if not re.search(r"^SCAN PASS", text, re.M):
        fail(f"{log_file} has no SCAN PASS line")
    finish("check_scan")


def testbench(top, ports, chains):
    generator = random.Random(7)
    lines = ["`timescale 1ns/1ps", "", "module scan_tb;", ""]
    for name, (direction, width, low) in ports.items():
        vector = f"[{low + width - 1}:{low}] " if low is not None else ""
        lines.append(f"  {'logic' if direction == 'input' else 'wire'} {vector}{name};")
    lines.append("  int errors;")
    lines.append("")
    connections = ",\n".join(f"    .{name}({name})" for name in ports)
    lines += [f"  {top} dut (", connections, "  );", ""]

    # alternating and walking-one head, then random bits
    for index, (length, parity) in enumerate(chains):
        count = length + PATTERN_EXTRA
        bits = [index & 1 ^ (k & 1) for k in range(8)] + [int(k == index) for k in range(8)]
        bits += [generator.getrandbits(1) for _ in range(count - len(bits))]
        text = "".join(str(bit) for bit in reversed(bits))
        lines.append(f"  localparam int LENGTH_{index} = {length};")
        lines.append(f"  localparam int COUNT_{index} = {count};")
        lines.append(f"  localparam logic INVERT_{index} = 1'b{parity};")
        lines.append(f"  localparam logic [{count - 1}:0] PATTERN_{index} = {count}'b{text};")
    lines.append("")

    inputs = [name for name, (direction, _, _) in ports.items() if direction == "input"]
    zero = "'0"
    held = {"scan_en": "1'b1", "test_mode": "1'b1", "rst_n": "1'b1", "ring_rst_n": "1'b1"}
    lines.append("  initial begin")
    lines.append("    errors = 0;")
    for name in inputs:
        lines.append(f"    {name} = {held.get(name, zero)};")
    lines.append("  end")
    lines.append("")

    # clk chains shift with ring_clk stopped, then the ring chain with clk stopped
    for group, clock in (("core", "clk"), ("ring", "ring_clk")):
        members = [index for index in range(len(chains)) if CHAIN_CLOCKS[index] == clock]
        still = [index for index in range(len(chains)) if CHAIN_CLOCKS[index] != clock]
        longest = max(chains[index][0] + PATTERN_EXTRA for index in members)
        lines.append(f"  task automatic shift_{group};")
        lines.append("    logic [7:0] held;")
        for index in members:
            lines.append(f"    int errors_{index} = 0;")
        lines.append(f"    for (int edge_count = 0; edge_count <= {longest}; edge_count++) begin")
        for index in members:
            lines.append(f"      if (edge_count >= LENGTH_{index} && edge_count < COUNT_{index} && "
                         f"scan_out[{index}] !== (PATTERN_{index}[edge_count - LENGTH_{index}] ^ INVERT_{index})) begin")
            lines.append(f"        if (errors_{index} < 5) $display(\"chain {index}: bit %0d out as %b\", edge_count - LENGTH_{index}, scan_out[{index}]);")
            lines.append(f"        errors_{index}++;")
            lines.append("      end")
        for index in members:
            lines.append(f"      scan_in[{index}] = edge_count < COUNT_{index} ? PATTERN_{index}[edge_count] : 1'b0;")
        lines.append("      held = scan_out;")
        lines.append(f"      #2.5 {clock} = 1'b1;")
        lines.append(f"      #2.5 {clock} = 1'b0;")
        for index in still:
            lines.append(f"      if (scan_out[{index}] !== held[{index}]) begin")
            lines.append(f"        if (errors < 5) $display(\"chain {index}: moved on {clock}\");")
            lines.append("        errors++;")
            lines.append("      end")
        lines.append("    end")
        for index in members:
            lines.append(f"    $display(\"chain {index} shifted %0d bits through %0d flops, %0d wrong\", "
                         f"COUNT_{index}, LENGTH_{index}, errors_{index});")
            lines.append(f"    errors += errors_{index};")
        lines.append("  endtask")
        lines.append("")

    lines += ["  initial begin",
              "    #1;",
              "    shift_core();",
              "    shift_ring();",
              "    if (errors == 0) $display(\"SCAN PASS\");",
              "    else $error(\"SCAN FAIL: %0d wrong bits\", errors);",
              "    $finish;",
              "  end",
              "",
              "endmodule",
              ""]
    return "\n".join(lines)


if __name__ == "__main__":
    main(sys.argv[1:])
