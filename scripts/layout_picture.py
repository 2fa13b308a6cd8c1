#!/usr/bin/env python3
"""Draw a small PNG of a placed or routed dsc_encoder from its DEF and the ASAP7 LEFs."""
import argparse
import collections
import glob
import os
import re

import klayout.db as db
import klayout.lay as lay
import numpy as np

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=640)
mode = parser.add_mutually_exclusive_group()
mode.add_argument("--wires", action="store_true", help="draw the M5 to M7 wires and the M9 straps")
mode.add_argument("--units", action="store_true",
                  help="colour the standard cells by unit, with the macros, pins and a legend, and no wires")
args = parser.parse_args()

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "lef", name + ".lef")
         for name in ("fakeram_256x128", "fakeregfile_64x64", "fakeregfile_128x64")]

# Units, their colours and the prefixes of their instance and net names; the longest match wins
UNITS = [
    ("front", 0x4e79a7, ["u_front."]),
    ("line store", 0x76b7b2, ["u_front.u_line_store."]),
    ("loop core", 0xe15759, ["u_loop_core."]),
    ("history", 0xf28e2b, ["u_loop_core.u_history.", "u_loop_core.u_ich", "u_loop_core.n_level[",
                           "u_loop_core.history_next["]),
    ("entropy coder", 0x59a14f, ["u_substream_mux.g_coder[", "u_substream_mux.g_packer[",
                                 "u_substream_mux.e1", "u_substream_mux.e2_"]),
    ("substream mux", 0xedc948, ["u_substream_mux."]),
    ("rate buffers", 0xb07aa1, ["g_slice["]),
    ("lane transmitter", 0x9c755f, ["u_lane_tx.", "g_lane["]),
    ("register ring", 0xff9da7, ["u_ring_node.", "u_param_regs."]),
]
BUFFERS = len(UNITS)
FILLERS = len(UNITS) + 1
CLASS_STYLES = [(name, colour) for name, colour, _ in UNITS] + [("buffers, clock tree", 0xbdbdbd),
                                                                ("filler, tap", 0xededed)]
# The loop state registers hold the history beside the quantizer and fullness state, so their
# unit is taken from the logic around them rather than from their names
SHARED_PREFIXES = ("u_loop_core.ring_state[", "u_loop_core.ahead_state[")
MACRO_LABELS = {"line": "LS", "balance": "BF", "rate": "RB"}
ROW_HEIGHT_UM = 0.27
BIN_ROWS = 4
BIN_LOGIC_SHARE = 0.25
LARGEST_NET = 16
TEXT_SIZE = 4.0
TEXT_FONT = 2
CHARACTER_WIDTH = 0.8

prefixes = sorted(((prefix, unit) for unit, (_, _, unit_prefixes) in enumerate(UNITS)
                   for prefix in unit_prefixes), key=lambda item: -len(item[0]))


def unit_of(name):
    if name.startswith(SHARED_PREFIXES):
        return None
    for prefix, unit in prefixes:
        if name.startswith(prefix):
            return unit
    return None


if args.units:
    # Cell sizes and output pins
    sizes = {}
    outputs = collections.defaultdict(set)
    for path in lefs[1:]:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if len(words) < 2:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[:2] == ["DIRECTION", "OUTPUT"]:
                outputs[macro].add(pin)

    # Components, pins and net connections, read in one pass; routing lines are skipped
    placement = re.compile(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    connection = re.compile(r"\( (\S+) (\S+) \)")
    names, masters, boxes = [], [], []
    pins, nets = [], []
    section = None
    in_connections = False
    with open(args.def_file) as file:
        for line in file:
            text = line.strip()
            if text.startswith("END "):
                section = None
            elif section == "NETS":
                if text.startswith("- "):
                    name, _, text = text[2:].partition(" ")
                    nets.append((name.replace("\\", ""), []))
                    in_connections = True
                elif not text.startswith("("):
                    in_connections = False
                if in_connections:
                    nets[-1][1].extend(connection.findall(text))
            elif section == "COMPONENTS":
                match = placement.match(text)
                if match:
                    name, master, x, y, orient = match.groups()
                    width, height = (round(size * units_per_um) for size in sizes[master])
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    names.append(name.replace("\\", ""))
                    masters.append(master)
                    boxes.append((int(x), int(y), int(x) + width, int(y) + height))
            elif section == "PINS":
                words = text.split()
                if words[:1] == ["-"]:
                    pins.append({"name": words[1], "special": "SPECIAL" in words})
                elif words[:1] == ["+"] and words[1] in ("PLACED", "FIXED"):
                    pins[-1]["at"] = (int(words[3]), int(words[4]))
            elif text.startswith(("COMPONENTS ", "PINS ", "NETS ")):
                section = text.split()[0]
            elif text.startswith("UNITS DISTANCE MICRONS"):
                units_per_um = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                words = text.split()
                die = db.Box(int(words[2]), int(words[3]), int(words[6]), int(words[7]))

    # Cell classes from names
    index = {name: cell for cell, name in enumerate(names)}
    labels = [unit_of(name) for name in names]
    classes = list(labels)
    macros = set()
    for cell, name in enumerate(names):
        if masters[cell].startswith(("fakeram", "fakeregfile")):
            macros.add(cell)
            classes[cell] = labels[cell] = None
        elif masters[cell].startswith(("FILLER", "DECAP", "TAPCELL")):
            classes[cell] = FILLERS
        elif labels[cell] is None and not (re.fullmatch(r"_\d+_", name)
                                           or name.startswith(("clone",) + SHARED_PREFIXES)):
            classes[cell] = BUFFERS

    # Yosys names the combinational cells _N_ after flattening, so each takes the unit of the
    # cells it connects to, grown outwards from the named registers and from the drivers of
    # nets that kept a hierarchical name. Macros, scan and clock pins and large nets are left out.
    members = []
    nets_of = [[] for _ in names]
    for name, connections in nets:
        cells = []
        driver = None
        for component, pin in connections:
            cell = index.get(component.replace("\\", ""))
            if cell is None or cell in macros or pin in ("SI", "SE", "CLK"):
                continue
            cells.append(cell)
            if pin in outputs[masters[cell]]:
                driver = cell
        unit = unit_of(name)
        if unit is not None and driver is not None and labels[driver] is None:
            labels[driver] = unit
        if 2 <= len(cells) <= LARGEST_NET:
            for cell in cells:
                nets_of[cell].append(len(members))
            members.append(cells)
    open_cells = [cell for cell in range(len(names)) if labels[cell] is None and nets_of[cell]]
    while open_cells:
        chosen = {}
        for cell in open_cells:
            votes = collections.defaultdict(float)
            for net in nets_of[cell]:
                for other in members[net]:
                    if other != cell and labels[other] is not None:
                        votes[labels[other]] += 1 / (len(members[net]) - 1)
            if votes:
                chosen[cell] = max(votes, key=votes.get)
        if not chosen:
            break
        for cell, unit in chosen.items():
            labels[cell] = unit
        open_cells = [cell for cell in open_cells if labels[cell] is None]
    for cell in range(len(names)):
        if classes[cell] is None:
            classes[cell] = labels[cell]

    # Cell area by class in square bins of four rows, each bin coloured by the class with the most
    # area in the bins around it, or as filler where logic covers little of them
    bin_size = round(BIN_ROWS * ROW_HEIGHT_UM * units_per_um)
    columns = die.width() // bin_size + 1
    rows = die.height() // bin_size + 1
    area = np.zeros((len(CLASS_STYLES), rows + 2, columns + 2))
    placed = [cell for cell in range(len(names)) if classes[cell] is not None]
    corners = np.array([boxes[cell] for cell in placed], dtype=np.int64)
    np.add.at(area, (np.array([classes[cell] for cell in placed]),
                     ((corners[:, 1] + corners[:, 3]) // 2 - die.bottom) // bin_size + 1,
                     ((corners[:, 0] + corners[:, 2]) // 2 - die.left) // bin_size + 1),
              (corners[:, 2] - corners[:, 0]) * (corners[:, 3] - corners[:, 1]))
    around = sum(area[:, 1 + dy:rows + 1 + dy, 1 + dx:columns + 1 + dx] for dy in (-1, 0, 1) for dx in (-1, 0, 1))
    logic = around[:FILLERS].sum(axis=0)
    winner = np.where(logic >= BIN_LOGIC_SHARE * 9 * bin_size ** 2, around[:FILLERS].argmax(axis=0), FILLERS)
    winner[area[:, 1:rows + 1, 1:columns + 1].sum(axis=0) == 0] = -1

    layout = db.Layout()
    layout.dbu = 1 / units_per_um
    top = layout.create_cell("dsc_encoder")
    text_size = round(TEXT_SIZE * units_per_um)
    extents = [die]

    def label(layer, text, x, y, align=db.HAlign.HAlignCenter, vertical=False):
        rotation = db.Trans.R90 if vertical else db.Trans.R0
        shape = db.Text(text, db.Trans(rotation, db.Vector(x, y)), text_size, TEXT_FONT)
        shape.halign = align
        shape.valign = db.VAlign.VAlignCenter
        top.shapes(layer).insert(shape)
        width = round(len(text) * CHARACTER_WIDTH * text_size)
        left = {db.HAlign.HAlignLeft: x, db.HAlign.HAlignCenter: x - width // 2,
                db.HAlign.HAlignRight: x - width}[align]
        extents.append(db.Box(left, y - text_size // 2, left + width, y + text_size // 2))

    # Cells, one merged region per class
    class_layers = [layout.layer(db.LayerInfo(100 + number, 0)) for number in range(len(CLASS_STYLES))]
    for number, layer in enumerate(class_layers):
        region = db.Region()
        for row, column in zip(*np.nonzero(winner == number)):
            x = die.left + int(column) * bin_size
            y = die.bottom + int(row) * bin_size
            region.insert(db.Box(x, y, x + bin_size, y + bin_size))
        top.shapes(layer).insert(region.merged())

    # Macros and their labels
    macro_layer = layout.layer(db.LayerInfo(200, 0))
    macro_text_layer = layout.layer(db.LayerInfo(201, 0))
    for cell in macros:
        box = db.Box(*boxes[cell])
        top.shapes(macro_layer).insert(box)
        match = re.search(r"(line|balance|rate)_ram_(\d+)", names[cell])
        text = MACRO_LABELS[match.group(1)] + match.group(2) if match else masters[cell]
        label(macro_text_layer, text, box.center().x, box.center().y,
              vertical=len(text) * CHARACTER_WIDTH * text_size > 0.8 * box.width())

    # Pins, with one label for each group on an edge; clock and reset pins stand out
    pin_layer = layout.layer(db.LayerInfo(210, 0))
    clock_pin_layer = layout.layer(db.LayerInfo(211, 0))
    text_layer = layout.layer(db.LayerInfo(220, 0))
    tick = 3 * units_per_um
    half = units_per_um // 4
    gap = units_per_um
    groups = collections.defaultdict(list)
    for pin in pins:
        if pin["special"] or "at" not in pin:
            continue
        name = pin["name"]
        x, y = pin["at"]
        edge = min((x - die.left, "west"), (die.right - x, "east"),
                   (y - die.bottom, "south"), (die.top - y, "north"))[1]
        if edge == "west":
            mark = db.Box(die.left - tick, y - half, die.left, y + half)
        elif edge == "east":
            mark = db.Box(die.right, y - half, die.right + tick, y + half)
        elif edge == "south":
            mark = db.Box(x - half, die.bottom - tick, x + half, die.bottom)
        else:
            mark = db.Box(x - half, die.top, x + half, die.top + tick)
        if name.endswith(("_clk", "_rst_n")):
            top.shapes(clock_pin_layer).insert(mark)
            continue
        top.shapes(pin_layer).insert(mark)
        lane = re.fullmatch(r"(lane_data|lane_valid|fclk)\[(\d+)\]", name)
        if lane:
            group = "lane %d" % (int(lane.group(2)) // (16 if lane.group(1) == "lane_data" else 1))
        elif name.startswith("pix_"):
            group = "pixel"
        elif name.startswith("ring_"):
            group = "ring"
        else:
            group = "scan"
        groups[(group, edge)].append(y if edge in ("west", "east") else x)
    for (group, edge), places in groups.items():
        middle = (min(places) + max(places)) // 2
        if edge == "west":
            label(text_layer, group, die.left - tick - 2 * gap, middle, db.HAlign.HAlignRight)
        elif edge == "east":
            label(text_layer, group, die.right + tick + 2 * gap, middle, db.HAlign.HAlignLeft)
        elif edge == "south":
            label(text_layer, group, middle, die.bottom - tick - 2 * gap - text_size // 2)
        else:
            label(text_layer, group, middle, die.top + tick + 2 * gap + text_size // 2)

    # Legend under the die
    outline_layer = layout.layer(db.LayerInfo(230, 0))
    top.shapes(outline_layer).insert(die)
    entries = [(class_layers[number], name) for number, (name, _) in enumerate(CLASS_STYLES)]
    entries += [(macro_layer, "SRAM macro"), (clock_pin_layer, "clock, reset pin")]
    legend_columns = 4
    line_height = round(1.8 * text_size)
    swatch = round(0.9 * text_size)
    column_width = swatch + 3 * gap + round(max(len(name) for _, name in entries) * CHARACTER_WIDTH * text_size)
    for number, (layer, name) in enumerate(entries):
        x = die.left + (number % legend_columns) * column_width
        y = die.bottom - tick - 2 * gap - (number // legend_columns + 1) * line_height
        for swatch_layer in (layer, outline_layer):
            top.shapes(swatch_layer).insert(db.Box(x, y - swatch // 2, x + swatch, y + swatch // 2))
        label(text_layer, name, x + swatch + gap, y, db.HAlign.HAlignLeft)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("apply-text-trans", "true")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    styles = [(layer, colour, colour, 0) for layer, (_, colour) in zip(class_layers, CLASS_STYLES)]
    styles += [(outline_layer, 0x909090, 0x909090, 1), (macro_layer, 0x1c2b3a, 0x34495e, 0),
               (macro_text_layer, 0xffffff, 0xffffff, 0), (pin_layer, 0x303030, 0x303030, 0),
               (clock_pin_layer, 0xd62728, 0xd62728, 0), (text_layer, 0x202020, 0x202020, 0)]
    # Later layers are drawn over earlier ones
    for layer, frame_colour, fill_colour, pattern in styles:
        props = lay.LayerPropertiesNode()
        props.source_layer_index = layer
        props.frame_color, props.fill_color, props.dither_pattern = frame_colour, fill_colour, pattern
        view.insert_layer(view.end_layers(), props)
    frame = sum(extents, db.Box()).enlarged(2 * gap, 2 * gap)
    height = round(args.width * frame.height() / frame.width())
    view.save_image_with_options(args.png, args.width, height, 0, 2, 0, frame.to_dtype(layout.dbu), False)
    counts = collections.Counter(CLASS_STYLES[classes[cell]][0] for cell in placed)
    print("layout picture: %d x %d pixels; cells by class: %s" % (
        args.width, height, ", ".join("%s %d" % (name, counts[name]) for name, _ in CLASS_STYLES)))
else:
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.lef_files = lefs
    lefdef.read_lef_with_def = False
    lefdef.produce_cell_outlines = True
    lefdef.cell_outline_layer = "OUTLINE"
    lefdef.macro_resolution_mode = 1

    # Standard cells as outlines, macros filled on a layer of their own
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(args.def_file, options, True)
    layout = view.cellview(index).layout()
    top = layout.top_cell()
    macro_layer = layout.layer(db.LayerInfo(1000, 0, "MACRO"))
    for instance in top.each_inst():
        if instance.cell.name.startswith(("fakeram", "fakeregfile")):
            top.shapes(macro_layer).insert(instance.bbox())
    view.max_hier()

    styles = {"OUTLINE": (0xb8c2cf, 0xe4e9ef, 0), "MACRO": (0x1f4e79, 0x5b8cc0, 0)}
    if args.wires:
        # M2 to M4 cover the core at this scale, so only the upper signal layers and the top straps are drawn
        styles.update({"M5": (0x7fb2e0, 0x7fb2e0, 1), "M6": (0xc79ad8, 0xc79ad8, 1),
                       "M7": (0xd9b84a, 0xd9b84a, 1), "M9": (0x707070, 0x707070, 1)})
    for info in layout.layer_infos():
        props = lay.LayerPropertiesNode()
        props.source_layer_index = layout.layer(info)
        style = styles.get(info.name or "")
        if style:
            props.frame_color, props.fill_color, props.dither_pattern = style
        else:
            props.visible = False
        view.insert_layer(view.end_layers(), props)
    view.zoom_fit()
    box = top.dbbox()
    view.save_image(args.png, args.width, int(args.width * box.height() / box.width()))
