import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


class Failure(Exception):
    pass


def read(path, options=None):
    if not Path(path).is_file() or Path(path).stat().st_size == 0:
        raise Failure(f"{path} is missing or empty")
    layout = db.Layout()
    layout.read(str(path), options) if options else layout.read(str(path))
    return layout


def is_empty(layout, cell):
    return cell.child_instances() == 0 and all(cell.shapes(index).is_empty() for index in layout.layer_indexes())


# The same cell tree in two layouts: children, placements and merged shapes
# of every cell. Shapes are compared merged, because the top's GDS holds
# each standard cell twice over, once from the kit's GDS and once from the
# partition's.
def tree_difference(layout, other, name):
    cells = {layout.cell(index).name for index in layout.cell(name).called_cells()} | {name}
    other_cells = {other.cell(index).name for index in other.cell(name).called_cells()} | {name}
    if cells != other_cells:
        return f"cells {sorted(cells ^ other_cells)[:3]} in one layout only"
    layers = {str(layout.get_info(index)): index for index in layout.layer_indexes()}
    other_layers = {str(other.get_info(index)): index for index in other.layer_indexes()}
    for cell_name in sorted(cells):
        cell, other_cell = layout.cell(cell_name), other.cell(cell_name)
        placements = sorted((inst.cell.name, str(inst.cplx_trans), inst.size()) for inst in cell.each_inst())
        other_placements = sorted((inst.cell.name, str(inst.cplx_trans), inst.size()) for inst in other_cell.each_inst())
        if placements != other_placements:
            return f"{cell_name}: {len(placements)} and {len(other_placements)} instances, not the same"
        for info in sorted(set(layers) | set(other_layers)):
            region = db.Region(cell.shapes(layers[info])) if info in layers else db.Region()
            other_region = db.Region(other_cell.shapes(other_layers[info])) if info in other_layers else db.Region()
            if not (region ^ other_region).is_empty():
                return f"{cell_name}: shapes on {info} differ"
    return None


# masters instantiated in a netlist, escaped names included
def netlist_masters(path):
    text = Path(path).read_text()
    return set(re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w\[\]]*)\s*\(", text, re.M)) - {"module"}


def main(args):
    layout = read(args.top)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.design]:
        raise Failure(f"{args.top}: top cells {tops}, expected {args.design}")

    # the partition, merged from its own GDS unless the top already holds it
    partition = read(args.partition)
    name = partition.top_cell().name
    cell = layout.cell(name)
    if cell is None or cell.is_ghost_cell() or is_empty(layout, cell):
        # cells of the same name keep the top's copy, so that the kit's cells are not doubled
        options = db.LoadLayoutOptions()
        options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
        layout.read(str(args.partition), options)
        print(f"{name}: merged from {args.partition}")
    else:
        print(f"{name}: the top's own copy is checked against {args.partition}")
    if difference := tree_difference(layout, partition, name):
        raise Failure(f"{name} in {args.top} differs from {args.partition}: {difference}")

    # The kit has no layout of its register files. Their LEF gives the
    # outline, pin shapes and labels, so that no cell is left undefined.
    tech = db.Technology()
    tech.load(str(args.tech))
    options = tech.load_layout_options
    for lef in args.macro_lef:
        macros = read(lef, options)
        for macro in macros.each_cell():
            cell = layout.cell(macro.name)
            if cell is None or not (cell.is_ghost_cell() or is_empty(layout, cell)):
                continue
            cell.copy_tree(macro)
            cell.ghost_cell = False
            print(f"{macro.name}: outline and pins from {lef}")

    faults = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.design]:
        faults.append(f"top cells {', '.join(tops[:3])}")
    for cell in layout.each_cell():
        if cell.is_ghost_cell():
            faults.append(f"{cell.name} is undefined")
        elif is_empty(layout, cell):
            faults.append(f"{cell.name} is empty")
    for netlist in args.netlist:
        for master in sorted(netlist_masters(netlist)):
            cell = layout.cell(master)
            if cell is None:
                faults.append(f"{master} of {netlist} is not in the layout")
    if faults:
        raise Failure(f"{len(faults)} faults: {'; '.join(faults[:5])}")

    layout.write(str(args.output))
    print(f"{args.output}: {len(list(layout.each_cell()))} cells, none empty or undefined, "
          f"every master of {len(args.netlist)} netlists present")


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="GDS of the top with its partition and register files merged in")
    parser.add_argument("--design", default="fdeq")
    parser.add_argument("--top", required=True, help="the top's GDS")
    parser.add_argument("--partition", required=True, help="the partition's GDS")
    parser.add_argument("--tech", required=True, help="KLayout technology written beside the top's GDS")
    parser.add_argument("--macro-lef", action="append", default=[], help="LEF of a kit macro without a layout")
    parser.add_argument("--netlist", action="append", default=[], help="netlist whose masters must all be present")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        main(arguments)
    except (Failure, RuntimeError, OSError) as error:
        print(f"merge_gds: {error}")
        sys.exit(1)
