"""Routed top picture"""

import sys

import klayout.db as db
import klayout.lay as lay

# GDS layer: colour, for the signal layers above the rails, M7 last so that the corridors show
LAYERS = {
    (70, 0): 0x2080d0,
    (30, 0): 0x70b070,
    (40, 0): 0xd8b040,
    (50, 0): 0xc06060,
    (60, 0): 0x7060c0,
}


def main():
    gds_file, image_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

    # Read the top cell's wiring, with the slices as outlines
    print(f"route_image: reading {gds_file}")
    layout = db.Layout()
    layout.read(gds_file)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-text-transform", "false")
    view.show_layout(layout, False)
    view.max_hier_levels = 1

    # Show only the routing layers, each in its own colour
    for (number, datatype), color in LAYERS.items():
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/{datatype}@1"
        props.fill_color = color
        props.frame_color = color
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)

    # Draw it at the die's aspect ratio
    view.zoom_fit()
    box = layout.top_cell().dbbox()
    height = int(width * box.height() / box.width())
    view.save_image(image_file, width, height)
    print(f"route_image: wrote {image_file}")


if __name__ == "__main__":
    main()
