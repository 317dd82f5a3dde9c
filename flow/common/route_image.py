"""Routed layout picture: the signal wires of the top cell, each metal in its own colour

Usage: route_image.py GDS PNG WIDTH METALS [BLOCK]
METALS is a comma-separated list such as M3,M4,M5,M6, drawn in that order. The outline of
the top cell, and of each instance of BLOCK (a hardened partition) if given, is drawn as a
frame; the partition's own wiring is left out.
"""

import sys

import klayout.db as db
import klayout.lay as lay

# ASAP7 GDS layer numbers and colours of the metals
METALS = {
    "M2": ((20, 0), 0x909090),
    "M3": ((30, 0), 0x40a040),
    "M4": ((40, 0), 0xd0a020),
    "M5": ((50, 0), 0xc03030),
    "M6": ((60, 0), 0x7050c0),
    "M7": ((70, 0), 0x2080d0),
}
OUTLINE = (235, 0)

# Signal wires are at most 0.05 um wide. Shorter pieces are via landings, which at this
# scale would cover the die with the grid's via stacks; wider ones are power straps.
MAX_WIDTH_UM = 0.05
MIN_LENGTH_UM = 1.0


def main():
    gds_file, image_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    metals = sys.argv[4].split(",")
    block = sys.argv[5] if len(sys.argv) > 5 else None
    unknown = [metal for metal in metals if metal not in METALS]
    if unknown:
        print(f"route_image: FAIL unknown metals {unknown}")
        sys.exit(1)

    # Read the top cell's wiring
    print(f"route_image: reading {gds_file}")
    source = db.Layout()
    source.read(gds_file)
    top = source.top_cell()

    # Keep the signal wires, the outline and the partitions' outlines
    picture = db.Layout()
    picture.dbu = source.dbu
    cell = picture.create_cell(top.name)
    max_width = round(MAX_WIDTH_UM / source.dbu)
    min_length = round(MIN_LENGTH_UM / source.dbu)
    kept = 0
    for metal in metals:
        number, datatype = METALS[metal][0]
        index = source.find_layer(number, datatype)
        if index is None:
            continue
        target = picture.layer(number, datatype)
        for polygon in db.Region(top.shapes(index)).each():
            box = polygon.bbox()
            if min(box.width(), box.height()) <= max_width and max(box.width(), box.height()) >= min_length:
                cell.shapes(target).insert(polygon)
                kept += 1
    outline = picture.layer(*OUTLINE)
    cell.shapes(outline).insert(top.bbox())
    blocks = 0
    if block:
        for instance in top.each_inst():
            if source.cell(instance.cell_index).name == block:
                cell.shapes(outline).insert(instance.bbox())
                blocks += 1
        if not blocks:
            print(f"route_image: FAIL no instance of {block}")
            sys.exit(1)
    print(f"route_image: {kept} signal wires on {', '.join(metals)}, {blocks} partition outlines")

    # Draw each metal in its own colour, with the outlines as frames
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(picture, False)
    view.clear_layers()
    view.max_hier_levels = 1
    layers = [(METALS[metal][0], METALS[metal][1]) for metal in metals] + [(OUTLINE, 0x000000)]
    for (number, datatype), color in layers:
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/{datatype}@1"
        props.fill_color = color
        props.frame_color = color
        props.dither_pattern = 1 if (number, datatype) == OUTLINE else 0
        view.insert_layer(view.end_layers(), props)

    # Save it at the die's aspect ratio
    view.zoom_fit()
    box = top.dbbox()
    height = int(width * box.height() / box.width())
    view.save_image(image_file, width, height)
    print(f"route_image: wrote {image_file}")


if __name__ == "__main__":
    main()
