#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import tomllib

import layout
import netlist

GROUPS = ["SRAM macros", "registers", "clock tree", "combinational logic", "hold buffers", "partitions",
          "fill, decap and taps"]
PHYSICAL = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
HOLD_NAME = re.compile(r"hold\d+$")

# the power check prints two decimals
TOLERANCE_MW = 0.005


def macro_power(config):
    added = {}
    paths = [config]
    while paths:
        path = paths.pop()
        with open(path, "rb") as text:
            settings = tomllib.load(text)
        include = settings.get("include", [])
        paths += [include] if isinstance(include, str) else include
        for master, value in settings.get("power", {}).get("macro_mw", {}).items():
            added[master] = float(value)
    return added


def classify(name, master, cells, lef, tree, partitions):
    macro = lef["macros"].get(master)
    if macro is None:
        raise netlist.NetlistError(f"{name}: cell {master} is in no LEF")
    if master in partitions:
        return "partitions"
    if macro["class"] in PHYSICAL:
        return "fill, decap and taps"
    cell = cells.get(master)
    if cell is None:
        raise netlist.NetlistError(f"{name}: cell {master} is in no Liberty")
    if cell["kind"] == "memory":
        return "SRAM macros"
    if HOLD_NAME.match(name):
        if not netlist.is_buffer(cell):
            raise netlist.NetlistError(f"{name}: named as a hold buffer, but {master} is no buffer")
        return "hold buffers"
    if cell["kind"] == "register":
        return "registers"
    if cell["kind"] == "clock gate" or name in tree:
        return "clock tree"
    if cell["kind"] == "logic" and any(pin["direction"] == "output" for pin in cell["pins"].values()):
        return "combinational logic"
    raise netlist.NetlistError(f"{name}: cell {master} fits no group")


def hold_inserted(logs, pattern):
    if logs and not pattern:
        raise netlist.NetlistError("layout logs given without the pattern of hold repair's count")
    counts = []
    for path in logs:
        if not os.path.isfile(path):
            raise netlist.NetlistError(f"missing layout log {path}")
        with open(path) as text:
            counts.append((path, sum(int(count) for count in re.findall(pattern, text.read()))))
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="the sign-off run's folder, with report.json and power/instances.tsv")
    parser.add_argument("--config", required=True, help="the run's configuration, for power.macro_mw")
    parser.add_argument("--netlist", required=True, help="final netlist of the level")
    parser.add_argument("--clock", nargs="+", default=["clk"])
    parser.add_argument("--lef", nargs="*", default=[], help="partition abstracts, for the top")
    parser.add_argument("--liberty", nargs="*", default=[], help="partition Liberty, for the top")
    parser.add_argument("--partition-run", nargs="*", default=[], metavar="CELL=RUN",
                        help="each partition's own sign-off run, whose power_mw counts for every instance")
    parser.add_argument("--hold-logs", nargs="*", default=[], help="layout logs whose hold repair named the hold buffers")
    parser.add_argument("--hold-count", help="regular expression of hold repair's count in a log, the count its group")
    arguments = parser.parse_args()

    try:
        with open(os.path.join(arguments.run, "report.json")) as text:
            report = json.load(text)
        power = report.get("figures", {}).get("power_mw")
        if power is None:
            raise netlist.NetlistError(f"{arguments.run}/report.json has no power_mw")
        check = report.get("checks", {}).get("power", {})
        totals = [item["text"] for item in check.get("items", []) if item.get("name") == "total"]
        rows = netlist.read_instances(os.path.join(arguments.run, "power", "instances.tsv"))
        added = macro_power(arguments.config)
        lef = layout.read_lef(layout.platform_lefs() + arguments.lef)
        cells = netlist.read_liberty(netlist.platform_liberty() + arguments.liberty)
        design = netlist.read_verilog(arguments.netlist)
        _, tree = netlist.clock_network(design, cells, arguments.clock)
        partitions = {name for name, macro in lef["macros"].items() if macro["source"] in arguments.lef}
        holds = hold_inserted(arguments.hold_logs, arguments.hold_count)
        partition_power = {}
        for entry in arguments.partition_run:
            master, _, folder = entry.partition("=")
            with open(os.path.join(folder, "report.json")) as text:
                partition_power[master] = (folder, json.load(text)["figures"]["power_mw"])
        for master in sorted(partitions - set(partition_power)):
            raise netlist.NetlistError(f"no run given for the partition {master}")
    except (netlist.NetlistError, layout.LayoutError, OSError, ValueError, KeyError, re.error) as error:
        print(f"FAIL {error}")
        return 1

    passed = True
    missing = sorted(set(design["instances"]) - set(rows))
    extra = sorted(set(rows) - set(design["instances"]))
    for name in missing[:10]:
        print(f"FAIL {name}: in the netlist, but no figure in instances.tsv")
    for name in extra[:10]:
        print(f"FAIL {name}: in instances.tsv, but not in the netlist")
    if missing or extra:
        print(f"FAIL {len(missing)} netlist instances without figures, {len(extra)} figures without an instance")
        passed = False

    sums = {group: {"instances": 0, "area": 0.0, "figures": [0.0, 0.0, 0.0, 0.0], "added": 0.0} for group in GROUPS}
    hold_names = 0
    hold_cells = {}
    tree_parts = {"clock gates": [0, 0.0], "buffers and inverters": [0, 0.0]}
    hold_on_clock = 0
    unclassified = 0
    for name, row in sorted(rows.items()):
        master = design["instances"].get(name, {}).get("master", row["cell"])
        if master != row["cell"]:
            print(f"FAIL {name}: {row['cell']} in instances.tsv, {master} in the netlist")
            passed = False
        try:
            group = classify(name, master, cells, lef, tree, partitions)
        except netlist.NetlistError as error:
            if unclassified < 10:
                print(f"FAIL {error}")
            unclassified += 1
            continue
        if group == "clock tree":
            part = tree_parts["clock gates" if cells[master]["kind"] == "clock gate" else "buffers and inverters"]
            part[0] += 1
            part[1] += 1000 * row["figures"][3]
        if group == "hold buffers":
            hold_names += 1
            hold_cells[master] = hold_cells.get(master, 0) + 1
            hold_on_clock += name in tree
        width, height = lef["macros"][master]["size"]
        entry = sums[group]
        entry["instances"] += 1
        entry["area"] += width * height
        entry["figures"] = [total + 1000 * value for total, value in zip(entry["figures"], row["figures"])]
        entry["added"] += added.get(master, 0.0)
        if group == "partitions":
            if any(row["figures"]):
                print(f"FAIL {name}: the run gives the partition {master} power of its own, which would count twice")
                passed = False
            entry["added"] += partition_power[master][1]
    if unclassified:
        print(f"FAIL {unclassified} instances fit no group")
        passed = False

    print(f"run {arguments.run}: {totals[0] if totals else 'no total item'}")
    print(f"netlist {arguments.netlist}, clocks {' '.join(arguments.clock)}")
    print(f"added by power.macro_mw: {', '.join(f'{master} {value:g} mW' for master, value in sorted(added.items())) or 'none'}")
    for master, (folder, value) in sorted(partition_power.items()):
        print(f"added for each {master}: {value:.3f} mW, power_mw of {folder}")
    print()
    print(f"{'group':<22}{'instances':>10}{'area_um2':>12}{'internal_mw':>13}{'switching_mw':>14}{'leakage_mw':>12}"
          f"{'added_mw':>10}{'total_mw':>10}{'share':>8}")
    table = []
    for group in GROUPS:
        entry = sums[group]
        internal, switching, leakage, total = entry["figures"]
        table.append((group, [entry["instances"], entry["area"], internal, switching, leakage, entry["added"],
                              total + entry["added"]]))
    grand = [sum(values[column] for _, values in table) for column in range(7)]
    for group, values in table:
        share = 100 * values[6] / grand[6] if grand[6] else 0.0
        print(f"{group:<22}{values[0]:>10}{values[1]:>12.1f}{values[2]:>13.3f}{values[3]:>14.3f}{values[4]:>12.3f}"
              f"{values[5]:>10.3f}{values[6]:>10.3f}{share:>7.1f}%")
    print(f"{'sum':<22}{grand[0]:>10}{grand[1]:>12.1f}{grand[2]:>13.3f}{grand[3]:>14.3f}{grand[4]:>12.3f}"
          f"{grand[5]:>10.3f}{grand[6]:>10.3f}")
    print("clock tree: " + ", ".join(f"{count} {part} {mw:.3f} mW" for part, (count, mw) in tree_parts.items()))
    print()
    figures = report["figures"]
    print("the run's own split: " + ", ".join(f"{key} {figures[key]:.3f}" for key in
          ("internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw", "sequential_power_mw",
           "combinational_power_mw", "macro_power_mw") if key in figures))
    # a top's run counts its partitions by their own runs or not at all
    partition_mw = sums["partitions"]["added"]
    own_mw = grand[6] - partition_mw
    if partition_mw and abs(own_mw - power) <= TOLERANCE_MW:
        print(f"ok sum of the groups without partitions {own_mw:.3f} mW, power_mw of the run {power:.3f} mW, "
              f"difference {round(own_mw - power, 4) + 0.0:+.4f} mW (tolerance {TOLERANCE_MW} mW): the run leaves the partitions out")
        print(f"total with the partitions by their own runs {grand[6]:.3f} mW")
    else:
        difference = grand[6] - power
        verdict = "ok" if abs(difference) <= TOLERANCE_MW else "FAIL"
        passed &= verdict == "ok"
        print(f"{verdict} sum of the groups {grand[6]:.3f} mW, power_mw of the run {power:.3f} mW, "
              f"difference {round(difference, 4) + 0.0:+.4f} mW (tolerance {TOLERANCE_MW} mW)")

    if holds:
        inserted = sum(count for _, count in holds)
        verdict = "ok" if inserted == hold_names and not hold_on_clock else "FAIL"
        passed &= verdict == "ok"
        logs = ", ".join(f"{os.path.basename(path)} {count}" for path, count in holds)
        print(f"{verdict} hold buffers: {hold_names} named holdN in the netlist ({hold_on_clock} on a clock net), "
              f"{inserted} inserted by hold repair ({logs})")
        print("hold buffers by cell: " + ", ".join(f"{master} {count}" for master, count in
                                                    sorted(hold_cells.items(), key=lambda item: -item[1])))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
