# Polaris-DAS stream-out

import sys

import pya

# Pin shapes of the top's ports come on datatype 16, metal on 20, for li1
# to met5. The DRC and LVS decks look for metal on 20, so a wire that ends
# on a port would stop short of it.
METAL_LAYERS = (67, 68, 69, 70, 71, 72)
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def main():
    print(f"merge: reading {def_file}")
    technology = pya.Technology()
    technology.load(lyt_file)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.macro_resolution_mode = 2
    config.macro_layout_files = gds_files.split()
    config.paths_relative_to_cwd = True

    layout = pya.Layout()
    layout.read(def_file, options)
    top_cell = layout.cell(top)
    if top_cell is None:
        sys.exit(f"merge: no cell {top} in {def_file}")

    # Refuse cells that found no layout
    missing = sorted(
        cell.name
        for cell in layout.each_cell()
        if cell.cell_index() != top_cell.cell_index() and cell.is_ghost_cell()
    )
    if missing:
        print(f"merge: {len(missing)} cells have no layout: {' '.join(missing[:20])}")
        sys.exit(1)

    # Copy the port shapes onto the drawing layers
    copied = 0
    for number in METAL_LAYERS:
        pin_index = layout.find_layer(number, PIN_DATATYPE)
        if pin_index is None:
            continue
        drawing_index = layout.layer(number, DRAWING_DATATYPE)
        shapes = top_cell.shapes(pin_index)
        for shape in shapes.each(pya.Shapes.SPolygons | pya.Shapes.SBoxes | pya.Shapes.SPaths):
            top_cell.shapes(drawing_index).insert(shape)
            copied += 1
    print(f"merge: copied {copied} port shapes from datatype {PIN_DATATYPE} to {DRAWING_DATATYPE}")

    # Drop library cells that the design does not use
    unused = [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top_cell.cell_index()]
    for index in unused:
        layout.delete_cell_rec(index)
    print(f"merge: dropped {len(unused)} unused library cells")

    # Write the stream
    layout.write(out_file)
    instances = sum(1 for _ in top_cell.each_inst())
    print(f"merge: wrote {out_file} with {layout.cells()} cells and {instances} instances in {top}")


main()
