# ----------------------------------------------------------------------
# layout_picture.py    Picture of a GDS from KLayout in batch mode
# ----------------------------------------------------------------------
# klayout -zz -r scripts/layout_picture.py -rd gds=IN.gds -rd out=OUT.png
#     [-rd width=PIXELS] [-rd layers=M1,M2,...]
#
# Layers of ASAP7 by GDS number: M1 to M7 are 19 to 70 in steps of 10
# and 90 (M8) and 92 (M9) are left out unless named, since the supply
# straps would hide the rest.

import pya

NUMBERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
COLOURS = {"M1": 0x8080ff, "M2": 0x0000ff, "M3": 0x00a000, "M4": 0xc08000,
           "M5": 0xc000c0, "M6": 0xff0000, "M7": 0x00c0c0, "M8": 0x606060, "M9": 0x909090}

names = (layers if "layers" in globals() else "M1,M2,M3,M4,M5,M6,M7").split(",")
pixels = int(width) if "width" in globals() else 1200

view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Only the drawing datatype of the metals named is shown.
wanted = {NUMBERS[name]: COLOURS[name] for name in names}
it = view.begin_layers()
while not it.at_end():
    node = it.current().dup()
    shown = node.source_datatype == 0 and node.source_layer in wanted
    node.visible = shown
    if shown:
        node.fill_color = wanted[node.source_layer]
        node.frame_color = wanted[node.source_layer]
        node.dither_pattern = 1
    view.set_layer_properties(it, node)
    it.next()

box = view.cellview(0).layout().top_cell().dbbox()
height = int(pixels * box.height() / box.width())
view.resize(pixels, height)
view.zoom_box(box)
view.save_image(out, pixels, height)
print(f"{out}: {pixels} x {height} pixels")
