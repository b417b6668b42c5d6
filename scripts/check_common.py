import glob
import os
import re
import sys

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def stop(message):
    print("FAIL " + message)
    sys.exit(1)


def need(path):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        stop(f"missing or unreadable input {path}")
    if os.path.getsize(path) == 0:
        stop(f"empty input {path}")
    return path


def finish(name):
    if failures:
        print(f"{name}: FAIL, {len(failures)} finding(s)")
        sys.exit(1)
    print(f"{name}: PASS")
    sys.exit(0)


def tcl_settings(path):
    settings = {}
    with open(need(path)) as source:
        for line in source:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                value = match.group(2)
                if value.startswith("{") and value.endswith("}"):
                    value = value[1:-1].split()
                settings[match.group(1)] = value
    return settings


def read_netlist(path):
    """Ports and instances of the one module of a flat netlist."""
    text = open(need(path)).read()
    modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
    if len(modules) != 1:
        stop(f"{path}: expected one module, found {len(modules)}")
    body = text[text.index("module"):]
    end = body.rfind("endmodule")
    if end < 0:
        stop(f"{path}: no endmodule")
    body = body[:end]
    header, _, body = body.partition(";")
    ports = {}
    instances = {}
    for statement in split_statements(body):
        words = statement.split(None, 1)
        if not words:
            continue
        keyword = words[0]
        if keyword in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(?:wire\s*)?(?:\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            if not match:
                stop(f"{path}: unparsed port declaration '{statement[:80]}'")
            direction, high, low, names = match.groups()
            width = abs(int(high) - int(low)) + 1 if high is not None else 1
            for name in names.split(","):
                ports[name.strip()] = (direction, width, int(low) if low is not None else None)
        elif keyword in ("wire", "supply0", "supply1", "tri"):
            continue
        elif keyword == "assign":
            # a plain connection, kept as a buffer named "assign" so that traces pass through it
            match = re.match(r"assign\s+(\\\S+|[\w\[\]$.]+)\s*=\s*(\\\S+|[\w\[\]$.']+)\s*$", statement)
            if not match:
                stop(f"{path}: unparsed assign '{statement[:80]}'")
            instances[f"assign {len(instances)}"] = ("assign", {"A": match.group(2).strip(), "Y": match.group(1).strip()})
        else:
            match = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                stop(f"{path}: unparsed statement '{statement[:80]}'")
            master, name, connections = match.groups()
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)?[^()]*?)\s*\)", connections):
                pins[pin] = net.strip()
            if connections.strip() and not pins:
                stop(f"{path}: unparsed connections of {name}")
            instances[name.lstrip("\\")] = (master, pins)
    if not instances:
        stop(f"{path}: no instance found")
    return header.split("(", 1)[0].split()[-1], ports, instances


def split_statements(body):
    statement = []
    for line in body.splitlines():
        stripped = line.split("//", 1)[0]
        if not stripped.strip():
            continue
        statement.append(stripped)
        if stripped.rstrip().endswith(";"):
            yield " ".join(statement).strip().rstrip(";").strip()
            statement = []
    if "".join(statement).strip():
        stop("netlist ends inside a statement")


def netlist_masters(instances):
    counts = {}
    for master, _ in instances.values():
        counts[master] = counts.get(master, 0) + 1
    return counts


def dont_use_patterns(root):
    path = need(os.path.join(root, "flow", "tech", "dont_use.txt"))
    patterns = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if re.match(r"^\s*(#|$)", line):
                continue
            words = line.split(None, 2)
            if len(words) < 3:
                stop(f"{path}:{number}: expected pattern, place and reason")
            patterns.append((words[0], words[1], words[2].strip()))
    if not patterns:
        stop(f"{path}: no pattern")
    return patterns


def clock_cells(root):
    path = need(os.path.join(root, "flow", "tech", "clock_cells.txt"))
    cells = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if re.match(r"^\s*(#|$)", line):
                continue
            words = line.split()
            if len(words) != 2:
                stop(f"{path}:{number}: expected role and cell")
            cells[words[1]] = words[0]
    if not cells:
        stop(f"{path}: no cell")
    return cells


def liberty_files(folder):
    files = sorted(glob.glob(os.path.join(folder, "*.lib")))
    if not files:
        stop(f"no Liberty file in {folder}")
    return files
