#!/usr/bin/env python3
import argparse
import pathlib
import sys

STEPS = ("base-cwa_bank", "base-cwa_codec", "base-cwa_top", "final-cwa_bank", "final-cwa_codec", "final-cwa_top")


def run_name(step):
    revision, level = step.split("-", 1)
    return level if revision == "base" else f"{level}-final"


def own_rows(path):
    rows = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key, _, reason = line.strip().partition(" ")
        if ":" in key:
            continue
        if "." not in key:
            raise ValueError(f"{path}:{number}: own row '{key}' is not RUN.CHECK")
        if not reason.strip():
            raise ValueError(f"{path}:{number}: own row '{key}' gives no figure or cause")
        rows[key] = reason.strip()
    return rows


def failed_checks(steps):
    failed = set()
    for step in STEPS:
        path = pathlib.Path(steps) / f"{step}.failed"
        if not path.exists():
            raise ValueError(f"step {step} left no list of failed own checks ({path})")
        for check in path.read_text().split():
            failed.add(f"{run_name(step)}.{check}")
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", required=True)
    parser.add_argument("--steps", required=True, help="folder of the sign-off steps' lists of failed own checks")
    arguments = parser.parse_args()

    try:
        rows = own_rows(arguments.pending)
        failed = failed_checks(arguments.steps)
    except (OSError, ValueError) as error:
        print(f"pending: FAIL {error}")
        return 1
    unlisted = sorted(failed - set(rows))
    stale = sorted(set(rows) - failed)
    for key in sorted(failed & set(rows)):
        print(f"pending: listed {key}")
    for key in unlisted:
        print(f"pending: FAIL own check {key} failed and has no row in {arguments.pending}")
    for key in stale:
        print(f"pending: FAIL row {key} of {arguments.pending} names an own check that did not fail")
    if unlisted or stale:
        return 1
    print(f"pending: agrees, {len(failed)} failed own checks, each with its row")
    return 0


if __name__ == "__main__":
    sys.exit(main())
