# Picture of a routed level from its GDS: the outlines of the tiles and
# banks over the top's own supply straps on the given metal layers. The
# bank's GDS is an empty stub, so its outline is drawn from its LEF size.
import pya

BANK_SIZE_UM = (8.36, 33.6)
FRAME_COLOR = 0xc00000
STRAP_COLORS = [0xa8b8e8, 0xd8d8d8]
MARK_COLOR = 0x008000

view = pya.LayoutView()
view.load_layout(gds, 0)
cellview = view.cellview(0)
layout = cellview.layout()
top = cellview.cell
frames = layout.layer(1000, 0)
line = int(float(frame_um) / layout.dbu)

# OUTLINES
for inst in top.each_inst():
    name = inst.cell.name
    if name not in ("dpc_tile", "fakeregfile_128x64"):
        continue
    box = inst.bbox()
    if name == "fakeregfile_128x64":
        width, height = (int(size / layout.dbu) for size in BANK_SIZE_UM)
        box = pya.Box(0, 0, width, height).transformed(inst.cplx_trans)
    corners = [pya.Point(box.left, box.bottom), pya.Point(box.left, box.top), pya.Point(box.right, box.top),
               pya.Point(box.right, box.bottom), pya.Point(box.left, box.bottom)]
    top.shapes(frames).insert(pya.Path(corners, line))

# MARKED CELLS
# Optionally, the cells of a DEF whose names match the given patterns, such
# as an ECO's, as dots. The GDS keeps no instance names, so they come from
# the DEF.
marks = []
try:
    mark_def
except NameError:
    mark_def = ""
# A list of instance names, one a line with anything after the name ignored,
# may stand in for the patterns.
try:
    mark_list
except NameError:
    mark_list = ""
if mark_def:
    import fnmatch
    import re
    patterns = mark_patterns.split(",") if not mark_list else []
    listed = set()
    if mark_list:
        with open(mark_list) as handle:
            listed = {line.split()[0].replace("\\", "") for line in handle if line.strip()}
    dot = int(float(mark_um) / layout.dbu)
    marked = layout.layer(1100, 0)
    units = 1000.0
    with open(mark_def) as handle:
        for text in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", text)
            if match:
                units = float(match.group(1))
            match = re.match(r"\s*- (\S+) \S+ \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
            if not match:
                continue
            name = match.group(1).replace("\\", "")
            if name in listed or any(fnmatch.fnmatchcase(name, p) for p in patterns):
                x = int(int(match.group(2)) / units / layout.dbu)
                y = int(int(match.group(3)) / units / layout.dbu)
                top.shapes(marked).insert(pya.Box(x, y, x + dot, y + dot))
    marks.append((1100, MARK_COLOR))

# STRAPS
# Only the top cell's own shapes, so that vias and cells stay out of the picture.
strap_layers = []
for index, number in enumerate(strap_metals.split(",")):
    copy = layout.layer(1001 + index, 0)
    for shape in top.shapes(layout.find_layer(int(number), 0)).each():
        top.shapes(copy).insert(shape)
    strap_layers.append((1001 + index, STRAP_COLORS[index % len(STRAP_COLORS)]))
top.clear_insts()

# VIEW
view.max_hier_levels = 1
view.clear_layers()
for number, color in list(reversed(strap_layers)) + [(1000, FRAME_COLOR)] + marks:
    node = pya.LayerPropertiesNode()
    node.source = "%d/0" % number
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(out, int(width_px), int(height_px))
