import fnmatch
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

stations = [
    "u_port*.input_valid_q_reg",
    "u_port*.input_blk*_q*_reg",
    "u_port*.u_descrambler.descrambled_blk*_q*_reg",
    "u_port*.u_compactor.entry_blk_q*_reg",
    "u_port*.u_compactor.entry_mark_q*_reg",
    "u_port*.u_buffer.dropped_q_reg",
    "u_port*.u_buffer.sequence_q_reg",
    "u_port*.g_column*.u_write.write_data_q*_reg",
    "u_port*.g_column*.u_write.write_parity_q_reg",
    "u_port*.u_read.station1_data_q*_reg",
    "u_port*.u_read.station2_data_q*_reg",
    "u_port*.u_read.output_entry_q*_reg",
    "u_port*.u_read.output_parity_q*_reg",
    "u_port*.u_read.output_valid_q_reg",
    "u_port*.u_buffer.request_q_reg",
    "u_port*.u_buffer.level_q*_reg",
    "u_port*.u_level_station.data_q*_reg",
    "u_port*.u_fill.delete_mode_q_reg",
    "u_port*.u_fill.insert_mode_q_reg",
]

# legend order; both ports share a colour
groups = [
    ("input regs", r"u_port\d\.input", 0x8c564b),
    ("descrambler", r"u_port\d\.u_descrambler\.", 0x1f77b4),
    ("classifier", r"u_port\d\.u_classifier\.", 0x17becf),
    ("fill engine", r"u_port\d\.u_fill\.", 0x2ca02c),
    ("compactor", r"u_port\d\.u_compactor\.", 0xbcbd22),
    ("write columns", r"u_port\d\.g_column", 0xff7f0e),
    ("buffer control", r"u_port\d\.u_(buffer|level_station)\.", 0xe377c2),
    ("read path", r"u_port\d\.u_read\.", 0xd62728),
    ("table, regs", r"u_regs\.", 0x9467bd),
    ("AXI slave", r"u_axi\.", 0x00ff00),
    ("counters", r"u_counters\d\.", 0xffd700),
    ("reset", r"u_reset\.", 0xff00ff),
    ("SRAM", None, 0x909090),
    ("stations", None, 0x000000),
    ("other cells", None, 0xd0d0d0),
]

def_path, png_path = sys.argv[1], sys.argv[2]

# cell sizes from the LEFs
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
sizes = {}
for name in os.listdir(lef_dir):
    if not name.endswith(".lef"):
        continue
    macro = None
    for line in open(os.path.join(lef_dir, name)):
        found = re.match(r"\s*MACRO\s+(\S+)", line)
        if found:
            macro = found.group(1)
        found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if found and macro:
            sizes[macro] = (float(found.group(1)), float(found.group(2)))

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {label: layout.layer(index + 1, 0) for index, (label, _, _) in enumerate(groups)}
outline = layout.layer(100, 0)
lettering = layout.layer(101, 0)

text = open(def_path).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
die = db.Box(*[round(v / units * 1000) for v in die])
top.shapes(outline).insert(die)

# cells by unit
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
pattern = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
for instance, master, x, y, orientation in pattern.findall(components):
    if master not in sizes:
        sys.exit(f"no LEF size for {master}")
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(0, 0, round(width * 1000), round(height * 1000)).moved(round(int(x) / units * 1000), round(int(y) / units * 1000))
    name = instance.replace("\\", "")
    if master.startswith("fakeram"):
        label = "SRAM"
    elif any(fnmatch.fnmatchcase(name, glob) for glob in stations):
        label = "stations"
    else:
        label = next((label for label, expression, _ in groups if expression and re.match(expression, name)), "other cells")
    if label == "other cells":
        box = box.enlarged(-box.width() // 4, -box.height() // 4)
    top.shapes(layers[label]).insert(box)

# legend under the die, four columns
size = die.width() // 60
column = die.width() // 4
generator = db.TextGenerator.default_generator()
drawn = [label for label, _, _ in groups if not top.shapes(layers[label]).is_empty()]
for index, label in enumerate(drawn):
    x = die.left + (index % 4) * column
    y = die.bottom - 3 * size - (index // 4) * 2 * size
    top.shapes(layers[label]).insert(db.Box(x, y, x + size, y + size))
    glyphs = generator.text(label, layout.dbu, size / 700, False, size / 40000)
    top.shapes(lettering).insert(glyphs.moved(x + 3 * size // 2, y))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
cellview = view.cellview(view.create_layout(False))
cellview.layout().assign(layout)
cellview.cell_name = "placement"

# drawing order, bottom first
order = {"other cells": 0, "SRAM": 1, "stations": 3}
styles = [(layers[label], colour, 0, 1) for label, _, colour in sorted(groups, key=lambda group: order.get(group[0], 2))]
styles += [(outline, 0x000000, 1, 3), (lettering, 0x000000, 0, 1)]
for layer, colour, dither, frame_width in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = str(layout.get_info(layer))
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    properties.width = frame_width
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
frame = top.bbox().enlarged(die.width() // 100, die.width() // 100)
pixels = 1800
view.zoom_box(db.DBox(frame) * layout.dbu)
view.save_image(png_path, pixels, round(pixels * frame.height() / frame.width()))
if not os.path.exists(png_path):
    sys.exit("no picture written")
