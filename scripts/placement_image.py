"""Draws a placed level from placement_image.tcl's or route_image.tcl's boxes: python placement_image.py BOXES PNG WIDTH."""

import sys

import klayout.db as db
import klayout.lay as lay

STYLE = {
    "die": ("#000000", 1),
    "tap": ("#b8b8b8", 0),
    "cell": ("#6f9fd8", 0),
    "macro": ("#e08a2c", 0),
    "clock": ("#1a9a3a", 0),
    "pin": ("#c00000", 0),
    "overflow": ("#d01010", 0),
}


def main():
    boxes, png, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    layout = db.Layout()
    top = layout.create_cell("placement")
    layers = {kind: layout.layer(db.LayerInfo(number, 0, kind)) for number, kind in enumerate(STYLE, 1)}
    with open(boxes) as handle:
        layout.dbu = 1.0 / int(handle.readline().split()[1])
        for line in handle:
            kind, *corners = line.split()
            box = db.Box(*map(int, corners))
            if kind == "pin":
                # pins are a few tracks wide: draw them large enough to see
                box = box.enlarged(300, 300)
            top.shapes(layers[kind]).insert(box)

    die = top.bbox()
    height = round(width * die.height() / die.width())

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
    for number, (kind, (color, pattern)) in enumerate(STYLE.items(), 1):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@{index + 1}"
        properties.name = kind
        properties.frame_color = properties.fill_color = int(color[1:], 16)
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png, width, height)


if __name__ == "__main__":
    main()
