"""Static IR drop picture from the sign-off voltages"""

import csv
import sys

import klayout.db as db
import klayout.lay as lay

BIN_UM = 2.0
SHADES = [0xfff5d0, 0xffe08a, 0xffb347, 0xf07830, 0xd03a20, 0x901010]


def main():
    voltage_file, supply, image_file, width = sys.argv[1], float(sys.argv[2]), sys.argv[3], int(sys.argv[4])
    ground = len(sys.argv) > 5 and sys.argv[5] == "ground"

    # Take the worst drop of the cell pins in each bin
    print(f"ir_image: reading {voltage_file}")
    worst = {}
    right = top = 0.0
    with open(voltage_file) as lines:
        for row in csv.DictReader(lines):
            x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            drop = volts if ground else supply - volts
            key = (int(x / BIN_UM), int(y / BIN_UM))
            worst[key] = max(worst.get(key, 0.0), drop)
            right, top = max(right, x), max(top, y)
    peak = max(worst.values())
    peak_key = max(worst, key=worst.get)
    print(f"ir_image: worst drop {1000 * peak:.2f} mV ({100 * peak / supply:.2f}%) near "
          f"({peak_key[0] * BIN_UM:.0f}, {peak_key[1] * BIN_UM:.0f}) um")

    # Shade each bin by its share of the worst drop
    picture = db.Layout()
    picture.dbu = 0.001
    cell = picture.create_cell("ir")
    layers = [picture.layer(db.LayerInfo(f"drop{level}")) for level in range(len(SHADES))]
    for (column, row), drop in worst.items():
        level = min(len(SHADES) - 1, int(len(SHADES) * drop / peak)) if peak > 0 else 0
        cell.shapes(layers[level]).insert(db.DBox(column * BIN_UM, row * BIN_UM, (column + 1) * BIN_UM, (row + 1) * BIN_UM))
    frame = picture.layer(db.LayerInfo("frame"))
    cell.shapes(frame).insert(db.DBox(0, 0, right, top))

    # Draw it at the die's aspect ratio
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(picture, False)
    view.clear_layers()
    view.max_hier_levels = 1
    for index, color in [(layer, shade) for layer, shade in zip(layers, SHADES)] + [(frame, 0x000000)]:
        props = lay.LayerPropertiesNode()
        props.source = f"{picture.get_info(index).name}@1"
        props.fill_color = color
        props.frame_color = color
        props.dither_pattern = 1 if index == frame else 0
        view.insert_layer(view.end_layers(), props)
    view.zoom_fit()
    view.save_image(image_file, width, int(width * top / right))
    print(f"ir_image: wrote {image_file}")


if __name__ == "__main__":
    main()
