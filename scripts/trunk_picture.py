# Trunk layout picture

import argparse
import os
import re
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("database", help="OpenROAD database (.odb)")
parser.add_argument("picture", help="PNG to write")
parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"),
                    help="window in um")
parser.add_argument("--net", action="append", default=[], help="net whose M6 and M7 shapes are drawn in red")
parser.add_argument("--layers", default="M4,M5,M6,M7", help="metal layers to draw, with their vias")
parser.add_argument("--tracks", default="M5,M6", help="layers whose routing tracks are drawn")
parser.add_argument("--clip-edges", action="store_true",
                    help="draw the detailed router's clip edges (every seventh GCell line)")
parser.add_argument("--lef", action="append", default=[], help="extra LEF, e.g. a macro's abstract")
parser.add_argument("--width", type=int, default=1600)
arguments = parser.parse_args()

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
lefs = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_DFFHQNV2X.lef",
    "fakeram7_128x64.lef",
    "fakeram_256x64.lef")] + arguments.lef
x0, y0, x1, y1 = arguments.area
metals = arguments.layers.split(",")
cuts = {f"V{int(name[1:]) - 1}" for name in metals} | {f"V{name[1:]}" for name in metals}

with tempfile.TemporaryDirectory() as folder:
    # Write the database as DEF
    def_path = os.path.join(folder, "layout.def")
    script = os.path.join(folder, "write.tcl")
    with open(script, "w") as stream:
        stream.write(f"read_db {{{os.path.abspath(arguments.database)}}}\nwrite_def {{{def_path}}}\nexit\n")
    print(f"trunk_picture: writing DEF of {arguments.database}")
    subprocess.run(["openroad", "-no_init", "-exit", script], check=True, stdout=subprocess.DEVNULL)

    # Read the DEF with the kit's LEFs, keeping each shape's net name
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.net_property_name = "net"
    layout = db.Layout()
    layout.read(def_path, options)
    print(f"trunk_picture: read {def_path}")

    # Read the tracks and the GCell grid
    tracks = {}
    gcell = {}
    def_units = 1000
    with open(def_path) as stream:
        for line in stream:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
            if match:
                def_units = int(match.group(1))
            match = re.match(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", line)
            if match:
                tracks.setdefault(match.group(5), []).append(
                    (match.group(1), int(match.group(2)), int(match.group(4))))
            match = re.match(r"GCELLGRID ([XY]) (-?\d+) DO (\d+) STEP (\d+) ;", line)
            if match and match.group(1) not in gcell:
                gcell[match.group(1)] = (int(match.group(2)), int(match.group(4)))
            if line.startswith("COMPONENTS"):
                break

top = layout.top_cell()
dbu = layout.dbu
scale = 1.0 / (def_units * dbu)
tracks = {name: [(axis, round(start * scale), round(step * scale)) for axis, start, step in patterns]
          for name, patterns in tracks.items()}
gcell = {axis: (round(start * scale), round(step * scale)) for axis, (start, step) in gcell.items()}
window = db.Box(int(x0 / dbu), int(y0 / dbu), int(x1 / dbu), int(y1 / dbu))

# Copy the named nets' M6 and M7 shapes into a layer of their own, so that a drop to a lower layer shows as a gap
highlight = layout.layer(1000, 0, "named nets")
wanted = set(arguments.net)
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name.split(".")[0] not in ("M6", "M7"):
        continue
    iterator = top.begin_shapes_rec_touching(index, window)
    while not iterator.at_end():
        shape = iterator.shape()
        if shape.property("net") in wanted:
            top.shapes(highlight).insert(shape.polygon.transformed(iterator.trans()))
        iterator.next()

# Draw the routing tracks and the clip edges as thin lines
line_width = max(1, int(0.002 / dbu))
track_layer = layout.layer(1001, 0, "routing tracks")
for name in arguments.tracks.split(","):
    for axis, start, step in tracks.get(name, []):
        low, high = (window.left, window.right) if axis == "X" else (window.bottom, window.top)
        first = start + max(0, -(-(low - start) // step)) * step
        for position in range(first, high + 1, step):
            if axis == "X":
                box = db.Box(position - line_width, window.bottom, position + line_width, window.top)
            else:
                box = db.Box(window.left, position - line_width, window.right, position + line_width)
            top.shapes(track_layer).insert(box)
edge_layer = layout.layer(1002, 0, "router clip edges")
if arguments.clip_edges:
    for axis, (start, step) in gcell.items():
        low, high = (window.left, window.right) if axis == "X" else (window.bottom, window.top)
        clip = 7 * step
        first = start + max(0, -(-(low - start) // clip)) * clip
        for position in range(first, high + 1, clip):
            if axis == "X":
                box = db.Box(position - 3 * line_width, window.bottom, position + 3 * line_width, window.top)
            else:
                box = db.Box(window.left, position - 3 * line_width, window.right, position + 3 * line_width)
            top.shapes(edge_layer).insert(box)

# Show the chosen layers only
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.add_missing_layers()
colors = {"M4": 0x2e8b57, "M5": 0x4169e1, "M6": 0x9932cc, "M7": 0xdaa520}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    name = layout.get_info(properties.layer_index()).name if properties.layer_index() >= 0 else ""
    base = name.split(".")[0]
    drawn = base in set(metals) | cuts and not name.endswith(".LABEL")
    properties.visible = drawn or properties.layer_index() in (highlight, track_layer, edge_layer)
    if base in colors:
        properties.fill_color = colors[base]
        properties.frame_color = colors[base]
        properties.dither_pattern = 5
    if base in cuts:
        properties.fill_color = 0x000000
        properties.frame_color = 0x000000
        properties.dither_pattern = 0
    if properties.layer_index() == highlight:
        properties.fill_color = 0xff0000
        properties.frame_color = 0xff0000
        properties.dither_pattern = 1
    if properties.layer_index() == track_layer:
        properties.fill_color = 0xd0d0d0
        properties.frame_color = 0xd0d0d0
        properties.dither_pattern = 0
    if properties.layer_index() == edge_layer:
        properties.fill_color = 0x000000
        properties.frame_color = 0x000000
        properties.dither_pattern = 0
    view.set_layer_properties(iterator, properties)
    iterator.next()

# Save the window
view.zoom_box(db.DBox(x0, y0, x1, y1))
height = max(100, int(arguments.width * (y1 - y0) / (x1 - x0)))
view.save_image(arguments.picture, arguments.width, height)
print(f"trunk_picture: wrote {arguments.picture} ({arguments.width} x {height})")
sys.exit(0)
