import glob
import gzip
import math
import os
import re


class NetlistError(Exception):
    pass


def platform_liberty(corner="TT"):
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    paths = []
    for vt in ("LVT", "RVT", "SLVT"):
        found = [path for path in sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_*_{vt}_{corner}_nldm_*.lib*")))
                 if "FAKE" not in path]
        if not found:
            raise NetlistError(f"no {vt} Liberty at {corner} in {folder}")
        paths += found
    paths += [os.path.join(folder, f"{name}.lib") for name in ("fakeregfile_64x64", "fakeram_256x64", "fakeram7_256x32")]
    return paths


def group_name(line):
    match = re.match(r"\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", line)
    return (match.group(1), match.group(2).strip()) if match else (None, None)


def read_liberty(paths):
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise NetlistError(f"missing Liberty {path}")
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            depth = 0
            cell = pin = power = None
            cell_depth = pin_depth = power_depth = 0
            for line in text:
                kind, name = group_name(line)
                if kind == "cell" and cell is None:
                    cell = {"area": None, "pins": {}, "kind": "logic", "source": path, "clock_energy": {}}
                    cells[name] = cell
                    cell_depth = depth
                elif kind in ("pin", "bus") and cell is not None and pin is None:
                    pin = cell["pins"].setdefault(name, {"direction": None, "function": None, "clock": False})
                    pin_name = name
                    pin_depth = depth
                elif kind in ("ff", "latch") and cell is not None:
                    cell["kind"] = "register"
                elif kind == "memory" and cell is not None:
                    cell["kind"] = "memory"
                elif kind in ("rise_power", "fall_power") and pin is not None and pin["clock"] and cell["kind"] == "memory":
                    power = []
                    power_depth = depth
                elif cell is not None and pin is None:
                    if re.match(r"\s*area\s*:", line):
                        cell["area"] = float(line.split(":")[1].strip(" ;\n"))
                    elif re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                        cell["kind"] = "clock gate"
                elif pin is not None:
                    setting = re.match(r"\s*(direction|function|clock|clock_gate_\w+_pin)\s*:\s*\"?([^\";]*)\"?", line)
                    if setting:
                        key, value = setting.group(1), setting.group(2).strip()
                        if key == "direction" and pin["direction"] is None:
                            pin["direction"] = value
                        elif key == "function":
                            pin["function"] = value
                        elif key in ("clock", "clock_gate_clock_pin") and value == "true":
                            pin["clock"] = True
                        elif key.startswith("clock_gate_"):
                            pin[key] = value == "true"
                    if power is not None and "values" in line:
                        power += [float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", line.split("values")[1])]
                depth += line.count("{") - line.count("}")
                if power is not None and depth <= power_depth:
                    if power:
                        cell["clock_energy"].setdefault(pin_name, []).append(sum(power) / len(power))
                    power = None
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
            if depth != 0:
                raise NetlistError(f"{path}: unbalanced braces")
    return cells


def pin_role(cell, pin):
    info = cell["pins"].get(pin) or cell["pins"].get(re.sub(r"\[\d+\]$", "", pin))
    if info is None:
        bits = [value for name, value in cell["pins"].items() if name.startswith(f"{pin}[")]
        info = bits[0] if bits else None
    if info is None:
        return None
    return info["direction"]


def is_buffer(cell):
    inputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "input"]
    outputs = [pin for pin in cell["pins"].values() if pin["direction"] == "output"]
    if cell["kind"] != "logic" or len(inputs) != 1 or len(outputs) != 1:
        return None
    function = (outputs[0]["function"] or "").replace(" ", "")
    if function == inputs[0]:
        return "buffer"
    if function in (f"!{inputs[0]}", f"!({inputs[0]})", f"({inputs[0]})'"):
        return "inverter"
    return None


def plain(name):
    return name.strip().lstrip("\\").strip()


CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s*|[^()]*?)\s*\)")


def read_verilog(path):
    if not os.path.isfile(path):
        raise NetlistError(f"missing netlist {path}")
    with open(path) as text:
        source = text.read()
    modules = re.findall(r"^\s*module\s+(\S+)", source, re.M)
    if len(modules) != 1:
        raise NetlistError(f"{path}: {len(modules)} modules, one flat module expected")
    body = source.split(";", 1)[1]
    design = {"name": modules[0], "ports": {}, "instances": {}}
    for statement in re.split(r";\s*\n", body):
        words = statement.split(None, 1)
        if not words or words[0] in ("endmodule", "wire"):
            continue
        if words[0] in ("input", "output", "inout"):
            for name in re.findall(r"(\\\S+|[\w$]+)\s*(?:,|$)", re.sub(r"\[\d+:\d+\]", "", words[1])):
                design["ports"][plain(name)] = words[0]
            continue
        if words[0] == "assign":
            raise NetlistError(f"{path}: assign statements are not read: {statement.strip()[:80]}")
        header = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not header:
            raise NetlistError(f"{path}: unparsed statement {statement.strip()[:80]}")
        master, name, connections = header.groups()
        pins = {}
        for pin, value in CONNECTION.findall(connections):
            value = value.strip()
            if value.startswith("{"):
                pins[pin] = [plain(net) for net in re.findall(r"\\\S+\s|[^,{}\s]+", value)]
            elif value:
                pins[pin] = [plain(value)]
        design["instances"][plain(name)] = {"master": master, "pins": pins}
    return design


def connect(design, cells):
    drivers = {}
    loads = {}
    for name, instance in design["instances"].items():
        cell = cells.get(instance["master"])
        if cell is None:
            continue
        for pin, nets in instance["pins"].items():
            direction = pin_role(cell, pin)
            if direction is None:
                raise NetlistError(f"{name}: pin {pin} is not in the Liberty of {instance['master']}")
            for net in nets:
                if net in ("1'b0", "1'b1"):
                    continue
                if direction == "output":
                    drivers[net] = (name, pin)
                else:
                    loads.setdefault(net, []).append((name, pin))
    return drivers, loads


def clock_network(design, cells, clocks):
    # nets of each clock tree with the gate that gates them, instances of the tree
    _, loads = connect(design, cells)
    gate_of = {}
    tree = set()
    waiting = []
    for clock in clocks:
        if clock not in design["ports"]:
            raise NetlistError(f"clock {clock} is not a port of {design['name']}")
        gate_of[clock] = None
        waiting.append(clock)
    while waiting:
        net = waiting.pop()
        for name, pin in loads.get(net, []):
            instance = design["instances"][name]
            cell = cells[instance["master"]]
            if cell["kind"] == "clock gate" and cell["pins"][pin]["clock"]:
                successor = name
            elif is_buffer(cell):
                successor = gate_of[net]
            else:
                continue
            tree.add(name)
            for out, nets in instance["pins"].items():
                if pin_role(cell, out) == "output":
                    for next_net in nets:
                        if next_net not in gate_of:
                            gate_of[next_net] = successor
                            waiting.append(next_net)
    return gate_of, tree


def read_instances(path):
    if not os.path.isfile(path):
        raise NetlistError(f"missing instance report {path}")
    rows = {}
    with open(path) as text:
        header = text.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise NetlistError(f"{path}: unexpected columns {header}")
        for number, line in enumerate(text, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise NetlistError(f"{path}:{number}: {len(fields)} fields")
            try:
                figures = [float(value) for value in fields[2:]]
            except ValueError:
                raise NetlistError(f"{path}:{number}: a figure is missing or not a number: {line.strip()}")
            if not all(math.isfinite(value) for value in figures):
                raise NetlistError(f"{path}:{number}: a figure is not finite: {line.strip()}")
            rows[fields[0]] = {"cell": fields[1], "figures": figures}
    if not rows:
        raise NetlistError(f"{path}: no instances")
    return rows
