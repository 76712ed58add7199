#!/usr/bin/env python3
import argparse
import os
import re
import sys

import netlist

HOLD_NAME = re.compile(r"hold\d+$")
CLASSES = ["top to partition", "partition to top", "within the level", "partition to partition", "port paths",
           "other"]
# scan inputs by the kit's and the design's names
SCAN_PIN = re.compile(r"SI$|scan_")
STEPS = [("tree pass", "4_1_cts_tree.log"), ("hold pass at FF", "4_1_cts_hold.log"),
         ("route hold at FF", "5_2_route_hold.log"), ("route hold at SS", "5_2_route_hold_ss.log")]

# a cone is searched this far, in cells, before its end is taken as not found
SEARCH_LIMIT = 5000


def bit_base(net):
    return re.sub(r"\[\d+\]$", "", net)


def role(instance, cells, partitions):
    master = instance["master"]
    if master in partitions:
        return "partition"
    kind = cells[master]["kind"]
    if kind in ("register", "memory", "clock gate"):
        return "register"
    return "logic"


def inputs_of(instance, cell):
    return [net for pin, nets in instance["pins"].items() if netlist.pin_role(cell, pin) == "input" for net in nets]


def outputs_of(instance, cell):
    return [net for pin, nets in instance["pins"].items() if netlist.pin_role(cell, pin) == "output" for net in nets]


def nearest(first, expand):
    # every end at the first level of cells that reaches any
    seen = set(first)
    level = list(first)
    visited = 0
    while level:
        ends = []
        following = []
        for net in level:
            found, nets = expand(net)
            ends += found
            for next_net in nets:
                if next_net not in seen:
                    seen.add(next_net)
                    following.append(next_net)
        if ends:
            return ends
        visited += len(level)
        if visited > SEARCH_LIMIT:
            return []
        level = following
    return []


def start_kind(design, partitions, name):
    instance = design["instances"].get(name.rsplit("/", 1)[0]) if "/" in name else None
    if instance is None:
        return "input port" if design["ports"].get(bit_base(name)) == "input" else None
    return "partition" if instance["master"] in partitions else "register"


def classify(design, cells, partitions, drivers, loads, name, hold_paths):
    instance = design["instances"][name]
    cell = cells[instance["master"]]
    ports = design["ports"]

    def backward(net):
        if net in ("1'b0", "1'b1"):
            return [], []
        driver = drivers.get(net)
        if driver is None:
            if ports.get(bit_base(net)) == "input" or ports.get(net) == "input":
                return [("input port", net)], []
            return [("undriven", net)], []
        source = design["instances"][driver[0]]
        kind = role(source, cells, partitions)
        if kind == "partition":
            return [("partition", driver[0])], []
        if kind == "register":
            return [("register", driver[0])], []
        return [], [net for net in inputs_of(source, cells[source["master"]]) if net not in ("1'b0", "1'b1")]

    def forward(net):
        ends = []
        nets = []
        if ports.get(bit_base(net)) == "output" or ports.get(net) == "output":
            ends.append(("output port", net, net))
        for load, pin in loads.get(net, []):
            target = design["instances"][load]
            kind = role(target, cells, partitions)
            if kind == "partition":
                ends.append(("partition", load, pin))
            elif kind == "register":
                ends.append(("register", load, pin))
            else:
                nets += outputs_of(target, cells[target["master"]])
        return ends, nets

    starts = nearest(inputs_of(instance, cell), backward)
    ends = nearest(outputs_of(instance, cell), forward)
    start_kinds = {kind for kind, _ in starts}
    end_kinds = {kind for kind, _, _ in ends}

    # a cone with starts of more than one kind takes the start kind of most of its endpoints' worst hold paths
    if len(start_kinds) > 1 and hold_paths:
        timed = [start_kind(design, partitions, hold_paths[key]) for key in
                 (pin if kind == "output port" else f"{target}/{pin}" for kind, target, pin in ends)
                 if key in hold_paths]
        timed = [kind for kind in timed if kind in start_kinds]
        for kind in start_kinds:
            if 2 * timed.count(kind) > len(timed):
                start_kinds = {kind}
    if len(start_kinds) != 1 or len(end_kinds) != 1:
        return "other", starts, ends
    start, end = start_kinds.pop(), end_kinds.pop()
    if start == "partition" and end == "partition":
        return "partition to partition", starts, ends
    if start == "partition" and end in ("register", "output port"):
        return "partition to top", starts, ends
    if start in ("register", "input port") and end == "partition":
        return "top to partition", starts, ends
    if start == "register" and end == "register":
        return "within the level", starts, ends
    if start in ("register", "input port") and end in ("register", "output port"):
        return "port paths", starts, ends
    return "other", starts, ends


def log_counts(folder, pattern):
    counts = []
    for step, file in STEPS:
        path = os.path.join(folder, file)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise netlist.NetlistError(f"missing or empty layout log {path}")
        with open(path) as text:
            found = [int(count) for count in re.findall(pattern, text.read())]
        counts.append((step, file, found))
    return counts


def read_hold_paths(path):
    if not os.path.isfile(path):
        raise netlist.NetlistError(f"missing hold path report {path}")
    paths = {}
    with open(path) as text:
        header = text.readline().rstrip("\n").split("\t")
        if header[:2] != ["start", "end"]:
            raise netlist.NetlistError(f"{path}: columns start and end expected, found {header[:2]}")
        for number, line in enumerate(text, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header) or not fields[0] or not fields[1]:
                raise netlist.NetlistError(f"{path}:{number}: unparsed line {line.strip()[:80]}")
            paths[fields[1]] = fields[0]
    if not paths:
        raise netlist.NetlistError(f"{path}: no paths")
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="a level's results, with 6_final.v and the layout logs")
    parser.add_argument("--liberty", nargs="*", default=[], help="partition Liberty views, at the top")
    parser.add_argument("--hold-count", required=True,
                        help="regular expression of hold repair's count in a log, the count its group")
    parser.add_argument("--most-other", type=int, default=10,
                        help="hold buffers that may fit no class before the check fails")
    parser.add_argument("--hold-paths", help="worst hold path of each endpoint, a table with columns start and end, "
                        "for cones whose starts are of more than one kind")
    parser.add_argument("--clock-tree-netlist", help="netlist after the clock tree stage (4_1_cts.v), to split each "
                        "class into the buffers of the clock tree stage and those of routing")
    parser.add_argument("--list-other", action="store_true")
    arguments = parser.parse_args()

    try:
        path = os.path.join(arguments.folder, "6_final.v")
        design = netlist.read_verilog(path)
        # the reader stops at the last statement it finds, so a netlist cut off between two statements reads whole
        with open(path) as text:
            if not text.read().rstrip().endswith("endmodule"):
                raise netlist.NetlistError(f"{path}: no endmodule at the end, the netlist is cut off")
        cells = netlist.read_liberty(netlist.platform_liberty("TT") + arguments.liberty)
        partitions = set()
        for view in arguments.liberty:
            partitions |= {name for name, cell in cells.items() if cell["source"] == view}
        missing = sorted({instance["master"] for instance in design["instances"].values()
                          if instance["pins"] and instance["master"] not in cells})
        if missing:
            raise netlist.NetlistError(f"cells with connections but no Liberty: {', '.join(missing[:5])}")
        drivers, loads = netlist.connect(design, cells)
        steps = log_counts(arguments.folder, arguments.hold_count)
        hold_paths = read_hold_paths(arguments.hold_paths) if arguments.hold_paths else {}
        early = None
        if arguments.clock_tree_netlist:
            early = {name for name in netlist.read_verilog(arguments.clock_tree_netlist)["instances"]
                     if HOLD_NAME.match(name)}
    except netlist.NetlistError as error:
        print(f"FAIL {error}")
        return 1

    # hold buffers by name, each a plain buffer
    holds = []
    for name, instance in design["instances"].items():
        if not HOLD_NAME.match(name):
            continue
        if netlist.is_buffer(cells[instance["master"]]) != "buffer":
            print(f"FAIL {name}: named as a hold buffer, but {instance['master']} is no buffer")
            return 1
        holds.append(name)
    if not holds:
        print(f"FAIL no hold buffers named holdN in {arguments.folder}/6_final.v")
        return 1

    count = {kind: 0 for kind in CLASSES}
    area = {kind: 0.0 for kind in CLASSES}
    scan = {kind: 0 for kind in CLASSES}
    tree = {kind: 0 for kind in CLASSES}
    by_partition = {}
    others = []
    for name in holds:
        kind, starts, ends = classify(design, cells, partitions, drivers, loads, name, hold_paths)
        count[kind] += 1
        tree[kind] += early is not None and name in early
        scan[kind] += bool(ends) and all(SCAN_PIN.match(pin.rsplit("/", 1)[-1]) for _, _, pin in ends)
        area[kind] += cells[design["instances"][name]["master"]]["area"]
        if kind in ("top to partition", "partition to top"):
            side = ends if kind == "top to partition" else starts
            for instance in sorted({entry[1] for entry in side if entry[0] == "partition"}):
                by_partition[(kind, instance)] = by_partition.get((kind, instance), 0) + 1
        if kind == "other":
            others.append((name, sorted({entry[0] for entry in starts}), sorted({entry[0] for entry in ends})))

    print(f"level {design['name']}, {arguments.folder}/6_final.v, {len(holds)} hold buffers named holdN")
    stage = f" {'by tree':>8s}" if early is not None else ""
    print(f"{'class':24s} {'buffers':>8s} {'share':>7s} {'area um2':>9s} {'on scan':>8s}{stage}")
    for kind in CLASSES:
        stage = f" {tree[kind]:8d}" if early is not None else ""
        share = 100 * count[kind] / len(holds)
        print(f"{kind:24s} {count[kind]:8d} {share:6.1f}% {area[kind]:9.1f} {scan[kind]:8d}{stage}")
    stage = f" {sum(tree.values()):8d}" if early is not None else ""
    print(f"{'all':24s} {len(holds):8d} {100.0:6.1f}% {sum(area.values()):9.1f} {sum(scan.values()):8d}{stage}")
    print("on scan: every end of the buffer's chain is a scan input")
    if early is not None:
        print(f"by tree: in {arguments.clock_tree_netlist}, inserted by the clock tree stage's two passes")
    for (kind, instance), number in sorted(by_partition.items()):
        print(f"  {kind}, {instance}: {number}")
    if arguments.list_other:
        for name, start, end in others:
            print(f"  other {name}: from {'/'.join(start) or 'nothing found'} to {'/'.join(end) or 'nothing found'}")

    # inserted by each step, from the logs
    inserted = 0
    for step, file, found in steps:
        figures = " + ".join(str(number) for number in found) if found else "no count in the log, taken as 0"
        print(f"inserted by the {step} ({file}): {sum(found)} ({figures})")
        inserted += sum(found)

    failed = False
    if inserted != len(holds):
        print(f"FAIL {inserted} hold buffers inserted by the logs, {len(holds)} named in the netlist")
        failed = True
    else:
        print(f"ok {inserted} hold buffers inserted by the logs, as many named in the netlist")
    if count["other"] > arguments.most_other:
        print(f"FAIL {count['other']} hold buffers fit no class, at most {arguments.most_other} allowed")
        failed = True
    else:
        print(f"ok {count['other']} hold buffers fit no class, at most {arguments.most_other} allowed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
