#!/usr/bin/env python3
import argparse
import hashlib
import json
import shutil
import subprocess
import sys
from pathlib import Path

CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]
CHAIN = ["1_synth", "2_1_floorplan", "2_2_macros", "2_3_power", "2_4_taps", "3_1_global_place", "3_2_scan_stitch",
         "3_3_place", "4_1_cts", "5_1_global_route", "5_2_route", "6_final", "6_final_gds", "abstract", "mode_sdc"]
COMMIT_SEARCH = 400
sums = {}


def sha256(path):
    path = str(path)
    if path not in sums:
        digest = hashlib.sha256()
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
        sums[path] = digest.hexdigest()
    return sums[path]


def git(*arguments):
    return subprocess.run(["git", *arguments], check=True, capture_output=True, text=True).stdout


def fail(message):
    print(f"handoff: {message}", file=sys.stderr)
    sys.exit(1)


def checkout_commit():
    head = git("rev-parse", "--short=7", "HEAD").strip()
    if git("status", "--porcelain"):
        return f"{head} with uncommitted changes"
    return head


# every stage that made a view keeps the sums of its inputs, which must still be those of the checkout
def check_stages(results):
    for stage in CHAIN:
        record = results / f"{stage}.inputs"
        if not record.exists():
            if stage in ("abstract", "mode_sdc", "6_final", "6_final_gds"):
                fail(f"{record} is missing, so its views were not made by this flow")
            continue
        for line in record.read_text().splitlines():
            expected, name = line.split(maxsplit=1)
            if not Path(name).exists() or sha256(name) != expected:
                fail(f"{name} changed since stage {stage} was made ({record}); run make again")


# the newest commit on the branch whose files equal the tracked inputs that a sign-off run lists
def run_commit(inputs):
    tracked = {name: digest for name, digest in inputs.items() if not name.startswith("build/")}
    blobs = {}
    for commit in git("rev-list", "--first-parent", f"--max-count={COMMIT_SEARCH}", "HEAD").split():
        listing = git("ls-tree", "-r", commit, "--", *tracked)
        found = {}
        for line in listing.splitlines():
            meta, name = line.split("\t", 1)
            found[name] = meta.split()[2]
        if set(found) != set(tracked):
            continue
        matched = True
        for name, blob in found.items():
            if blob not in blobs:
                content = subprocess.run(["git", "cat-file", "blob", blob], check=True, capture_output=True).stdout
                blobs[blob] = hashlib.sha256(content).hexdigest()
            if blobs[blob] != tracked[name]:
                matched = False
                break
        if matched:
            return git("rev-parse", "--short=7", commit).strip()
    return None


# a sign-off run serves only if it read exactly this layout; returns the run's description and its commit, or why not
def signoff_parasitics(run, results):
    report_file = run / "report.json"
    if not report_file.exists():
        return None, f"no sign-off run in {run}"
    report = json.loads(report_file.read_text())
    missing = [corner for corner in CORNERS if not (run / "parasitics" / f"{corner}.spef").exists()]
    if missing:
        return None, f"the sign-off run in {run} has no parasitics at {', '.join(missing)}"
    definition = results / "6_final.def"
    if definition.resolve() not in {Path(name).resolve() for name in report["inputs"]}:
        return None, f"the sign-off run in {run} did not read {definition}"
    for name, digest in report["inputs"].items():
        if name.startswith("build/") and (not Path(name).exists() or sha256(name) != digest):
            return None, f"the sign-off run in {run} read another {name}"
    commit = run_commit(report["inputs"])
    description = f"sign-off run {run} (signoff {report['version']}, {report['name']}, verdict {report['verdict']})"
    return (description, commit or f"sources of none of the last {COMMIT_SEARCH} commits"), None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--results", required=True, type=Path)
    parser.add_argument("--signoff-run", required=True, type=Path)
    parser.add_argument("--config", required=True, type=Path, help="the level's sign-off configuration")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()
    level = arguments.level
    results = arguments.results

    check_stages(results)
    commit = checkout_commit()
    top = level == "cwa_top"
    sram = level in ("cwa_bank", "cwa_top")
    estimate = "paths through the SRAMs rest on their typical-only Liberty with a 10% derate and are estimates"

    # views that the flow makes: (file, source, view, corner, mode, stage, script, note)
    views = [(f"{level}.gds", "6_final.gds", "GDS", "", "", "6_final_gds", "flow/gds.py",
              "the partitions' GDS merged in" if top else "")]
    views.append((f"{level}.lef", f"{level}.lef", "LEF abstract", "", "", "abstract", "flow/abstract.tcl",
                  "" if top else "the M6 band left open for the top's buses"))
    for corner in CORNERS:
        stage = "abstract" if corner == "SS" else f"abstract_{corner.lower()}"
        notes = ["written from the SDC without set_driving_cell"]
        if top:
            notes.append("the partitions by their timing views")
        if sram:
            notes.append(estimate)
        views.append((f"{level}_{corner.lower()}.lib", f"{level}_{corner.lower()}.lib", "Liberty timing view", corner, "",
                      stage, "flow/abstract.tcl", "; ".join(notes)))
    views.append((f"{level}.v", "6_final.v", "gate-level netlist", "", "", "6_final", "flow/final.tcl",
                  "the partitions as instances of cwa_bank and cwa_codec" if top else ""))
    for mode in MODES:
        notes = [f"constraints/{level}.sdc read with SIGNOFF_MODE={mode}, as {arguments.config} names it",
                 "port budgets against the register nearest the mean clock arrival at SS", "times in ps, loads in fF"]
        if top:
            notes.append("the partitions by their SS timing views")
        views.append((f"{level}_{mode}.sdc", f"{level}_{mode}.sdc", "SDC", "SS", mode, f"mode_sdc_{mode}",
                      "flow/mode_sdc.tcl", "; ".join(notes)))

    # parasitics
    run, reason = signoff_parasitics(arguments.signoff_run, results)
    parasitics = []
    if run:
        description, run_source = run
        files = {corner: arguments.signoff_run / "parasitics" / f"{corner}.spef" for corner in CORNERS}
        alike = len({sha256(path) for path in files.values()}) == 1
        for corner in CORNERS:
            note = f"read this layout; its tracked inputs are as at commit {run_source}, the newest with the same files"
            if alike:
                note += "; the same extraction at every corner, since the platform has one set of RC rules"
            parasitics.append((f"{level}_{corner.lower()}.spef", files[corner], corner, description, run_source, note))
    else:
        for corner in CORNERS:
            note = ("the final stage's extraction with the platform's one set of RC rules (rcx_patterns.rules), the "
                    f"same file for every corner; {reason}")
            parasitics.append((f"{level}_{corner.lower()}.spef", results / "6_final.spef", corner,
                               "make stage 6_final (flow/final.tcl)", commit, note))

    # assembly
    out = arguments.out
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    rows = []
    for name, source, view, corner, mode, stage, script, note in views:
        path = results / source
        if not path.exists():
            fail(f"{path} is missing")
        shutil.copyfile(path, out / name)
        rows.append([name, view, corner, mode, f"make stage {stage} ({script})", commit, sha256(out / name), note])
    for name, source, corner, made_by, source_commit, note in parasitics:
        if not Path(source).exists():
            fail(f"{source} is missing")
        shutil.copyfile(source, out / name)
        rows.append([name, "SPEF", corner, "", made_by, source_commit, sha256(out / name), note])

    header = ["file", "view", "corner", "mode", "made by", "commit", "sha256", "note"]
    with open(out / "manifest.tsv", "w") as manifest:
        manifest.write("\t".join(["revision", "level", *header]) + "\n")
        for row in rows:
            manifest.write("\t".join([arguments.revision, level, *row]) + "\n")
    print(f"handoff: {out}, {len(rows)} files, commit {commit}")


if __name__ == "__main__":
    main()
