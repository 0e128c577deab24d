"""Picture of a block's GDS, all layers: $PYTHON_EXE flow/layout_picture.py GDS LYP PNG [WIDTH_PX].

The layer colours come from the platform's KLayout layer properties (LYP).
"""
import sys

import klayout.db as kdb
import klayout.lay as lay


def main(gds, lyp, png, width=1600):
    view = lay.LayoutView()
    view.load_layout(gds, True)
    view.load_layer_props(lyp)
    view.max_hier()
    view.zoom_fit()
    box = view.active_cellview().cell.dbbox()
    height = max(1, round(width * box.height() / box.width()))
    view.save_image(png, width, height)
    print(f"{png}: {width} x {height} px, {box.width():.2f} x {box.height():.2f} um")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4]) if len(sys.argv) > 4 else 1600)
