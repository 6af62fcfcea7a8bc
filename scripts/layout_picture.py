# Renders a DEF with its LEF views to a PNG, cell outlines and the chosen layers only:
# klayout -zz -rd def=X.def -rd lefs=A.lef,B.lef -rd png=X.png -rd layers=OUTLINE:808080,M5:3050c0 -r scripts/layout_picture.py
# With -rd box=x0,y0,x1,y1 (um) the picture shows that window only, and with -rd solid=1 the shapes
# are filled.
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("bitmap-oversampling", "2")
view.load_layout(globals()["def"], options, True)
view.max_hier()

colours = dict(entry.split(":") for entry in layers.split(","))
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source_name or ""
    properties.visible = name in colours
    if name in colours:
        colour = int(colours[name], 16)
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if globals().get("solid") == "1" else 1
    layer.next()

if "box" in globals():
    x0, y0, x1, y1 = (float(value) for value in box.split(","))
    view.zoom_box(pya.DBox(x0, y0, x1, y1))
else:
    view.zoom_fit()
view.save_image(png, int(globals().get("width", 800)), int(globals().get("height", 960)))
