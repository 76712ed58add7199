#!/usr/bin/env python3
import argparse
import sys

import layout

# partitions on M1 to M6, the top's signals on M1 to M7, M8 and M9 for power only
# (Sinter-CWA requirements, Targets; Sinter-CWA specification, Floorplan)
TOP_LEVEL = "cwa_top"
PARTITION_LAYERS = "M6"
TOP_SIGNAL_LAYERS = "M7"
TOP_POWER_LAYERS = "M9"
SUPPLY = ("POWER", "GROUND")


def highest(layer):
    return layout.METALS.index(layer)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="partition abstracts, for the top")
    parser.add_argument("--signal-top", help="highest signal layer in place of the level's own")
    arguments = parser.parse_args()

    try:
        lef = layout.read_lef(layout.platform_lefs() + arguments.lef)
        design = layout.read_def(arguments.def_file, lef)
    except (layout.LayoutError, OSError) as error:
        print(f"FAIL {error}")
        return 1
    level = design["name"]
    if level == TOP_LEVEL:
        signal_top, power_top = TOP_SIGNAL_LAYERS, TOP_POWER_LAYERS
    else:
        signal_top, power_top = PARTITION_LAYERS, PARTITION_LAYERS
    if arguments.signal_top:
        signal_top = arguments.signal_top
    print(f"level {level}: signals on M1 to {signal_top}, power on M1 to {power_top}")

    # every shape of every net and pin, by layer
    usage = {}
    offenders = {}
    wires = 0
    groups = [(name, net["use"], net["shapes"]) for name, net in design["nets"].items()]
    groups += [(name, net["use"], net["shapes"]) for name, net in design["special"].items()]
    groups += [("pin " + name, pin["use"], pin["shapes"]) for name, pin in design["pins"].items()]
    for name, use, shapes in groups:
        kind = "power" if use in SUPPLY else "signal"
        limit = power_top if kind == "power" else signal_top
        for shape in shapes:
            layer = shape[1]
            if layer not in layout.METALS:
                continue
            if kind == "signal" and shape[0] in ("wire", "rect"):
                wires += 1
            usage.setdefault((kind, layer), 0)
            usage[(kind, layer)] += 1
            if highest(layer) > highest(limit):
                offenders.setdefault((kind, layer), []).append(name)

    if not wires:
        print(f"FAIL no routed signal wires in {arguments.def_file}")
        return 1
    for kind in ("signal", "power"):
        layers = [layer for layer in layout.METALS if (kind, layer) in usage]
        print(f"{kind} shapes: " + ", ".join(f"{layer} {usage[(kind, layer)]}" for layer in layers))
    for (kind, layer), names in sorted(offenders.items()):
        unique = sorted(set(names))
        print(f"FAIL {len(names)} {kind} shapes on {layer} in {len(unique)} nets or pins, "
              f"first {', '.join(unique[:5])}")
    if offenders:
        return 1
    print("ok every shape within its layers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
