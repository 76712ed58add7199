#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

import netlist

ENTRY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
REGISTER = re.compile(r"(\[\d+\])*(\$_\w+)?$")
APPLY = "sta::set_power_pin_activity"

# enable pins of the kit's SRAMs, by what a high level means
ENABLES = {
    "fakeregfile_64x64": [("read", "ren_in"), ("write", "wen_in")],
    "fakeram_256x64": [("access", "ce_in"), ("write", "we_in")],
    "fakeram7_256x32": [("access", "ce_in"), ("write", "we_in")],
}

# clock pin of each port of a two-port SRAM
PORTS = {
    "fakeregfile_64x64": [("read", "rclk", "ren_in"), ("write", "wclk", "wen_in")],
}


def read_activity(path):
    if not os.path.isfile(path):
        raise netlist.NetlistError(f"missing activity {path}")
    activity = {}
    applied = False
    with open(path) as text:
        for number, line in enumerate(text, 1):
            # the lines after the table apply it in the timer
            if not line.startswith('set "::so::activity('):
                applied |= APPLY in line
                continue
            if applied:
                raise netlist.NetlistError(f"{path}:{number}: activity after the lines that apply it")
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
    # a file cut short loses the lines that apply the table before it loses any entry
    if not applied:
        raise netlist.NetlistError(f"{path}: no line applies the activity, the file is cut short")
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


def source(design, cells, drivers, net):
    # the net behind buffers and inverters, and whether an odd number of inverters lies between
    inverted = False
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        instance = design["instances"][drivers[net][0]]
        kind = netlist.is_buffer(cells[instance["master"]])
        if kind is None:
            break
        inverted ^= kind == "inverter"
        net = next(nets[0] for pin, nets in instance["pins"].items()
                   if netlist.pin_role(cells[instance["master"]], pin) == "input")
    return net, inverted


def joint(first, second, same):
    # shares of cycles with both and with either of two enables, each as (low, high)
    if same is True:
        return (first, first), (first, first)
    if same is False:
        return (0.0, 0.0), (first + second, first + second)
    return (max(0.0, first + second - 1), min(first, second)), (max(first, second), min(1.0, first + second))


def span(bounds):
    low, high = bounds
    if abs(high - low) < 5e-5:
        return f"{100 * low:.2f}%"
    return f"{100 * low:.2f} to {100 * high:.2f}%"


def read_port_counts(path, bank):
    if not os.path.isfile(path):
        raise netlist.NetlistError(f"missing port counts {path}")
    pattern = re.compile(r"^SRAM_PORTS (\S+) cycles (\d+) reads (\d+) writes (\d+) both (\d+)$")
    with open(path) as text:
        for line in text:
            if not line.startswith("SRAM_PORTS "):
                continue
            match = pattern.match(line.strip())
            if not match:
                raise netlist.NetlistError(f"{path}: unparsed line {line.strip()[:80]}")
            if match.group(1) == f"{bank}.u_sram_ports":
                return dict(zip(("cycles", "reads", "writes", "both"), (int(value) for value in match.groups()[1:])))
    raise netlist.NetlistError(f"{path}: no port counts of {bank}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="the sign-off run's folder, with activity/activity.tcl")
    parser.add_argument("--netlist", required=True, help="final netlist of the level")
    parser.add_argument("--clock", nargs="+", default=["clk"])
    parser.add_argument("--design", required=True, help="the level's design.json, for the clocks' periods")
    parser.add_argument("--port-counts", help="log of the bench with checks/sram_ports.sv bound into each bank")
    parser.add_argument("--port-bank", default="cwa_top_tb.dut.u_bank0", help="the bank that the power run measures")
    arguments = parser.parse_args()

    try:
        with open(os.path.join(arguments.run, "report.json")) as text:
            report = json.load(text)
        workload_ns = report["figures"]["workload_ns"]
        with open(arguments.design) as text:
            clocks = {clock["port"]: clock["period_ns"] for clock in json.load(text)["clocks"]}
        activity = read_activity(os.path.join(arguments.run, "activity", "activity.tcl"))
        rows = netlist.read_instances(os.path.join(arguments.run, "power", "instances.tsv"))
        power = {name: 1000 * row["figures"][3] for name, row in rows.items()}
        cells = netlist.read_liberty(netlist.platform_liberty())
        design = netlist.read_verilog(arguments.netlist)
        drivers, _ = netlist.connect(design, cells)
        counts = read_port_counts(arguments.port_counts, arguments.port_bank) if arguments.port_counts else None
        networks = {}
        for clock in arguments.clock:
            if clock not in clocks:
                raise netlist.NetlistError(f"{arguments.design} has no clock {clock}")
            if clock not in activity:
                raise netlist.NetlistError(f"no activity for the clock port {clock}")
            networks[clock] = netlist.clock_network(design, cells, [clock])
    except (netlist.NetlistError, OSError, ValueError, KeyError) as error:
        print(f"FAIL {error}")
        return 1

    # toggles of each clock port give its cycle rate; the workload must run at the stated period
    print(f"run {arguments.run}, netlist {arguments.netlist}")
    passed = True
    for clock in arguments.clock:
        period_ns = 2e9 / activity[clock][0]
        within = abs(period_ns - clocks[clock]) <= 0.01 * clocks[clock]
        passed &= within
        print(f"{'ok' if within else 'FAIL'} {clock} at {period_ns:.4f} ns (stated {clocks[clock]} ns), "
              f"{workload_ns:.1f} ns of workload, {workload_ns / period_ns:.0f} cycles")

    def domain(net):
        for clock, (gate_of, _) in networks.items():
            if net in gate_of:
                return clock, gate_of[net]
        raise netlist.NetlistError(f"net {net} is on no clock's tree ({', '.join(arguments.clock)})")

    try:
        # SRAMs: clocked, read and written cycles
        print()
        print("SRAM: share of cycles with each clock pin toggling, and with each enable high")
        memories = []
        sram_total = idle_total = 0.0
        for name, instance in sorted(design["instances"].items()):
            cell = cells.get(instance["master"])
            if cell is None or cell["kind"] != "memory":
                continue
            memories.append(name)
            enables = ENABLES.get(instance["master"])
            if enables is None:
                raise netlist.NetlistError(f"{name}: no enable pins known for {instance['master']}")
            shares = {label: pin_activity(activity, name, pin)[1] for label, pin in enables}
            clock_mw = 0.0
            clocked = []
            for pin, energies in sorted(cell["clock_energy"].items()):
                clock, _ = domain(instance["pins"][pin][0])
                clock_rate = activity[clock][0]
                rate = pin_activity(activity, name, pin)[0]
                clocked.append(f"{pin} {100 * rate / clock_rate:.1f}%")
                # energy per edge in pJ times edges per second
                energy = sum(energies) / len(energies)
                clock_mw += energy * rate * 1e-9
                used = shares["read"] if pin == "rclk" else shares["write"] if pin == "wclk" else shares.get("access", 1.0)
                idle_total += energy * max(0.0, rate - used * clock_rate) * 1e-9
            sram_total += clock_mw
            enabled = ", ".join(f"{label} {100 * share:.2f}%" for label, share in shares.items())
            print(f"  {name} ({instance['master']}): {', '.join(clocked)}; {enabled}; clock pins {clock_mw:.3f} mW "
                  f"of the instance's {instance_power(power, name):.3f} mW")
        if memories:
            print(f"  clock pins of all SRAMs {sram_total:.3f} mW, of which {idle_total:.3f} mW at edges with the "
                  f"pin's port not enabled")
        else:
            print("  no SRAMs")

        # two-port SRAMs: read and write in the same cycle
        # The activity holds each pin's toggle rate and time high alone. Reads and writes together are measured
        # where both enables come from one net, or by the bench's port counts once their reads and writes equal
        # the activity's, and are bounds otherwise.
        print()
        if counts is not None:
            cycles = workload_ns * 1e-9 * activity[arguments.clock[0]][0] / 2
            if abs(counts["cycles"] - cycles) > 0.5:
                raise netlist.NetlistError(f"the bench counts {counts['cycles']} cycles of {arguments.port_bank}, "
                                           f"the activity {cycles:.1f}")
            print(f"port counts of {arguments.port_bank} by the bench: {counts['cycles']} cycles, {counts['reads']} "
                  f"reads, {counts['writes']} writes, {counts['both']} both")
        two_port = [name for name in memories if design["instances"][name]["master"] in PORTS]
        print(f"two-port SRAMs: {len(two_port)}, share of cycles with a read, a write, both and either, "
              f"from the enables' time high")
        sources = {}
        for name in two_port:
            instance = design["instances"][name]
            ports = {}
            for label, clock_pin, enable_pin in PORTS[instance["master"]]:
                share = pin_activity(activity, name, enable_pin)[1]
                net = instance["pins"][clock_pin][0]
                clock, gate = domain(net)
                cycles = workload_ns * 1e-9 * activity[clock][0] / 2
                toggles = pin_activity(activity, name, clock_pin)[0] * workload_ns * 1e-9
                if gate is None:
                    path = f"{clock_pin} ungated, {toggles:.0f} toggles"
                else:
                    gated = pin_activity(activity, gate, "GCLK")[0]
                    path = f"{clock_pin} behind {gate}, {toggles:.0f} toggles, GCLK {gated * workload_ns * 1e-9:.0f}"
                    passing = gated / activity[clock][0]
                    if abs(passing - share) > 0.01:
                        print(f"  note: {gate} passes {100 * passing:.2f}% of edges with {enable_pin} high "
                              f"{100 * share:.2f}% of the time")
                ports[label] = {"share": share, "cycles": share * cycles, "path": path,
                                "source": source(design, cells, drivers, instance["pins"][enable_pin][0])}
            read, write = ports["read"], ports["write"]
            same = None
            if read["source"][0] == write["source"][0]:
                same = read["source"][1] == write["source"][1]
            both, either = joint(read["share"], write["share"], same)
            if counts is not None:
                if abs(read["cycles"] - counts["reads"]) > 0.5 or abs(write["cycles"] - counts["writes"]) > 0.5:
                    raise netlist.NetlistError(f"{name}: {read['cycles']:.1f} reads and {write['cycles']:.1f} writes "
                                               f"in the activity, {counts['reads']} and {counts['writes']} by the bench")
                share = counts["both"] / counts["cycles"]
                both = (share, share)
                either = (read["share"] + write["share"] - share,) * 2
            sources[name] = (read, write, same)
            print(f"  {name}: read {100 * read['share']:.2f}% ({read['cycles']:.0f} cycles), "
                  f"write {100 * write['share']:.2f}% ({write['cycles']:.0f} cycles), both {span(both)}, "
                  f"either {span(either)}; {read['path']}; {write['path']}")

        # the level: a read of any SRAM, a write of any, both and either
        if two_port:
            reads = {read["source"]: read["share"] for read, _, _ in sources.values()}
            writes = {write["source"]: write["share"] for _, write, _ in sources.values()}
            read_any = (max(reads.values()), min(1.0, sum(reads.values())))
            write_any = (max(writes.values()), min(1.0, sum(writes.values())))
            if counts is not None:
                share = counts["both"] / counts["cycles"]
                both = (share, share)
                either = (counts["reads"] + counts["writes"] - counts["both"]) / counts["cycles"]
                either = (either, either)
            elif len(reads) == 1 and len(writes) == 1:
                read, write, same = next(iter(sources.values()))
                both, either = joint(read["share"], write["share"], same)
            else:
                both = (0.0, min(read_any[1], write_any[1]))
                either = (max(read_any[0], write_any[0]), min(1.0, read_any[1] + write_any[1]))
            measured = "bounds only, the activity gives each pin alone"
            if counts is not None:
                measured = "both by the bench's port counts"
            elif both[0] == both[1]:
                measured = "measured"
            print(f"  level: read enables from {len(reads)} net, write enables from {len(writes)}; read {span(read_any)}, "
                  f"write {span(write_any)}, both {span(both)}, either {span(either)} ({measured})")

        # clock gates: cycles passed against cycles clocked
        registers = {name for name, instance in design["instances"].items()
                     if cells.get(instance["master"], {}).get("kind") == "register"}
        under = {}
        for name in registers:
            clock, gate = domain(design["instances"][name]["pins"]["CLK"][0])
            under.setdefault((clock, gate), []).append(name)
        macro_pins = {}
        for name in memories:
            instance = design["instances"][name]
            for pin in cells[instance["master"]]["clock_energy"]:
                macro_pins.setdefault(domain(instance["pins"][pin][0]), set()).add(f"{instance['master']}.{pin}")
        for clock, (gate_of, tree) in networks.items():
            groups = {}
            enabled = {}
            for gate in sorted(tree):
                instance = design["instances"][gate]
                if cells[instance["master"]]["kind"] != "clock gate":
                    continue
                gated_rate = pin_activity(activity, gate, "GCLK")[0]
                in_rate = pin_activity(activity, gate, "CLK")[0]
                enable_duty = pin_activity(activity, gate, "ENA")[1]
                share = gated_rate / in_rate if in_rate else 0.0
                enabled[gate] = share
                if abs(share - enable_duty) > 0.01:
                    print(f"  note: {gate} passes {100 * share:.2f}% of edges with ENA high {100 * enable_duty:.2f}% of the time")
                flops = under.get((clock, gate), [])
                names = {register_name(flop) for flop in flops} | macro_pins.get((clock, gate), set())
                key = " ".join(sorted(names)) or "(no registers)"
                entry = groups.setdefault(key, {"gates": 0, "flops": 0, "shares": [], "power": 0.0})
                entry["gates"] += 1
                entry["flops"] += len(flops)
                entry["shares"].append(share)
                entry["power"] += instance_power(power, gate) + sum(instance_power(power, flop) for flop in flops)
            print()
            print(f"clock gates on {clock} by the registers they clock: gates, flops, share of cycles enabled "
                  f"(mean, low to high), power of gates and flops")
            for key, entry in sorted(groups.items(), key=lambda item: -sum(item[1]["shares"]) / len(item[1]["shares"])):
                shares = entry["shares"]
                print(f"  {key}: {entry['gates']} gates, {entry['flops']} flops, {100 * sum(shares) / len(shares):.2f}% "
                      f"({100 * min(shares):.2f} to {100 * max(shares):.2f}), {entry['power']:.3f} mW")

            # registers on the ungated clock, with or without a path from their own output to D
            cycle_rate = activity[clock][0] / 2
            ungated = sorted(under.get((clock, None), []))
            kinds = {"hold or compute": {}, "load every cycle": {}}
            for name in ungated:
                kind = "hold or compute" if feeds_back(design, cells, drivers, name) else "load every cycle"
                instance = design["instances"][name]
                outputs = [pin for pin in instance["pins"] if netlist.pin_role(cells[instance["master"]], pin) == "output"]
                changes = pin_activity(activity, name, outputs[0])[0] / cycle_rate
                entry = kinds[kind].setdefault(register_name(name), {"flops": 0, "changes": 0.0, "power": 0.0})
                entry["flops"] += 1
                entry["changes"] += changes
                entry["power"] += instance_power(power, name)
            counts = {kind: sum(entry["flops"] for entry in groups.values()) for kind, groups in kinds.items()}
            powers = {kind: sum(entry["power"] for entry in groups.values()) for kind, groups in kinds.items()}
            changes = {kind: sum(entry["changes"] for entry in groups.values()) for kind, groups in kinds.items()}
            gated = [(gate, flop) for (domain_clock, gate), flops in under.items()
                     if domain_clock == clock and gate is not None for flop in flops]
            gated_power = sum(instance_power(power, flop) for _, flop in gated)
            print()
            print(f"registers on {clock}: {len(gated) + len(ungated)} flops, {len(gated)} behind a clock gate, "
                  f"{len(ungated)} on the ungated clock: {counts['hold or compute']} with a path from their own output "
                  f"to D (hold or compute), {counts['load every cycle']} without one (load every cycle)")
            for kind, groups in kinds.items():
                print(f"ungated registers on {clock} that {kind}: flops, share of cycles their output changes (mean), power")
                for key, entry in sorted(groups.items(), key=lambda item: -item[1]["power"]):
                    print(f"  {key}: {entry['flops']}, {100 * entry['changes'] / entry['flops']:.2f}%, {entry['power']:.3f} mW")
                print(f"  all: {counts[kind]} flops, {powers[kind]:.3f} mW")
            held = "none"
            if counts["hold or compute"]:
                held = f"{100 * changes['hold or compute'] / counts['hold or compute']:.2f}%"
            if gated:
                loads = f"{100 * sum(enabled[gate] for gate, _ in gated) / len(gated):.2f}% of cycles by their gates"
            else:
                loads = "none"
            gates = len({gate for gate, _ in gated})
            print(f"loads on {clock}: gated {len(gated)} flops behind {gates} gates, {loads}, "
                  f"{gated_power:.3f} mW of flops; "
                  f"ungated without a path to D {counts['load every cycle']} flops, "
                  f"every cycle, {powers['load every cycle']:.3f} mW; ungated with one "
                  f"{counts['hold or compute']} flops, output changes in {held} of cycles, loads not in the "
                  f"activity, {powers['hold or compute']:.3f} mW")
    except (netlist.NetlistError, KeyError, IndexError) as error:
        print(f"FAIL {error}")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
