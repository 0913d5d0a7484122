# Layout picture of a placed DEF: cell density, macros and unit columns, drawn by KLayout
import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("lef_files", nargs="+")
parser.add_argument("--columns", help="unit column report of the floorplan")
parser.add_argument("--bin", type=float, default=2.0, help="density bin in um")
arguments = parser.parse_args()

# Cell sizes
sizes = {}
blocks = set()
for lef_file in arguments.lef_files:
    master = None
    with open(lef_file) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif master and words[0] == "CLASS" and words[1] == "BLOCK":
                blocks.add(master)
            elif master and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
            elif master and words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None

# Placement
with open(arguments.def_file) as def_stream:
    text = def_stream.read()
dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / dbu for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
cells = []
macros = []
pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
for match in pattern.finditer(components):
    name, master, x, y, orientation = match.groups()
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = (float(x) / dbu, float(y) / dbu, float(x) / dbu + width, float(y) / dbu + height)
    if master in blocks:
        macros.append((name.replace("\\", ""), master, box))
    elif not master.startswith(("TAPCELL", "FILLER", "DECAP")):
        cells.append(box)

# Density by bin, over the area that macros leave free
step = arguments.bin
columns = int(die[2] / step) + 1
rows = int(die[3] / step) + 1
used = [[0.0] * columns for _ in range(rows)]
blocked = [[0.0] * columns for _ in range(rows)]


def spread(box, grid):
    x1, y1, x2, y2 = box
    for row in range(max(0, int(y1 / step)), min(rows, int(y2 / step) + 1)):
        overlap_y = min(y2, (row + 1) * step) - max(y1, row * step)
        if overlap_y <= 0:
            continue
        for column in range(max(0, int(x1 / step)), min(columns, int(x2 / step) + 1)):
            overlap_x = min(x2, (column + 1) * step) - max(x1, column * step)
            if overlap_x > 0:
                grid[row][column] += overlap_x * overlap_y


for box in cells:
    spread(box, used)
for _, _, box in macros:
    spread(box, blocked)

# Drawing
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("place")


def um_box(x1, y1, x2, y2):
    return db.Box(int(round(x1 * 1000)), int(round(y1 * 1000)), int(round(x2 * 1000)), int(round(y2 * 1000)))


def label(layer, string, x, y):
    top.shapes(layer).insert(db.Text(string, db.Trans(int(x * 1000), int(y * 1000))))


# Density classes, upper bounds in percent, light to dark
classes = [(20, "#fff5d6"), (40, "#fcd98f"), (60, "#f8a94e"), (80, "#e8672a"), (100, "#bd2a1c"), (1000, "#5a0a10")]
density_layers = [layout.layer(100 + index, 0) for index in range(len(classes))]
for row in range(rows):
    for column in range(columns):
        free = step * step - blocked[row][column]
        if free < 0.2 * step * step or used[row][column] <= 0:
            continue
        density = 100 * used[row][column] / free
        index = next(position for position, (bound, _) in enumerate(classes) if density <= bound)
        top.shapes(density_layers[index]).insert(um_box(column * step, row * step, (column + 1) * step, (row + 1) * step))

outline = layout.layer(1, 0)
top.shapes(outline).insert(um_box(*die))

macro_layer = layout.layer(2, 0)
text_layer = layout.layer(3, 0)


def macro_label(name, master):
    link = re.search(r"link\[(\d)\]", name) or re.search(r"range(\d)", name)
    copy = re.search(r"copy_([ab])", name)
    if "client_table" in name:
        return "client"
    if master.startswith("fakeregfile"):
        return f"{link.group(1) if link else ''}{copy.group(1).upper() if copy else ''}"
    if master.startswith("fakeram7_256x32"):
        return f"R{link.group(1) if link else ''}"
    return master


for name, master, box in macros:
    top.shapes(macro_layer).insert(um_box(*box))
    label(text_layer, macro_label(name, master), box[0] + 1.0, (box[1] + box[3]) / 2)

# Unit columns, edges and names along the south edge
column_layer = layout.layer(4, 0)
if arguments.columns:
    with open(arguments.columns) as report:
        next(report)
        for line in report:
            words = line.split()
            if len(words) < 4:
                continue
            west, east = float(words[2]), float(words[3])
            top.shapes(column_layer).insert(db.Path([db.Point(int(west * 1000), 0), db.Point(int(west * 1000), int(die[3] * 1000))], 100))
            label(text_layer, words[0], west + 1.0, -4.0)

# Legend east of the die
legend_x = die[2] + 4.0
for index, (bound, _) in enumerate(classes):
    y = die[3] - 8.0 * (index + 1)
    top.shapes(density_layers[index]).insert(um_box(legend_x, y, legend_x + 6.0, y + 6.0))
    lower = 0 if index == 0 else classes[index - 1][0]
    label(text_layer, f"{lower}-{bound}%" if bound < 1000 else f">{lower}%", legend_x + 7.0, y + 2.0)
label(text_layer, "cell density", legend_x, die[3] + 1.0)
macro_key_y = die[3] - 8.0 * len(classes) - 10.0
for line, text in enumerate(("macros", "0A-2B statistics", "R0-R2 ranges", "client table")):
    label(text_layer, text, legend_x, macro_key_y - 5.0 * line)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "2.5")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def style(layer_index, fill, frame, dither, width=1):
    properties = lay.LayerProperties()
    properties.source = f"{layer_index}/0@1"
    properties.fill_color = int(fill.lstrip("#"), 16)
    properties.frame_color = int(frame.lstrip("#"), 16)
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


for number, (_, color) in enumerate(classes):
    style(100 + number, color, color, 0)
style(2, "#4a6fa5", "#1f3a66", 5, 2)
style(4, "#777777", "#777777", 1, 1)
style(1, "#000000", "#000000", 1, 2)
style(3, "#000000", "#000000", 1, 1)
view.zoom_box(db.DBox(-6.0, -10.0, die[2] + 30.0, die[3] + 6.0))
view.save_image(arguments.png_file, 1600, 1250)
print(f"wrote {arguments.png_file}: {len(cells)} cells, {len(macros)} macros, {step} um bins")
