#!/usr/bin/env python3
import argparse
import re
import sys

import layout

# SLVT at most 35% of the cells at every level (Sinter-CWA specification, Cell mix)
LIMIT = 0.35
THRESHOLD = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def count_cells(design, lef, abstracts):
    counts = {"SL": 0, "L": 0, "R": 0}
    partitions = {}
    for name, component in design["components"].items():
        master = lef["macros"].get(component["master"])
        if master is None:
            raise layout.LayoutError(f"{name}: master {component['master']} is in no LEF")
        kind = master["class"]
        if kind.startswith("BLOCK"):
            if master["source"] not in abstracts:
                continue
            partitions.setdefault(component["master"], 0)
            partitions[component["master"]] += 1
            continue
        if kind in ("CORE SPACER", "CORE WELLTAP"):
            continue
        match = THRESHOLD.search(component["master"])
        if not match:
            raise layout.LayoutError(f"{name}: no threshold voltage in the name of {component['master']}")
        counts[match.group(1)] += 1
    return counts, partitions


def share(label, counts):
    cells = sum(counts.values())
    if not cells:
        print(f"FAIL {label}: no standard cells")
        return False
    fraction = counts["SL"] / cells
    verdict = "ok" if fraction <= LIMIT else "FAIL"
    print(f"{verdict} {label}: {counts['SL']} SLVT of {cells} cells, {100 * fraction:.2f}% "
          f"(LVT {counts['L']}, RVT {counts['R']}), limit {100 * LIMIT:.0f}%")
    return fraction <= LIMIT


def main():
    global LIMIT
    parser = argparse.ArgumentParser()
    parser.add_argument("defs", nargs="+", help="one final DEF a level; the top with its partitions gives the flat count")
    parser.add_argument("--lef", nargs="*", default=[], help="partition abstracts, for the top")
    parser.add_argument("--limit", type=float, default=LIMIT)
    arguments = parser.parse_args()
    LIMIT = arguments.limit

    try:
        lef = layout.read_lef(layout.platform_lefs() + arguments.lef)
        levels = {}
        for path in arguments.defs:
            design = layout.read_def(path, lef, routing=False)
            levels[design["name"]] = count_cells(design, lef, arguments.lef)
    except (layout.LayoutError, OSError) as error:
        print(f"FAIL {error}")
        return 1

    passed = True
    for level, (counts, partitions) in levels.items():
        passed &= share(level, counts)

    # flat count of a level that instantiates the others
    for level, (counts, partitions) in levels.items():
        if not partitions or len(levels) == 1:
            continue
        missing = sorted(set(partitions) - set(levels))
        if missing:
            print(f"FAIL flat {level}: no DEF for {', '.join(missing)}")
            passed = False
            continue
        flat = dict(counts)
        for master, instances in sorted(partitions.items()):
            for vt in flat:
                flat[vt] += instances * levels[master][0][vt]
        names = ", ".join(f"{instances} x {master}" for master, instances in sorted(partitions.items()))
        passed &= share(f"flat {level} with {names}", flat)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
