#!/usr/bin/env python3
# Layout picture of a placed or routed level

import argparse
import klayout.db as db
import klayout.lay as lay

COLOURS = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2,
           0x17becf, 0xbcbd22, 0x7f7f7f, 0x393b79, 0xad494a, 0x637939, 0x843c39]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump", help="instance boxes written by flow/scripts/picture_dump.tcl")
    parser.add_argument("out", help="PNG file")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    # Collect the boxes by unit
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {}
    die = None
    with open(args.dump) as dump:
        for line in dump:
            kind, group, *numbers = line.split()
            x0, y0, x1, y1 = (float(value) for value in numbers)
            box = db.DBox(x0, y0, x1, y1)
            if kind == "die":
                die = box
                continue
            key = "macro" if kind == "macro" else group
            if key not in layers:
                layers[key] = layout.layer(len(layers) + 1, 0, key)
            top.shapes(layers[key]).insert(box)
    if die is None:
        raise SystemExit("layout_picture: no die line in the dump")
    outline = layout.layer(1000, 0, "die")
    top.shapes(outline).insert(db.DPath([db.DPoint(die.left, die.bottom), db.DPoint(die.right, die.bottom),
                                         db.DPoint(die.right, die.top), db.DPoint(die.left, die.top),
                                         db.DPoint(die.left, die.bottom)], 0.5))

    # Draw macros grey and every unit in its own colour
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "picture"
    for number, key in enumerate(sorted(layers, key=lambda name: (name == "macro", name))):
        props = lay.LayerPropertiesNode()
        props.source = f"{layout.get_info(layers[key]).layer}/0@1"
        colour = 0x9a9a9a if key == "macro" else 0xd0d0d0 if key == "other" else COLOURS[number % len(COLOURS)]
        props.fill_color = colour
        props.frame_color = 0x505050 if key == "macro" else colour
        props.transparent = key == "other"
        props.dither_pattern = 0
        props.name = key
        view.insert_layer(view.end_layers(), props)
    props = lay.LayerPropertiesNode()
    props.source = "1000/0@1"
    props.frame_color = 0x000000
    props.fill_color = 0x000000
    view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_box(db.DBox(die.left - 2, die.bottom - 2, die.right + 2, die.top + 2))

    # Size the picture to the die's aspect ratio
    height = max(120, int(args.width * (die.height() + 4) / (die.width() + 4)))
    view.save_image(args.out, args.width, height)
    print(f"layout_picture: {len(layers)} groups, wrote {args.out} ({args.width} x {height})")
    for key in sorted(layers):
        print(f"layout_picture: group {key}")


if __name__ == "__main__":
    main()
