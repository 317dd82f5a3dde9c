"""Routed slice picture"""

import sys

import klayout.db as db
import klayout.lay as lay

# GDS layer: colour, for the signal layers above M2, drawn upwards
LAYERS = {
    (30, 0): 0x40a040,
    (40, 0): 0xd0a020,
    (50, 0): 0xc03030,
    (60, 0): 0x7050c0,
}
OUTLINE = (235, 0)

# Signal wires are at most 0.05 um wide. Shorter pieces are via landings, which at this
# scale would cover the whole die with the grid's via stacks.
MAX_WIDTH_UM = 0.05
MIN_LENGTH_UM = 1.0


def main():
    gds_file, image_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

    # Read the top cell's wiring
    print(f"route_image: reading {gds_file}")
    source = db.Layout()
    source.read(gds_file)
    top = source.top_cell()

    # Keep the signal wires and the die outline
    picture = db.Layout()
    picture.dbu = source.dbu
    cell = picture.create_cell(top.name)
    max_width = round(MAX_WIDTH_UM / source.dbu)
    min_length = round(MIN_LENGTH_UM / source.dbu)
    kept = 0
    for number, datatype in LAYERS:
        index = source.find_layer(number, datatype)
        if index is None:
            continue
        target = picture.layer(number, datatype)
        for polygon in db.Region(top.shapes(index)).each():
            box = polygon.bbox()
            if min(box.width(), box.height()) <= max_width and max(box.width(), box.height()) >= min_length:
                cell.shapes(target).insert(polygon)
                kept += 1
    cell.shapes(picture.layer(*OUTLINE)).insert(top.bbox())
    print(f"route_image: {kept} signal wires on M3 to M6")

    # Draw each layer in its own colour, with the outline as a frame
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(picture, False)
    view.clear_layers()
    view.max_hier_levels = 1
    for (number, datatype), color in list(LAYERS.items()) + [(OUTLINE, 0x000000)]:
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
