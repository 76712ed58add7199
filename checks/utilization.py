#!/usr/bin/env python3
import argparse
import sys

import layout

# starting utilization of the statement of work, held on the synthesized cells, scan flops and taps as the
# floorplan stage leaves them; the final layout's figure, with the tree, repair and hold buffers, is reported only
STARTING = {"cwa_bank": {"base": 0.50, "final": 0.54}, "cwa_codec": {"base": 0.50, "final": 0.51}}


def measure(def_file, lef):
    design = layout.read_def(def_file, lef, routing=False)
    units = design["units"]
    area = {"logic": 0.0, "taps": 0.0, "fill": 0.0, "macros": 0.0}
    count = dict.fromkeys(area, 0)
    for name, component in design["components"].items():
        master = lef["macros"].get(component["master"])
        if master is None or master["size"] is None:
            raise layout.LayoutError(f"{name}: master {component['master']} has no LEF size")
        kind = master["class"]
        if kind.startswith("BLOCK"):
            group = "macros"
        elif kind == "CORE WELLTAP":
            group = "taps"
        elif kind == "CORE SPACER":
            group = "fill"
        elif kind.startswith("CORE"):
            group = "logic"
        else:
            raise layout.LayoutError(f"{name}: master {component['master']} of class {kind} is not counted")
        area[group] += master["size"][0] * master["size"][1]
        count[group] += 1
    if not design["rows"] or not count["logic"]:
        raise layout.LayoutError(f"{def_file}: no rows or no standard cells")
    left = min(row[0] for row in design["rows"])
    bottom = min(row[1] for row in design["rows"])
    right = max(row[2] for row in design["rows"])
    top = max(row[3] for row in design["rows"])
    core = (right - left) * (top - bottom) / units / units
    free = core - area["macros"]
    return design["name"], core, free, area, count, (area["logic"] + area["taps"]) / free


def report(stage, core, free, area, count, utilization):
    print(f"{stage}: core {core:.1f} um2, macros {area['macros']:.1f} um2 ({count['macros']}), "
          f"left for cells {free:.1f} um2")
    print(f"{stage}: standard cells {area['logic']:.1f} um2 ({count['logic']}), taps {area['taps']:.1f} um2 "
          f"({count['taps']}), fill and decap not counted {area['fill']:.1f} um2 ({count['fill']})")
    print(f"{stage}: utilization {100 * utilization:.2f}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the floorplan with taps, before placement")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the final layout")
    parser.add_argument("--lef", nargs="*", default=[], help="partition abstracts, for the top")
    parser.add_argument("--revision", choices=("base", "final"), default="base")
    parser.add_argument("--tolerance", type=float, default=0.01, help="allowed distance from the starting target")
    arguments = parser.parse_args()

    try:
        lef = layout.read_lef(layout.platform_lefs() + arguments.lef)
        level, *start = measure(arguments.start, lef)
        final_level, *final = measure(arguments.def_file, lef)
    except (layout.LayoutError, OSError) as error:
        print(f"FAIL {error}")
        return 1
    if final_level != level:
        print(f"FAIL {arguments.start} is {level}, {arguments.def_file} is {final_level}")
        return 1

    print(f"level {level}")
    report("start", *start)
    report("final", *final)
    utilization = start[-1]
    if level not in STARTING:
        print("no starting target for this level, reported only")
        return 0
    target = STARTING[level][arguments.revision]
    print(f"starting target, {arguments.revision} revision {100 * target:.0f}%, "
          f"tolerance {100 * arguments.tolerance:.1f} points")
    if abs(utilization - target) > arguments.tolerance:
        print(f"FAIL starting utilization {100 * utilization:.2f}% is off the target of {100 * target:.0f}%")
        return 1
    print(f"ok starting utilization {100 * utilization:.2f}% within the tolerance")
    return 0


if __name__ == "__main__":
    sys.exit(main())
