"""Registers that read an asynchronously asserted reset they are not cleared by.

A reset synchronizer's output falls at any point of a clock cycle. Where it is a term of the next value or of the
clock enable of a register that it does not also clear, its fall near an edge reaches the register's bits through
paths of different delay, and they can split between the old and the new value. The check reads a synthesized
netlist and, for each synchronizer output in turn, forces that output to 0 and the test inputs to their functional
values, leaves every other net unknown, and propagates constants through the logic. A register whose data or
clock-gate enable cone holds the output passes only if its next value is then a constant (and its clock gate, if
the output reaches that gate's enable, is then open). Outputs that reach a port or a partition pin are listed; a
partition pin fails, because the partition's logic is not read here.
"""
import argparse
import re
import sys

from netlist import NetlistError, connect, platform_liberty, read_liberty, read_verilog

UNKNOWN = None


def parse_states(paths):
    # the ff, latch and clock-gate statements of each sequential cell, which read_liberty keeps no copy of
    import gzip
    states = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            cell = None
            group = None
            depth = 0
            group_depth = 0
            for line in text:
                match = re.match(r"\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", line)
                if match and match.group(1) == "cell":
                    cell = match.group(2).strip()
                elif match and match.group(1) in ("ff", "latch") and cell is not None:
                    group = {"kind": match.group(1), "variables": [name.strip() for name in match.group(2).split(",")]}
                    states[cell] = group
                    group_depth = depth
                elif group is not None:
                    setting = re.match(r"\s*(next_state|data_in|clear|preset|clocked_on|enable)\s*:\s*\"([^\"]*)\"", line)
                    if setting:
                        group[setting.group(1)] = setting.group(2)
                depth += line.count("{") - line.count("}")
                if group is not None and depth <= group_depth:
                    group = None
                if depth <= 1:
                    cell = None
    return states


TOKEN = re.compile(r"\s*(!|\(|\)|\*|&|\+|\||\^|'|[A-Za-z_][\w\[\]]*|[01])")


def evaluate(expression, values):
    # three-valued value of a Liberty boolean expression; values maps pin names to 0, 1 or None
    tokens = TOKEN.findall(expression)
    if "".join(tokens).replace(" ", "") != expression.replace(" ", ""):
        raise NetlistError(f"unparsed Liberty function {expression}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def t_not(value):
        return None if value is None else 1 - value

    def t_and(a, b):
        if a == 0 or b == 0:
            return 0
        if a == 1 and b == 1:
            return 1
        return None

    def t_or(a, b):
        if a == 1 or b == 1:
            return 1
        if a == 0 and b == 0:
            return 0
        return None

    def t_xor(a, b):
        return None if a is None or b is None else a ^ b

    def primary():
        token = take()
        if token == "!":
            value = t_not(primary())
        elif token == "(":
            value = disjunction()
            if take() != ")":
                raise NetlistError(f"unbalanced Liberty function {expression}")
        elif token in ("0", "1"):
            value = int(token)
        else:
            if token not in values:
                raise NetlistError(f"Liberty function {expression} names {token}, which has no value")
            value = values[token]
        while peek() == "'":
            take()
            value = t_not(value)
        return value

    def conjunction():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value = t_and(value, primary())
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value = t_xor(value, conjunction())
        return value

    def disjunction():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = t_or(value, exclusive())
        return value

    result = disjunction()
    if position != len(tokens):
        raise NetlistError(f"unparsed rest of Liberty function {expression}")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the level, one flat module")
    parser.add_argument("--source", default=r"reset_sync\.functional_term$",
                        help="pattern of the synchronizer output nets, each judged on its own")
    parser.add_argument("--functional", nargs="*", default=["test_mode=0", "scan_en=0"],
                        help="ports held at their functional value")
    parser.add_argument("--expect-sources", type=int, required=True, help="synchronizer outputs the netlist must have")
    options = parser.parse_args()

    try:
        paths = platform_liberty("TT")
        cells = read_liberty(paths)
        states = parse_states(paths)
        design = read_verilog(options.netlist)
        drivers, loads = connect(design, cells)
    except NetlistError as error:
        print(f"FAIL {error}")
        return 1

    print(f"netlist {options.netlist}")
    fixed = {}
    for setting in options.functional:
        port, value = setting.split("=")
        if port not in design["ports"]:
            print(f"FAIL {port} is not a port of {design['name']}")
            return 1
        fixed[port] = int(value)

    nets = set(drivers) | set(loads) | set(design["ports"])
    sources = sorted(net for net in nets if re.search(options.source, net))
    if len(sources) != options.expect_sources:
        print(f"FAIL {len(sources)} synchronizer outputs match {options.source}, {options.expect_sources} expected: "
              + " ".join(sources))
        return 1

    # the combinational cells in an order in which each comes after the drivers of its inputs
    logic = {}
    sequential = {}
    unknown_masters = set()
    for name, instance in design["instances"].items():
        cell = cells.get(instance["master"])
        if cell is None:
            unknown_masters.add(instance["master"])
            continue
        if cell["kind"] == "logic":
            logic[name] = instance
        elif cell["kind"] == "clock gate":
            # an integrated gate's latch holds its enable or its test enable while the clock is low
            enables = [pin for pin, info in cell["pins"].items()
                       if info.get("clock_gate_enable_pin") or info.get("clock_gate_test_pin")]
            if not enables:
                print(f"FAIL {name}: {instance['master']} names no enable pin")
                return 1
            states[instance["master"]] = {"kind": "latch", "data_in": "+".join(enables)}
            sequential[name] = instance
        elif cell["kind"] == "register":
            if instance["master"] not in states:
                print(f"FAIL {name}: no ff or latch statement for {instance['master']}")
                return 1
            sequential[name] = instance
    partitions = {name for name, instance in design["instances"].items() if instance["master"] in unknown_masters}

    order = []
    remaining = {}
    ready = []
    for name, instance in logic.items():
        cell = cells[instance["master"]]
        inputs = [net for pin, nets in instance["pins"].items() if cell["pins"].get(pin, {}).get("direction") == "input"
                  for net in nets]
        count = sum(1 for net in inputs if net in drivers and drivers[net][0] in logic)
        remaining[name] = count
        if count == 0:
            ready.append(name)
    while ready:
        name = ready.pop()
        order.append(name)
        instance = logic[name]
        cell = cells[instance["master"]]
        for pin, nets in instance["pins"].items():
            if cell["pins"].get(pin, {}).get("direction") != "output":
                continue
            for net in nets:
                for load, _ in loads.get(net, []):
                    if load in remaining:
                        remaining[load] -= 1
                        if remaining[load] == 0:
                            ready.append(load)
    if len(order) != len(logic):
        print(f"FAIL {len(logic) - len(order)} cells lie on combinational loops")
        return 1

    # gate of each register's clock, through buffers and inverters of the clock network
    gate_of_clock = {}
    for name, instance in sequential.items():
        cell = cells[instance["master"]]
        for pin, info in cell["pins"].items():
            if info["clock"] and info["direction"] == "input" and pin in instance["pins"]:
                net = instance["pins"][pin][0]
                seen = set()
                while net in drivers and net not in seen:
                    seen.add(net)
                    driver, _ = drivers[net]
                    if driver in sequential and cells[design["instances"][driver]["master"]]["kind"] == "clock gate":
                        gate_of_clock[name] = driver
                        break
                    if driver not in logic:
                        break
                    driver_cell = cells[design["instances"][driver]["master"]]
                    inputs = [p for p, i in driver_cell["pins"].items() if i["direction"] == "input"]
                    if len(inputs) != 1:
                        break
                    net = design["instances"][driver]["pins"][inputs[0]][0]

    def values_of(instance, cell, value):
        pins = {}
        for pin, nets in instance["pins"].items():
            if cell["pins"].get(pin, {}).get("direction") == "input":
                net = nets[0]
                pins[pin] = 0 if net == "1'b0" else 1 if net == "1'b1" else value.get(net)
        for pin, info in cell["pins"].items():
            if info["direction"] == "input" and pin not in pins:
                pins[pin] = None
        return pins

    failures = []
    for source in sources:
        # structural reach: nets in the source's forward cone through logic
        reached = {source}
        waiting = [source]
        while waiting:
            net = waiting.pop()
            for load, pin in loads.get(net, []):
                if load in logic:
                    instance = logic[load]
                    cell = cells[instance["master"]]
                    for out, nets in instance["pins"].items():
                        if cell["pins"].get(out, {}).get("direction") == "output":
                            for next_net in nets:
                                if next_net not in reached:
                                    reached.add(next_net)
                                    waiting.append(next_net)

        # constants with the source at 0 and the test inputs functional
        value = {net: None for net in nets}
        value.update(fixed)
        value[source] = 0
        for name in order:
            instance = logic[name]
            cell = cells[instance["master"]]
            pins = values_of(instance, cell, value)
            for out, nets in instance["pins"].items():
                info = cell["pins"].get(out, {})
                if info.get("direction") != "output":
                    continue
                if out in fixed or nets[0] == source:
                    continue
                value[nets[0]] = evaluate(info["function"], pins) if info["function"] else None

        # registers and clock gates whose data or enable pins are reached
        touched = {}
        for name, instance in sequential.items():
            cell = cells[instance["master"]]
            data = [pin for pin, nets in instance["pins"].items()
                    if cell["pins"].get(pin, {}).get("direction") == "input" and not cell["pins"][pin]["clock"]
                    and nets[0] in reached]
            if data:
                touched[name] = data
        cleared = 0
        listed = []
        for name, instance in sorted(sequential.items()):
            cell = cells[instance["master"]]
            state = states[instance["master"]]
            gate = gate_of_clock.get(name)
            through_gate = gate is not None and gate in touched
            if name not in touched and not through_gate:
                continue
            pins = values_of(instance, cell, value)
            next_value = evaluate(state.get("next_state") or state.get("data_in"), pins)
            clear = evaluate(state["clear"], pins) if "clear" in state else 0
            preset = evaluate(state["preset"], pins) if "preset" in state else 0
            if clear == 1 or preset == 1:
                cleared += 1
                continue
            if cell["kind"] == "clock gate":
                # judged through the registers it clocks
                continue
            gate_open = 1
            if through_gate:
                gate_instance = design["instances"][gate]
                gate_cell = cells[gate_instance["master"]]
                gate_state = states[gate_instance["master"]]
                gate_open = evaluate(gate_state.get("data_in") or gate_state.get("next_state"),
                                     values_of(gate_instance, gate_cell, value))
            if next_value is not None and gate_open == 1:
                cleared += 1
                continue
            how = ", ".join(touched.get(name, [])) or "clock gate enable"
            if through_gate and name in touched:
                how += " and clock gate enable"
            listed.append(f"{name} ({instance['master']}) through {how}")
        ports = sorted(net for net in reached if net in design["ports"] and design["ports"][net] == "output")
        partition_pins = sorted(f"{load}/{pin}" for net in reached for load, pin in loads.get(net, []) if load in partitions)
        print(f"source {source}: {cleared} registers cleared by it, {len(listed)} not cleared, "
              f"{len(ports)} output ports, {len(partition_pins)} partition pins")
        for port in ports:
            print(f"  port {port}")
        for line in listed:
            print(f"  FAIL {line}")
            failures.append(f"{source}: {line}")
        for pin in partition_pins:
            print(f"  FAIL partition pin {pin}, whose logic is not read")
            failures.append(f"{source}: partition pin {pin}")

    if failures:
        print(f"FAIL {len(failures)} registers or pins read a reset synchronizer output that does not clear them")
        return 1
    print(f"PASS no register reads a reset synchronizer output that does not clear it ({len(sources)} outputs)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
