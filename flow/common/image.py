# Layout picture of a level: cell outlines, SRAMs, pins and the M5 and M6 straps, with routing=1 the wires too
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_all_layers = False
wires = routing == "1"
mapping = "M5 : 50/0\nM6 : 60/0\nM5.PIN : 50/251"
if wires:
    mapping += "\nM2 : 20/0\nM3 : 30/0\nM4 : 40/0"
config.layer_map = pya.LayerMap.from_string(mapping)
config.produce_cell_outlines = True
config.cell_outline_layer = "100/0"
config.produce_pins = True
config.produce_routing = wires
config.produce_special_routing = True
config.produce_via_geometry = False
config.produce_labels = False
config.produce_lef_labels = False
config.produce_de_labels = False
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_blockages = False
config.macro_resolution_mode = 1
options.lefdef_config = config

# Flattened, so that no instance frames or names are drawn
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
top.flatten(True)

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")

# Layer colours
colours = {(100, 0): 0x3060b0, (50, 0): 0xd0d0d0, (60, 0): 0xe8e0b0, (50, 251): 0xd02020}
if wires:
    colours.update({(20, 0): 0x80b0e0, (30, 0): 0x60c060, (40, 0): 0xe0a040, (50, 0): 0xd06060, (60, 0): 0xa070c0})
for layer in view.each_layer():
    key = (layer.source_layer, layer.source_datatype)
    layer.visible = key in colours
    if key in colours:
        layer.fill_color = colours[key]
        layer.frame_color = colours[key]
        layer.dither_pattern = 0 if key == (50, 251) else 1

view.zoom_fit()
view.save_image(out, int(width), int(int(width) * 0.45))
