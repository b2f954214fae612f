# ----------------------------------------------------------------------
# save_images.py
# Layout picture from a list of shapes
# ----------------------------------------------------------------------

import argparse

import klayout.db as db
import klayout.lay as lay

# Drawing order and colour of each kind of shape
KINDS = [
    ("core", 0xf4f4f4, 0xa0a0a0, 1),
    ("physical", 0xd8d8d8, 0xd8d8d8, 0),
    ("logic", 0x9ec5ef, 0x9ec5ef, 0),
    ("buffer", 0xe6c84a, 0xe6c84a, 0),
    ("flop", 0x3c9a4c, 0x3c9a4c, 0),
    ("clock_gate", 0xd02020, 0xd02020, 0),
    ("macro", 0x404a80, 0x202850, 0),
    ("strap_M5", 0xff9040, 0xff9040, 1),
    ("strap_M6", 0xc060c0, 0xc060c0, 1),
    ("pin_receive", 0x1060ff, 0x1060ff, 0),
    ("pin_core", 0x1060ff, 0x1060ff, 0),
    ("pin_ft_in", 0x10a040, 0x10a040, 0),
    ("pin_ft_out", 0x10a040, 0x10a040, 0),
    ("pin_control", 0xe02020, 0xe02020, 0),
    ("die", 0xffffff, 0x000000, 1),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--shapes", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1600)
    arguments = parser.parse_args()

    view = lay.LayoutView()
    layout = view.cellview(view.create_layout(True)).layout()
    top = layout.create_cell("partition")
    layers = {}
    for number, (kind, fill, frame, hollow) in enumerate(KINDS):
        layers[kind] = layout.layer(number + 1, 0, kind)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number + 1}/0@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 1 if hollow else 0
        view.insert_layer(view.end_layers(), properties)

    with open(arguments.shapes) as shapes:
        for line in shapes:
            words = line.split()
            if words[0] == "dbu":
                layout.dbu = 1.0 / float(words[1])
                continue
            if words[0] in layers:
                box = db.Box(*(int(word) for word in words[1:5]))
                top.shapes(layers[words[0]]).insert(box)

    view.select_cell(top.cell_index(), 0)
    view.max_hier()
    view.update_content()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.zoom_fit()
    view.save_image(arguments.png, arguments.width, arguments.width)


if __name__ == "__main__":
    main()
