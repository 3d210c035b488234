# ============================================================================
# release_pictures.py: layout pictures of a release from routed layouts
# ============================================================================

import collections
import os
import re
import sys
import time

import numpy as np
import klayout.db as db
import klayout.lay as lay

build = os.environ["PICTURE_BUILD"]
run_name = os.environ["PICTURE_RUN"]
out_dir = os.environ["PICTURE_OUT"]
platform = os.environ["PLATFORM_DIR"]
parts = os.environ.get("PICTURE_PARTS", "top bank congestion").split()
guides_file = os.environ.get("PICTURE_GUIDES", "")

stem = re.sub(r"[^a-z0-9]+", "_", run_name.lower()).strip("_")
top_flow = os.path.join(build, "bev_gather", "flow")
bank_flow = os.path.join(build, "bev_bank", "flow")
started = time.time()


class PictureError(Exception):
    pass


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise PictureError(f"missing layout file {path}")
    return path


# ----------------------------------------------------------------------------
# Units and groups
# ----------------------------------------------------------------------------

# Instance prefixes of the top's units, as rtl/bev_gather.sv names them.
# Synthesis flattens the top, so only registers, clock gates and macros keep
# these names, and the logic between them is given to a unit by its wiring.
TOP_UNITS = [
    ("cell_front",    "#1f77b4", r"u_front\."),
    ("proj_lane 0",   "#ff7f0e", r"u_lane\[0\]\.u_proj\."),
    ("proj_lane 1",   "#e377c2", r"u_lane\[1\]\.u_proj\."),
    ("residue_check", "#17becf", r"u_residue\."),
    ("tile_dir",      "#2ca02c", r"u_tile_dir\."),
    ("fill_ctrl",     "#bcbd22", r"u_fill\."),
    ("park_store",    "#9467bd", r"u_park\."),
    ("xbar",          "#d62728", r"u_xbar\."),
    ("accum",         "#8c564b", r"u_accum\."),
    ("cfg_ring",      "#005f5f", r"u_ring\."),
]

# Groups of the bank, by the pipeline stage of bev_bank.sv that the
# registers belong to.
BANK_UNITS = [
    ("input register",  "#1f77b4", r"s1_(rst_n|request|pixel|frac|tag)"),
    ("fill path",       "#2ca02c", r"s1_fill_"),
    ("rotation",        "#ff7f0e", r"(s2_|s3_|u_gate_s3\.)"),
    ("row blend",       "#9467bd", r"(s4_|u_gate_s4\.)"),
    ("column blend and output", "#d62728", r"(ret_|u_gate_ret\.)"),
]

REPAIR = ("clock tree and repair buffers", "#b8b8b8",
          r"(clkbuf_|hold\d|load_slew\d|rebuffer\d|max_length\d|wire\d|input\d|output\d|eco_hold_|split\d)")
REPEATER = ("repeaters", "#000000", r"(repeater_|strip_|clock_repeater_)")
SPARE = ("spare cells", "#ffff00", r"spare_")
OTHER = ("other", "#ff00ff", None)

# Fill, tap and decap cells belong to no unit and are left out.
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")

# Nets wider than this (clocks, resets, scan enable, test mode) carry no unit.
WIDE_NET = 32
UNIT_BLIND_PINS = {"CLK", "SE", "SI"}


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

class Macro:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.block = False
        self.directions = {}
        self.obstructed = set()


def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        in_obs = False
        for line in open(need(path)):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = macros.setdefault(words[1], Macro(words[1]))
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro.width, macro.height = float(words[1]), float(words[3])
            elif words[0] == "CLASS" and len(words) > 1:
                macro.block = macro.block or words[1] == "BLOCK"
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                macro.directions[re.sub(r"\[\d+\]$", "", pin)] = words[1]
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "LAYER" and in_obs:
                macro.obstructed.add(words[1])
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro.name:
                    macro, in_obs = None, False
    return macros


class Layout:
    def __init__(self):
        self.die = []
        self.components = []
        self.pins = []
        self.supply = []
        self.gcell = None
        self.dbu = 1000.0


def unescape(name):
    return name.replace("\\", "")


def supply_wires(layout, text):
    """Straight supply wires of a special net, as layer and box."""
    index = 0
    while index < len(text):
        if text[index] not in ("ROUTED", "NEW"):
            index += 1
            continue
        layer, width = text[index + 1], float(text[index + 2]) / layout.dbu
        index += 3
        while index < len(text) and text[index] == "+":
            index += 3
        points = []
        while index + 3 < len(text) and text[index] == "(" and len(points) < 2:
            x, y = text[index + 1], text[index + 2]
            x = float(x) / layout.dbu if x != "*" else points[-1][0]
            y = float(y) / layout.dbu if y != "*" else points[-1][1]
            points.append((x, y))
            index += 4 if text[index + 3] == ")" else 5
        if len(points) == 2 and width > 0:
            (x0, y0), (x1, y1) = sorted(points)
            half = width / 2
            layout.supply.append((layer, min(x0, x1) - half, min(y0, y1) - half,
                                  max(x0, x1) + half, max(y0, y1) + half))


def read_def(path, supply=False):
    """Die, components and pins of a DEF, up to its nets, and its supply wires."""
    layout = Layout()
    section = None
    pin = None
    statement = []
    for line in open(need(path)):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                layout.dbu = float(words[3])
            elif words[0] == "GCELLGRID" and words[1] == "X":
                layout.gcell = float(words[6]) / layout.dbu
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.match(r"^-?\d+$", word)]
                layout.die = [(numbers[i] / layout.dbu, numbers[i + 1] / layout.dbu)
                              for i in range(0, len(numbers), 2)]
                if len(layout.die) == 2:
                    (x0, y0), (x1, y1) = layout.die
                    layout.die = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
            elif words[0] in ("COMPONENTS", "PINS") or (words[0] == "SPECIALNETS" and supply):
                section = words[0]
            elif words[0] in ("NETS", "SPECIALNETS") and layout.components and layout.pins:
                break
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        statement.extend(words)
        if words[-1] != ";":
            continue
        text, statement = statement, []
        if section == "COMPONENTS":
            for index, word in enumerate(text):
                if word in ("PLACED", "FIXED"):
                    x, y = float(text[index + 2]), float(text[index + 3])
                    layout.components.append((unescape(text[1]), text[2], x / layout.dbu,
                                              y / layout.dbu, text[index + 5]))
                    break
        elif section == "SPECIALNETS":
            supply_wires(layout, text)
        elif section == "PINS":
            if "USE" in text and text[text.index("USE") + 1] in ("POWER", "GROUND"):
                continue
            for index, word in enumerate(text):
                if word in ("PLACED", "FIXED"):
                    x, y = float(text[index + 2]), float(text[index + 3])
                    layout.pins.append((unescape(text[1]), x / layout.dbu, y / layout.dbu))
                    break
    if not layout.die or not layout.components:
        raise PictureError(f"{path} holds no die or no components")
    return layout


STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
NET_NAME = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")


def read_netlist(path, macros):
    """Each instance's input and output nets, by the LEF's pin directions."""
    text = open(need(path)).read()
    body = text[text.index(");", text.index("module")) + 2:]
    inputs = {}
    outputs = {}
    masters = {}
    for statement in body.split(";"):
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("wire", "input", "output", "assign", "endmodule"):
            continue
        master, name, connections = match.groups()
        if master not in macros:
            continue
        name = name.lstrip("\\").strip()
        masters[name] = master
        ins, outs = [], []
        for pin, nets in CONNECTION.findall(connections):
            if pin in UNIT_BLIND_PINS:
                continue
            direction = macros[master].directions.get(pin, "INPUT")
            names = [net.lstrip("\\") for net in NET_NAME.findall(nets)]
            (outs if direction == "OUTPUT" else ins).extend(names)
        inputs[name] = ins
        outputs[name] = outs
    if not masters:
        raise PictureError(f"{path} holds no instances")
    return masters, inputs, outputs


# ----------------------------------------------------------------------------
# Cells to units
# ----------------------------------------------------------------------------

def assign_units(masters, inputs, outputs, macros, units, kept_other):
    """Label of every standard cell: a unit, a buffer kind or other.

    Registers, clock gates and macros take their unit from their name. Logic
    takes the unit of the nearest labelled cell that it drives, and logic
    that drives none takes the unit of the nearest one that drives it.
    Buffers pass a unit on but are shown as buffers.
    """
    patterns = [(name, re.compile("^" + pattern)) for name, _, pattern in units]
    repair = re.compile("^" + REPAIR[2])
    repeater = re.compile("^" + REPEATER[2])
    spare = re.compile("^" + SPARE[2])
    other = re.compile("^(" + "|".join(kept_other) + ")") if kept_other else None

    driver = {}
    sinks = collections.defaultdict(list)
    for name in masters:
        for net in outputs[name]:
            driver[net] = name
        for net in inputs[name]:
            sinks[net].append(name)
    wide = {net for net, loads in sinks.items() if len(loads) > WIDE_NET}

    unit = {}
    for name, master in masters.items():
        for unit_name, pattern in patterns:
            if pattern.match(name):
                unit[name] = unit_name
                break
        else:
            if other and other.match(name):
                unit[name] = OTHER[0]
    missing = [unit_name for unit_name, _, _ in units if unit_name not in unit.values()]
    if missing:
        raise PictureError(f"unit {', '.join(missing)} matches no cell")

    def spread(step):
        frontier = list(unit)
        while frontier:
            votes = collections.defaultdict(collections.Counter)
            for name in frontier:
                for neighbour in step(name):
                    if neighbour not in unit and not macros[masters[neighbour]].block:
                        votes[neighbour][unit[name]] += 1
            for neighbour, count in votes.items():
                unit[neighbour] = count.most_common(1)[0][0]
            frontier = list(votes)

    def drivers_of(name):
        return [driver[net] for net in inputs[name] if net in driver and net not in wide]

    def loads_of(name):
        return [load for net in outputs[name] if net not in wide for load in sinks[net]]

    spread(drivers_of)
    spread(loads_of)

    labels = {}
    for name, master in masters.items():
        if macros[master].block or PHYSICAL.match(master):
            continue
        if spare.match(name):
            labels[name] = SPARE[0]
        elif repeater.match(name):
            labels[name] = REPEATER[0]
        elif repair.match(name):
            labels[name] = REPAIR[0]
        else:
            labels[name] = unit.get(name, OTHER[0])
    return labels


def report_counts(title, labels, legend, path):
    counts = collections.Counter(labels.values())
    total = sum(counts.values())
    lines = [f"{title}: {total} standard cells (fill, tap and decap cells left out)"]
    for name, _ in legend:
        lines.append(f"  {name:32s} {counts[name]:7d} {100.0 * counts[name] / total:6.2f}%")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    with open(path, "w") as file:
        file.write(text)
    return counts, total


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

LINE = 17


class Picture:
    """A picture drawn in pixels, y upwards, saved through a layout view."""

    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.layout = db.Layout()
        self.layout.dbu = 0.01
        self.top = self.layout.create_cell("PICTURE")
        self.styles = []

    def style(self, fill, frame=None, line=1):
        key = (fill, frame or fill, line)
        for index, existing in enumerate(self.styles):
            if existing == key:
                return index
        self.styles.append(key)
        self.layout.layer(len(self.styles), 0)
        return len(self.styles) - 1

    def shapes(self, style):
        return self.top.shapes(self.layout.layer(style + 1, 0))

    def box(self, x0, y0, x1, y1, fill, frame=None, line=1):
        self.shapes(self.style(fill, frame, line)).insert(db.DBox(x0, y0, x1, y1))

    def outline(self, points, colour, line=1):
        self.path(list(points) + [points[0], points[1]], colour, line)

    def path(self, points, colour, width=1.0):
        style = self.style(colour)
        shape = db.DPath([db.DPoint(x, y) for x, y in points], width)
        self.shapes(style).insert(shape)

    def hatch(self, x0, y0, x1, y1, colour="#909090", spacing=12):
        """Grey box crossed by diagonal lines, for areas left out."""
        self.box(x0, y0, x1, y1, "#f4f4f4")
        offset = -(y1 - y0)
        while offset < x1 - x0:
            start = (x0 + max(offset, 0), y0 + max(-offset, 0))
            length = min(x1 - start[0], y1 - start[1])
            self.path([start, (start[0] + length, start[1] + length)], colour, 1)
            offset += spacing
        self.outline([(x0, y0), (x0, y1), (x1, y1), (x1, y0)], "#606060", 1)

    def text(self, x, y, string, halign="left", valign="center"):
        # The view marks a text's origin in the frame colour.
        style = self.style("#000000", "#ffffff")
        text = db.DText(string, db.DTrans(db.DVector(x, y)))
        text.halign = {"left": db.HAlign.HAlignLeft, "center": db.HAlign.HAlignCenter,
                       "right": db.HAlign.HAlignRight}[halign]
        text.valign = {"top": db.VAlign.VAlignTop, "center": db.VAlign.VAlignCenter,
                       "bottom": db.VAlign.VAlignBottom}[valign]
        self.shapes(style).insert(text)

    def runs(self, grid, colours, x0, y0):
        """Pixel grid of colour indices, 0 for none, as boxes of runs."""
        for row in range(grid.shape[0]):
            values = grid[row]
            edges = np.flatnonzero(np.diff(values)) + 1
            starts = np.concatenate(([0], edges))
            ends = np.concatenate((edges, [len(values)]))
            for start, end in zip(starts, ends):
                if values[start]:
                    colour = colours[values[start]]
                    self.shapes(self.style(colour)).insert(
                        db.DBox(float(x0 + start), float(y0 + row), float(x0 + end), float(y0 + row + 1)))

    def save(self, path):
        view = lay.LayoutView()
        for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                           ("apply-text-trans", "false"), ("text-color", "#000000"),
                           ("text-lazy-rendering", "false"), ("default-font-size", "2"),
                           ("text-font", "0"), ("markers-visible", "false")):
            view.set_config(key, value)
        view.show_layout(self.layout, False)
        view.max_hier()
        # Later layers are drawn over earlier ones: shapes keep the order in
        # which their styles were first used, and texts come last.
        text_style = ("#000000", "#ffffff", 1)
        order = sorted(range(len(self.styles)), key=lambda index: self.styles[index] == text_style)
        for index in order:
            fill, frame, line = self.styles[index]
            node = lay.LayerPropertiesNode()
            node.source = f"{index + 1}/0@1"
            node.fill_color = int(fill[1:], 16)
            node.frame_color = int(frame[1:], 16)
            node.dither_pattern = 0
            node.width = line
            view.insert_layer(view.end_layers(), node)
        box = db.DBox(0, 0, self.width, self.height)
        view.save_image_with_options(path, self.width, self.height, 0, 1, 0, box, False)
        size = os.path.getsize(path)
        print(f"wrote {path} ({self.width} x {self.height} px, {size // 1024} kB)")
        if size > 400 * 1024:
            raise PictureError(f"{path} is over 400 kB")


def legend(picture, x, y, entries, title=None):
    """Swatches top down from (x, y); returns the y below the last line."""
    if title:
        picture.text(x, y, title)
        y -= LINE + 4
    for label, colour, kind in entries:
        if kind == "outline":
            picture.outline([(x, y - 6), (x, y + 6), (x + 14, y + 6), (x + 14, y - 6)], colour, 2)
        elif kind == "hatch":
            picture.hatch(x, y - 6, x + 14, y + 6, colour, 5)
        else:
            picture.box(x, y - 6, x + 14, y + 6, colour)
        picture.text(x + 22, y, label)
        y -= LINE + 3
    return y


def cell_grid(cells, labels, macros, order, scale, width, height, threshold=0.12):
    """Pixel grid of the label that covers most of each pixel."""
    index = {name: position + 1 for position, name in enumerate(order)}
    counts = np.zeros((height * width, len(order) + 1), dtype=np.float32)
    step = 0.054
    for name, master, x, y, orient in cells:
        label = labels.get(name)
        if label is None:
            continue
        macro = macros[master]
        sites = max(1, int(round(macro.width / step)))
        xs = x + step * (np.arange(sites) + 0.5)
        yc = y + macro.height / 2
        columns = np.clip((xs * scale).astype(int), 0, width - 1)
        row = min(height - 1, max(0, int(yc * scale)))
        np.add.at(counts[:, index[label]], row * width + columns, step * macro.height)
    pixel_area = 1.0 / scale ** 2
    covered = counts.sum(axis=1)
    grid = counts.argmax(axis=1)
    grid[covered < threshold * pixel_area] = 0
    return grid.reshape(height, width).astype(np.int32)


def macro_box(component, macros):
    name, master, x, y, orient = component
    macro = macros[master]
    width, height = macro.width, macro.height
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def pin_rows(picture, pins, groups, edge, to_x, to_y, die_extent, start, label_x):
    """Pin marks in one row or column a group, labelled at its end."""
    for row, (label, colour, pattern) in enumerate(groups):
        members = [pin for pin in pins if re.match(pattern, pin[0])]
        if not members:
            raise PictureError(f"pin group {label} matches no pin")
        offset = start - row * (18 if edge == "south" else 14)
        if edge == "south":
            for name, x, y in members:
                picture.box(to_x(x) - 0.5, offset - 4, to_x(x) + 0.5, offset + 4, colour)
            picture.path([(to_x(0), offset), (to_x(die_extent), offset)], "#d0d0d0", 1)
            picture.text(label_x, offset, f"{label} ({len(members)})")
        else:
            for name, x, y in members:
                picture.box(offset - 4, to_y(y) - 0.5, offset + 4, to_y(y) + 0.5, colour)
            low = min(to_y(y) for _, _, y in members)
            high = max(to_y(y) for _, _, y in members)
            picture.path([(offset, low - 2), (offset, high + 2)], colour, 1)
            picture.text(label_x, (low + high) / 2, f"{label} ({len(members)})", halign="right")


def title_lines(picture, lines):
    y = picture.height - 18
    for line in lines:
        picture.text(16, y, line)
        y -= LINE + 2


# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

KIT_LEFS = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in ("R", "L", "SL")]

TOP_PINS = [
    ("tile_req_*",  "#1f77b4", r"tile_req_"),
    ("tile_fill_*", "#2ca02c", r"tile_fill_"),
]
TOP_SOUTH_PINS = [
    ("cell_in_*",            "#1f77b4", r"cell_in_"),
    ("bev_out_*",            "#d62728", r"bev_out_"),
    ("ring_*",               "#005f5f", r"ring_"),
    ("alarm_p, alarm_n",     "#ff7f0e", r"alarm_"),
    ("scan_*, test_mode",    "#7f7f7f", r"(scan_|test_mode)"),
    ("core_clk, core_rst_n", "#000000", r"core_(clk|rst_n)$"),
]


def bank_lef():
    for name in ("bev_bank_routed.lef", "bev_bank.lef"):
        path = os.path.join(bank_flow, name)
        if os.path.isfile(path):
            return path
    raise PictureError(f"missing layout file {bank_flow}/bev_bank_routed.lef")


def top_picture():
    macros = read_lefs(KIT_LEFS + [os.path.join(platform, "lef", "fakeregfile_128x64.lef"), bank_lef()])
    layout = read_def(os.path.join(top_flow, "final.def"))
    masters, inputs, outputs = read_netlist(os.path.join(top_flow, "final.v"), macros)
    labels = assign_units(masters, inputs, outputs, macros, TOP_UNITS,
                          [r"u_core_reset\.", r"u_ring_reset\.", r"bank_reset_n_q"])
    legend_rows = [(name, colour) for name, colour, _ in TOP_UNITS] + \
                  [REPAIR[:2], REPEATER[:2], SPARE[:2], OTHER[:2]]
    counts, total = report_counts("bev_gather", labels, legend_rows,
                                  os.path.join(out_dir, f"{stem}_top_units.txt"))

    # Frame
    xs = [x for x, _ in layout.die]
    ys = [y for _, y in layout.die]
    die_width, die_height = max(xs), max(ys)
    scale = 2.5
    left, bottom = 240, 130
    die_px = (int(round(die_width * scale)), int(round(die_height * scale)))
    width = left + die_px[0] + 30 + 440
    height = bottom + die_px[1] + 70
    picture = Picture(width, height)

    def to_x(x):
        return left + x * scale

    def to_y(y):
        return bottom + y * scale

    # Cells
    order = [name for name, _ in legend_rows]
    colours = [None] + [colour for _, colour in legend_rows]
    cells = [component for component in layout.components if component[0] in labels]
    grid = cell_grid(cells, labels, macros, order, scale, die_px[0], die_px[1])
    picture.runs(grid, colours, left, bottom)

    # Notch and outline
    die_points = [(to_x(x), to_y(y)) for x, y in layout.die]
    picture.hatch(to_x(die_width / 2), to_y(die_height / 2), to_x(die_width), to_y(die_height))
    centre = (to_x(die_width * 0.75), to_y(die_height * 0.75))
    picture.box(centre[0] - 115, centre[1] - 22, centre[0] + 115, centre[1] + 22, "#ffffff")
    picture.text(centre[0], centre[1] + 10, "notch", halign="center")
    picture.text(centre[0], centre[1] - 10, "vision DSP's quarter", halign="center")
    picture.outline(die_points, "#000000", 2)

    # Banks and park RAMs
    banks = sorted(component for component in layout.components if component[1] == "bev_bank")
    rams = sorted(component for component in layout.components if component[1] == "fakeregfile_128x64")
    if [bank[0] for bank in banks] != ["u_bank0", "u_bank1", "u_bank2", "u_bank3"] or len(rams) != 4:
        raise PictureError("the top does not hold u_bank0 to u_bank3 and four park RAMs")
    for bank in banks:
        x0, y0, x1, y1 = macro_box(bank, macros)
        picture.box(to_x(x0), to_y(y0), to_x(x1), to_y(y1), "#f2f2f7", "#1a1a80", 2)
        picture.text(to_x((x0 + x1) / 2), to_y((y0 + y1) / 2) + 9, bank[0], halign="center")
        picture.text(to_x((x0 + x1) / 2), to_y((y0 + y1) / 2) - 9, "bev_bank", halign="center")
    for ram in rams:
        x0, y0, x1, y1 = macro_box(ram, macros)
        picture.box(to_x(x0), to_y(y0), to_x(x1), to_y(y1), "#f2f2f7", "#4b2a7f", 2)
        index = re.search(r"g_ram\[(\d+)\]", ram[0]).group(1)
        picture.text(to_x((x0 + x1) / 2), to_y((y0 + y1) / 2), index, halign="center")
    ram_top = max(macro_box(ram, macros)[3] for ram in rams)
    ram_label_x = to_x(die_width) + 12
    for line, string in enumerate(["park RAMs (fakeregfile_128x64)", "u_park.g_ram[i].u_ram.u_macro",
                                   "with i inside"]):
        picture.text(ram_label_x, to_y(ram_top) - 4 - line * LINE, string)

    # Pins
    pin_rows(picture, layout.pins, TOP_PINS, "west", to_x, to_y, die_height, left - 12, left - 50)
    pin_rows(picture, layout.pins, TOP_SOUTH_PINS, "south", to_x, to_y, die_width,
             bottom - 14, to_x(die_width) + 12)
    named = [pin for pin in layout.pins
             if any(re.match(pattern, pin[0]) for _, _, pattern in TOP_PINS + TOP_SOUTH_PINS)]
    if len(named) != len(layout.pins):
        raise PictureError(f"{len(layout.pins) - len(named)} top pins belong to no pin group")

    # Legend and title
    entries = [(f"{name} ({counts[name]})", colour, "fill") for name, colour in legend_rows]
    entries += [("bank outline", "#1a1a80", "outline"), ("park RAM outline", "#4b2a7f", "outline"),
                ("notch", "#909090", "hatch")]
    legend(picture, to_x(die_width) + 20, height - 90, entries,
           "Standard cells by unit (cells)")
    title_lines(picture, [
        f"{run_name}: bev_gather, routed layout (final.def), {die_width:.1f} x {die_height:.1f} um",
        f"{total} standard cells by unit, other {100.0 * counts[OTHER[0]] / total:.2f}%; "
        "supply grid and wires left out"])
    picture.save(os.path.join(out_dir, f"{stem}_top.png"))


# ----------------------------------------------------------------------------
# Bank
# ----------------------------------------------------------------------------

BANK_PINS = [
    ("fill_*",                "#2ca02c", r"fill_"),
    ("req_*",                 "#1f77b4", r"req_"),
    ("ret_*",                 "#d62728", r"ret_"),
    ("core_clk, core_rst_n",  "#000000", r"core_(clk|rst_n)$"),
    ("scan_*, test_mode",     "#7f7f7f", r"(scan_|test_mode)"),
]


def bank_picture():
    macros = read_lefs(KIT_LEFS + [os.path.join(platform, "lef", "fakeram_256x128.lef")])
    layout = read_def(os.path.join(bank_flow, "final.def"))
    masters, inputs, outputs = read_netlist(os.path.join(bank_flow, "final.v"), macros)
    labels = assign_units(masters, inputs, outputs, macros, BANK_UNITS, [])
    legend_rows = [(name, colour) for name, colour, _ in BANK_UNITS] + [REPAIR[:2], SPARE[:2], OTHER[:2]]
    counts, total = report_counts("bev_bank", labels, legend_rows,
                                  os.path.join(out_dir, f"{stem}_bank_units.txt"))

    xs = [x for x, _ in layout.die]
    ys = [y for _, y in layout.die]
    die_width, die_height = max(xs), max(ys)
    scale = 6.0
    left, bottom = 30, 110
    die_px = (int(round(die_width * scale)), int(round(die_height * scale)))
    width = left + die_px[0] + 30 + 420
    height = bottom + die_px[1] + 70
    picture = Picture(width, height)

    def to_x(x):
        return left + x * scale

    def to_y(y):
        return bottom + y * scale

    order = [name for name, _ in legend_rows]
    colours = [None] + [colour for _, colour in legend_rows]
    cells = [component for component in layout.components if component[0] in labels]
    grid = cell_grid(cells, labels, macros, order, scale, die_px[0], die_px[1], 0.2)
    picture.runs(grid, colours, left, bottom)
    picture.outline([(to_x(x), to_y(y)) for x, y in layout.die], "#000000", 2)

    rams = sorted(component for component in layout.components if component[1] == "fakeram_256x128")
    if len(rams) != 4:
        raise PictureError("the bank does not hold four RAMs")
    for ram in rams:
        x0, y0, x1, y1 = macro_box(ram, macros)
        picture.box(to_x(x0), to_y(y0), to_x(x1), to_y(y1), "#f2f2f7", "#4b2a7f", 2)
        centre_x = to_x((x0 + x1) / 2)
        instance, macro = ram[0].split(".", 1)
        for line, string in enumerate([instance, "." + macro, "fakeram", "256x128"]):
            picture.text(centre_x, to_y((y0 + y1) / 2) + 2 * LINE - line * LINE, string,
                         halign="center")

    pin_rows(picture, layout.pins, BANK_PINS, "south", to_x, to_y, die_width,
             bottom - 14, to_x(die_width) + 12)
    named = [pin for pin in layout.pins if any(re.match(pattern, pin[0]) for _, _, pattern in BANK_PINS)]
    if len(named) != len(layout.pins):
        raise PictureError(f"{len(layout.pins) - len(named)} bank pins belong to no pin group")

    entries = [(f"{name} ({counts[name]})", colour, "fill") for name, colour in legend_rows]
    entries += [("RAM outline", "#4b2a7f", "outline")]
    legend(picture, to_x(die_width) + 20, height - 90, entries, "Standard cells by stage (cells)")
    title_lines(picture, [
        f"{run_name}: bev_bank, routed layout (final.def), {die_width:.1f} x {die_height:.2f} um",
        f"{total} standard cells by the stage they feed; supply grid and wires left out"])
    picture.save(os.path.join(out_dir, f"{stem}_bank.png"))


# ----------------------------------------------------------------------------
# Congestion of the top
# ----------------------------------------------------------------------------

# Routing layers of the top, their direction, pitch and the share of tracks
# that global_route.tcl leaves to the router.
ROUTE_LAYERS = {
    "M2": ("H", 0.036, 0.75), "M3": ("V", 0.036, 0.75), "M4": ("H", 0.048, 0.75),
    "M5": ("V", 0.048, 0.75), "M6": ("H", 0.064, 0.75), "M7": ("V", 0.064, 0.95),
}
HEAT = [(0.0, "#ffffff"), (0.5, "#fff3b0"), (0.7, "#ffd060"), (0.85, "#ff9a30"),
        (1.0, "#e03020"), (1.15, "#7a0010")]


def read_guides(path, dbu):
    """Edges crossed by each net's guides, once a net, by layer."""
    edges = {layer: [] for layer in ROUTE_LAYERS}
    net = 0
    for line in open(need(path)):
        words = line.split()
        if len(words) == 1:
            if words[0] not in "()":
                net += 1
            continue
        if len(words) != 5 or words[4] not in ROUTE_LAYERS:
            continue
        edges[words[4]].append((net, float(words[0]) / dbu, float(words[1]) / dbu,
                                float(words[2]) / dbu, float(words[3]) / dbu))
    if net == 0:
        raise PictureError(f"{path} holds no guides")
    return edges


def congestion_picture():
    macros = read_lefs(KIT_LEFS + [os.path.join(platform, "lef", "fakeregfile_128x64.lef"), bank_lef()])
    layout = read_def(os.path.join(top_flow, "final.def"), supply=True)
    if not layout.supply:
        raise PictureError("the top's DEF holds no supply wires")
    if not guides_file:
        raise PictureError("PICTURE_GUIDES names no guide file")
    guides = read_guides(guides_file, layout.dbu)

    xs = [x for x, _ in layout.die]
    ys = [y for _, y in layout.die]
    die_width, die_height = max(xs), max(ys)
    gcell = layout.gcell
    if gcell is None:
        raise PictureError("the top's DEF holds no gcell grid")
    columns, rows = int(np.ceil(die_width / gcell)), int(np.ceil(die_height / gcell))

    # Usage: a guide that spans several gcells along its layer's direction
    # crosses the edges between them, once for its net.
    usage = {"H": np.zeros((rows, columns)), "V": np.zeros((rows, columns))}
    capacity = {"H": np.zeros((rows, columns)), "V": np.zeros((rows, columns))}
    for layer, (direction, pitch, share) in ROUTE_LAYERS.items():
        crossed = set()
        for net, x0, y0, x1, y1 in guides[layer]:
            c0, c1 = int(round(x0 / gcell)), int(round(x1 / gcell))
            r0, r1 = int(round(y0 / gcell)), int(round(y1 / gcell))
            if direction == "H":
                for row in range(r0, r1):
                    for column in range(c0, c1 - 1):
                        crossed.add((net, row, column))
            else:
                for column in range(c0, c1):
                    for row in range(r0, r1 - 1):
                        crossed.add((net, row, column))
        if crossed:
            cells = np.array([(row, column) for _, row, column in crossed])
            np.add.at(usage[direction], (cells[:, 0], cells[:, 1]), 1)
        tracks = np.full((rows, columns), np.floor(gcell / pitch))
        for component in layout.components:
            macro = macros[component[1]]
            if macro.block and layer in macro.obstructed:
                x0, y0, x1, y1 = macro_box(component, macros)
                tracks[int(y0 / gcell):int(np.ceil(y1 / gcell)), int(x0 / gcell):int(np.ceil(x1 / gcell))] = 0

        # A supply wire along the layer takes the tracks that it covers.
        for wire_layer, x0, y0, x1, y1 in layout.supply:
            if wire_layer != layer:
                continue
            if direction == "H" and x1 - x0 > y1 - y0:
                row = min(rows - 1, int((y0 + y1) / 2 / gcell))
                tracks[row, int(x0 / gcell):int(np.ceil(x1 / gcell))] -= np.floor((y1 - y0 + pitch) / pitch)
            elif direction == "V" and y1 - y0 > x1 - x0:
                column = min(columns - 1, int((x0 + x1) / 2 / gcell))
                tracks[int(y0 / gcell):int(np.ceil(y1 / gcell)), column] -= np.floor((x1 - x0 + pitch) / pitch)
        capacity[direction] += np.maximum(tracks, 0) * share

    # Outside the die (the notch) nothing is routed.
    inside = np.ones((rows, columns), dtype=bool)
    inside[int(rows / 2):, int(columns / 2):] = False
    ratio = np.zeros((rows, columns))
    for direction in ("H", "V"):
        with np.errstate(divide="ignore", invalid="ignore"):
            load = np.where(capacity[direction] > 0, usage[direction] / capacity[direction], 0.0)
        ratio = np.maximum(ratio, load)
    ratio[~inside] = 0

    scale = 2.5
    left, bottom = 60, 60
    die_px = (int(round(die_width * scale)), int(round(die_height * scale)))
    width = left + die_px[0] + 30 + 420
    height = bottom + die_px[1] + 70
    picture = Picture(width, height)

    def to_x(x):
        return left + x * scale

    def to_y(y):
        return bottom + y * scale

    # Each pixel shows the gcell under its centre.
    pixel_rows = np.minimum(((np.arange(die_px[1]) + 0.5) / scale / gcell).astype(int), rows - 1)
    pixel_columns = np.minimum(((np.arange(die_px[0]) + 0.5) / scale / gcell).astype(int), columns - 1)
    sampled = ratio[np.ix_(pixel_rows, pixel_columns)]
    grid = np.zeros(sampled.shape, dtype=np.int32)
    for level, (bound, _) in enumerate(HEAT[1:], start=1):
        grid[sampled >= bound] = level
    colours = [None] + [colour for _, colour in HEAT[1:]]
    picture.runs(grid, colours, left, bottom)

    picture.hatch(to_x(die_width / 2), to_y(die_height / 2), to_x(die_width), to_y(die_height))
    centre = (to_x(die_width * 0.75), to_y(die_height * 0.75))
    picture.box(centre[0] - 40, centre[1] - 12, centre[0] + 40, centre[1] + 12, "#ffffff")
    picture.text(centre[0], centre[1], "notch", halign="center")
    picture.outline([(to_x(x), to_y(y)) for x, y in layout.die], "#000000", 2)
    for component in layout.components:
        if macros[component[1]].block:
            x0, y0, x1, y1 = macro_box(component, macros)
            picture.outline([(to_x(x0), to_y(y0)), (to_x(x0), to_y(y1)),
                             (to_x(x1), to_y(y1)), (to_x(x1), to_y(y0))], "#1a1a80", 2)
            if component[1] == "bev_bank":
                picture.text(to_x((x0 + x1) / 2), to_y((y0 + y1) / 2), component[0], halign="center")

    inside_ratio = ratio[inside & ((capacity["H"] > 0) | (capacity["V"] > 0))]
    over = float(np.mean(inside_ratio > 1.0)) * 100
    bands = []
    for level, (bound, colour) in enumerate(HEAT):
        upper = HEAT[level + 1][0] if level + 1 < len(HEAT) else None
        share = np.mean((inside_ratio >= bound) & ((inside_ratio < upper) if upper else True)) * 100
        span = f"{bound * 100:.0f} to {upper * 100:.0f}%" if upper else f"over {bound * 100:.0f}%"
        if colour == "#ffffff":
            bands.append((f"{span} ({share:.2f}% of gcells)", "#909090", "outline"))
        else:
            bands.append((f"{span} ({share:.2f}% of gcells)", colour, "fill"))
    bands += [("banks and park RAMs", "#1a1a80", "outline"), ("notch", "#909090", "hatch")]
    y = legend(picture, to_x(die_width) + 20, height - 90, bands, "Usage over capacity")
    notes = [
        f"Each {gcell:.2f} um gcell shows its more",
        "loaded direction: the nets that cross",
        "its edge over the tracks there.",
        "H: M2, M4, M6. V: M3, M5, M7.",
        "",
        "Tracks: those of the layer, less the",
        "supply wires along it and the macros'",
        "obstructions, times the route's layer",
        "adjustment (75%, M7 95%). Over the",
        "banks only M7 is open.",
        "",
        "Usage: the router's guides of the",
        "top's global route, after its repairs.",
    ]
    for line in notes:
        y -= LINE
        picture.text(to_x(die_width) + 20, y, line)
    title_lines(picture, [
        f"{run_name}: bev_gather, global route congestion (11_global_route), M2 to M7",
        f"usage over capacity per gcell; {over:.2f}% of gcells over capacity"])
    print(f"congestion: {over:.2f}% of gcells over capacity, "
          f"highest {inside_ratio.max() * 100:.0f}%")
    picture.save(os.path.join(out_dir, f"{stem}_top_congestion.png"))


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

try:
    os.makedirs(out_dir, exist_ok=True)
    for part in parts:
        {"top": top_picture, "bank": bank_picture, "congestion": congestion_picture}[part]()
except PictureError as error:
    print(f"release pictures: {error}", file=sys.stderr)
    sys.exit(1)
print(f"release pictures of {run_name} in {time.time() - started:.0f} s")
