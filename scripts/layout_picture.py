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
    placed = re.findall(r"^\s*- (\S+) (\S+)[^\n]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", components, re.M)
    macros = {master for name, master, x, y in placed if "ASAP7" not in master}
    places = {name: (int(x), int(y)) for name, master, x, y in placed
              if master.startswith(("BUF", "ICG", "AO21", "AND", "OR")) or master in macros}
    nets = definition[definition.index("\nNETS"):definition.index("END NETS")]
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    scale = layout.dbu * units
    layer = layout.layer(200, 0)
    sram_layer = layout.layer(201, 0)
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
        # SRAM branches (their clock buffers and the taps that feed them) in blue
        sram_branch = any(inst.startswith(("clkbuf_sram", "clkiso_sram")) for inst, pin in pins)
        x0, y0 = drivers[0]
        for x1, y1 in loads:
            points = [pya.Point(int(x0 / scale), int(y0 / scale)), pya.Point(int(x1 / scale), int(y1 / scale))]
            top.shapes(sram_layer if sram_branch else layer).insert(pya.Path(points, width))
            drawn += 1
    for source, color in (("200/0", 0xd00000), ("201/0", 0x0040ff)):
        properties = pya.LayerPropertiesNode()
        properties.source = source
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    shown.update({(200, 0), (201, 0)})
    # Cells are left out, so that the tree shows: macros as outlines, clock buffers as squares.
    frame_layer = layout.layer(202, 0)
    half = int(1.0 / layout.dbu)
    for instance in top.each_inst():
        if instance.cell.name in macros:
            box = instance.bbox()
            top.shapes(frame_layer).insert(pya.Path([box.p1, pya.Point(box.left, box.top), box.p2,
                                                     pya.Point(box.right, box.bottom), box.p1], width))
    for name, (x, y) in places.items():
        if name.startswith(("clkbuf", "clkiso", "clock", "delaybuf")):
            centre = pya.Point(int(x / scale), int(y / scale))
            top.shapes(frame_layer).insert(pya.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
    die = top.bbox()
    top.shapes(frame_layer).insert(pya.Path([die.p1, pya.Point(die.left, die.top), die.p2,
                                             pya.Point(die.right, die.bottom), die.p1], width))
    properties = pya.LayerPropertiesNode()
    properties.source = "202/0"
    properties.fill_color = 0x404040
    properties.frame_color = 0x404040
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
    shown = {(200, 0), (201, 0), (202, 0)}
    print(f"layout_picture: {drawn} clock connections drawn")
    for properties in view.each_layer():
        properties.visible = (properties.source_layer, properties.source_datatype) in shown

view.save_image(out, size, int(size * 0.8))
