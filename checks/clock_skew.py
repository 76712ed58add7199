#!/usr/bin/env python3
import argparse
import re
import sys

# a group line of flow/clock_report.tcl: name, sinks, then min, mean, max and skew in ps
GROUP_LINE = re.compile(r"^(?P<group>.+?)\s+(?P<sinks>\d+)\s+(?P<low>-?\d+\.\d)\s+(?P<mean>-?\d+\.\d)\s+"
                        r"(?P<high>-?\d+\.\d)\s+(?P<skew>-?\d+\.\d)$")
HEADER = re.compile(r"^level (?P<level>\S+), corner (?P<corner>\S+), (?P<stage>\S+) with (?P<spef>\S+), clock (?P<clock>\S+)$")


def read_report(path):
    with open(path) as report:
        lines = report.read().splitlines()
    if not lines:
        raise ValueError(f"{path} is empty")
    header = HEADER.match(lines[0])
    if header is None:
        raise ValueError(f"{path}: first line is not a clock report header: {lines[0]!r}")
    groups = {}
    for line in lines[2:]:
        if line.startswith("latency is"):
            break
        match = GROUP_LINE.match(line.rstrip())
        if match is None:
            raise ValueError(f"{path}: line not understood: {line!r}")
        groups[match["group"]] = {key: float(match[key]) for key in ("low", "mean", "high", "skew")}
        groups[match["group"]]["sinks"] = int(match["sinks"])
    else:
        raise ValueError(f"{path}: no closing line after the groups")
    return header.groupdict(), groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="clock report of one corner")
    parser.add_argument("--group", default="registers", help="sink group held to the limit")
    parser.add_argument("--corner", default="SS", help="corner that the limit applies at")
    parser.add_argument("--limit", type=float, required=True, help="largest skew over the group, ps")
    arguments = parser.parse_args()

    try:
        header, groups = read_report(arguments.report)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    print(f"level {header['level']}, corner {header['corner']}, {header['stage']}, clock {header['clock']}")
    if header["corner"] != arguments.corner:
        print(f"FAIL the report is of corner {header['corner']}, the limit applies at {arguments.corner}")
        return 1
    if arguments.group not in groups:
        print(f"FAIL the report has no group '{arguments.group}'")
        return 1
    group = groups[arguments.group]
    if group["sinks"] == 0:
        print(f"FAIL group '{arguments.group}' has no sinks")
        return 1
    print(f"{arguments.group}: {group['sinks']} sinks, latency {group['low']:.1f} to {group['high']:.1f} ps, "
          f"mean {group['mean']:.1f} ps")
    if group["skew"] > arguments.limit:
        print(f"FAIL skew {group['skew']:.1f} ps over {arguments.group} exceeds {arguments.limit:.1f} ps")
        return 1
    print(f"ok skew {group['skew']:.1f} ps over {arguments.group} within {arguments.limit:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
