# ============================================================================
# picture_floorplan.py -- floorplan picture with macros and units
# ============================================================================

import re

import klayout.db as db
import klayout.lay as lay

# def_path, lefs, png and png_width come from klayout's -rd options, and
# mark, a pattern of instance names drawn as larger red squares, and
# mark_label, its legend, may too
mark = globals().get("mark", "")
mark_label = globals().get("mark_label", "marked cell")
marked_name = re.compile(mark) if mark else None

# Units by instance name prefix, in legend order
UNITS = [
    ("aligner", "#4e79a7", ["u_align"]),
    ("CRC", "#f28e2b", ["u_crc"]),
    ("staging", "#ff9da7", ["u_stage"]),
    ("header FIFO", "#edc948", ["u_hdr"]),
    ("output", "#b07aa1", ["u_out"]),
    ("sequencer", "#e15759", ["u_seq"]),
    ("gather", "#59a14f", ["u_gather"]),
    ("work request", "#76b7b2", ["u_wr"]),
    ("APB, registers", "#9c755f", ["u_cfg", "u_apb"]),
    ("skid buffers", "#3b3b3b", ["u_pld_skid", "u_wr_skid", "u_fb_skid"]),
    ("other cells", "#c8c8c8", []),
]
UNIT_OF = {prefix: index for index, (_, _, prefixes) in enumerate(UNITS) for prefix in prefixes}
OTHER = len(UNITS) - 1

# Tap, fill and decap cells say nothing about the floorplan
SKIPPED = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Port groups by prefix, drawn as bars along the die edge
PORT_GROUPS = ["pld_", "dma_", "pkt_", "fb_", "wr_", "apb_", "scan_"]


def macro_role(name):
    bank = re.search(r"g_bank\\?\[(\d+)", name)
    if "u_seq" in name and bank:
        return "path " + bank.group(1)
    if "u_gather" in name and bank:
        return "SGE " + bank.group(1)
    buffer = re.search(r"u_buf_([a-z])_(lo|hi)", name)
    if buffer:
        return "staging %s %s" % (buffer.group(1).upper(), buffer.group(2))
    if "u_qstate" in name:
        return "queue state"
    return name


def unit_index(name):
    prefix = re.match(r"\\?(u_[A-Za-z0-9_]+)", name)
    if prefix:
        return UNIT_OF.get(prefix.group(1), OTHER)
    return OTHER


# ----------------------------------------------------------------------------
# Cell sizes from the LEFs
# ----------------------------------------------------------------------------

sizes = {}
macro_masters = set()
for lef in lefs.split():
    text = open(lef).read()
    for master, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        if size:
            sizes[master] = (float(size.group(1)), float(size.group(2)))
        if re.search(r"CLASS BLOCK", body):
            macro_masters.add(master)

# ----------------------------------------------------------------------------
# Die, components and pins from the DEF
# ----------------------------------------------------------------------------

text = open(def_path).read()
units_per_um = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units_per_um for value in
       re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]


def section(name):
    found = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
    if not found:
        raise RuntimeError("picture_floorplan: no %s section in %s" % (name, def_path))
    return found.group(1)


component = re.compile(r"-\s+(\S+)\s+(\S+)(?:\s+\+\s+SOURCE\s+\w+)?\s+\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+"
                       r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
cells = []
macros = []
marked = []
for entry in section("COMPONENTS").split(";"):
    if not entry.strip():
        continue
    found = component.search(entry)
    if not found:
        raise RuntimeError("picture_floorplan: no placement read for %s" % " ".join(entry.split()[:3]))
    name, master, x, y, orient = found.groups()
    if master not in sizes:
        raise RuntimeError("picture_floorplan: no LEF size for %s" % master)
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = (int(x) / units_per_um, int(y) / units_per_um, width, height)
    if master in macro_masters:
        macros.append((macro_role(name), box))
    elif not SKIPPED.match(master):
        cells.append((unit_index(name), box))
        if marked_name and marked_name.match(name.replace("\\", "")):
            marked.append(box)
if not cells or not macros:
    raise RuntimeError("picture_floorplan: %d placed cells and %d macros in %s" % (len(cells), len(macros), def_path))

pins = {}
for entry in section("PINS").split(";"):
    name = re.search(r"^\s*- (\S+)", entry)
    placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
    if not name or not placed:
        continue
    for group in PORT_GROUPS:
        if name.group(1).startswith(group):
            x, y = (int(value) / units_per_um for value in placed.groups())
            pins.setdefault(group, []).append((x, y))

# ----------------------------------------------------------------------------
# Shapes
# ----------------------------------------------------------------------------

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("floorplan")
die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
label_layer = layout.layer(3, 0)
pin_layer = layout.layer(4, 0)
mark_layer = layout.layer(5, 0)
unit_layers = [layout.layer(index + 10, 0) for index in range(len(UNITS))]

die_x0, die_y0, die_x1, die_y1 = die
die_width = die_x1 - die_x0
text_size = 0.034 * die_width
font = db.TextGenerator.default_generator()


def add_box(layer, x0, y0, x1, y1):
    top.shapes(layer).insert(db.DBox(x0, y0, x1, y1))


# Labels are drawn as polygons, so they scale and turn with the picture. A
# label that would overrun its box is shrunk to fit it.
def add_text(string, x, y, size=text_size, vertical=False, left=False, fit=None):
    glyphs = db.Region()
    for index, line in enumerate(string.split("\n")):
        pitch = round(-1.4 * size * index / layout.dbu)
        glyphs += font.text(line, layout.dbu, size / font.dheight()).moved(0, pitch)
    if vertical:
        glyphs.transform(db.Trans.R90)
    bounds = glyphs.bbox()
    if fit:
        scale = min(1.0, fit[0] / (bounds.width() * layout.dbu), fit[1] / (bounds.height() * layout.dbu))
        if scale < 1.0:
            glyphs = glyphs.transformed(db.ICplxTrans(scale))
            bounds = glyphs.bbox()
    anchor_x = bounds.left if left else bounds.center().x
    shift = db.Vector(round(x / layout.dbu) - anchor_x, round(y / layout.dbu) - bounds.center().y)
    top.shapes(label_layer).insert(glyphs.moved(shift))


add_box(die_layer, die_x0, die_y0, die_x1, die_y1)

for unit, (x, y, width, height) in cells:
    add_box(unit_layers[unit], x, y, x + width, y + height)

# Marked cells as squares of at least 2% of the die's width
mark_size = 0.02 * die_width
for x, y, width, height in marked:
    half = max(width, height, mark_size) / 2
    add_box(mark_layer, x + width / 2 - half, y + height / 2 - half, x + width / 2 + half, y + height / 2 + half)

# Tall macros get their label turned upright
for role, (x, y, width, height) in macros:
    add_box(macro_layer, x, y, x + width, y + height)
    vertical = height > 1.5 * width
    if not vertical:
        role = role.replace(" ", "\n", 1)
    add_text(role, x + width / 2, y + height / 2, vertical=vertical, fit=(0.85 * width, 0.9 * height))

# Each port group as a bar over the span of its pins, labelled outside the
# die. Groups whose pins interleave on one edge share a bar and a label.
spans = {"west": [], "east": [], "north": [], "south": []}
for group, places in pins.items():
    xs = [x for x, _ in places]
    ys = [y for _, y in places]
    if min(xs) <= die_x0 + 1:
        spans["west"].append([min(ys), max(ys), group])
    elif max(xs) >= die_x1 - 1:
        spans["east"].append([min(ys), max(ys), group])
    elif max(ys) >= die_y1 - 1:
        spans["north"].append([min(xs), max(xs), group])
    else:
        spans["south"].append([min(xs), max(xs), group])

bar = 0.012 * die_width
gap = 0.035 * die_width
for edge, found in spans.items():
    joined = []
    for low, high, group in sorted(found):
        if joined and low <= joined[-1][1]:
            joined[-1][1] = max(joined[-1][1], high)
            joined[-1][2] += ", " + group.rstrip("_")
        else:
            joined.append([low, high, group.rstrip("_")])
    for low, high, label in joined:
        middle = (low + high) / 2
        if edge == "west":
            add_box(pin_layer, die_x0 - bar, low, die_x0, high)
            add_text(label, die_x0 - gap, middle, vertical=True)
        elif edge == "east":
            add_box(pin_layer, die_x1, low, die_x1 + bar, high)
            add_text(label, die_x1 + gap, middle, vertical=True)
        elif edge == "north":
            add_box(pin_layer, low, die_y1, high, die_y1 + bar)
            add_text(label, middle, die_y1 + gap)
        else:
            add_box(pin_layer, low, die_y0 - bar, high, die_y0)
            add_text(label, middle, die_y0 - gap)

# Legend to the east of the die
legend_x = die_x1 + 0.14 * die_width
step = 1.9 * text_size
swatch = 1.2 * text_size
y = die_y1 - step
for index, (name, _, _) in enumerate(UNITS):
    add_box(unit_layers[index], legend_x, y - swatch / 2, legend_x + swatch, y + swatch / 2)
    add_text(name, legend_x + 1.5 * swatch, y, left=True)
    y -= step
add_box(macro_layer, legend_x, y - swatch / 2, legend_x + swatch, y + swatch / 2)
add_text("SRAM macro", legend_x + 1.5 * swatch, y, left=True)
y -= step
add_box(pin_layer, legend_x, y - bar / 2, legend_x + swatch, y + bar / 2)
add_text("port group", legend_x + 1.5 * swatch, y, left=True)
if marked:
    y -= step
    add_box(mark_layer, legend_x, y - swatch / 2, legend_x + swatch, y + swatch / 2)
    add_text(mark_label, legend_x + 1.5 * swatch, y, left=True)

# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

view = lay.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")


def show(layer, fill, frame, width=0):
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0@1" % layer
    properties.fill_color = int(fill.lstrip("#"), 16)
    properties.frame_color = int(frame.lstrip("#"), 16)
    properties.dither_pattern = 0
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


show(1, "#ffffff", "#000000", width=1)
for index, (_, colour, _) in enumerate(UNITS):
    show(index + 10, colour, colour)
show(2, "#f2f2f2", "#000000", width=2)
show(4, "#000000", "#000000")
show(5, "#ff0000", "#ff0000")
show(3, "#000000", "#000000")

target = top.dbbox().enlarged(0.04 * die_width, 0.04 * die_width)
image_width = int(png_width)
image_height = int(round(image_width * target.height() / target.width()))
view.save_image_with_options(png, image_width, image_height, 0, 2, 0, target, False)
if marked_name and not marked:
    raise RuntimeError("picture_floorplan: no cell matches the mark %s" % mark)
print("picture_floorplan: %d cells, %d macros, %d port groups, %d marked, %d x %d px"
      % (len(cells), len(macros), len(pins), len(marked), image_width, image_height))
