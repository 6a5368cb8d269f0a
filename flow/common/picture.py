# Layout picture of a level from its DEF: klayout -zz -r picture.py -rd def=FILE -rd png=FILE -rd lefs=A:B:C
# Optional: layers=OUTLINE:M5 (drawn layers), trunk=PREFIX:PREFIX (clock nets drawn on top), stages=WEST:EAST
# (widths in um of the edge stages at the spine's ends), width and height in pixels
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split(":")
config.read_lef_with_def = True
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = False
# Macros with a FOREIGN cell (the tile, the SRAM) get their LEF outline, since no GDS is read here
config.macro_resolution_mode = 1
config.instance_property_name = "instance"
config.net_property_name = "net"

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.max_hier()
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-lazy-rendering", "false")
view.set_config("default-text-size", "4")
view.set_config("cell-box-visible", "false")

cellview = view.cellview(0)
layout = cellview.layout()
top = cellview.cell
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


# Macros: outline and instance name
macro_layer = layout.layer(1000, 0, "MACRO")
label_layer = layout.layer(1001, 0, "LABEL")
rows = {}
for inst in top.each_inst():
    name = inst.cell.name
    if name not in ("bcu_tile", "fakeram7_64x256"):
        continue
    box = inst.bbox()
    top.shapes(macro_layer).insert(box)
    label = inst.property("instance") or name
    label = str(label).replace("\\", "").replace(".sram.macro", "").replace("limb_buffer.bank", "limb ")
    label = label.replace("constant_store.half", "const ").replace(".tile", "")
    text = pya.Text(label, pya.Trans(box.center()))
    text.halign = pya.Text.HAlignCenter
    top.shapes(label_layer).insert(text)
    if name == "bcu_tile":
        rows.setdefault(box.bottom, []).append(box)

# Spine between the two tile rows, with the edge stages at its ends
spine_layer = layout.layer(1002, 0, "SPINE")
die = top.bbox()
if len(rows) == 2:
    south, north = sorted(rows)
    bottom = max(box.top for box in rows[south])
    ceiling = min(box.bottom for box in rows[north])
    spine = pya.Box(die.left, bottom, die.right, ceiling)
    top.shapes(spine_layer).insert(spine)
    top.shapes(label_layer).insert(pya.Text("spine", pya.Trans(pya.Point(spine.center().x, ceiling - um(4)))))
    if "stages" in globals():
        west, east = (float(value) for value in stages.split(":"))
        for left, right, text in ((die.left, die.left + um(west), "input stage"),
                                  (die.right - um(east), die.right, "output buffer")):
            stage = pya.Box(left, bottom, right, ceiling)
            top.shapes(macro_layer).insert(stage)
            top.shapes(label_layer).insert(pya.Text(text, pya.Trans(pya.Point(stage.center().x, bottom + um(4)))))

# Pins, enlarged so that they show at this scale
pin_layer = layout.layer(1003, 0, "PINS")
pin_size = um(float(globals().get("pin_um", "1.5")))
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if not (info.name or "").endswith(".PIN"):
        continue
    for shape in top.shapes(index).each():
        # Signal pins only: the supply pins are whole straps
        if max(shape.bbox().width(), shape.bbox().height()) > um(5):
            continue
        centre = shape.bbox().center()
        top.shapes(pin_layer).insert(pya.Box(centre.x - pin_size, centre.y - pin_size,
                                             centre.x + pin_size, centre.y + pin_size))

# Clock trunk: the routed wires of the nets with the given prefixes
trunk_layer = layout.layer(1004, 0, "TRUNK")
prefixes = tuple(globals().get("trunk", "").split(":")) if "trunk" in globals() else ()
if prefixes:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.name or "").split(".")[0] not in ("M4", "M5", "M6", "M7"):
            continue
        for shape in top.shapes(index).each():
            if not shape.prop_id:
                continue
            net = dict(layout.properties(shape.prop_id)).get("net")
            if net and str(net).startswith(prefixes):
                top.shapes(trunk_layer).insert(shape.bbox())


def show(source, color, pattern, width=1):
    props = pya.LayerPropertiesNode()
    props.source = source
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = pattern
    props.width = width
    view.insert_layer(view.end_layers(), props)


# Drawn layers first, annotations over them
shown = layers.split(":") if "layers" in globals() else ["OUTLINE", "M5"]
palette = {"OUTLINE": 0x5b7fa6, "M4": 0xf6b26b, "M5": 0xd05050, "M6": 0x6aa84f, "M7": 0x8e7cc3, "M9": 0xe0a030}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name = info.name or ""
    if name.endswith((".PIN", ".LABEL")) or info.layer >= 1000:
        continue
    base = name.split(".")[0].split("_")[0]
    if base in shown:
        show(f"{info.layer}/{info.datatype}@1", palette.get(base, 0x808080), 2 if base == "OUTLINE" else 1)
show("1002/0@1", 0xfff2cc, 0)
show("1000/0@1", 0x1f3864, 1, 2)
show("1004/0@1", 0xcc0000, 0, 2)
show("1003/0@1", 0x38761d, 0)
show("1001/0@1", 0x000000, 1)

view.zoom_fit()
view.save_image(png, int(width), int(height))
