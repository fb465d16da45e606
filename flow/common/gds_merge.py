"""Stream a routed DEF to GDS with the cells' own layout."""

import argparse
import os
import re
import sys
import tempfile

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="cell libraries")
    parser.add_argument("--blocks", nargs="*", default=[],
                        help="GDS of hardened blocks placed in the design")
    parser.add_argument("--empty", default="^$",
                        help="cells that have no layout and stay empty (regular expression)")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


# DEF orientation to the matching rotation and mirror
ORIENTATIONS = {
    "N": db.Trans.R0, "S": db.Trans.R180, "W": db.Trans.R90, "E": db.Trans.R270,
    "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135,
}


def block_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        with open(path) as lef:
            text = lef.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.MULTILINE | re.DOTALL):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size and re.search(r"CLASS\s+BLOCK", body):
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def place_blocks(layout, top, def_file, sizes):
    """Sets each block instance from its DEF placement and LEF size.

    The DEF reader takes a block with a FOREIGN statement as an empty cell, so a
    mirrored or turned copy is placed as if it had no height. Each copy is put
    back so that its LEF box has its lower-left corner at the DEF location.
    """
    with open(def_file) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL).group(1)
    wanted = []
    for entry in section.split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-" or words[2] not in sizes:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        wanted.append((words[2], int(place.group(1)) / units, int(place.group(2)) / units, place.group(3)))
    instances = [inst for inst in top.each_inst() if inst.cell.name in sizes]
    if len(instances) != len(wanted):
        raise RuntimeError(f"{len(instances)} block copies in the layout, {len(wanted)} in the DEF")
    scale = 1.0 / layout.dbu
    for master, x, y, orientation in wanted:
        width, height = sizes[master]
        rotation = db.Trans(ORIENTATIONS[orientation], 0, 0)
        box = rotation * db.Box(0, 0, round(width * scale), round(height * scale))
        lower_left = db.Point(round(x * scale), round(y * scale))
        correct = db.Trans(ORIENTATIONS[orientation], lower_left.x - box.left, lower_left.y - box.bottom)
        matches = [inst for inst in instances if inst.cell.name == master and
                   (inst.trans.disp == db.Vector(lower_left.x, lower_left.y) or inst.trans == correct)]
        if len(matches) != 1:
            raise RuntimeError(f"no single {master} copy at {x} {y}")
        matches[0].trans = correct
        instances.remove(matches[0])


def main():
    arguments = parse_arguments()

    # Layer map and reader settings from the kit's technology. The LEF list is
    # given in full with absolute paths, because the .lyt's own paths count from
    # the DEF's folder and a miss only drops the vias with a warning.
    technology = db.Technology()
    technology.load(arguments.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = arguments.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.top_cell()
    design = top.name
    place_blocks(layout, top, arguments.def_file, block_sizes(arguments.lef))

    library_cells = set()
    for path in arguments.gds:
        library = db.Layout()
        library.read(path)
        library_cells.update(cell.name for cell in library.each_cell())

    blocks = {}
    for path in arguments.blocks:
        block = db.Layout()
        block.read(path)
        blocks[block.top_cell().name] = path

    # Cell views from the LEF give way to the libraries' layout
    macros = set()
    for path in arguments.lef:
        with open(path) as lef:
            macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    empty = re.compile(arguments.empty)
    missing = []
    left_empty = []
    for cell in layout.each_cell():
        if cell.name not in macros:
            continue
        if cell.name in library_cells or cell.name in blocks:
            cell.clear()
        elif empty.search(cell.name):
            cell.clear()
            left_empty.append(cell.name)
        else:
            missing.append(cell.name)
    if missing:
        print("gds_merge: no layout for " + " ".join(sorted(missing)), file=sys.stderr)
        return 1

    for path in arguments.gds:
        layout.read(path)

    # Blocks
    # A block's GDS holds the library cells again, and via cells of its own
    # whose names can clash with the design's. Its own cells are renamed
    # under the block's name, and the file is read over the design with
    # OverwriteCell, which fills the block's cell and leaves every library
    # cell drawn once.
    for name, path in blocks.items():
        block = db.Layout()
        block.read(path)
        for cell in block.each_cell():
            if cell.name != name and cell.name not in library_cells and cell.name not in macros:
                cell.name = f"{name}_{cell.name}"
        with tempfile.TemporaryDirectory() as folder:
            renamed = os.path.join(folder, f"{name}.gds")
            block.write(renamed)
            overwrite = db.LoadLayoutOptions()
            overwrite.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
            layout.read(renamed, overwrite)

    # Library cells that the design doesn't use
    for cell in list(layout.top_cells()):
        if cell.name != design:
            cell.prune_cell()

    if len(layout.top_cells()) != 1:
        print("gds_merge: more than one top cell left", file=sys.stderr)
        return 1

    layout.write(arguments.out)
    print(f"gds_merge: {design} written to {arguments.out}")
    for name in sorted(left_empty):
        print(f"gds_merge: {name} has no layout and is left empty")
    return 0


if __name__ == "__main__":
    sys.exit(main())
