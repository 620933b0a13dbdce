"""Stream a routed DEF with the layouts of its cells, SRAMs and pads into one GDS."""

import argparse
import pathlib
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--tech", type=pathlib.Path, required=True, help="the kit's KLayout technology (.lyt)")
    parser.add_argument("--lef", type=pathlib.Path, action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", type=pathlib.Path, action="append", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    # The technology's layer map and reader settings, with every path made absolute: the reader would
    # look for relative ones beside the DEF, and lose the vias with a warning only.
    technology = kdb.Technology()
    technology.load(str(args.tech.resolve()))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = str((args.tech.parent / config.map_file).resolve())
    config.lef_files = [str(path.resolve()) for path in args.lef]
    config.read_lef_with_def = False

    # Every macro takes its drawn layout from the cell libraries, never the abstract of its LEF.
    libraries = []
    for path in args.gds:
        library = kdb.Layout()
        library.read(str(path.resolve()))
        libraries.append(library)
    config.macro_layouts = libraries
    config.macro_resolution_mode = 2

    layout = kdb.Layout()
    layout.read(str(args.def_file.resolve()), options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_merge: no cell {args.top} in {args.def_file}")

    # A placed cell that the libraries lack comes out empty; that is an error, not a warning. Cells
    # below them are as their library has them, and the SRAMs' bit-cell kit has a few empty ones.
    used = set(top.called_cells())
    placed = {instance.cell_index for instance in top.each_inst()}
    empty = sorted(layout.cell(index).name for index in placed
                   if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("VIA_"))
    if empty:
        sys.exit(f"gds_merge: no layout for {len(empty)} cells: {' '.join(empty[:20])}")

    for cell in list(layout.each_cell()):
        if cell.cell_index() != top.cell_index() and cell.cell_index() not in used:
            cell.delete()

    args.output.parent.mkdir(parents=True, exist_ok=True)
    save = kdb.SaveLayoutOptions()
    save.format = "GDS2"
    save.write_context_info = False
    layout.write(str(args.output), save)
    print(f"gds_merge: {args.output} with {len(used)} cells under {args.top}")


if __name__ == "__main__":
    main()
