import os
import sys
import klayout.db as db
import klayout.lay as lay

def_file, png_file, lef_dir = sys.argv[1], sys.argv[2], sys.argv[3]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 900

# lef views of the kit and the macros
options = db.LoadLayoutOptions()
lef_options = options.lefdef_config
lef_options.macro_resolution_mode = 1
lef_files = [os.path.abspath(f"{lef_dir}/asap7_tech_1x_201209.lef")]
for name in sys.argv[5:]:
    lef_files.append(os.path.abspath(name))
lef_options.lef_files = lef_files
lef_options.read_lef_with_def = False

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# routed views show only the named layers, e.g. the routing metals
shown = [name for name in os.environ.get("PICTURE_LAYERS", "").split(",") if name]
if shown:
    layout = view.active_cellview().layout()
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        info = layout.get_info(properties.layer_index()) if properties.layer_index() >= 0 else None
        properties.visible = info is not None and info.name in shown
        view.set_layer_properties(layer, properties)
        layer.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
box = view.active_cellview().cell.dbbox()
height = int(width * box.height() / box.width()) if box.width() > 0 else width
view.save_image(png_file, width, max(height + 20, 120))
