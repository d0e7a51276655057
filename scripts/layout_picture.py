# Renders a placed or routed DEF to a PNG with KLayout.
# klayout -zz -r scripts/layout_picture.py -rd def=X.def -rd out=X.png -rd lefs=a.lef,b.lef [-rd width=800] [-rd clock=1]
import re

import pya

def_path = globals()["def"]
lef_paths = [path for path in lefs.split(",") if path]
size = int(globals().get("width", "800"))

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = lef_paths
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

view = pya.LayoutView()
view.load_layout(def_path, options, "")
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# cell and macro outlines, cells by threshold voltage, placement blockages
shown = {(31, 0), (1, 3), (3, 3), (5, 3), (32, 0)}
for properties in view.each_layer():
    properties.visible = (properties.source_layer, properties.source_datatype) in shown
    if properties.source_layer == 31:
        properties.dither_pattern = 1

# Clock nets as straight lines from each driver to its loads, on a layer of their own.
if globals().get("clock", "0") == "1":
    with open(def_path) as text:
        definition = text.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", definition, re.M).group(1))
    components = definition[definition.index("\nCOMPONENTS"):definition.index("END COMPONENTS")]
    # Only the tree is drawn, from driver to buffer or clock gate, and not out to every flop.
    places = {name: (int(x), int(y)) for name, master, x, y in
              re.findall(r"^\s*- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", components, re.M | re.S)
              if master.startswith(("BUF", "ICG", "AO21", "AND", "OR"))}
    nets = definition[definition.index("\nNETS"):definition.index("END NETS")]
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    scale = layout.dbu * units
    layer = layout.layer(200, 0)
    width = int(0.6 / layout.dbu)
    drawn = 0
    for net in re.split(r"\n\s*- ", nets):
        if "+ USE CLOCK" not in net:
            continue
        pins = re.findall(r"\( (\S+) (\S+) \)", net.split("+")[0])
        drivers = [places[inst] for inst, pin in pins if pin in ("Y", "GCLK", "clk_out") and inst in places]
        loads = [places[inst] for inst, pin in pins if pin not in ("Y", "GCLK", "clk_out") and inst in places]
        if not drivers:
            continue
        x0, y0 = drivers[0]
        for x1, y1 in loads:
            points = [pya.Point(int(x0 / scale), int(y0 / scale)), pya.Point(int(x1 / scale), int(y1 / scale))]
            top.shapes(layer).insert(pya.Path(points, width))
            drawn += 1
    properties = pya.LayerPropertiesNode()
    properties.source = "200/0"
    properties.fill_color = 0xd00000
    properties.frame_color = 0xd00000
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
    shown.add((200, 0))
    print(f"layout_picture: {drawn} clock connections drawn")
    for properties in view.each_layer():
        properties.visible = (properties.source_layer, properties.source_datatype) in shown

view.save_image(out, size, int(size * 0.8))
