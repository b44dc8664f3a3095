"""Draw a routed level's final DEF as three pictures: cells by unit, the clock tree and the power grid."""

import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

WIDTH = 2000
FONT_SIZE = 4
CHARACTER_PIXELS = 17
ROW_PIXELS = 32
SWATCH_PIXELS = (36, 20)
LEGEND_PIXELS = 760

# units by instance name, the first match wins
UNITS = {
    "chert_lane": [
        ("control", 0x4E79A7, r"u_control/"),
        ("bypass merge select", 0xD7191C, r"gen_bank\[\d\]\.u_write_queue/u_merge_select/"),
        ("write capture and queues", 0xF28E2B,
         r"gen_bank\[\d\]\.u_write_queue/|write_(valid|bank|address|mask|data)\b"),
        ("read stage", 0xB07AA1, r"u_read_stage/"),
        ("constant sets", 0x76B7B2, r"u_constant_sets/"),
        ("crossbar", 0x59A14F, r"gen_source\[\d\]\.u_crossbar/"),
        ("output registers", 0x9C755F, r"u_collector/(opnd_|u_output_gate/)"),
        ("collectors", 0xEDC948, r"u_collector/"),
    ],
    "chert_rf": [
        ("intake, group table, decode", 0x4E79A7, r"u_(intake|group_table|decode)/"),
        ("constant file", 0x59A14F, r"u_constant_file/"),
        ("write-back arbiter", 0xF28E2B, r"gen_writeback\[\d\]\.u_writeback/|u_bank_schedule/"),
        ("return buffer", 0xE15759, r"u_return_buffer/"),
    ],
}

PORT_BUFFERS = re.compile(r"(input|output)\d+$|scan_(in|out)_\d+_buffer$")
REPAIR_BUFFERS = re.compile(r"(.*/)?(hold|place|wire|load_slew|rebuffer|split|clone|max_cap|max_length)\d*(_|$)")
FILL_MASTERS = ("FILLER", "DECAP")
TAP_MASTERS = ("TAPCELL",)
OUTPUT_PINS = {"Y", "GCLK"}

PORT_BUFFER_COLOUR = 0xFFB6C8
REPAIR_COLOUR = 0x9D9D9D
CLOCK_CELL_COLOUR = 0x3A3A3A
TAP_COLOUR = 0xDCDCDC
OTHER_COLOUR = 0xC9BFB6
DIMMED_COLOUR = 0xE2E2E2
TEXT_COLOUR = 0x000000
OUTLINE_COLOUR = 0x000000
DIE_COLOUR = 0x808080

# the DEF reader's datatypes for the two kinds of routing
ROUTING = 0
SPECIAL_ROUTING = 5

POWER_LAYERS = [
    ("M1", 0xB9CFE3, "M1 rails"),
    ("M2", 0x8FB3D6, "M2 rails"),
    ("M3", 0x6A3D9A, "M3 via patches"),
    ("M4", 0xB15928, "M4 via patches"),
    ("M5", 0x2CA02C, "M5 straps"),
    ("M6", 0xD62728, "M6 straps"),
    ("M7", 0x1F3FBF, "M7 straps"),
]


def clean(name):
    return name.replace("\\", "")


def read_clock_nets(path):
    """Connections of every net that the DEF marks USE CLOCK."""
    nets = {}
    name = None
    connections = []
    header = False
    clock = False
    section = False

    def finish():
        if name is not None and clock:
            nets[name] = connections

    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not section:
                section = text.startswith("NETS ")
                continue
            if text.startswith("END NETS"):
                break
            if text.startswith("- "):
                finish()
                fields = text.split()
                name = clean(fields[1])
                connections = []
                header = True
                clock = False
                text = " ".join(fields[2:])
            if "USE CLOCK" in text:
                clock = True
            if header:
                head = text.split("+")[0]
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    connections.append((clean(instance), pin))
                if "+" in text or text.endswith(";"):
                    header = False
        finish()
    if not section:
        raise SystemExit(f"{path} has no NETS section")
    return nets


def clock_structure(nets, masters):
    """Classify the clock tree's cells and tell the gated nets from the ungated ones."""
    driver = {}
    input_net = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            if pin in OUTPUT_PINS:
                driver[net] = instance
            else:
                input_net.setdefault(instance, net)

    gated = {}

    def is_gated(net, depth=0):
        if net in gated:
            return gated[net]
        source = driver.get(net)
        result = False
        if source is not None and depth < 64:
            if masters.get(source, "").startswith("ICG"):
                result = True
            elif source in input_net:
                result = is_gated(input_net[source], depth + 1)
        gated[net] = result
        return result

    for net in nets:
        is_gated(net)

    drivers = set(driver.values())
    roles = {}
    for instance in input_net:
        master = masters.get(instance, "")
        if master.startswith("ICG"):
            roles[instance] = "gate"
        elif instance in drivers:
            roles[instance] = "buffer"
        elif re.match(r"(BUF|INV|CKINV)", master):
            roles[instance] = "load"
        else:
            roles[instance] = "sink"
    return gated, roles


def load(def_path, lefs):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.read_lef_with_def = False
    config.lef_files = [os.path.abspath(lef) for lef in lefs]
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.produce_via_geometry = False
    config.produce_fills = False
    config.instance_property_name = "instance"
    config.net_property_name = "net"
    config.routing_datatype = ROUTING
    config.special_routing_datatype = SPECIAL_ROUTING
    layout = db.Layout()
    layout.read(def_path, options)
    return layout


def layer_indexes(layout, datatype):
    return {layout.get_info(index).name: index for index in layout.layer_indexes()
            if layout.get_info(index).datatype == datatype and layout.get_info(index).name}


class Instance:
    def __init__(self, name, master, box):
        self.name = name
        self.master = master
        self.box = box


def read_instances(layout, top):
    outline = next((index for index in layout.layer_indexes() if layout.get_info(index).name == "OUTLINE"), None)
    if outline is None:
        raise SystemExit("the DEF reader gave no cell outlines")
    boxes = {}
    instances = []
    for placed in top.each_inst():
        name = placed.property("instance")
        if name is None:
            continue
        cell = placed.cell
        if cell.cell_index() not in boxes:
            boxes[cell.cell_index()] = cell.dbbox_per_layer(outline)
        box = boxes[cell.cell_index()]
        if box.empty():
            raise SystemExit(f"{cell.name} has no outline: a LEF is missing")
        instances.append(Instance(clean(str(name)), cell.name, box.transformed(placed.dcplx_trans)))
    return instances, top.dbbox_per_layer(outline)


class Picture:
    def __init__(self, die, dbu, title, halo=False):
        self.die = die
        self.halo = halo
        self.layout = db.Layout()
        self.layout.dbu = dbu
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.legend = []
        self.title = title

        # legend at the right of a tall level and under a wide one
        self.margin = 0.02 * max(die.width(), die.height())
        self.beside = die.height() > 0.8 * die.width()
        if self.beside:
            self.scale = (die.width() + 2 * self.margin) / (WIDTH - LEGEND_PIXELS)
        else:
            self.scale = (die.width() + 2 * self.margin) / WIDTH

        # outlines and names are drawn over everything else
        self.box_shapes(self.style(DIE_COLOUR, hollow=True, overlay=True)).insert(die)
        self.outline = self.style(OUTLINE_COLOUR, hollow=True, width=2, overlay=True)
        self.background = self.style(0xFFFFFF, overlay=True)
        self.text = self.style(TEXT_COLOUR, overlay=True)

    def style(self, colour, hollow=False, width=1, frame=None, overlay=False):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((overlay, index, colour, hollow, width, colour if frame is None else frame))
        return index

    def box_shapes(self, layer):
        return self.top.shapes(layer)

    def key(self, label, layer, count=None):
        self.legend.append((label if count is None else f"{label} ({count:,})", layer))

    def label_macro(self, name, box):
        # klayout's vector font scales and turns with the macro, which the screen font cannot
        generator = db.TextGenerator.default_generator()
        unit = generator.text(name, self.layout.dbu, 1.0).bbox()
        length = unit.width() * self.layout.dbu
        height = unit.height() * self.layout.dbu
        largest = 30 * self.scale / height
        across = min(0.85 * box.width() / length, 0.3 * box.height() / height, largest)
        along = min(0.85 * box.height() / length, 0.3 * box.width() / height, largest)
        text = generator.text(name, self.layout.dbu, max(across, along))
        if along > across:
            text = text.transformed(db.Trans.R90)
        bounds = text.bbox()
        centre = box.center()
        shift = db.Vector(int(round(centre.x / self.layout.dbu)) - bounds.center().x,
                          int(round(centre.y / self.layout.dbu)) - bounds.center().y)
        text.move(shift)
        if self.halo:
            padding = int(round(4 * self.scale / self.layout.dbu))
            self.box_shapes(self.background).insert(text.bbox().enlarged(padding, padding))
        self.box_shapes(self.text).insert(text)

    def macro(self, instance):
        self.box_shapes(self.outline).insert(instance.box)
        self.label_macro(re.sub(r"/u_macro$", "", instance.name).split("/")[-1], instance.box)

    def draw_legend(self):
        die = self.die
        margin = self.margin
        longest = max(len(label) for label, _ in self.legend) * CHARACTER_PIXELS + SWATCH_PIXELS[0] + 40
        if self.beside:
            columns = 1
            rows = len(self.legend)
            x = die.right + margin + 20 * self.scale
            y = die.top
            box = db.DBox(die.left - margin, die.bottom - margin,
                          die.right + margin + LEGEND_PIXELS * self.scale, die.top + margin)
        else:
            columns = max(1, min(len(self.legend), int(WIDTH // longest)))
            rows = math.ceil(len(self.legend) / columns)
            x = die.left
            y = die.bottom - margin - 10 * self.scale
            legend_height = ((rows + 2) * ROW_PIXELS + 30) * self.scale
            box = db.DBox(die.left - margin, die.bottom - margin - legend_height,
                          die.right + margin, die.top + margin)
        column_width = WIDTH / columns * self.scale

        shapes = self.box_shapes(self.text)
        y -= 0.5 * ROW_PIXELS * self.scale
        title = db.DText(self.title, db.DTrans(db.DVector(x, y)))
        title.valign = 1
        shapes.insert(title)
        y -= 1.5 * ROW_PIXELS * self.scale

        swatch_width, swatch_height = (pixels * self.scale for pixels in SWATCH_PIXELS)
        for number, (label, layer) in enumerate(self.legend):
            column, row = divmod(number, rows)
            left = x + column * column_width
            middle = y - row * ROW_PIXELS * self.scale
            self.box_shapes(layer).insert(db.DBox(left, middle - swatch_height / 2,
                                                  left + swatch_width, middle + swatch_height / 2))
            text = db.DText(label, db.DTrans(db.DVector(left + swatch_width + 12 * self.scale, middle)))
            text.valign = 1
            shapes.insert(text)
        return box

    def save(self, path):
        box = self.draw_legend()
        view = lay.LayoutView()
        view.set_config("drawing-workers", "1")
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("default-font-size", str(FONT_SIZE))
        view.set_config("text-color", "#000000")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for _, index, colour, hollow, width, frame in sorted(self.styles, key=lambda style: style[0]):
            properties = lay.LayerPropertiesNode()
            info = self.layout.get_info(index)
            properties.source = f"{info.layer}/{info.datatype}@1"
            properties.fill_color = colour
            properties.frame_color = frame
            properties.dither_pattern = 1 if hollow else 0
            properties.width = width
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        height = int(round(box.height() / self.scale))
        view.save_image_with_options(path, WIDTH, height, 0, 1, 1, box, False)


def classify(instance, units, clock_roles):
    if instance.master.startswith(TAP_MASTERS):
        return "tap"
    if clock_roles.get(instance.name) in ("buffer", "load"):
        return "clock"
    if PORT_BUFFERS.match(instance.name):
        return "port"
    if REPAIR_BUFFERS.match(instance.name):
        return "repair"
    for label, _, pattern in units:
        if re.match(pattern, instance.name):
            return label
    return "other"


def units_picture(design, die, dbu, cells, macros, clock_roles, path):
    units = UNITS[design]
    groups = defaultdict(list)
    for instance in cells:
        groups[classify(instance, units, clock_roles)].append(instance)
    entries = [(label, colour) for label, colour, _ in units] + [
        ("clock", CLOCK_CELL_COLOUR), ("port", PORT_BUFFER_COLOUR), ("repair", REPAIR_COLOUR),
        ("other", OTHER_COLOUR), ("tap", TAP_COLOUR)]
    names = {"clock": "clock tree buffers", "port": "port buffers", "repair": "repair and hold buffers",
             "other": "other logic", "tap": "tap cells"}
    for label, _ in entries:
        if label not in ("other", "tap") and not groups[label]:
            raise SystemExit(f"{design}: no cell of {names.get(label, label)}")

    picture = Picture(die, dbu, f"{design}: cells by unit")
    for label, colour in entries:
        layer = picture.style(colour)
        for instance in groups[label]:
            picture.box_shapes(layer).insert(instance.box)
        picture.key(names.get(label, label), layer, len(groups[label]))
    for instance in macros:
        picture.macro(instance)
    picture.key("macros", picture.outline, len(macros))
    picture.save(path)


def clock_picture(design, die, layout, top, cells, macros, clock_nets, gated, roles, path):
    picture = Picture(die, layout.dbu, f"{design}: clock tree")
    dimmed = picture.style(DIMMED_COLOUR)
    sinks = picture.style(0xC6C6E8)
    branch = picture.style(0x17BECF)
    trunk = picture.style(0x1F3F9C, width=3)
    loads = picture.style(0x9467BD, width=2)
    gates = picture.style(0xFF7F0E, width=2)
    buffers = picture.style(0xD62728, width=2)
    layers = {"gate": gates, "buffer": buffers, "load": loads, "sink": sinks}
    counts = Counter()
    for instance in cells:
        role = roles.get(instance.name)
        picture.box_shapes(layers.get(role, dimmed)).insert(instance.box)
        counts[role] += 1

    wires = Counter()
    for name, index in layer_indexes(layout, ROUTING).items():
        if not re.fullmatch(r"M\d+", name):
            continue
        for shape in top.shapes(index).each():
            net = shape.property("net")
            if net is None:
                continue
            net = clean(str(net))
            if net in clock_nets:
                layer = branch if gated[net] else trunk
                picture.box_shapes(layer).insert(shape.dpolygon if not shape.is_box() else shape.dbox)
                wires[gated[net]] += 1
    if not wires[False]:
        raise SystemExit(f"{design}: no routed clock wire found")
    for instance in macros:
        picture.macro(instance)

    picture.key("ungated clock nets", trunk, sum(1 for net in clock_nets if not gated[net]))
    picture.key("gated clock nets", branch, sum(1 for net in clock_nets if gated[net]))
    picture.key("clock buffers and inverters", buffers, counts["buffer"])
    picture.key("clock gates", gates, counts["gate"])
    picture.key("dummy loads", loads, counts["load"])
    picture.key("clocked cells", sinks, counts["sink"])
    picture.key("other cells", dimmed, counts[None])
    picture.key("macros", picture.outline, len(macros))
    picture.save(path)


def power_picture(design, die, layout, top, macros, path):
    picture = Picture(die, layout.dbu, f"{design}: power grid", halo=True)
    special = layer_indexes(layout, SPECIAL_ROUTING)
    unknown = set(special) - {name for name, _, _ in POWER_LAYERS}
    if unknown:
        raise SystemExit(f"{design}: no colour for the supply shapes on {', '.join(sorted(unknown))}")
    found = 0
    for name, colour, label in POWER_LAYERS:
        if name not in special:
            continue
        layer = picture.style(colour)
        nets = Counter()
        for shape in top.shapes(special[name]).each():
            picture.box_shapes(layer).insert(shape.dpolygon if not shape.is_box() else shape.dbox)
            nets[clean(str(shape.property("net")))] += 1
        count = ", ".join(f"{nets[net]:,} {net}" for net in sorted(nets))
        picture.legend.append((f"{label} ({count})", layer))
        found += 1
    if not found:
        raise SystemExit(f"{design}: the DEF holds no special routing")
    for instance in macros:
        picture.macro(instance)
    picture.key("macros", picture.outline, len(macros))
    picture.save(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--units", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--power", required=True)
    arguments = parser.parse_args()

    layout = load(arguments.def_path, arguments.lef)
    top = layout.top_cell()
    design = top.name
    if design not in UNITS:
        raise SystemExit(f"no unit table for {design}")
    instances, die = read_instances(layout, top)
    if die.empty():
        raise SystemExit(f"{arguments.def_path} has no die area")

    # fill and decap cells are left out, macros are drawn as outlines
    cells = [instance for instance in instances
             if not instance.master.startswith(FILL_MASTERS) and instance.box.height() < 1.0]
    macros = [instance for instance in instances if instance.box.height() >= 1.0]
    masters = {instance.name: instance.master for instance in instances}

    clock_nets = read_clock_nets(arguments.def_path)
    if not clock_nets:
        raise SystemExit(f"{arguments.def_path} marks no net USE CLOCK")
    gated, roles = clock_structure(clock_nets, masters)

    units_picture(design, die, layout.dbu, cells, macros, roles, arguments.units)
    clock_picture(design, die, layout, top, cells, macros, clock_nets, gated, roles, arguments.clock)
    power_picture(design, die, layout, top, macros, arguments.power)
    print(f"{design}: {len(cells):,} cells, {len(macros)} macros, {len(clock_nets):,} clock nets")


if __name__ == "__main__":
    sys.exit(main())
