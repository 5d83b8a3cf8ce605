import argparse
import os
import re

import klayout.db as kdb
import klayout.lay as klay
import odb

UNITS = [
    ("u_cluster", 0x3cb44b),
    ("u_readback", 0xbfef45),
    ("u_act_cost", 0x4363d8),
    ("u_predictor", 0xf58231),
    ("u_decide", 0xb76ee8),
    ("u_east", 0x42d4f4),
    ("u_west", 0xe6194b),
    ("u_node_store", 0xffe119),
    ("u_reg_file", 0xfabed4),
    ("u_reg_port", 0xf032e6),
]
UNIT_NAMES = {name for name, _ in UNITS}
OTHER = 0x6e6e6e
CLOCK = 0xffffff
SPARE = 0xff0000
MACRO_FILL = 0x2a2a2a
MACRO_FRAME = 0xd8d8d8
HALO = 0x5a5a5a
BLOCKAGE = 0x8a8a8a
PIN = 0xffd27f
DIE = 0xa0a0a0
FIELD = 0xffffff
TEXT = 0xf0f0f0

# Release 1.0 has one engine per depth (u_cluster8, u_cluster16, u_cluster32).
ENGINE = re.compile(r"u_cluster\d*$")

MACRO_ROLES = [
    (r"^g_originals\[(\d+)\]\.", "originals {0}"),
    (r"^u_act_cost\.u_rgb_residuals\.", "RGB residuals"),
    (r"^u_act_cost\.u_ycgco_residuals\.", "YCgCo residuals"),
    (r"^u_node_store\.", "node store"),
    (r"^u_predictor\.gen_bank\[(\d+)\]\.", "predictor {0}"),
    (r"^u_index_low\.", "index low"),
    (r"^u_index_high\.", "index high"),
]

# Pins that fan out to whole units would carry one unit's colour into another.
SKIPPED_PINS = {"CLK", "SE", "SI"}
FANOUT_LIMIT = 32

parser = argparse.ArgumentParser(description="Draw a placed or routed database with its cells coloured by unit.")
parser.add_argument("database")
parser.add_argument("image_png")
parser.add_argument("--width", type=int, default=1000)
parser.add_argument("--clock", default="core_clk")
parser.add_argument("--clock-tree", action="store_true", help="draw the clock's buffers and routed nets on top")
parser.add_argument("--blockages", action="store_true", help="draw macro halos and placement blockages")
parser.add_argument("--engine-field", action="store_true", help="outline the engine's field that the floorplan records")
parser.add_argument("--oversampling", type=int, default=2)
arguments = parser.parse_args()
if not os.path.isfile(arguments.database):
    parser.error("no database " + arguments.database)

database = odb.dbDatabase.create()
odb.read_db(database, arguments.database)
block = database.getChip().getBlock()
area = block.getDieArea()
die = kdb.Box(area.xMin(), area.yMin(), area.xMax(), area.yMax())
clock_port = block.findBTerm(arguments.clock)
if arguments.clock_tree and (clock_port is None or clock_port.getNet() is None):
    parser.error("no clock port " + arguments.clock)


def plain(name):
    return name.replace("\\", "")


def unit_of(name):
    first = re.split(r"[./]", name, maxsplit=1)[0]
    if ENGINE.match(first):
        return "u_cluster"
    return first if first in UNIT_NAMES else None


def macro_role(name):
    for pattern, role in MACRO_ROLES:
        match = re.match(pattern, name)
        if match:
            return role.format(*match.groups())
    return re.sub(r"\.u_macro$", "", name)


engines = set()

# CLOCK TREE
# Every net reached from the clock port through cells whose output is a
# clock net, with those cells.
clock_nets = set()
clock_cells = set()
pending = [clock_port.getNet()] if clock_port and clock_port.getNet() else []
while pending:
    net = pending.pop()
    if net.getId() in clock_nets:
        continue
    clock_nets.add(net.getId())
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        instance = iterm.getInst()
        driven = [other.getNet() for other in instance.getITerms() if other.isOutputSignal() and other.getNet()]
        driven = [output for output in driven if output.getSigType() == "CLOCK"]
        if driven:
            clock_cells.add(instance.getId())
            pending.extend(driven)

# NETLIST
instances = {}
unit = {}
inputs = {}
outputs = {}
driver = {}
sinks = {}
for instance in block.getInsts():
    master = instance.getMaster()
    if master.getType() not in ("CORE", "BLOCK", "CORE_TIEHIGH", "CORE_TIELOW"):
        continue
    key = instance.getId()
    name = plain(instance.getName())
    instances[key] = (instance, name, master.isBlock())
    owner = unit_of(name)
    if owner:
        unit[key] = owner
        if owner == "u_cluster":
            engines.add(re.split(r"[./]", name, maxsplit=1)[0])
    inputs[key] = []
    outputs[key] = []
    for iterm in instance.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND") or net.getId() in clock_nets:
            continue
        if iterm.isOutputSignal():
            outputs[key].append(net.getId())
            driver[net.getId()] = key
        elif iterm.getMTerm().getName().upper() not in SKIPPED_PINS:
            inputs[key].append(net.getId())
            sinks.setdefault(net.getId(), []).append(key)

# UNIT OF EACH UNNAMED CELL
# Logic goes to the nearest named cell that it feeds, then whatever is left
# to the nearest named cell that feeds it.
level = list(unit)
while level:
    following = []
    for key in level:
        for net in inputs[key]:
            source = driver.get(net)
            if source is not None and source not in unit and len(sinks[net]) <= FANOUT_LIMIT:
                unit[source] = unit[key]
                following.append(source)
    level = following

level = list(unit)
while level:
    following = []
    for key in level:
        for net in outputs[key]:
            for sink in sinks.get(net, ()):
                if sink not in unit:
                    unit[sink] = unit[key]
                    following.append(sink)
    level = following

# LAYOUT
layout = kdb.Layout()
layout.dbu = 1.0 / block.getDbUnitsPerMicron()
top = layout.create_cell(block.getName())
styles = {}


def layer(name, colour, hollow=False, pattern=0, width=1):
    number = len(styles) + 1
    styles[number] = (colour, 1 if hollow else pattern, width)
    return top.shapes(layout.layer(kdb.LayerInfo(number, 0, name)))


def box(rectangle):
    return kdb.Box(rectangle.xMin(), rectangle.yMin(), rectangle.xMax(), rectangle.yMax())


# Layers created later are drawn on top.
blockages = layer("blockages", BLOCKAGE, pattern=10)
halos = layer("halos", HALO, hollow=True)
macro_fills = layer("macro fills", MACRO_FILL)
other_shapes = layer("other", OTHER)
unit_shapes = {name: layer(name, colour) for name, colour in UNITS}
macro_frames = layer("macro frames", MACRO_FRAME, hollow=True, width=2)
die_shapes = layer("die", DIE, hollow=True)
pins = layer("pins", PIN)
clock_shapes = layer("clock cells", CLOCK)
clock_wires = layer("clock wires", CLOCK)
spare_shapes = layer("spare cells", SPARE)
field_frames = layer("engine field", FIELD, hollow=True, width=3)
texts = layer("text", TEXT)

pixel = die.width() / arguments.width
macros = []
counts = {name: 0 for name, _ in UNITS + [("other", 0), ("clock", 0), ("spare", 0)]}
for key, (instance, name, is_macro) in instances.items():
    bounds = box(instance.getBBox())
    if is_macro:
        macros.append((bounds, macro_role(name)))
        macro_fills.insert(bounds)
        macro_frames.insert(bounds)
        halo = instance.getHalo()
        if halo and arguments.blockages:
            halos.insert(bounds.enlarged(halo.xMin(), halo.yMin()))
        continue
    # Spares are drawn a pixel larger all round, so that a group shows.
    if name.startswith("spare_"):
        category = "spare"
        spare_shapes.insert(bounds.enlarged(int(pixel), int(pixel)))
    elif arguments.clock_tree and key in clock_cells:
        category = "clock"
        clock_shapes.insert(bounds)
    elif unit.get(key) in unit_shapes:
        category = unit[key]
        unit_shapes[category].insert(bounds)
    else:
        category = "other"
        other_shapes.insert(bounds)
    counts[category] += 1

if arguments.blockages:
    for blockage in block.getBlockages():
        blockages.insert(box(blockage.getBBox()))

die_shapes.insert(die)

if arguments.engine_field:
    field = odb.dbStringProperty.find(block, "engine_field")
    if field is None:
        parser.error("the database records no engine field")
    x0, y0, x1, y1 = (round(float(value) * block.getDbUnitsPerMicron()) for value in field.getValue().split())
    field_frames.insert(kdb.Box(x0, y0, x1, y1))

# Pins are drawn as ticks outside the die edge, a few pixels long, so that a
# 20 nm pin stays visible.
tick = int(6 * pixel)
thickness = int(1.5 * pixel)
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for shape in bpin.getBoxes():
            centre = box(shape).center()
            distances = [centre.x - die.left, die.right - centre.x, centre.y - die.bottom, die.top - centre.y]
            edge = distances.index(min(distances))
            if edge == 0:
                marker = kdb.Box(die.left - tick, centre.y - thickness // 2, die.left, centre.y + thickness // 2)
            elif edge == 1:
                marker = kdb.Box(die.right, centre.y - thickness // 2, die.right + tick, centre.y + thickness // 2)
            elif edge == 2:
                marker = kdb.Box(centre.x - thickness // 2, die.bottom - tick, centre.x + thickness // 2, die.bottom)
            else:
                marker = kdb.Box(centre.x - thickness // 2, die.top, centre.x + thickness // 2, die.top + tick)
            pins.insert(marker)

if arguments.clock_tree:
    for net in block.getNets():
        if net.getId() not in clock_nets or net.getWire() is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                if shape.shape.isVia():
                    continue
                segment = box(shape.shape.getBox())
                clock_wires.insert(segment)

# LABELS
# Text is drawn as polygons, so that its size and direction follow the layout.
font = kdb.TextGenerator.default_generator()


def label(text, x, y, height, vertical=False, align="left"):
    glyphs = font.text(text, layout.dbu, height * layout.dbu / font.dheight())
    bounds = glyphs.bbox()
    shift = {"left": -bounds.left, "centre": -bounds.center().x, "right": -bounds.right}[align]
    glyphs.move(shift, -bounds.center().y)
    if vertical:
        glyphs.transform(kdb.Trans(kdb.Trans.R90))
    glyphs.move(x, y)
    texts.insert(glyphs)


text_size = int(11 * pixel)
for bounds, role in macros:
    vertical = bounds.height() > bounds.width()
    length = bounds.height() if vertical else bounds.width()
    size = min(text_size, int(0.9 * length / max(len(role), 1) * font.dheight() / font.dwidth()))
    label(role, bounds.center().x, bounds.center().y, size, vertical, "centre")

# LEGEND
entries = [(name, unit_shapes[name]) for name, _ in UNITS if counts[name]]
if len(engines) > 1:
    suffixes = sorted((name[len("u_cluster"):] for name in engines), key=lambda suffix: int(suffix or 0))
    entries[0] = ("u_cluster" + "/".join(suffixes), entries[0][1])
entries.append(("other", other_shapes))
if counts["spare"]:
    entries.append(("spare cells", spare_shapes))
if arguments.clock_tree:
    entries.append((arguments.clock + " tree", clock_shapes))
if arguments.engine_field:
    entries.append(("engine field", field_frames))
columns = 6
column_width = die.width() // columns
row_height = int(22 * pixel)
swatch = int(10 * pixel)
legend_top = die.bottom - int(8 * pixel)
for position, (name, shapes) in enumerate(entries):
    x = die.left + (position % columns) * column_width
    y = legend_top - (position // columns + 1) * row_height
    shapes.insert(kdb.Box(x, y, x + swatch, y + swatch))
    label(name, x + int(1.5 * swatch), y + swatch // 2, text_size)

rows = (len(entries) + columns - 1) // columns
label(block.getName() + "  " + os.path.basename(arguments.database),
      die.right, legend_top - (rows + 1) * row_height + swatch // 2, text_size, align="right")

# PICTURE
view = klay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.add_missing_layers()
node = view.begin_layers()
while not node.at_end():
    properties = node.current().dup()
    colour, pattern, width = styles[properties.source_layer]
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    properties.width = width
    view.set_layer_properties(node, properties)
    node.next()

margin = int(8 * pixel)
frame = kdb.DBox(die.left - margin, legend_top - (rows + 2) * row_height - margin,
                 die.right + margin, die.top + margin) * layout.dbu
height = int(round(arguments.width * frame.height() / frame.width()))
view.save_image_with_options(arguments.image_png, arguments.width, height, 0, arguments.oversampling, 0, frame, False)
print("layout image: %s, %d macros, %d clock nets, cells by colour: %s" %
      (arguments.image_png, len(macros), len(clock_nets), ", ".join("%s %d" % item for item in counts.items())))
