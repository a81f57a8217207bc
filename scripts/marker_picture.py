#!/usr/bin/env python3
# ===========================================================================
# marker_picture.py : picture of a GDS window round a router marker
# ===========================================================================
# Draws M1 to M4 and V1 to V3 of a GDS in a window round a box, with the
# box in red, and writes a PNG.  The pictures under runs/eco-02 were made
# with it from release 1.0's GDS and the markers of its ECO route report.
#
#   $PYTHON_EXE scripts/marker_picture.py GDS OUT.png X0 Y0 X1 Y1 [PAD]
#
# Coordinates and PAD (default 0.5) are in um.  Needs the klayout module.
import os
import sys

import klayout.db as db
import klayout.lay as lay

# (GDS layer, datatype, name, colour, stipple) of the kit's layer map
LAYERS = [
    (19, 0, "M1", 0x0000FF, 5),
    (20, 0, "M2", 0x00A000, 9),
    (30, 0, "M3", 0xD07000, 13),
    (40, 0, "M4", 0x8000C0, 1),
    (21, 0, "V1", 0x000000, 0),
    (25, 0, "V2", 0x404040, 0),
    (35, 0, "V3", 0x808080, 0),
]
MARKER_LAYER = 999


def main(argv):
    if len(argv) not in (7, 8):
        sys.exit("usage: marker_picture.py GDS OUT.png X0 Y0 X1 Y1 [PAD]")
    gds, out = argv[1], argv[2]
    x0, y0, x1, y1 = (float(v) for v in argv[3:7])
    pad = float(argv[7]) if len(argv) == 8 else 0.5

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(gds, True)
    view.max_hier()
    view.clear_layers()
    for layer, datatype, name, colour, stipple in LAYERS:
        node = lay.LayerPropertiesNode()
        node.source = "%d/%d@1" % (layer, datatype)
        node.name = name
        node.frame_color = colour
        node.fill_color = colour
        node.dither_pattern = stipple
        view.insert_layer(view.end_layers(), node)

    # the marker's box, a little grown so that a thin one shows
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    index = layout.layer(db.LayerInfo(MARKER_LAYER, 0, "marker"))
    dbu = layout.dbu
    box = db.Box(int(x0 / dbu), int(y0 / dbu), int(x1 / dbu), int(y1 / dbu))
    top.shapes(index).insert(box.enlarged(int(0.004 / dbu)))
    node = lay.LayerPropertiesNode()
    node.source = "%d/0@1" % MARKER_LAYER
    node.frame_color = 0xFF0000
    node.fill_color = 0xFF0000
    node.dither_pattern = 1
    node.width = 3
    view.insert_layer(view.end_layers(), node)

    view.zoom_box(db.DBox(x0 - pad, y0 - pad, x1 + pad, y1 + pad))
    view.save_image(out, 700, 700)
    if not os.path.isfile(out) or os.path.getsize(out) == 0:
        sys.exit("marker_picture: could not write " + out)
    print("marker_picture: wrote", out)


if __name__ == "__main__":
    main(sys.argv)
