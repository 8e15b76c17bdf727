import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
lef_files = sys.argv[3:]

options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# power straps hide the placement, so only cell outlines and the lower layers stay on
hidden = os.environ.get("NEL_HIDDEN_LAYERS", "M5 M6 M7 M8 M9 V4 V5 V6 V7 V8").split()
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    name = props.source_name or ""
    if any(name.startswith(strap) for strap in hidden):
        props.visible = False
    view.set_layer_properties(layer, props)
    layer.next()

# NEL_MARKERS names a list of cells (name, master, x and y in um, as the hold ECO writes it),
# each drawn as a red square of 1.5 um on top
markers_file = os.environ.get("NEL_MARKERS")
if markers_file:
    places = []
    with open(markers_file) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 4:
                sys.exit(f"layout_png: unparsed line in {markers_file}: {line.strip()}")
            places.append((float(words[2]), float(words[3])))
    if not places:
        sys.exit(f"layout_png: no cells in {markers_file}")
    layout = view.cellview(0).layout()
    marker = layout.layer(db.LayerInfo(1000, 0, "markers"))
    for x, y in places:
        view.cellview(0).cell.shapes(marker).insert(db.DBox(x - 0.5, y - 0.5, x + 1.0, y + 1.0))
    props = lay.LayerPropertiesNode()
    props.source_layer_index = marker
    props.fill_color = props.frame_color = 0xff0000
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
    print(f"layout_png: {len(places)} cells marked")

view.zoom_fit()
view.save_image(png_file, 720, 360)
