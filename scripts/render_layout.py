"""Writes the layout picture of a GDS: the README's and the run records' doc/images/routed.png.

Usage: render_layout.py GDS PNG [WIDTH HEIGHT]

Only the layers that show the floorplan are drawn: Metal1 to Metal5, TopMetal1,
TopMetal2 and the cell outlines, with the top cell's hierarchy flattened to one level.
Run with the Python that has the klayout module ($PYTHON_EXE), as 'make picture' does.
"""
import sys

import klayout.lay as lay

# GDS layer and datatype, colour
SHOWN = {(8, 0): 0x9090ff, (10, 0): 0xff6060, (30, 0): 0x40c040, (50, 0): 0xe0a000, (67, 0): 0xa040e0,
         (126, 0): 0x808080, (134, 0): 0xc0c0c0, (189, 0): 0x000000}


def main():
    gds, out = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 2400
    height = int(sys.argv[4]) if len(sys.argv) > 4 else 600
    view = lay.LayoutView()
    view.load_layout(gds, True)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier_levels = 1
    layout = view.cellview(0).layout()
    drawn = 0
    for info in layout.layer_infos():
        key = (info.layer, info.datatype)
        if key not in SHOWN:
            continue
        props = lay.LayerPropertiesNode()
        props.source = f"{info.layer}/{info.datatype}@1"
        props.fill_color = SHOWN[key]
        props.frame_color = SHOWN[key]
        props.dither_pattern = 1 if key == (189, 0) else 0
        props.transparent = False
        view.insert_layer(view.end_layers(), props)
        drawn += 1
    if not drawn:
        sys.exit(f"render_layout.py: none of the drawn layers is in {gds}")
    view.zoom_fit()
    view.save_image(out, width, height)


if __name__ == "__main__":
    main()
