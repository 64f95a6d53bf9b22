# Layout picture of one stage
import pya

options = pya.LoadLayoutOptions()
with open(lefs) as listing:
    options.lefdef_config.lef_files = listing.read().split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_obstructions = False
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_lef_labels = False

view = pya.LayoutView()
view.load_layout(design, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()

# Vias hidden, so that a routed picture stays small
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    if properties.source.startswith("V"):
        properties.visible = False
        view.set_layer_properties(layers, properties)
    layers.next()

# Image cut to the die's shape, 800 pixels wide
box = view.cellview(0).cell.dbbox()
width = 800
height = round(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(png, width, height)
