# Layout picture: cells and macros, with the M8 and M9 mesh over them.
# klayout -zz -r flow/picture.py -rd layout=FILE.def -rd lefs="FILE.lef ..." -rd png=FILE.png
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"

design = pya.Layout()
design.read(layout, options)

# Flat, so that no cell name covers the picture
design.top_cell().flatten(True)

view = pya.LayoutView()
view.show_layout(design, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()

colors = {"OUTLINE": 0x7080c0, "PLACEMENT_BLK": 0xe08080, "M8": 0xe0a020, "M9": 0x30a030}
view.clear_layers()
for index in design.layer_indexes():
    info = design.get_info(index)
    name = info.name or ""
    base = name.split(".")[0]
    if base not in colors or name != base:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1" if info.layer >= 0 else f"{name}@1"
    properties.fill_color = colors[base]
    properties.frame_color = colors[base]
    properties.dither_pattern = 2 if base == "PLACEMENT_BLK" else 1
    properties.transparent = base in ("M8", "M9")
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
view.save_image(png, 1800, 1200)
