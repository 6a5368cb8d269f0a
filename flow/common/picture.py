# Layout picture of a level from its DEF: klayout -zz -r picture.py -rd def=FILE -rd png=FILE -rd lefs=A:B:C
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split(":")
config.read_lef_with_def = True
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = False

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.max_hier()
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("cell-box-text-transform", "false")

# Outlines, cells and the supply straps
shown = layers.split(":") if "layers" in globals() else ["OUTLINE", "M5"]
palette = {"OUTLINE": 0x5b7fa6, "M4": 0xf6b26b, "M5": 0xd05050, "M6": 0x6aa84f, "M7": 0x8e7cc3, "M9": 0xe0a030}
colors = {name: palette.get(name, 0x808080) for name in shown}
layout = view.cellview(0).layout()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    props = pya.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    name = info.name or ""
    base = name.split(".")[0].split("_")[0]
    if base not in colors:
        continue
    props.fill_color = colors[base]
    props.frame_color = colors[base]
    props.dither_pattern = 2 if base == "OUTLINE" else 1
    props.width = 1
    view.insert_layer(view.end_layers(), props)

view.zoom_fit()
view.save_image(png, int(width), int(height))
