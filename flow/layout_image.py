# Layout picture of a placed level
import pya

# Kinds of shape, drawn from back to front
styles = [
    ("die", 0x808080, 0x000000, 1),
    ("TopMetal1", 0x806040, 0x806040, 0),
    ("TopMetal2", 0x604020, 0x604020, 0),
    ("macro", 0x4060a0, 0x203050, 0),
    ("cell", 0x40a040, 0x40a040, 0),
    ("buffer", 0xa0a040, 0xa0a040, 0),
    ("flop", 0xe06040, 0xe06040, 0),
    ("eco_cell", 0x2040ff, 0x2040ff, 0),
    ("eco_flop", 0xff00ff, 0xff00ff, 0),
    ("pin", 0xff2020, 0xff2020, 0),
    ("tap", 0xc000c0, 0xc000c0, 0),
]

# Read the outlines
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
index = {name: layout.layer(number, 0) for number, (name, *_) in enumerate(styles, 1)}
with open(shapes) as listing:
    for line in listing:
        kind, *numbers = line.split()
        top.shapes(index[kind]).insert(pya.DBox(*map(float, numbers)))

# Draw with flat colours on white
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for number, (name, frame, fill, hollow) in enumerate(styles, 1):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = 1 if hollow else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()

# Save at 1600 pixels across
box = top.dbbox()
width = 1600
view.save_image(image, width, max(200, int(width * box.height() / box.width())))
print(f"layout picture: {image}")
