# Adwa-ACQ layout picture

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1], sys.argv[2]
marked_list = sys.argv[3] if len(sys.argv) > 3 else None
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
srams = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
WIDTH = 1200

# Units and their colours, in legend order
UNITS = [
    ("fft", r"u_engine/fft/", "#d62728"),
    ("samples", r"u_engine/samples/", "#ff7f0e"),
    ("replica", r"u_engine/replica/", "#bcbd22"),
    ("spectral", r"u_engine/spectral/", "#9467bd"),
    ("power", r"u_engine/power/", "#1f77b4"),
    ("peak scan", r"u_engine/scan/", "#17becf"),
    ("sequencer", r"u_engine/sequencer/", "#8c564b"),
    ("SRAM wrappers", r"u_engine/(ws0|ws1|cg0|cg1|rep|nc0|nc1|tw)/", "#e377c2"),
    ("scheduler", r"u_scheduler/", "#2ca02c"),
    ("result port", r"u_result_port/", "#98df8a"),
    ("register port", r"u_register_port", "#ffbb78"),
    ("capture path", r"u_capture_pipe/", "#7f7f7f"),
    ("buffers, glue", r"", "#c7c7c7"),
]

# Read the DEF over the kit's LEFs, with instance names kept
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                    os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + \
                   [os.path.join(srams, name + ".lef") for name in
                    ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist")]
config.instance_property_name = "name"
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (235/0)"
config.produce_regions = True
config.region_layer = "REGIONS (236/0)"
source = db.Layout()
source.read(definition, options)
top = source.top_cell()
print(f"image: read {definition}")

# Draw each cell as a box on its unit's layer, and outline the macros, fences and die
picture_layout = db.Layout()
picture_layout.dbu = source.dbu
canvas = picture_layout.create_cell("picture")
unit_layers = [picture_layout.layer(index + 1, 0) for index in range(len(UNITS))]
macro_layer = picture_layout.layer(100, 0)
region_layer = picture_layout.layer(101, 0)
die_layer = picture_layout.layer(102, 0)
label_layer = picture_layout.layer(103, 0)
marker_layer = picture_layout.layer(104, 0)
patterns = [re.compile(pattern) for _, pattern, _ in UNITS]
generator = db.TextGenerator.default_generator()


def label(text, height):
    """Text as polygons, height in database units."""
    return generator.text(text, source.dbu, height / (generator.height() * generator.dbu() / source.dbu))


# Take the cell sizes from the LEFs, since the DEF reader makes empty cells of them
cell_sizes = {}
for path in config.lef_files[1:]:
    for macro, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                                           open(path).read(), re.S):
        cell_sizes[macro] = (round(float(width) / source.dbu), round(float(height) / source.dbu))

# Cells to mark, such as those that an ECO added, drawn 12 um wide so that they show at this scale
marked = set()
if marked_list:
    with open(marked_list) as handle:
        marked = {line.split()[0].replace("\\", "") for line in handle if line.strip() and not line.startswith("#")}
    print(f"image: {len(marked)} cells to mark from {marked_list}")
marker_size = round(12.0 / source.dbu)
marked_found = 0

counts = [0] * len(UNITS)
for instance in top.each_inst():
    name = instance.property("name")
    if name is None:
        continue
    name = str(name).replace("\\", "")
    if re.match(r"sg13g2_(fill|decap)", instance.cell.name) or instance.cell.name not in cell_sizes:
        continue
    box = db.Box(0, 0, *cell_sizes[instance.cell.name]).transformed(instance.trans)
    if name in marked:
        centre = box.center()
        canvas.shapes(marker_layer).insert(db.Box(centre.x - marker_size // 2, centre.y - marker_size // 2,
                                                  centre.x + marker_size // 2, centre.y + marker_size // 2))
        marked_found += 1
    if instance.cell.name.startswith("RM_IHPSG13"):
        canvas.shapes(macro_layer).insert(box)
        wrapper = re.search(r"(ws0|ws1|cg0|cg1|rep|nc0|nc1|tw)/", name)
        text = label(wrapper.group(1) if wrapper else "?", 40.0 / source.dbu)
        canvas.shapes(label_layer).insert(text.moved(box.center() - text.bbox().center()))
        continue
    for index, pattern in enumerate(patterns):
        if pattern.match(name):
            canvas.shapes(unit_layers[index]).insert(box)
            counts[index] += 1
            break
region_index = source.find_layer(236, 0)
if region_index is not None:
    for shape in top.begin_shapes_rec(region_index):
        canvas.shapes(region_layer).insert(shape.shape().polygon.transformed(shape.trans()))
die = top.bbox()
canvas.shapes(die_layer).insert(die)
for (name, _, _), count in zip(UNITS, counts):
    print(f"image: {name:14} {count:6} cells")
if marked_list:
    missing = len(marked) - marked_found
    print(f"image: {marked_found} marked cells drawn")
    if missing:
        sys.exit(f"image: {missing} cells of {marked_list} are not in {definition}")

# Write the legend under the die, three columns
line_height = int(die.height() * 0.035)
column_width = die.width() // 3
for index, (name, _, _) in enumerate(UNITS):
    x = die.left + (index % 3) * column_width + line_height
    y = die.bottom - (index // 3 + 1) * line_height * 1.4
    swatch = db.Box(x, int(y), x + line_height, int(y + line_height))
    canvas.shapes(unit_layers[index]).insert(swatch)
    text = label(name, line_height * 0.8)
    canvas.shapes(label_layer).insert(text.moved(x + int(1.5 * line_height) - text.bbox().left,
                                                 int(y) - text.bbox().bottom + line_height // 10))
if marked_list:
    index = len(UNITS)
    x = die.left + (index % 3) * column_width + line_height
    y = die.bottom - (index // 3 + 1) * line_height * 1.4
    canvas.shapes(marker_layer).insert(db.Box(x, int(y), x + line_height, int(y + line_height)))
    text = label(f"ECO cells ({marked_found})", line_height * 0.8)
    canvas.shapes(label_layer).insert(text.moved(x + int(1.5 * line_height) - text.bbox().left,
                                                 int(y) - text.bbox().bottom + line_height // 10))

# Colour the layers, routing left out
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-flag", "false")
view.show_layout(picture_layout, False)
view.clear_layers()


def show(layer_index, colour, solid, width=1):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{picture_layout.get_info(layer_index).layer}/0@1"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0 if solid else 1
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


for layer_index, (_, _, colour) in zip(unit_layers, UNITS):
    show(layer_index, colour, True)
show(marker_layer, "#000000", True)
show(region_layer, "#303030", False)
show(macro_layer, "#000000", False, 2)
show(die_layer, "#000000", False, 2)
show(label_layer, "#000000", True)
view.max_hier()
view.zoom_fit()
bounds = canvas.bbox()
height = int(WIDTH * bounds.height() / bounds.width())
print(f"image: writing {picture}, {WIDTH} x {height} px")
view.save_image(picture, WIDTH, height)
