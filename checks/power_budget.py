import argparse
import json
import math
import os
import sys


def run_power(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise ValueError(f"missing run report {path}")
    with open(path) as text:
        report = json.load(text)
    status = report.get("checks", {}).get("power", {}).get("status")
    if status != "pass":
        raise ValueError(f"{path}: the power check is {status or 'not in the run'}")
    value = report.get("figures", {}).get("power_mw")
    if not isinstance(value, (int, float)) or not math.isfinite(value):
        raise ValueError(f"{path}: no power_mw figure")
    return report.get("name", folder), float(value)


def own_power(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    if not os.path.isfile(path):
        raise ValueError(f"missing instance power {path}")
    total = 0.0
    with open(path) as text:
        header = text.readline().rstrip("\n").split("\t")
        if header[-1:] != ["total_w"]:
            raise ValueError(f"{path}: unexpected columns {header}")
        for number, line in enumerate(text, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                total += float(fields[-1])
            except (ValueError, IndexError):
                raise ValueError(f"{path}:{number}: unparsed line")
    return total * 1000


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-run", required=True, help="the top's sign-off run, whose power counts its own cells")
    parser.add_argument("--partition-run", nargs="+", required=True, metavar="FOLDER=COUNT",
                        help="each partition's sign-off run and its number of instances in the top")
    parser.add_argument("--design-limit", type=float, required=True, help="mW for the design with its partitions")
    parser.add_argument("--partition-limit", nargs="*", default=[], metavar="FOLDER=MW")
    options = parser.parse_args()

    # a whole top run counts its partitions' runs into power_mw, a power run alone only its own cells
    failures = []
    try:
        name, reported = run_power(options.top_run)
        own = own_power(options.top_run)
        total = own
        print(f"{name}: {reported:.3f} mW reported, {own:.3f} mW in its own instances")
        limits = {}
        for entry in options.partition_limit:
            folder, limit = entry.rsplit("=", 1)
            limits[folder] = float(limit)
        for entry in options.partition_run:
            folder, count = entry.rsplit("=", 1)
            count = int(count)
            name, power = run_power(folder)
            total += count * power
            line = f"{name}: {power:.3f} mW, {count} in the top"
            if folder in limits:
                limit = limits.pop(folder)
                line += f", limit {limit:.3f} mW"
                if power > limit:
                    failures.append(f"{name} takes {power:.3f} mW")
            print(line)
        if limits:
            failures.append(f"limits for runs that are not counted: {' '.join(limits)}")
    except (ValueError, OSError) as error:
        print(f"FAIL {error}")
        return 1

    # the SRAMs' constant power is in power_mw but not among the instances, so the top's own share lies between
    # its instances' sum and that sum plus the partitions
    partitions = total - own
    if reported < own - 0.01:
        print(f"FAIL {options.top_run}: power_mw {reported:.3f} is below its own instances' {own:.3f}")
        return 1
    if reported >= own + partitions - 0.01:
        total = reported
        print(f"the top's run counts its partitions: {reported - partitions:.3f} mW of its own")
    else:
        total = reported + partitions
        print(f"the top's run counts its own cells only: {reported:.3f} mW")
    print(f"design: {total:.3f} mW, limit {options.design_limit:.3f} mW")
    if total > options.design_limit:
        failures.append(f"the design takes {total:.3f} mW")
    for failure in failures:
        print(f"FAIL {failure}")
    if not failures:
        print("power budget: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
