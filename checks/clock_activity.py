#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

import netlist

ENTRY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
REGISTER = re.compile(r"(\[\d+\])*(\$_\w+)?$")

# enable pins of the kit's SRAMs, by what a high level means
ENABLES = {
    "fakeregfile_64x64": [("read", "ren_in"), ("write", "wen_in")],
    "fakeram_256x64": [("access", "ce_in"), ("write", "we_in")],
    "fakeram7_256x32": [("access", "ce_in"), ("write", "we_in")],
}


def read_activity(path):
    if not os.path.isfile(path):
        raise netlist.NetlistError(f"missing activity {path}")
    activity = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            # the lines after the table apply it in the timer
            if not line.startswith('set "::so::activity('):
                continue
            match = ENTRY.match(line.strip())
            if not match:
                raise netlist.NetlistError(f"{path}:{number}: unparsed line {line.strip()[:80]}")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                activity[name] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise netlist.NetlistError(f"{path}:{number}: unparsed figures {line.strip()[:80]}")
    if not activity:
        raise netlist.NetlistError(f"{path}: no activity")
    return activity


def pin_activity(activity, instance, pin):
    key = f"{instance}.{pin}"
    if key not in activity:
        raise netlist.NetlistError(f"no activity for {key}")
    return activity[key]


def instance_power(power, name):
    if name not in power:
        raise netlist.NetlistError(f"no power figure for {name}")
    return power[name]


def register_name(instance):
    return REGISTER.sub("", instance)


def feeds_back(design, cells, drivers, name):
    instance = design["instances"][name]
    outputs = {net for pin, nets in instance["pins"].items()
               if netlist.pin_role(cells[instance["master"]], pin) == "output" for net in nets}
    seen = set()
    waiting = list(instance["pins"]["D"])
    while waiting:
        net = waiting.pop()
        if net in outputs:
            return True
        if net in seen or net not in drivers:
            continue
        seen.add(net)
        driver = design["instances"][drivers[net][0]]
        cell = cells[driver["master"]]
        if cell["kind"] != "logic":
            continue
        for pin, nets in driver["pins"].items():
            if netlist.pin_role(cell, pin) == "input":
                waiting += nets
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="the sign-off run's folder, with activity/activity.tcl")
    parser.add_argument("--netlist", required=True, help="final netlist of the level")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--design", required=True, help="the level's design.json, for the clock's period")
    arguments = parser.parse_args()

    try:
        with open(os.path.join(arguments.run, "report.json")) as text:
            report = json.load(text)
        workload_ns = report["figures"]["workload_ns"]
        with open(arguments.design) as text:
            clocks = {clock["port"]: clock["period_ns"] for clock in json.load(text)["clocks"]}
        if arguments.clock not in clocks:
            raise netlist.NetlistError(f"{arguments.design} has no clock {arguments.clock}")
        stated_ns = clocks[arguments.clock]
        activity = read_activity(os.path.join(arguments.run, "activity", "activity.tcl"))
        rows = netlist.read_instances(os.path.join(arguments.run, "power", "instances.tsv"))
        power = {name: 1000 * row["figures"][3] for name, row in rows.items()}
        cells = netlist.read_liberty(netlist.platform_liberty())
        design = netlist.read_verilog(arguments.netlist)
        gate_of, tree = netlist.clock_network(design, cells, [arguments.clock])
        drivers, _ = netlist.connect(design, cells)
        if arguments.clock not in activity:
            raise netlist.NetlistError(f"no activity for the clock port {arguments.clock}")
    except (netlist.NetlistError, OSError, ValueError, KeyError) as error:
        print(f"FAIL {error}")
        return 1

    # toggles of the clock port give the cycle rate; the workload must run at the stated period
    clock_rate = activity[arguments.clock][0]
    cycle_rate = clock_rate / 2
    period_ns = 1e9 / cycle_rate
    cycles = workload_ns / period_ns
    passed = abs(period_ns - stated_ns) <= 0.01 * stated_ns
    print(f"run {arguments.run}, netlist {arguments.netlist}")
    print(f"{'ok' if passed else 'FAIL'} {arguments.clock} at {period_ns:.4f} ns (stated {stated_ns} ns), "
          f"{workload_ns:.1f} ns of workload, {cycles:.0f} cycles")

    try:
        # SRAMs: clocked, read and written cycles
        print()
        print("SRAM: share of cycles with each clock pin toggling, and with each enable high")
        sram_total = idle_total = 0.0
        for name, instance in sorted(design["instances"].items()):
            cell = cells.get(instance["master"])
            if cell is None or cell["kind"] != "memory":
                continue
            enables = ENABLES.get(instance["master"])
            if enables is None:
                raise netlist.NetlistError(f"{name}: no enable pins known for {instance['master']}")
            shares = {label: pin_activity(activity, name, pin)[1] for label, pin in enables}
            clock_mw = 0.0
            clocked = []
            for pin, energies in sorted(cell["clock_energy"].items()):
                rate = pin_activity(activity, name, pin)[0]
                clocked.append(f"{pin} {100 * rate / clock_rate:.1f}%")
                # energy per edge in pJ times edges per second
                pin_mw = sum(energies) / len(energies) * rate * 1e-9
                clock_mw += pin_mw
                used = shares["read"] if pin == "rclk" else shares["write"] if pin == "wclk" else shares.get("access", 1.0)
                idle_total += pin_mw * (1 - used)
            sram_total += clock_mw
            enabled = ", ".join(f"{label} {100 * share:.2f}%" for label, share in shares.items())
            print(f"  {name} ({instance['master']}): {', '.join(clocked)}; {enabled}; clock pins {clock_mw:.3f} mW "
                  f"of the instance's {instance_power(power, name):.3f} mW")
        print(f"  clock pins of all SRAMs {sram_total:.3f} mW, of which {idle_total:.3f} mW at edges with the "
              f"pin's port not enabled")

        # clock gates: cycles passed against cycles clocked
        registers = {name for name, instance in design["instances"].items()
                     if cells.get(instance["master"], {}).get("kind") == "register"}
        under = {}
        for name in registers:
            clock_net = design["instances"][name]["pins"]["CLK"][0]
            if clock_net not in gate_of:
                raise netlist.NetlistError(f"{name}: clock net {clock_net} is not on {arguments.clock}'s tree")
            under.setdefault(gate_of[clock_net], []).append(name)
        groups = {}
        for gate in sorted(tree):
            instance = design["instances"][gate]
            if cells[instance["master"]]["kind"] != "clock gate":
                continue
            gated_rate = pin_activity(activity, gate, "GCLK")[0]
            in_rate = pin_activity(activity, gate, "CLK")[0]
            enable_duty = pin_activity(activity, gate, "ENA")[1]
            share = gated_rate / in_rate if in_rate else 0.0
            if abs(share - enable_duty) > 0.01:
                print(f"  note: {gate} passes {100 * share:.2f}% of edges with ENA high {100 * enable_duty:.2f}% of the time")
            flops = under.get(gate, [])
            key = " ".join(sorted({register_name(flop) for flop in flops})) or "(no registers)"
            entry = groups.setdefault(key, {"gates": 0, "flops": 0, "shares": [], "power": 0.0})
            entry["gates"] += 1
            entry["flops"] += len(flops)
            entry["shares"].append(share)
            entry["power"] += instance_power(power, gate) + sum(instance_power(power, flop) for flop in flops)
        print()
        print("clock gates by the registers they clock: gates, flops, share of cycles enabled (mean, low to high), "
              "power of gates and flops")
        for key, entry in sorted(groups.items(), key=lambda item: -sum(item[1]["shares"]) / len(item[1]["shares"])):
            shares = entry["shares"]
            print(f"  {key}: {entry['gates']} gates, {entry['flops']} flops, {100 * sum(shares) / len(shares):.2f}% "
                  f"({100 * min(shares):.2f} to {100 * max(shares):.2f}), {entry['power']:.3f} mW")

        # registers on the ungated clock, with or without a path from their own output to D
        kinds = {"hold or compute": {}, "load every cycle": {}}
        for name in sorted(under.get(None, [])):
            kind = "hold or compute" if feeds_back(design, cells, drivers, name) else "load every cycle"
            instance = design["instances"][name]
            outputs = [pin for pin in instance["pins"] if netlist.pin_role(cells[instance["master"]], pin) == "output"]
            changes = pin_activity(activity, name, outputs[0])[0] / cycle_rate
            entry = kinds[kind].setdefault(register_name(name), {"flops": 0, "changes": 0.0, "power": 0.0})
            entry["flops"] += 1
            entry["changes"] += changes
            entry["power"] += instance_power(power, name)
        counts = {kind: sum(entry["flops"] for entry in groups.values()) for kind, groups in kinds.items()}
        gated = len(registers) - len(under.get(None, []))
        print()
        print(f"registers: {len(registers)} flops, {gated} behind a clock gate, {len(under.get(None, []))} on the "
              f"ungated clock: {counts['hold or compute']} with a path from their own output to D (hold or compute), "
              f"{counts['load every cycle']} without one (load every cycle)")
        for kind, groups in kinds.items():
            print(f"ungated registers that {kind}: flops, share of cycles their output changes (mean), power")
            for key, entry in sorted(groups.items(), key=lambda item: -item[1]["power"]):
                print(f"  {key}: {entry['flops']}, {100 * entry['changes'] / entry['flops']:.2f}%, {entry['power']:.3f} mW")
            print(f"  all: {counts[kind]} flops, {sum(entry['power'] for entry in groups.values()):.3f} mW")
    except (netlist.NetlistError, KeyError, IndexError) as error:
        print(f"FAIL {error}")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
