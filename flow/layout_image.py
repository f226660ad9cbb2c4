#!/usr/bin/env python3
"""Layout picture"""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

# Layer number and colour of each kind of object
KINDS = {
    "logic": (1, "#9fb8d8"),
    "flop": (2, "#2f6fb0"),
    "gate": (3, "#e08a1e"),
    "block": (4, "#5a5a5a"),
    "pin": (5, "#d62728"),
    "die": (6, "#000000"),
}


# Colour of each routing metal, M2 to M9
METAL_COLOURS = {20: 0x9e9e9e, 30: 0x1f77b4, 40: 0xd62728, 50: 0x2ca02c, 60: 0xff7f0e, 70: 0x9467bd, 80: 0x8c564b,
                 90: 0xe377c2}


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def kind_of(master, sizes):
    if master.startswith(("SDF", "DFF")):
        return "flop"
    if master.startswith("ICG"):
        return "gate"
    if sizes[master][1] > 0.3:
        return "block"
    return "logic"


def draw_gds(args):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(args.layout_file, False)
    view.load_layer_props(args.layers)
    view.max_hier()

    # Show the routing metal only, since the cells' own layers hide the wires
    metals = {20, 30, 40, 50, 60, 70, 80, 90}
    node = view.begin_layers()
    while not node.at_end():
        properties = node.current()
        properties.visible = properties.source_layer in metals and properties.source_datatype == 0
        if properties.visible:
            colour = METAL_COLOURS[properties.source_layer]
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = 2
        node.next()
    box = view.active_cellview().cell.dbbox()
    height = int(args.width * box.height() / box.width())
    view.zoom_box(box.enlarged(1, 1))
    view.save_image(args.png_file, args.width, height)
    print(f"image: {args.png_file} ({args.width} x {height})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout_file", help="placed DEF, or routed GDS")
    parser.add_argument("png_file")
    parser.add_argument("--lef", nargs="+", help="LEF files of a DEF")
    parser.add_argument("--layers", help="KLayout layer properties of a GDS")
    parser.add_argument("--width", type=int, default=700)
    args = parser.parse_args()
    if args.layout_file.endswith(".gds"):
        draw_gds(args)
        return

    sizes = read_sizes(args.lef)
    text = open(args.layout_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    layers = {kind: layout.layer(number, 0) for kind, (number, _) in KINDS.items()}

    # Draw the die outline
    die = [float(value) / units for value in
           re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    left, bottom, right, upper = die
    edge = 0.25
    for box in ((left, bottom, right, bottom + edge), (left, upper - edge, right, upper),
                (left, bottom, left + edge, upper), (right - edge, bottom, right, upper)):
        top.shapes(layers["die"]).insert(db.DBox(*box))

    # Draw every placed instance as its outline
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    placed = re.compile(r"- (\S+) (\S+)\s[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.S)
    for _, master, x, y, orient in placed.findall(components):
        if master.startswith("TAPCELL"):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = float(x) / units, float(y) / units
        top.shapes(layers[kind_of(master, sizes)]).insert(
            db.DBox(left, bottom, left + width, bottom + height))

    # Draw the pins, enlarged so that they show
    pins = text[text.index("\nPINS"):text.index("END PINS")]
    for x, y in re.findall(r"\+ PLACED \( (-?\d+) (-?\d+) \)", pins):
        centre_x, centre_y = float(x) / units, float(y) / units
        top.shapes(layers["pin"]).insert(db.DBox(centre_x - 0.4, centre_y - 0.4, centre_x + 0.4, centre_y + 0.4))

    # Render
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    for number, colour in KINDS.values():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@{index + 1}"
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    box = db.DBox(*die).enlarged(1, 1)
    height = int(args.width * box.height() / box.width())
    view.zoom_box(box)
    view.save_image(args.png_file, args.width, height)
    print(f"image: {args.png_file} ({args.width} x {height})")


if __name__ == "__main__":
    main()
