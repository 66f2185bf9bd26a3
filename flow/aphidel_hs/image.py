# Layout picture of the top: partitions, the head's flops and logic, spine cells, pins and, when
# the table has them, the detailed router's violation markers
import pya

rows = [line.rstrip("\n").split("\t") for line in open(tsv)]
dbu = float(rows[0][5])
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("aphidel_hs")
styles = {"die": 0x606060, "partition": 0x4070c0, "logic": 0x60b060, "flop": 0xd8b040,
          "spine": 0xe04040, "pin": 0xffffff, "name": 0xffffff, "violation": 0xff40ff}
layers = {kind: layout.layer(number + 1, 0) for number, kind in enumerate(styles)}

def box(row):
    return pya.Box(*[round(int(value) / dbu * 1000) for value in row[1:5]])

for row in rows:
    if row[0] == "die":
        top.shapes(layers["die"]).insert(box(row))
    elif row[0] == "pin":
        top.shapes(layers["pin"]).insert(box(row).enlarged(400, 400))
    elif row[0] == "violation":
        top.shapes(layers["violation"]).insert(box(row).enlarged(300, 300))
    else:
        top.shapes(layers[row[0]]).insert(box(row))
        if row[0] == "partition":
            top.shapes(layers["name"]).insert(pya.Text(row[5], pya.Trans(box(row).center())))

view = pya.LayoutView()
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "aphidel_hs"
view.clear_layers()
for number, (kind, colour) in enumerate(styles.items()):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number + 1}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if kind == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#000000")
view.set_config("default-text-size", "4")
view.max_hier()
view.zoom_fit()
view.save_image(png, 2400, 520)
