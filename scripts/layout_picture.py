# klayout -zz -rd gds=build/melkweg_wc/final.gds -rd png=runs/layout.png -r scripts/layout_picture.py
import pya

gds = globals().get("gds", "build/melkweg_wc/final.gds")
png = globals().get("png", "runs/layout.png")
width = int(globals().get("width", "900"))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
cell_view = view.load_layout(gds, 0)
layout = view.cellview(cell_view).layout()
view.max_hier()

# cell rows and local wiring, the upper signal layer and the power mesh; M4 to M6 would hide the rest
shown = {19: "#b0b0b0", 20: "#5c8fd6", 30: "#d65c5c", 70: "#3fb0b0", 80: "#e0c030", 90: "#c03080"}
for properties in view.each_layer():
    info = properties.source_layer
    color = shown.get(info)
    if color is None:
        properties.visible = False
        continue
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 5 if info < 80 else 1

box = layout.top_cell().dbbox()
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(png, width, height)
print(f"wrote {png} ({width} x {height}) from {gds}")
