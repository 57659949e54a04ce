# ==========================================================================
# floorplan_png.py: macros, cell density and pins of the GDS
# ==========================================================================
#
# klayout -zz -r scripts/floorplan_png.py -rd gds=GDS -rd png=PNG
# klayout -zz -r scripts/floorplan_png.py -rd def=DEF -rd lefs=LEF,LEF -rd png=PNG

import pya

WIDTH = 1000
BIN_UM = 20.0
EDGE_UM = 2.0

def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000
    area = None
    cells = []
    pins = []
    section = None
    pending = ""
    for line in open(path):
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[:1] == ["DIEAREA"]:
            area = [int(word) for word in words if word.lstrip("-").isdigit()]
        elif words[:1] in (["COMPONENTS"], ["PINS"]):
            section = words[0]
        elif words[:1] == ["END"]:
            section = None
        elif section:
            pending += " " + line.strip()
            if not pending.rstrip().endswith(";"):
                continue
            entry = pending.split()
            pending = ""
            place = [k for k, word in enumerate(entry) if word in ("PLACED", "FIXED")]
            if entry[:1] != ["-"] or not place:
                continue
            x, y, orient = int(entry[place[0] + 2]), int(entry[place[0] + 3]), entry[place[0] + 5]
            if section == "COMPONENTS":
                cells.append((entry[2], x, y, orient))
            elif "SPECIAL" not in entry:
                pins.append((entry[1], x, y))
    return units, area, cells, pins


# A placed design is read from its DEF, with cell sizes from the LEF files
if "gds" in globals():
    source = pya.Layout()
    source.read(gds)
    top = source.top_cell()
    dbu = source.dbu
    die = top.bbox()

    # Macros, standard cells by bin, pins at the die edge
    macros = []
    bins = {}
    for instance in top.each_inst():
        name = instance.cell.name
        box = instance.bbox()
        if name.startswith("RM_IHPSG13"):
            macros.append((box, name))
            continue
        if any(word in name.lower() for word in ("fill", "decap", "tap", "antenna")):
            continue
        centre = box.center()
        key = (int(centre.x * dbu / BIN_UM), int(centre.y * dbu / BIN_UM))
        bins[key] = bins.get(key, 0.0) + box.width() * box.height() * dbu * dbu

    pins = []
    for layer in source.layer_indexes():
        for shape in top.shapes(layer).each(pya.Shapes.STexts):
            text = shape.text
            point = pya.Point(text.x, text.y)
            near = min(point.x - die.left, die.right - point.x, point.y - die.bottom, die.top - point.y)
            if near * dbu <= EDGE_UM:
                pins.append((point, text.string))
else:
    gds = globals()["def"]
    units, area, cells, def_pins = read_def(gds)
    sizes = lef_sizes(lefs.split(","))
    dbu = 1.0 / units
    die = pya.Box(area[0], area[1], area[2], area[3])
    macros = []
    bins = {}
    for master, x, y, orient in cells:
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = pya.Box(x, y, x + int(width * units), y + int(height * units))
        if master.startswith("RM_IHPSG13"):
            macros.append((box, master))
            continue
        if any(word in master.lower() for word in ("fill", "decap", "tap", "antenna")):
            continue
        centre = box.center()
        key = (int(centre.x * dbu / BIN_UM), int(centre.y * dbu / BIN_UM))
        bins[key] = bins.get(key, 0.0) + width * height
    pins = [(pya.Point(x, y), name) for name, x, y in def_pins]

if not macros or not bins or not pins:
    raise RuntimeError(f"floorplan_png: {len(macros)} macros, {len(bins)} cell bins, {len(pins)} pins in {gds}")

# Picture layout
picture = pya.Layout()
picture.dbu = dbu
cell = picture.create_cell("floorplan")
outline = picture.layer(1, 0)
macro_layer = picture.layer(2, 0)
label_layer = picture.layer(3, 0)
density_layers = [picture.layer(10 + step, 0) for step in range(5)]
pin_layers = {"west": picture.layer(20, 0), "east": picture.layer(21, 0), "south": picture.layer(22, 0),
              "north": picture.layer(23, 0)}

frame = int(2.0 / dbu)
for edge in (pya.Box(die.left, die.bottom, die.right, die.bottom + frame),
             pya.Box(die.left, die.top - frame, die.right, die.top),
             pya.Box(die.left, die.bottom, die.left + frame, die.top),
             pya.Box(die.right - frame, die.bottom, die.right, die.top)):
    cell.shapes(outline).insert(edge)
for box, name in macros:
    cell.shapes(macro_layer).insert(box)
bin_area = BIN_UM * BIN_UM
for (x, y), area in bins.items():
    if area < 0.05 * bin_area:
        continue
    step = min(4, int(5 * area / bin_area))
    corner = pya.Box(int(x * BIN_UM / dbu), int(y * BIN_UM / dbu),
                     int((x + 1) * BIN_UM / dbu), int((y + 1) * BIN_UM / dbu))
    cell.shapes(density_layers[step]).insert(corner)

# Pins drawn as marks pointing into the die, one colour per edge
mark = int(15.0 / dbu)
for point, name in pins:
    if point.x - die.left <= EDGE_UM / dbu:
        side, box = "west", pya.Box(die.left, point.y - mark // 4, die.left + mark * 3, point.y + mark // 4)
    elif die.right - point.x <= EDGE_UM / dbu:
        side, box = "east", pya.Box(die.right - mark * 3, point.y - mark // 4, die.right, point.y + mark // 4)
    elif point.y - die.bottom <= EDGE_UM / dbu:
        side, box = "south", pya.Box(point.x - mark // 4, die.bottom, point.x + mark // 4, die.bottom + mark * 3)
    else:
        side, box = "north", pya.Box(point.x - mark // 4, die.top - mark * 3, point.x + mark // 4, die.top)
    cell.shapes(pin_layers[side]).insert(box)

# Macro names, shortened to the instance path
for box, name in macros:
    cell.shapes(label_layer).insert(pya.Text(name.replace("RM_IHPSG13_1P_", "").split("_c2")[0],
                                             pya.Trans(box.center())))

view = pya.LayoutView()
index = view.show_layout(picture, False)
view.active_cellview_index = index
view.select_cell(cell.cell_index(), index)
view.max_hier()
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("background-color", "#ffffff")
view.set_config("text-font", "1")
view.set_config("default-text-size", "40")

def style(layer, colour, pattern, width=1):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{picture.get_info(layer).layer}/0@{index + 1}"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)

shades = ["#dde6f0", "#b3c7de", "#7f9fc6", "#4a72a8", "#1f4680"]
for step, layer in enumerate(density_layers):
    style(layer, shades[step], 0)
style(macro_layer, "#e6b0aa", 0, 2)
style(label_layer, "#000000", 0)
style(pin_layers["west"], "#1e9e3a", 0)
style(pin_layers["east"], "#d68910", 0)
style(pin_layers["south"], "#7d3c98", 0)
style(pin_layers["north"], "#7d3c98", 0)
style(outline, "#000000", 0)

view.zoom_box(pya.DBox(die.left * dbu - 20, die.bottom * dbu - 20, die.right * dbu + 20, die.top * dbu + 20))
height = int(WIDTH * (die.height() + 40 / dbu) / (die.width() + 40 / dbu))
view.save_image(png, WIDTH, height)
print(f"floorplan_png: {png}, {len(macros)} macros, {len(pins)} pins, {len(bins)} bins")
