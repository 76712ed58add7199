#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

# targets from the Sinter-CWA requirements (Targets) and architecture (Floorplan; Power, clock and scan)
TOP_LAYER = "M6"
SUPPLY_PIN_LAYER = "M6"
SIGNAL_PIN_LAYERS = {"cwa_bank": {"M3", "M5"}, "cwa_codec": {"M4", "M6"}}
BAND_SHARE = 1 / 3
SPINE_EDGE = {"cwa_bank": "bottom", "cwa_codec": "left"}
# the top's buses pass along the bank's spine edge and straight across the codec, at the spine's height
BAND_POSITION = {"cwa_bank": "bottom", "cwa_codec": "middle"}
ASPECT = {"cwa_bank": (1.8, 2.2), "cwa_codec": (0.9, 1.1)}
# edge of each port group, where a level's pins stand on more than one; other ports may stand on any of them
PIN_SIDES = {"cwa_codec": {"ln_": "left", "fill_": "left", "wsec_": "right", "rsec_": "right", "meta_": "right"}}
UTILIZATION = {"cwa_bank": 0.50, "cwa_codec": 0.50}
UTILIZATION_SLACK = (0.03, 0.05)
CLOCK_OFFSET_UM = 1.0
SCAN_CHAINS = {"cwa_bank": 8, "cwa_codec": 28}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def read_settings(path):
    settings = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
            if match:
                value = match.group(2)
                if value.startswith("{") and value.endswith("}"):
                    value = value[1:-1].split()
                settings[match.group(1)] = value
    return settings


def read_lef(paths):
    cells = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
                elif name and words[0] == "CLASS" and pin is None:
                    cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    cells[name]["pins"][pin] = words[1]
                elif name and pin and words[0] == "END" and words[1:] == [pin]:
                    pin = None
    return cells


def statements(lines):
    statement = []
    for line in lines:
        statement.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(statement)
            statement = []


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "blockages": [], "nets": {}, "special": []}
    section = None
    body = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    design["die"] = numbers
                elif words[0] == "ROW":
                    x, y = int(words[3]), int(words[4])
                    count, step = int(words[7]), int(words[11])
                    design["rows"].append((x, y, x + count * step))
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
                    section = words[0]
                    body = []
            elif words[0] == "END" and words[1:2] == [section]:
                parse_section(design, section, body)
                section = None
            else:
                body.append(line)
    return design


def turned(x, y, orient):
    return {
        "N": (x, y),
        "S": (-x, -y),
        "E": (y, -x),
        "W": (-y, x),
        "FN": (-x, y),
        "FS": (x, -y),
        "FE": (y, x),
        "FW": (-y, -x),
    }[orient]


def parse_section(design, section, body):
    for statement in statements(body):
        words = statement.split()
        if section == "COMPONENTS":
            match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            place = (int(match.group(2)), int(match.group(3)), match.group(4)) if match else None
            design["components"][words[1]] = {"master": words[2], "place": place}
        elif section == "PINS":
            net = re.search(r"\+ NET (\S+)", statement).group(1)
            use = re.search(r"\+ USE (\w+)", statement)
            layers = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            places = re.findall(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            shapes = []
            for port in statement.split("+ PORT"):
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
                if not place:
                    continue
                x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
                for layer, *box in re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                    corners = [turned(int(box[0]), int(box[1]), orient), turned(int(box[2]), int(box[3]), orient)]
                    xs = sorted(x + corner[0] for corner in corners)
                    ys = sorted(y + corner[1] for corner in corners)
                    shapes.append((layer, (xs[0], ys[0], xs[1], ys[1])))
            design["pins"][words[1]] = {
                "net": net,
                "use": use.group(1) if use else "SIGNAL",
                "layers": [layer[0] for layer in layers],
                "places": [(int(x), int(y)) for x, y, _ in places],
                "shapes": shapes,
            }
        elif section == "BLOCKAGES":
            layer = re.search(r"LAYER (\w+)", statement)
            for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                design["blockages"].append((layer.group(1) if layer else None, [int(value) for value in box]))
        elif section == "NETS":
            pins = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
            design["nets"][words[1]] = pins
            for layer in re.findall(r"(?:ROUTED|NEW) (\w+)", statement):
                design["special"].append(("signal", layer, words[1]))
        elif section == "SPECIALNETS":
            for layer, width, rest in re.findall(r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE \w+ (\(.*?\)(?: \(.*?\))?)", statement):
                points = [int(value) for value in re.findall(r"-?\d+", rest)]
                design["special"].append(("supply", layer, points, int(width)))


class Report:
    def __init__(self):
        self.faults = []
        self.lines = []

    def check(self, ok, text):
        self.lines.append(("ok   " if ok else "FAIL ") + text)
        if not ok:
            self.faults.append(text)


def layer_above(layer, top):
    return layer in LAYER_ORDER and LAYER_ORDER.index(layer) > LAYER_ORDER.index(top)


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of a placed partition")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="*")
    arguments = parser.parse_args()

    level = os.path.splitext(os.path.basename(arguments.settings))[0]
    settings = read_settings(arguments.settings)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = arguments.lef or sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef"))) + sorted(
        glob.glob(os.path.join(platform, "fake*.lef"))
    )
    cells = read_lef(lefs)
    design = read_def(arguments.def_file)
    unit = design["units"]
    report = Report()

    # settings
    signal_top = settings["signal_layers"].split("-")[1]
    report.check(signal_top == TOP_LAYER, f"signal routing ends on {signal_top} (target {TOP_LAYER})")
    report.check(set(settings["pin_layers"]) <= SIGNAL_PIN_LAYERS[level], f"pin layers {settings['pin_layers']}")
    spine = SPINE_EDGE[level]
    position = settings.get("spine_band_position")
    share = float(settings["spine_band_share"])
    report.check(
        settings["spine_band_layer"] == TOP_LAYER and share >= BAND_SHARE and position == BAND_POSITION[level],
        f"band of {settings['spine_band_layer']} kept free at the {position}: {share:.2f} of the height",
    )
    report.check(int(settings["scan_chains"]) == SCAN_CHAINS[level], f"{settings['scan_chains']} scan chains set")

    # outline and utilization
    die = design["die"]
    width = (die[2] - die[0]) / unit
    height = (die[3] - die[1]) / unit
    aspect = ASPECT[level]
    report.check(aspect[0] <= width / height <= aspect[1], f"outline {width:.2f} x {height:.2f} um, {width / height:.2f}:1")
    core = (
        min(row[0] for row in design["rows"]),
        min(row[1] for row in design["rows"]),
        max(row[2] for row in design["rows"]),
        max(row[1] for row in design["rows"]) + round(0.27 * unit),
    )
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / unit**2
    macros = {}
    cell_area = 0.0
    fills = 0
    for name, component in design["components"].items():
        cell = cells.get(component["master"])
        if cell is None:
            report.check(False, f"{name}: master {component['master']} not in the LEF")
            continue
        area = cell["size"][0] * cell["size"][1]
        if cell["class"].startswith("BLOCK"):
            macros[name] = component
        elif component["master"].startswith(("FILLER", "DECAP")):
            fills += 1
        else:
            cell_area += area
    macro_area = sum(cells[m["master"]]["size"][0] * cells[m["master"]]["size"][1] for m in macros.values())
    utilization = cell_area / (core_area - macro_area)
    target = UTILIZATION[level]
    report.check(
        target - UTILIZATION_SLACK[0] <= utilization <= target + UTILIZATION_SLACK[1],
        f"utilization {utilization:.3f} (cells {cell_area:.0f} um2 over core {core_area:.0f} less macros {macro_area:.0f}; target {target})",
    )

    # register files: one row along the far edge, every pin edge on a channel, two files at most a channel
    master = settings.get("macro_master")
    rams = sorted((m["place"][0], name, m) for name, m in macros.items() if m["master"] == master)
    if rams:
        ram_width = round(cells[master]["size"][0] * unit)
        ram_height = round(cells[master]["size"][1] * unit)
        rows = {m["place"][1] for _, _, m in rams}
        tops = {y + ram_height for y in rows}
        report.check(len(rows) == 1, f"{len(rams)} register files in {len(rows)} row(s)")
        report.check(
            all(core[3] - top <= round(0.1 * unit) and top <= core[3] for top in tops),
            "register files flush with the far edge of the core",
        )
        edges = []
        for x, name, m in rams:
            orient = m["place"][2]
            pins_west = orient in ("N", "FS")
            edges.append((x, x + ram_width, pins_west, name, orient))
        gaps = {}
        bounds = [core[0]] + [value for x0, x1, *_ in edges for value in (x0, x1)] + [core[2]]
        for index, (x0, x1, pins_west, name, orient) in enumerate(edges):
            gap = (bounds[2 * index], x0) if pins_west else (x1, bounds[2 * index + 3])
            gaps.setdefault(gap, []).append(name)
            width = (gap[1] - gap[0]) / unit
            report.check(width >= 2.0, f"{name} ({orient}) has its pins on a channel {width:.2f} um wide")
        idle = [
            (bounds[index], bounds[index + 1])
            for index in range(2, len(bounds) - 2, 2)
            if bounds[index + 1] > bounds[index] and (bounds[index], bounds[index + 1]) not in gaps
        ]
        shared = sum(1 for names in gaps.values() if len(names) == 2)
        report.check(not idle, f"{len(idle)} gaps between register files that no pins face")
        report.check(
            all(len(names) <= 2 for names in gaps.values()) and shared == len(rams) // 2,
            f"{shared} channels shared by mirrored pairs, {len(gaps)} channels in all",
        )

    # keep-outs
    halo = round(float(settings.get("macro_halo", 0)) * unit)
    intruders = []
    for name, component in design["components"].items():
        if name in macros or component["place"] is None:
            continue
        cell = cells.get(component["master"])
        if cell is None:
            continue
        x, y, _ = component["place"]
        x1 = x + round(cell["size"][0] * unit)
        y1 = y + round(cell["size"][1] * unit)
        for macro in macros.values():
            mx, my, _ = macro["place"]
            size = cells[macro["master"]]["size"]
            box = (mx - halo, my - halo, mx + round(size[0] * unit) + halo, my + round(size[1] * unit) + halo)
            if x < box[2] and box[0] < x1 and y < box[3] and box[1] < y1:
                intruders.append(name)
    report.check(not intruders, f"{len(intruders)} cells inside the halo of a macro {intruders[:3]}")
    # the band runs across the whole width, along the rows as the layer does
    span = die[3] - die[1]
    rows = [
        (box[1], box[3])
        for layer, box in design["blockages"]
        if layer == TOP_LAYER and box[0] <= die[0] and box[2] >= die[2]
    ]
    band = max(rows, key=lambda row: row[1] - row[0], default=(die[1], die[1]))
    height = band[1] - band[0]
    if BAND_POSITION[level] == "middle":
        placed = abs(band[0] + band[1] - die[1] - die[3]) <= unit
    else:
        placed = band[0] == die[1]
    report.check(
        placed and height >= BAND_SHARE * span - 1,
        f"routing blockage on {TOP_LAYER} from {band[0] / unit:.2f} to {band[1] / unit:.2f} um,"
        f" {height / span:.2f} of the height",
    )

    # a wire's half width counts across it, not at its ends
    def rows_of(points, width):
        values = points[1::2]
        lengthwise = len(set(values)) > 1 and len(set(points[0::2])) == 1
        half = 0 if lengthwise else width // 2
        return min(values) - half, max(values) + half

    in_band = []
    for item in design["special"]:
        if item[0] == "supply" and item[1] == TOP_LAYER:
            low, high = rows_of(item[2], item[3])
            if band[0] < high and low < band[1]:
                in_band.append(item)
    report.check(not in_band, f"{len(in_band)} supply shapes on {TOP_LAYER} inside the band")
    if TOP_LAYER in settings["pin_layers"]:
        pins_in_band = [
            name
            for name, pin in design["pins"].items()
            if any(layer == TOP_LAYER and band[0] < box[3] and box[1] < band[1] for layer, box in pin["shapes"])
        ]
        report.check(not pins_in_band, f"{len(pins_in_band)} pins on {TOP_LAYER} inside the band {pins_in_band[:3]}")
    too_high = {item[1] for item in design["special"] if layer_above(item[1], TOP_LAYER)}
    report.check(not too_high, f"no wire above {TOP_LAYER} {sorted(too_high)}")

    # pins
    on_edge = {
        "bottom": lambda x, y: y <= die[1] + unit,
        "top": lambda x, y: y >= die[3] - unit,
        "left": lambda x, y: x <= die[0] + unit,
        "right": lambda x, y: x >= die[2] - unit,
    }
    sides = PIN_SIDES.get(level, {"": settings.get("pin_edge")})
    edges = sorted(set(sides.values()))

    def side(name, x, y):
        wanted = [edge for prefix, edge in sides.items() if prefix and name.startswith(prefix)] or edges
        return any(on_edge[edge](x, y) for edge in wanted)

    wrong_side = []
    wrong_layer = []
    supply_layers = set()
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            supply_layers.update(pin["layers"])
            continue
        if not pin["places"] or not all(side(name, x, y) for x, y in pin["places"]):
            wrong_side.append(name)
        if not set(pin["layers"]) <= set(settings["pin_layers"]):
            wrong_layer.append(name)
    signals = sum(1 for pin in design["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
    where = f"the {edges[0]} edge" if len(edges) == 1 else f"their edges ({', '.join(edges)})"
    report.check(not wrong_side, f"{signals - len(wrong_side)} of {signals} signal pins on {where} {wrong_side[:3]}")
    report.check(not wrong_layer, f"signal pins on {settings['pin_layers']} {wrong_layer[:3]}")
    report.check(supply_layers == {SUPPLY_PIN_LAYER}, f"supply pins on {sorted(supply_layers)}")

    # a signal pin in line with a supply pin of its layer faces the end of a strap; the pin's own width stands for the
    # spacing across, as both are the same on these layers
    supply_shapes = [
        shape for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND") for shape in pin["shapes"]
    ]
    in_line = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, box in pin["shapes"]:
            width = min(box[2] - box[0], box[3] - box[1])
            for supply_layer, strap in supply_shapes:
                lengthwise = strap[2] - strap[0] >= strap[3] - strap[1]
                reach_x, reach_y = (unit, width) if lengthwise else (width, unit)
                if (
                    supply_layer == layer
                    and box[0] - reach_x < strap[2]
                    and strap[0] < box[2] + reach_x
                    and box[1] - reach_y < strap[3]
                    and strap[1] < box[3] + reach_y
                ):
                    in_line.append(name)
                    break
    report.check(not in_line, f"{len(in_line)} signal pins in line with a supply pin of their layer {in_line[:3]}")
    clock = design["pins"].get(settings["clock_port"])
    along = 0 if spine in ("bottom", "top") else 1
    middle = (die[along] + die[along + 2]) / 2
    offset = abs(clock["places"][0][along] - middle) / unit if clock and clock["places"] else float("inf")
    clock_side = clock and clock["places"] and on_edge[spine](*clock["places"][0])
    report.check(clock_side and offset <= CLOCK_OFFSET_UM, f"clock pin {offset:.2f} um from the middle of the edge")

    # scan chains
    drivers = {}
    loads = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            if instance == "PIN":
                continue
            master = design["components"].get(instance, {}).get("master")
            direction = cells.get(master, {}).get("pins", {}).get(pin, "INPUT")
            if direction == "OUTPUT":
                drivers[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))
    net_of = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net
    for name, pin in design["pins"].items():
        net_of[("PIN", name)] = pin["net"]

    def clock_of(instance):
        seen = 0
        net = net_of.get((instance, "CLK"))
        while net and seen < 64:
            seen += 1
            ports = [pin for inst, pin in design["nets"].get(net, []) if inst == "PIN"]
            if ports:
                return ports[0]
            driver = drivers.get(net)
            if not driver:
                return None
            master = design["components"][driver[0]]["master"]
            if master.startswith("ICG"):
                net = net_of.get((driver[0], "CLK"))
            elif re.match(r"(BUF|INV|CKINV|HB)", master):
                net = net_of.get((driver[0], "A"))
            else:
                return None
        return None

    def scan_loads(net):
        found = []
        nets = [net]
        while nets and len(nets) < 64:
            net = nets.pop()
            for instance, pin in loads.get(net, []):
                master = design["components"].get(instance, {}).get("master", "")
                if re.match(r"(BUF|HB|INV)", master):
                    nets.append(net_of.get((instance, "Y")))
                else:
                    found.append((instance, pin))
        return found

    scan_flops = {name for name, c in design["components"].items() if c["master"].startswith("SDFH")}
    plain_flops = [name for name, c in design["components"].items() if re.match(r"DFF[HL]Q", c["master"])]
    report.check(not plain_flops, f"{len(plain_flops)} flops left without scan {plain_flops[:3]}")
    chains = []
    chained = set()
    sync_pattern = settings.get("scan_sync_pattern", "")
    sync_pattern = sync_pattern[0] if isinstance(sync_pattern, list) else sync_pattern
    sync = re.compile("^" + re.escape(sync_pattern).replace(r"\*", ".*") + "$") if sync_pattern else None
    count = int(settings["scan_chains"])
    for index in range(count):
        start = design["pins"].get(f"scan_in[{index}]")
        end = design["pins"].get(f"scan_out[{index}]")
        if not start or not end:
            report.check(False, f"chain {index}: no scan_in or scan_out port")
            continue
        net = start["net"]
        chain = []
        while True:
            following = [inst for inst, pin in scan_loads(net) if pin == "SI" and inst in scan_flops]
            if len(following) != 1 or following[0] in chained:
                break
            chain.append(following[0])
            chained.add(following[0])
            net = net_of.get((following[0], "QN"))
        # the port buffer, or any other buffer, may stand between the last flop and scan_out
        ahead = [net]
        reached = set()
        while ahead and len(reached) < 64:
            current = ahead.pop()
            reached.add(current)
            for instance, pin in loads.get(current, []):
                master = design["components"].get(instance, {}).get("master", "")
                if re.match(r"(BUF|HB)", master):
                    ahead.append(net_of.get((instance, "Y")))
        ends_right = bool(chain) and end["net"] in reached
        clocks = {clock_of(inst) for inst in chain}
        report.check(ends_right, f"chain {index}: scan_in[{index}] to scan_out[{index}] through {len(chain)} flops")
        report.check(len(clocks) == 1 and None not in clocks, f"chain {index}: clocks {sorted(str(c) for c in clocks)}")
        if sync and chain:
            report.check(not sync.match(chain[-1]), f"chain {index}: ends on {chain[-1]}")
        chains.append(chain)
    lengths = [len(chain) for chain in chains]
    report.check(chained == scan_flops, f"{len(chained)} of {len(scan_flops)} scan flops on a chain")
    if lengths:
        report.check(max(lengths) - min(lengths) <= max(1, max(lengths) // 20), f"chain lengths {min(lengths)} to {max(lengths)}")

    for line in report.lines:
        print(line)
    print(f"{level}: {len(report.faults)} faults")
    return 1 if report.faults else 0


if __name__ == "__main__":
    sys.exit(main())
