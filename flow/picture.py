import argparse
import collections
import re

import klayout.db as db
import klayout.lay as lay

# UNITS
# Registers and macros keep their hierarchical names in the flat netlist, and the logic between them does not.
UNITS = [
    ("injection", r"u_tx_core\.u_inject\.", 0xE6194B),
    ("injection queue", r"u_tx_core\.u_queue\.", 0x2F4F4F),
    ("destination table", r"u_tx_core\.u_table\.", 0xF58231),
    ("transmit arbiter", r"u_tx_core\.u_arb\.", 0xFFE119),
    ("resend", r"u_tx_core\.u_resend\.", 0x9A6324),
    ("retransmit window", r"u_tx_core\.u_window\.", 0xFABED4),
    ("ack release", r"u_tx_core\.u_release\.", 0x800000),
    ("timer scan", r"u_tx_core\.u_timer\.", 0xFFD8B1),
    ("deskew", r"u_rx_core\.u_deskew\.", 0x4363D8),
    ("flit check", r"u_rx_core\.u_flit_check\.", 0x42D4F4),
    ("dedup", r"u_rx_core\.u_dedup\.", 0x3CB44B),
    ("receive buffer", r"u_rx_core\.u_rx_buffer\.", 0x469990),
    ("ack coalesce", r"u_rx_core\.u_ack_coalesce\.", 0xBFEF45),
    ("lane 0 receive and sync", r"(u_rx_core\.)?g_lane\[0\]\.", 0x911EB4),
    ("lane 1 receive and sync", r"(u_rx_core\.)?g_lane\[1\]\.", 0xF032E6),
    ("lane 2 receive and sync", r"(u_rx_core\.)?g_lane\[2\]\.", 0xB08CE0),
    ("lane 3 receive and sync", r"(u_rx_core\.)?g_lane\[3\]\.", 0x000075),
    ("APB registers", r"u_apb_regs\.", 0x808000),
    ("spare cells", r"spare\d+_", 0x000000),
]
OTHER = ("resets, scan and repair buffers", 0xA9A9A9)
MACRO_FILL = 0xE0E0E0
MACRO_FRAME = 0x303030
SHARED_PIN = 0x000000
TEXT = 0x000000

# Nets wider than this (clocks, resets, scan enable) and the scan and clock pins say nothing of the unit.
NET_LIMIT = 24
IGNORED_PINS = {"SI", "SE", "CLK", "clk"}


def unescape(name):
    return name.replace("\\", "")


def read_lef_sizes(paths):
    sizes = {}
    kinds = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS" and macro not in kinds:
                    kinds[macro] = " ".join(word for word in words[1:3] if word != ";")
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, kinds


def read_def(path):
    """Die, placed components, pins and signal nets of a DEF"""
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    def section(name):
        match = re.search(r"^%s \d+ ;\n(.*?)^END %s" % (name, name), text, re.S | re.M)
        if not match:
            raise SystemExit("no %s section in %s" % (name, path))
        return match.group(1)

    components = []
    for match in re.finditer(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section("COMPONENTS"), re.M):
        name, master, x, y, orient = match.groups()
        components.append((unescape(name), master, int(x), int(y), orient))

    pins = []
    for statement in section("PINS").split(";\n"):
        name = re.search(r"-\s+(\S+)", statement)
        box = re.search(r"LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if name and box and place and "SPECIAL" not in statement:
            x0, y0, x1, y1 = (int(value) for value in box.groups())
            x, y = (int(value) for value in place.groups())
            pins.append((unescape(name.group(1)), x + x0, y + y0, x + x1, y + y1))

    nets = []
    for statement in section("NETS").split(";\n"):
        members = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        if members:
            nets.append([(unescape(inst), pin) for inst, pin in members])
    return units, die, components, pins, nets


# A tie goes to the unit listed first, so that the picture does not change from run to run.
def majority(votes):
    return max(votes.items(), key=lambda item: (item[1], -item[0]))[0]


def label_cells(components, nets, kinds):
    """Unit index of each cell: its own name where it has one, else the most common unit among its neighbours,
    spread outward from the named cells one net at a time"""
    patterns = [re.compile(pattern) for _, pattern, _ in UNITS]
    label = {}
    for name, master, *_ in components:
        for index, pattern in enumerate(patterns):
            if pattern.match(name):
                label[name] = index
                break
    neighbours = collections.defaultdict(set)
    pin_nets = collections.defaultdict(list)
    for members in nets:
        insts = [inst for inst, pin in members if inst != "PIN" and pin not in IGNORED_PINS]
        for inst, pin in members:
            if inst == "PIN":
                pin_nets[pin].append(members)
        if len(insts) > NET_LIMIT:
            continue
        for inst in insts:
            neighbours[inst].update(insts)
    placed = {name for name, master, *_ in components if not kinds.get(master, "").startswith(("CORE WELLTAP", "CORE SPACER"))}
    frontier = set(label)
    while frontier:
        candidates = {other for inst in frontier for other in neighbours[inst] if other not in label and other in placed}
        found = {}
        for inst in candidates:
            votes = collections.Counter(label[other] for other in neighbours[inst] if other in label)
            if votes:
                found[inst] = majority(votes)
        label.update(found)
        frontier = set(found)
    return label, pin_nets


def pin_colour(name, pin_nets, label):
    for members in pin_nets.get(name, []):
        insts = [inst for inst, pin in members if inst != "PIN"]
        votes = collections.Counter(label[inst] for inst in insts if inst in label)
        if votes and len(insts) <= NET_LIMIT:
            return UNITS[majority(votes)][2]
    return SHARED_PIN


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--height", type=int, default=900)
    arguments = parser.parse_args()

    sizes, kinds = read_lef_sizes(arguments.lef)
    units, die, components, pins, nets = read_def(arguments.def_file)
    label, pin_nets = label_cells(components, nets, kinds)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(False)
    layout = view.cellview(index).layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    view.cellview(index).cell = top

    layers = {}

    def shapes(key, fill, frame=None):
        if key not in layers:
            layer = layout.layer(len(layers) + 1, 0)
            node = lay.LayerPropertiesNode()
            node.source = "%d/0@%d" % (len(layers) + 1, index + 1)
            node.fill_color = fill
            node.frame_color = fill if frame is None else frame
            node.dither_pattern = 0
            node.width = 1
            layers[key] = (layer, node)
        return top.shapes(layers[key][0])

    # DIE AND CELLS
    width = die[2] - die[0]
    height = die[3] - die[1]
    shapes("die", 0xFFFFFF, 0x000000).insert(db.Box(*die))
    macros = []
    counts = collections.Counter()
    for name, master, x, y, orient in components:
        kind = kinds.get(master, "")
        if master not in sizes or kind.startswith(("CORE WELLTAP", "CORE SPACER")):
            continue
        cell_width, cell_height = (round(size * units) for size in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        box = db.Box(x, y, x + cell_width, y + cell_height)
        if kind.startswith("BLOCK"):
            macros.append(box)
            continue
        unit = label.get(name)
        counts[unit] += 1
        if unit is None:
            shapes("other", OTHER[1]).insert(box)
        else:
            shapes(unit, UNITS[unit][2]).insert(box)
    for box in macros:
        shapes("macro", MACRO_FILL, MACRO_FRAME).insert(box)

    # PINS
    # Each pin is drawn as a short stub out of its edge, in the colour of the unit that it serves.
    stub = round(4.0 * units)
    least = round(0.6 * units)
    for name, x0, y0, x1, y1 in pins:
        if y1 - y0 < least:
            y0, y1 = (y0 + y1 - least) // 2, (y0 + y1 + least) // 2
        if x1 - x0 < least:
            x0, x1 = (x0 + x1 - least) // 2, (x0 + x1 + least) // 2
        if x0 <= die[0]:
            box = db.Box(die[0] - stub, y0, die[0], y1)
        elif x1 >= die[2]:
            box = db.Box(die[2], y0, die[2] + stub, y1)
        elif y1 >= die[3]:
            box = db.Box(x0, die[3], x1, die[3] + stub)
        else:
            box = db.Box(x0, die[1] - stub, x1, die[1])
        colour = pin_colour(name, pin_nets, label)
        shapes(("pin", colour), colour).insert(box)

    # LEGEND
    generator = db.TextGenerator.default_generator()
    line = round(height / 34)
    left = die[2] + round(14 * units)
    top_y = die[3] - line

    def write(text, x, y):
        region = generator.text(text, layout.dbu, 0.55 * line * layout.dbu / generator.dheight())
        shapes("text", TEXT).insert(region.moved(x, y))

    entries = [(name, colour, counts[index]) for index, (name, _, colour) in enumerate(UNITS) if counts[index]]
    entries.append((OTHER[0], OTHER[1], counts[None]))
    write("standard cells by unit", left, top_y)
    for row, (name, colour, count) in enumerate(entries, start=1):
        y = top_y - row * line
        shapes(("swatch", colour), colour, 0x000000).insert(db.Box(left, y, left + round(0.6 * line), y + round(0.6 * line)))
        write("%s (%d)" % (name, count), left + line, y)
    y = top_y - (len(entries) + 1) * line
    shapes("macro", MACRO_FILL, MACRO_FRAME).insert(db.Box(left, y, left + round(0.6 * line), y + round(0.6 * line)))
    write("SRAM macro (%d)" % len(macros), left + line, y)
    y -= line
    shapes(("swatch", SHARED_PIN), SHARED_PIN).insert(db.Box(left, y + round(0.2 * line), left + round(0.6 * line), y + round(0.4 * line)))
    write("pins of clocks, resets and scan", left + line, y)
    y -= line
    write("other pins in their unit's colour", left + line, y)
    y -= round(1.5 * line)
    write("die %.1f x %.1f um" % (width / units, height / units), left, y)

    # PICTURE
    for layer, node in layers.values():
        view.insert_layer(view.end_layers(), node)
    legend_width = round(0.85 * width)
    frame = db.Box(die[0] - stub * 2, die[1] - stub * 2, die[2] + legend_width, die[3] + stub * 2)
    target = frame.to_dtype(layout.dbu)
    picture_height = arguments.height
    picture_width = round(picture_height * frame.width() / frame.height())
    view.max_hier()
    view.save_image_with_options(arguments.output, picture_width, picture_height, 0, 1, 0, target, False)
    print("wrote %s, %d x %d px: %d cells, %d macros, %d pins" % (arguments.output, picture_width, picture_height,
                                                               sum(counts.values()), len(macros), len(pins)))


if __name__ == "__main__":
    main()
