#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
EMPTY_ALLOWED = re.compile(r"fake(ram|regfile).*")


def copy_cell(layout, target, source_layout, source, prefix, matches):
    for index in source_layout.layer_indexes():
        shapes = source.shapes(index)
        if not shapes.is_empty():
            target.shapes(layout.layer(source_layout.get_info(index))).insert(shapes)
    for inst in source.each_inst():
        if inst.cell_index not in matches:
            child = source_layout.cell(inst.cell_index)
            # each level's grid names its vias by cut rows and pitch alone, so a partition's via of a name that the
            # top also uses may have other metal, and keeps its own cell under the partition's prefix
            name = child.name
            if re.match(r"(?i)via", name):
                name = prefix + "_" + name
            match = layout.cell(name)
            if match is None and name != child.name:
                match = layout.create_cell(name)
                copy_cell(layout, match, source_layout, child, prefix, matches)
            if match is None:
                match = layout.create_cell(child.name)
                copy_cell(layout, match, source_layout, child, prefix, matches)
            matches[inst.cell_index] = match.cell_index()
        array = inst.cell_inst.dup()
        array.cell_index = matches[inst.cell_index]
        target.insert(array)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of a partition")
    parser.add_argument("--gds", action="append", default=[], help="GDS of a partition")
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    lefs = [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(PLATFORM, "lef", name + ".lef")
             for name in ("fakeregfile_64x64", "fakeram_256x64", "fakeram7_256x32")]
    config.lef_files = [os.path.abspath(path) for path in lefs + args.lef]
    config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    tops = [cell for cell in layout.top_cells() if not cell.name.startswith("VIA")]
    if len(tops) != 1:
        sys.exit("gds: expected one top cell in the DEF, found %s" % [cell.name for cell in tops])
    design = tops[0]

    # cells from their own layouts
    # the DEF reader gives each master its LEF abstract, which is cleared and refilled from the layouts
    for cell in layout.each_cell():
        if cell.cell_index() != design.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in sorted(glob.glob(os.path.join(PLATFORM, "gds", "asap7sc7p5t_28_[LRS]*_220121a.gds"))):
        layout.read(path)

    # partitions, whose standard cells are already in the layout
    for path in args.gds:
        part = db.Layout()
        part.read(path)
        for source in part.top_cells():
            target = layout.cell(source.name)
            if target is None:
                sys.exit("gds: %s has top cell %s, which the DEF doesn't use" % (path, source.name))
            target.clear()
            copy_cell(layout, target, part, source, source.name, {})
        print("gds: merged %s" % path)

    # unused library cells
    used = set(design.called_cells()) | {design.cell_index()}
    for cell in list(layout.top_cells()):
        if cell.cell_index() not in used:
            layout.prune_cell(cell.cell_index(), -1)

    missing = [layout.cell(index).name for index in used
               if layout.cell(index).is_empty() and not EMPTY_ALLOWED.match(layout.cell(index).name)]
    if missing:
        sys.exit("gds: cells with no layout: %s" % " ".join(sorted(missing)))
    empty = sorted(layout.cell(index).name for index in used if layout.cell(index).is_empty())
    print("gds: %d cells, left empty as black boxes: %s" % (len(used), " ".join(empty) or "none"))

    layout.write(args.out)
    print("gds: wrote %s" % args.out)


if __name__ == "__main__":
    main()
