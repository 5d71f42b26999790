"""Draws a level's GDS with the kit's layer colours: python layout_image.py GDS LYP PNG WIDTH."""

import sys

import klayout.db as db
import klayout.lay as lay


def main():
    gds, lyp, png, width = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(gds)
    view.load_layer_props(lyp)
    view.max_hier()
    box = view.active_cellview().cell.dbbox()
    height = max(1, int(width * box.height() / box.width()))
    view.zoom_box(box)
    view.save_image(png, width, height)


if __name__ == "__main__":
    main()
