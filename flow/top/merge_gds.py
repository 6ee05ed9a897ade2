# Top GDS merge

import os
import sys

import pya


def read_layout(def_file, tech_file, lef_files):
    tech = pya.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
    options.lefdef_config.read_lef_with_def = False
    layout = pya.Layout()
    layout.read(def_file, options)
    return layout


def main():
    lef_files = lef_files_text.split()  # noqa: F821
    cell_files = cell_gds.split()  # noqa: F821
    blocks = dict(item.split("=", 1) for item in block_gds.split())  # noqa: F821

    # Read the routed design with the cells as LEF abstracts
    layout = read_layout(def_file, tech_file, lef_files)  # noqa: F821
    top_cell = layout.cell(top)  # noqa: F821
    if top_cell is None:
        sys.exit(f"no cell {top} in {def_file}")  # noqa: F821
    print(f"read {def_file}: {layout.cells()} cells")  # noqa: F821

    # Empty every abstract, keeping the vias that the DEF defines
    for cell in layout.each_cell():
        if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    # Fill the standard cells from the kit's GDS
    library_cells = set()
    for path in cell_files:
        cells = pya.Layout()
        cells.read(path)
        library_cells.update(cell.name for cell in cells.each_cell())
        layout.read(path)
        print(f"read cells from {path}")

    # Fill each block from its own GDS. Its standard cells are left empty there, so that
    # the kit's copy stands once, and its other cells are renamed where the top has one
    # of the same name, such as a via.
    for name, path in blocks.items():
        block = pya.Layout()
        block.read(path)
        if block.cell(name) is None:
            sys.exit(f"{path} has no cell {name}")
        renamed = 0
        for cell in list(block.each_cell()):
            if cell.name == name:
                continue
            if cell.name in library_cells:
                cell.clear()
            elif layout.cell(cell.name) is not None:
                cell.name = f"{name}_{cell.name}"
                renamed += 1
        staged = f"{out_file}.{name}.gds"  # noqa: F821
        block.write(staged)
        layout.read(staged)
        os.remove(staged)
        print(f"read block {name} from {path}, {renamed} of its cells renamed")

    # Keep the top's own tree and check that no cell stayed empty
    merged = pya.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(top).copy_tree(top_cell)  # noqa: F821
    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty():
            print(f"error: cell {cell.name} has no layout")
            errors += 1
        elif cell.name != top and cell.parent_cells() == 0:  # noqa: F821
            print(f"error: cell {cell.name} is placed nowhere")
            errors += 1
    if errors:
        sys.exit(f"{errors} errors, {out_file} not written")  # noqa: F821
    # Write no dates, so that the same layout always gives the same file
    options = pya.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    merged.write(out_file, options)  # noqa: F821
    print(f"wrote {out_file}: {merged.cells()} cells")  # noqa: F821


main()
