# Draws the placement coloured by unit from the cell map that scripts/unit_map.tcl writes.
# Run with: klayout -b -r scripts/plot_units.py -rd map_file=MAP -rd out_file=PNG
import pya

COLOURS = {
    "macro": 0x9acd32, "encoder": 0xe41a1c, "decoder": 0x377eb8, "line_buffer": 0xff7f00,
    "host_rx": 0x4daf4a, "panel_tx": 0x984ea3, "mbist": 0xa65628, "tap": 0xf781bf, "other": 0x999999, "spare": 0x00ffff,
}

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("units")
layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(COLOURS)}
die = None
with open(map_file) as handle:
    for line in handle:
        unit, *box = line.split()
        x1, y1, x2, y2 = (float(value) for value in box)
        if unit == "die":
            die = pya.DBox(x1, y1, x2, y2)
            continue
        shape = pya.DBox(x1, y1, x2, y2)
        # Spare cells are a few um wide and are drawn 5 um larger each way to show at this scale.
        top.shapes(layers[unit]).insert(shape.enlarged(5, 5) if unit == "spare" else shape)

# LEGEND
legend = layout.layer(100, 0)
for index, name in enumerate(COLOURS):
    y = die.top - 60 - index * 45
    top.shapes(layers[name]).insert(pya.DBox(die.right + 40, y, die.right + 80, y + 30))
    top.shapes(legend).insert(pya.DText(name, die.right + 100, y + 5))

view = pya.LayoutView()
index = view.show_layout(layout, False)
for name, colour in COLOURS.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{list(COLOURS).index(name) + 1}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
text_node = pya.LayerPropertiesNode()
text_node.source = "100/0@1"
text_node.frame_color = 0xffffff
view.insert_layer(view.end_layers(), text_node)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-font", "1")
view.set_config("default-text-size", "24")
view.max_hier()
view.zoom_box(pya.DBox(die.left, die.bottom, die.right + 450, die.top))
view.save_image(out_file, 1100, 900)
