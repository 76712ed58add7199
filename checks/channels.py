#!/usr/bin/env python3
import argparse
import sys

import layout

# top channels between partitions at most 12 um (Sinter-CWA requirements, Targets)
LIMIT_UM = 12.0
# a bank's pins are on its south edge in its own frame, and the gap between two banks whose pin edges face each other
# is the spine, not a channel (Sinter-CWA specification, Floorplan)
PIN_EDGE = {"cwa_bank": "south"}
FACING = {"N": "south", "FN": "south", "S": "north", "FS": "north"}


def placed_box(component, master, units):
    x, y, orient = component["place"]
    width, height = (round(value * units) for value in master["size"])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pin_side(component, master_name):
    if master_name not in PIN_EDGE:
        return None
    return FACING.get(component["place"][2])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="partition abstracts")
    parser.add_argument("--limit", type=float, default=LIMIT_UM, help="channel limit in um")
    arguments = parser.parse_args()

    try:
        lef = layout.read_lef(layout.platform_lefs() + arguments.lef)
        design = layout.read_def(arguments.def_file, lef, routing=False)
    except (layout.LayoutError, OSError) as error:
        print(f"FAIL {error}")
        return 1
    units = design["units"]

    blocks = {}
    partitions = set()
    for name, component in design["components"].items():
        master = lef["macros"].get(component["master"])
        if master is None or not master["class"].startswith("BLOCK"):
            continue
        if component["place"] is None:
            print(f"FAIL {name} is not placed")
            return 1
        blocks[name] = placed_box(component, master, units)
        if master["source"] in arguments.lef:
            partitions.add(name)
    if not partitions:
        print(f"FAIL no partition instances in {arguments.def_file}")
        return 1

    passed = True
    names = sorted(blocks)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = blocks[first], blocks[second]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                print(f"FAIL {first} and {second} overlap")
                passed = False

    # nearest neighbour of each partition on each side, among partitions and macros
    pairs = {}
    for name in sorted(partitions):
        box = blocks[name]
        for side in ("east", "west", "north", "south"):
            best = None
            for other, near in blocks.items():
                if other == name:
                    continue
                if side in ("east", "west"):
                    if not (near[1] < box[3] and box[1] < near[3]):
                        continue
                    gap = near[0] - box[2] if side == "east" else box[0] - near[2]
                else:
                    if not (near[0] < box[2] and box[0] < near[2]):
                        continue
                    gap = near[1] - box[3] if side == "north" else box[1] - near[3]
                if gap >= 0 and (best is None or gap < best[1]):
                    best = (other, gap)
            if best:
                key = tuple(sorted((name, best[0]))) + (side in ("east", "west"),)
                pairs[key] = (name, side, best[0], best[1])

    channels = 0
    for name, side, other, gap in sorted(pairs.values()):
        gap_um = layout.micron(gap, design)
        sides = {pin_side(design["components"][name], design["components"][name]["master"]),
                 pin_side(design["components"][other], design["components"][other]["master"])}
        if side in ("north", "south") and sides == {"north", "south"}:
            print(f"spine between {name} and {other}: {gap_um:.3f} um, not a channel")
            continue
        channels += 1
        verdict = "ok" if gap_um <= arguments.limit else "FAIL"
        passed &= gap_um <= arguments.limit
        print(f"{verdict} channel {name} {side} to {other}: {gap_um:.3f} um, limit {arguments.limit:g} um")
    if not channels:
        print("FAIL no channel found between the partitions")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
