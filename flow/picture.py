# Layout picture: cells and macros, with the M8 and M9 mesh over them.
# klayout -zz -r flow/picture.py -rd layout=FILE.def -rd lefs="FILE.lef ..." -rd png=FILE.png [-rd marks=FILE]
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

# Marked cells (one instance name a line), drawn as squares of at least 3 um so that a
# single cell shows at the picture's scale
marked = set()
if "marks" in globals() and marks:
    marked = {line.split()[0] for line in open(marks) if line.strip()}
if marked:
    scale = 1000
    inside = False
    boxes = []
    for line in open(layout):
        if line.startswith("UNITS DISTANCE MICRONS"):
            scale = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.lstrip().startswith("- "):
            words = line.split()
            if words[1] in marked and "(" in words:
                at = words.index("(")
                boxes.append((float(words[at + 1]) / scale, float(words[at + 2]) / scale))
    mark_layer = design.layer(pya.LayerInfo(1000, 0, "MARK"))
    half = 1.5
    for x, y in boxes:
        design.top_cell().shapes(mark_layer).insert(
            pya.DBox(x - half + 0.5, y - half + 0.1, x + half + 0.5, y + half + 0.1))
    print(f"marked {len(boxes)} of {len(marked)} cells")
    if len(boxes) != len(marked):
        raise SystemExit(f"picture: {len(marked) - len(boxes)} marked cells not placed in {layout}")

view = pya.LayoutView()
view.show_layout(design, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()

colors = {"OUTLINE": 0x7080c0, "PLACEMENT_BLK": 0xe08080, "M8": 0xe0a020, "M9": 0x30a030, "MARK": 0xd00000}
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
    properties.dither_pattern = {"PLACEMENT_BLK": 2, "MARK": 0}.get(base, 1)
    properties.transparent = base in ("M8", "M9")
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
view.save_image(png, 1800, 1200)
