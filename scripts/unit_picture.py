#!/usr/bin/env python3
# Layout pictures coloured by unit

import argparse
import itertools
import os
import re
import struct
import sys
import zlib
from collections import Counter

import numpy as np

LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef")
KIT_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_64x256.lef", "fakeregfile_64x64.lef"]

# Units by instance name, first match wins
ENGINE_UNITS = [
    ("foot, reset synchronizer", (240, 150, 0), r"u_foot\.|u_reset_sync\.|reset_core\$"),
    ("intake, thresholds, query loads", (0, 90, 200),
     r"u_intake\.|u_threshold_table\.|u_query_load\."),
    ("lane stages", (0, 160, 90), r"gen_stage\["),
    ("merge", (230, 120, 200), r"u_merge\."),
    ("sorted queue", (200, 20, 40), r"u_sorted_queue\."),
    ("output buffer", (60, 200, 230), r"u_output_buffer\."),
    ("registers, AHB slave", (110, 60, 170), r"u_registers\.|u_ahb_slave\."),
]
LANE_UNITS = [
    ("return FIFO, input registers", (0, 114, 178), r"u_fifo\.|\w+_reg(\[\d+\])?\$|reset\$"),
    ("decode", (230, 159, 0), r"u_decode\."),
    ("slice 0", (27, 158, 119), r"g_table\[0\]\.u_slice\."),
    ("slice 1", (117, 112, 179), r"g_table\[1\]\.u_slice\."),
    ("slice 2", (102, 166, 30), r"g_table\[2\]\.u_slice\."),
    ("slice 3", (231, 41, 138), r"g_table\[3\]\.u_slice\."),
    ("slice 4", (166, 118, 29), r"g_table\[4\]\.u_slice\."),
    ("accumulate, finish", (200, 20, 40), r"u_accumulate\.|u_finish\."),
    ("control", (86, 180, 233), r"u_control\."),
    ("metadata RAM, query tables", (70, 80, 120), r"u_metadata\.|g_table\[\d\]\.u_table\."),
]
BUFFERS = re.compile(r"(hold|rebuffer|load_slew|input|output|wire|max_length)\d+$"
                     r"|clkbuf|scan_out_buffer|port_buffer")
BUFFER_COLOUR = (150, 150, 150)
OTHER_COLOUR = (60, 60, 60)
TAP_COLOUR = (228, 228, 228)
LANE_CELL_COLOUR = (214, 200, 170)
MEMORY_COLOUR = (70, 80, 120)
PIN_EDGE_COLOUR = (170, 185, 230)
LANE_FILL = (246, 243, 236)

# ECO pictures
ECO_KINDS = ["added", "rewired", "resized", "removed", "taken"]
ECO_COLOURS = {"added": (225, 20, 50), "rewired": (0, 80, 230), "resized": (150, 50, 200),
               "removed": (255, 140, 0), "taken": (220, 0, 140)}
ECO_NET_COLOUR = (0, 170, 100)
ECO_MARGIN = 20
DIM_COLOUR = (212, 212, 212)
DIM_EDGE_COLOUR = (180, 180, 180)
DIM_TAP_COLOUR = (236, 236, 236)
FRAME_COLOUR = (40, 40, 40)

# Spare pictures
SPARE = re.compile(r"spare_(\d{2})_")
SPARE_COLOUR = (230, 0, 120)
LANE_SPARE_COLOUR = (255, 120, 0)
SPARE_MARGIN = 0.8

COMPONENT = re.compile(r"\s*- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+) ;")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
ROUTING_WORDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
ROUTING = re.compile(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) ")

# 5 x 7 font, one hex byte a row, bit 4 on the left
FONT = {
    "A": "0E11111F111111", "B": "1E11111E11111E", "C": "0E11101010110E", "D": "1E11111111111E",
    "E": "1F10101E10101F", "F": "1F10101E101010", "G": "0E11101711110F", "H": "1111111F111111",
    "I": "0E04040404040E", "J": "0702020202120C", "K": "11121418141211", "L": "1010101010101F",
    "M": "111B1515111111", "N": "11111915131111", "O": "0E11111111110E", "P": "1E11111E101010",
    "Q": "0E11111115120D", "R": "1E11111E141211", "S": "0F10100E01011E", "T": "1F040404040404",
    "U": "1111111111110E", "V": "11111111110A04", "W": "1111111515150A",
    "X": "11110A040A1111", "Y": "11110A04040404", "Z": "1F01020408101F",
    "0": "0E11131519110E", "1": "040C040404040E", "2": "0E11010204081F",
    "3": "1F02040201110E", "4": "02060A121F0202", "5": "1F101E0101110E", "6": "0608101E11110E",
    "7": "1F010204080808", "8": "0E11110E11110E", "9": "0E11110F01020C",
    " ": "00000000000000", "-": "0000001F000000", "_": "0000000000001F", ",": "000000000C0408",
    ".": "00000000000C0C",
}


def fail(message):
    sys.exit(f"unit_picture: {message}")


def read_lefs(paths):
    sizes, outputs = {}, {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs[macro] = set()
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[:2] == ["DIRECTION", "OUTPUT"] and pin:
                    outputs[macro].add(pin)
    return sizes, outputs


def read_def(path, with_nets, routed=frozenset()):
    # The routing is kept only for the nets named in routed
    die, components, nets, wires = None, [], [], {}
    section, pending, route = None, None, None

    def close_net():
        text = " ".join(pending)
        use = re.search(r"\+ USE (\w+)", text)
        pins = CONNECTION.findall(text.split(" + ")[0].split(";")[0].replace("\\", ""))
        nets.append((use.group(1) if use else "SIGNAL", pins))

    with open(path) as lines:
        for line in lines:
            if line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = [n / 1000 for n in numbers]
            elif line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("NETS "):
                section = "nets" if with_nets or routed else None
            elif line.startswith("END "):
                if section == "components" and not (with_nets or routed):
                    break
                section = None
            elif section == "components":
                match = COMPONENT.match(line)
                if not match:
                    fail(f"unparsed component in {path}: {line.strip()}")
                name, macro, x, y, orient = match.groups()
                components.append((name.replace("\\", ""), macro, int(x) / 1000, int(y) / 1000,
                                   orient))
            elif section == "nets":
                text = line.strip()
                if text.startswith("- "):
                    if pending:
                        close_net()
                    pending = [text] if with_nets else None
                    name = text.split()[1].replace("\\", "")
                    route = [] if name in routed else None
                elif pending and text.startswith("("):
                    pending.append(text)
                elif pending:
                    close_net()
                    pending = None

                if route is not None:
                    route.append(text)
                    if text.endswith(";"):
                        wires[name] = read_wires(" ".join(route))
                        route = None
    if pending:
        close_net()
    if die is None or not components:
        fail(f"no outline or no components in {path}")
    return die, components, nets, wires


def read_wires(statement):
    # Segments of a net's routing in microns. A * repeats the previous point's coordinate,
    # and a VIRTUAL point is reached without a wire.
    start = ROUTING.search(statement)
    if not start:
        return []
    segments = []
    point, joined, virtual, rect = None, False, False, False
    tokens = iter(statement[start.start():].replace(";", " ").split())
    for token in tokens:
        if token == "(":
            values = list(itertools.takewhile(lambda value: value != ")", tokens))
            if rect:
                rect = False
                continue
            x = point[0] if values[0] == "*" else int(values[0]) / 1000
            y = point[1] if values[1] == "*" else int(values[1]) / 1000
            if joined and not virtual:
                segments.append((point[0], point[1], x, y))
            point, joined, virtual = (x, y), True, False
        elif token == "NEW":
            joined = False
        elif token == "+":
            if next(tokens, None) not in ROUTING_WORDS:
                break
            joined = False
        elif token == "RECT":
            rect = True
        elif token == "VIRTUAL":
            virtual = True
    return segments


def tcl_words(line):
    # Braces keep a word as written; elsewhere a backslash takes the next character as it is
    words, index, end = [], 0, len(line)
    while True:
        while index < end and line[index].isspace():
            index += 1
        if index == end:
            return words

        if line[index] == "{":
            depth, start = 1, index + 1
            index += 1
            while depth:
                if index == end:
                    fail(f"unclosed brace in {line.strip()}")
                if line[index] == "\\":
                    index += 1
                elif line[index] == "{":
                    depth += 1
                elif line[index] == "}":
                    depth -= 1
                index += 1
            words.append(line[start:index - 1])
            continue

        quoted = line[index] == '"'
        index += quoted
        word = []
        while index < end:
            char = line[index]
            if quoted and char == '"':
                index += 1
                break
            if not quoted and char.isspace():
                break
            if char == "\\" and index + 1 < end:
                index += 1
                char = line[index]
            word.append(char)
            index += 1
        words.append("".join(word))


def read_eco(path):
    cells, nets = {kind: [] for kind in ECO_KINDS}, []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = tcl_words(line)
            if not words or words[0].startswith("#"):
                continue
            names = [word.replace("\\", "") for word in words[1:]]
            if words[0] == "net" and len(names) == 1:
                nets.append(names[0])
            elif words[0] == "pins":
                continue
            elif words[0] == "taken" and len(names) >= 3:
                cells["taken"].append((names[0], names[2]))
            elif words[0] in cells and len(names) == 2:
                cells[words[0]].append(tuple(names))
            else:
                fail(f"{path} line {number} is not an ECO entry: {line.strip()}")
    return cells, nets


def classify(components, units):
    patterns = [re.compile(pattern) for _, _, pattern in units]
    kinds = {}
    for name, macro, *_ in components:
        if macro.startswith(("FILLER", "DECAP")):
            kinds[name] = "fill"
        elif macro.startswith("TAPCELL"):
            kinds[name] = "tap"
        elif BUFFERS.match(name):
            kinds[name] = "buffer"
        else:
            kinds[name] = next((index for index, pattern in enumerate(patterns)
                                if pattern.match(name)), None)
    return kinds


def infer_units(kinds, macros, nets, outputs):
    # Give unnamed logic and buffers the unit they drive, else the unit that drives them.
    # Scan and clock pins and nets of over 64 loads are left out, since they cross units.
    unit = {name: kind for name, kind in kinds.items() if isinstance(kind, int)}
    fanout, fanin = {}, {}
    for use, pins in nets:
        if use != "SIGNAL":
            continue
        drivers, loads = [], []
        for cell, pin in pins:
            if cell not in macros or kinds[cell] in ("fill", "tap") or is_memory(macros[cell]):
                continue
            if pin in outputs.get(macros[cell], ()):
                drivers.append(cell)
            elif pin not in ("SI", "SE", "CLK"):
                loads.append(cell)
        if len(drivers) != 1 or len(loads) > 64:
            continue
        fanout.setdefault(drivers[0], []).extend(loads)
        for load in loads:
            fanin.setdefault(load, []).append(drivers[0])

    changed = True
    while changed:
        changed = False
        for graph in (fanout, fanin):
            while True:
                found = {}
                for cell, neighbours in graph.items():
                    if cell in unit:
                        continue
                    votes = Counter(unit[n] for n in neighbours if n in unit)
                    if votes:
                        found[cell] = votes.most_common(1)[0][0]
                if not found:
                    break
                unit.update(found)
                changed = True
    return unit


def is_memory(macro):
    return macro.startswith("fake")


def cell_box(macro, x, y, orient, sizes):
    if macro not in sizes:
        fail(f"no LEF size for {macro}")
    width, height = sizes[macro]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


class Canvas:
    def __init__(self, die, width, panel, supersample=2):
        self.die = die
        self.margin = 24
        self.legend_x = width + 2 * self.margin
        self.scale = width / (die[2] - die[0])
        self.supersample = supersample
        height = int((die[3] - die[1]) * self.scale) + 2 * self.margin
        self.image = np.full((height * supersample, (width + panel + 2 * self.margin) * supersample,
                              3), 255, np.uint8)
        self.bounds = self.rows_and_columns(*die)

    def rows_and_columns(self, x0, y0, x1, y1):
        s, m = self.scale * self.supersample, self.margin * self.supersample
        top = self.image.shape[0] - m
        left, right = round(m + (x0 - self.die[0]) * s), round(m + (x1 - self.die[0]) * s)
        low, high = round(top - (y1 - self.die[1]) * s), round(top - (y0 - self.die[1]) * s)
        return left, low, right, high

    def box(self, x0, y0, x1, y1, colour):
        left, low, right, high = self.rows_and_columns(x0, y0, x1, y1)
        right, high = max(right, left + 1), max(high, low + 1)

        # Clip to the outline, since a detail picture shows part of the layout
        left, low = max(left, self.bounds[0]), max(low, self.bounds[1])
        right, high = min(right, self.bounds[2]), min(high, self.bounds[3])
        if left < right and low < high:
            self.image[low:high, left:right] = colour

    def line(self, x0, y0, x1, y1, colour, thickness=1.0):
        half = thickness / 2 / self.scale
        if x0 == x1 or y0 == y1:
            self.box(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half,
                     max(y0, y1) + half, colour)
            return
        steps = int(max(abs(x1 - x0), abs(y1 - y0)) * self.scale * self.supersample) + 1
        for step in range(steps + 1):
            x = x0 + (x1 - x0) * step / steps
            y = y0 + (y1 - y0) * step / steps
            self.box(x - half, y - half, x + half, y + half, colour)

    def outline(self, x0, y0, x1, y1, colour, thickness=0.5):
        t = thickness / self.scale
        for edge in ((x0, y0, x1, y0 + t), (x0, y1 - t, x1, y1), (x0, y0, x0 + t, y1),
                     (x1 - t, y0, x1, y1)):
            self.box(*edge, colour)

    def pixel(self, x, y):
        return (int(self.margin + (x - self.die[0]) * self.scale),
                int(self.margin + (self.die[3] - y) * self.scale))

    def finish(self):
        s = self.supersample
        height, width = self.image.shape[0] // s, self.image.shape[1] // s
        blocks = self.image.reshape(height, s, width, s, 3).astype(np.uint16)
        self.image = (blocks.mean(axis=(1, 3)) + 0.5).astype(np.uint8)


def text(image, x, y, string, scale=2, colour=(0, 0, 0), backing=None):
    string = string.upper()
    if backing:
        image[y - scale:y + 8 * scale, x - scale:x + 6 * scale * len(string)] = backing
    for index, char in enumerate(string):
        rows = FONT.get(char)
        if rows is None:
            fail(f"no glyph for {char!r}")
        for row in range(7):
            bits = int(rows[2 * row:2 * row + 2], 16)
            for column in range(5):
                if bits & (0x10 >> column):
                    left = x + (6 * index + column) * scale
                    top = y + row * scale
                    image[top:top + scale, left:left + scale] = colour


def legend(canvas, title, entries, notes=()):
    # An entry of three items, the last true, is drawn as an outlined marker
    image = canvas.image
    x = canvas.legend_x
    y = canvas.margin
    text(image, x, y, title, 3)
    y += 40
    for label, colour, *outlined in entries:
        image[y:y + 20, x:x + 28] = (0, 0, 0)
        image[y + 1:y + 19, x + 1:x + 27] = colour
        if any(outlined):
            image[y + 5:y + 15, x + 5:x + 23] = (0, 0, 0)
            image[y + 6:y + 14, x + 6:x + 22] = (255, 255, 255)
        text(image, x + 40, y + 3, label)
        y += 30

    # Draw a 20 um scale bar
    y += 10
    length = int(20 * canvas.scale)
    image[y:y + 6, x:x + length] = (0, 0, 0)
    text(image, x + length + 10, y - 4, "20 um")

    y += 30
    for note in notes:
        text(image, x, y, note)
        y += 24


def write_png(path, image, source):
    height, width, _ = image.shape
    rows = np.concatenate([np.zeros((height, 1), np.uint8), image.reshape(height, -1)], axis=1)

    def chunk(kind, data):
        return (struct.pack(">I", len(data)) + kind + data
                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"tEXt", f"Comment\0Generated by scripts/unit_picture.py from {source}"
                        .encode()))
        png.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        png.write(chunk(b"IEND", b""))
    print(f"Wrote {path} ({width} x {height} px)")


def unit_colours(units, components, kinds, unit):
    # Return the colour of each drawn cell and the count of each legend entry
    colours, counts = [], Counter()
    for name, macro, x, y, orient in components:
        kind = kinds[name]
        if kind == "fill":
            continue
        if kind == "tap":
            colours.append((name, TAP_COLOUR, 0))
            continue
        if kind == "buffer":
            colour, order = BUFFER_COLOUR, 1
            counts["buffers"] += 1
        elif name in unit:
            colour, order = units[unit[name]][1], 3
            counts[unit[name]] += 1
        else:
            colour, order = OTHER_COLOUR, 2
            counts["other"] += 1
        colours.append((name, colour, order))
    return sorted(colours, key=lambda item: item[2]), counts


def legend_entries(units, counts, extra=()):
    entries = [(f"{label} {counts[index]:,}", colour) for index, (label, colour, _) in
               enumerate(units)]
    entries.append((f"clock, repair, port buffers {counts['buffers']:,}", BUFFER_COLOUR))
    if counts["other"]:
        entries.append((f"logic traced to no unit {counts['other']:,}", OTHER_COLOUR))
    for label, _ in entries:
        print(f"  {label}")
    entries.extend(extra)
    entries.append(("memory pin edge", PIN_EDGE_COLOUR))
    entries.append(("tap cells", TAP_COLOUR))
    return entries


def draw_cells(canvas, components, colours, sizes, place=lambda box: box):
    where = {name: (macro, x, y, orient) for name, macro, x, y, orient in components}
    for name, colour, _ in colours:
        macro, x, y, orient = where[name]
        x0, y0, x1, y1 = cell_box(macro, x, y, orient, sizes)
        canvas.box(*place((x0, y0, x1, y1)), colour)

        # Mark the memory's pin edge, which is west in its own frame
        if is_memory(macro):
            edge = x1 - 1 if orient in ("FN", "S") else x0
            canvas.box(*place((edge, y0, edge + 1, y1)), PIN_EDGE_COLOUR)


def draw_lane(args, sizes, outputs):
    die, components, nets, _ = read_def(args.def_file, True)
    print(f"Read {len(components):,} components and {len(nets):,} nets of the lane")
    kinds = classify(components, LANE_UNITS)
    macros = {name: macro for name, macro, *_ in components}
    unit = infer_units(kinds, macros, nets, outputs)
    colours, counts = unit_colours(LANE_UNITS, components, kinds, unit)

    canvas = Canvas(die, args.width, 470)
    draw_cells(canvas, components, colours, sizes)
    canvas.outline(*die, (0, 0, 0))
    canvas.finish()

    # Name the memories
    for name, macro, x, y, orient in components:
        if is_memory(macro):
            x0, y0, x1, y1 = cell_box(macro, x, y, orient, sizes)
            table = re.match(r"g_table\[(\d)\]", name)
            label = f"table {table.group(1)}" if table else "metadata"
            left, top = canvas.pixel(x0, y1)
            right, _ = canvas.pixel(x1, y1)
            scale = 2 if 12 * len(label) + 40 < right - left else 1
            text(canvas.image, (left + right - 6 * scale * len(label)) // 2, top + 10, label, scale,
                 (255, 255, 255))
    width, height = die[2] - die[0], die[3] - die[1]
    legend(canvas, f"lane {width:.1f} x {height:.1f} um", legend_entries(LANE_UNITS, counts))
    write_png(args.out, canvas.image, args.def_file)


def draw_engine(args, sizes, outputs):
    die, components, nets, _ = read_def(args.def_file, True)
    print(f"Read {len(components):,} components and {len(nets):,} nets of the engine")
    lane_die, lane_components, _, _ = read_def(args.lane_def, False)
    print(f"Read {len(lane_components):,} components of the lane")
    lane_size = (round(lane_die[2] - lane_die[0], 3), round(lane_die[3] - lane_die[1], 3))
    if lane_size != sizes["lane"]:
        fail(f"lane DEF outline {lane_die} differs from the lane LEF size {sizes['lane']}")

    kinds = classify(components, ENGINE_UNITS)
    lanes = [c for c in components if c[1] == "lane"]
    components = [c for c in components if c[1] != "lane"]
    macros = {name: macro for name, macro, *_ in components}
    unit = infer_units(kinds, macros, nets, outputs)
    colours, counts = unit_colours(ENGINE_UNITS, components, kinds, unit)

    canvas = Canvas(die, args.width, 520)
    draw_cells(canvas, components, colours, sizes)

    # Place the lane's cells and memories in each instance, mirrored for MY (FN in DEF)
    lane_width, lane_height = sizes["lane"]
    lane_cells = [(name, MEMORY_COLOUR if is_memory(macro) else LANE_CELL_COLOUR, 0)
                  for name, macro, *_ in lane_components
                  if not macro.startswith(("FILLER", "DECAP", "TAPCELL"))]
    for name, _, x, y, orient in lanes:
        if orient not in ("N", "FN"):
            fail(f"{name} is placed {orient}, only N and FN are drawn")

        def place(box, x=x, y=y, mirror=orient == "FN"):
            x0, y0, x1, y1 = box
            if mirror:
                x0, x1 = lane_width - x1, lane_width - x0
            return x + x0, y + y0, x + x1, y + y1

        canvas.box(x, y, x + lane_width, y + lane_height, LANE_FILL)
        draw_cells(canvas, lane_components, lane_cells, sizes, place)
        canvas.outline(x, y, x + lane_width, y + lane_height, (0, 0, 0), 0.6)
    canvas.outline(*die, (0, 0, 0))
    canvas.finish()

    for name, _, x, y, orient in lanes:
        left, top = canvas.pixel(x + lane_width / 2, y + lane_height / 2)
        label = f"{name} {'MY' if orient == 'FN' else 'R0'}"
        text(canvas.image, left - 9 * len(label), top - 10, label, 3, (0, 0, 0),
             (255, 255, 255))

    entries = legend_entries(ENGINE_UNITS, counts, [("lane cells", LANE_CELL_COLOUR),
                                                     ("lane memories", MEMORY_COLOUR)])
    width, height = die[2] - die[0], die[3] - die[1]
    legend(canvas, f"engine {width:.1f} x {height:.1f} um", entries)
    write_png(args.out, canvas.image, f"{args.def_file} and {args.lane_def}")


def mark(canvas, box, colour, least, outlined=False):
    # A cell no smaller than least pixels, edged in black, or a ring around its place
    x0, y0, x1, y1 = box
    half, pixel = least / 2 / canvas.scale, 1 / canvas.scale
    middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
    x0, x1 = min(x0, middle_x - half), max(x1, middle_x + half)
    y0, y1 = min(y0, middle_y - half), max(y1, middle_y + half)
    if outlined:
        canvas.outline(x0 - 4 * pixel, y0 - 4 * pixel, x1 + 4 * pixel, y1 + 4 * pixel, (0, 0, 0), 5)
        canvas.outline(x0 - 3 * pixel, y0 - 3 * pixel, x1 + 3 * pixel, y1 + 3 * pixel, colour, 3)
    else:
        canvas.box(x0 - pixel, y0 - pixel, x1 + pixel, y1 + pixel, (0, 0, 0))
        canvas.box(x0, y0, x1, y1, colour)


def draw_eco(canvas, layout, sizes, detail, frame=None):
    components, lanes, found, segments = layout
    x_low, y_low, x_high, y_high = canvas.die
    pixel = 1 / canvas.scale

    # Dimmed cells
    for name, macro, x, y, orient in components:
        x0, y0, x1, y1 = cell_box(macro, x, y, orient, sizes)
        if x1 < x_low or x0 > x_high or y1 < y_low or y0 > y_high:
            continue
        colour = DIM_TAP_COLOUR if macro.startswith("TAPCELL") else DIM_COLOUR
        if detail:
            canvas.box(x0, y0, x1, y1, DIM_EDGE_COLOUR)
            canvas.box(x0 + pixel, y0 + pixel, x1, y1, colour)
        else:
            canvas.box(x0, y0, x1, y1, colour)

    # Lane outlines
    lane_width, lane_height = sizes["lane"]
    for name, _, x, y, _ in lanes:
        canvas.box(x, y, x + lane_width, y + lane_height, LANE_FILL)
        canvas.outline(x, y, x + lane_width, y + lane_height, (0, 0, 0), 0.6)

    # Wires, then cells, then removed places
    for segment in segments:
        canvas.line(*segment, ECO_NET_COLOUR, 1 if detail else 1.5)
    least = 3 if detail else 7
    for kind in ("rewired", "resized", "added", "taken"):
        for _, box in found[kind]:
            mark(canvas, box, ECO_COLOURS[kind], least)
    for _, box in found["removed"]:
        mark(canvas, box, ECO_COLOURS["removed"], 2 * least, True)

    if frame:
        canvas.outline(*frame, FRAME_COLOUR, 1.5)
    canvas.outline(*canvas.die, (0, 0, 0))
    canvas.finish()

    # Name the lanes where enough of them is shown
    for name, _, x, y, orient in lanes:
        label = f"{name} {'MY' if orient == 'FN' else 'R0'}"
        scale = 2 if detail else 3
        left, top = canvas.pixel(max(x, x_low), min(y + lane_height, y_high))
        right, bottom = canvas.pixel(min(x + lane_width, x_high), max(y, y_low))
        if right - left < 6 * scale * len(label) + 20 or bottom - top < 40:
            continue
        text(canvas.image, (left + right) // 2 - 3 * scale * len(label), (top + bottom) // 2 - 10,
             label, scale, (0, 0, 0), (255, 255, 255))

    if detail:
        for name, box in found["removed"]:
            left, top = canvas.pixel(box[2], box[3])
            text(canvas.image, left + 12, top - 2, name, 2, (0, 0, 0), (255, 255, 255))


def read_rerouted(path):
    nets = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] != "rerouted" or len(words) != 3:
                fail(f"{path} line {number} is not a rerouted net: {line.strip()}")
            nets.append(words[1].replace("\\", ""))
    return nets


def draw_engine_eco(args, sizes):
    cells, net_names = read_eco(args.eco)
    print(f"Read {sum(map(len, cells.values()))} cells and {len(net_names)} nets from {args.eco}")
    if args.rerouted:
        net_names = read_rerouted(args.rerouted)
        print(f"Read {len(net_names)} rerouted nets from {args.rerouted}, which the picture draws")
    die, components, _, wires = read_def(args.def_file, False, frozenset(net_names))
    print(f"Read {len(components):,} components and the routing of {len(wires)} nets of the engine")
    for name in net_names:
        if name not in wires:
            print(f"  net {name} has no routing in {args.def_file}")
    places = {name: (macro, x, y, orient) for name, macro, x, y, orient in components}

    start_places = {}
    if cells["removed"]:
        if not args.start_def:
            fail("removed cells need --start-def for their places")
        _, start_components, _, _ = read_def(args.start_def, False)
        print(f"Read {len(start_components):,} components of the start layout")
        start_places = {name: (macro, x, y, orient)
                        for name, macro, x, y, orient in start_components}

    # Place the listed cells
    found = {kind: [] for kind in ECO_KINDS}
    for kind, entries in cells.items():
        source, layout = ((start_places, args.start_def) if kind == "removed"
                          else (places, args.def_file))
        for name, macro in entries:
            if name not in source:
                fail(f"{kind} cell {name} is not in {layout}")
            placed, x, y, orient = source[name]
            if placed != macro:
                print(f"  {kind} cell {name} is listed as {macro}, placed as {placed}")
            if kind == "removed" and name in places:
                print(f"  removed cell {name} is still in {args.def_file}")
            found[kind].append((name, cell_box(placed, x, y, orient, sizes)))
    boxes = [box for entries in found.values() for _, box in entries]
    if not boxes:
        fail(f"no cells in {args.eco}")
    bounds = (min(box[0] for box in boxes), min(box[1] for box in boxes),
              max(box[2] for box in boxes), max(box[3] for box in boxes))

    # Summary
    print("ECO summary")
    for kind in ECO_KINDS:
        print(f"  {kind} cells {len(found[kind])}")
    print(f"  listed nets {len(net_names)}, routed {len(wires)}")
    print(f"  cells within x {bounds[0]:.3f} to {bounds[2]:.3f} um, y {bounds[1]:.3f} to "
          f"{bounds[3]:.3f} um ({bounds[2] - bounds[0]:.3f} x {bounds[3] - bounds[1]:.3f} um)")

    lanes = [c for c in components if c[1] == "lane"]
    highlighted = {name for entries in found.values() for name, _ in entries}
    components = [c for c in components if c[1] != "lane"
                  and not c[1].startswith(("FILLER", "DECAP")) and c[0] not in highlighted]
    segments = [segment for name in net_names for segment in wires.get(name, ())]
    layout = components, lanes, found, segments
    area = (max(die[0], bounds[0] - ECO_MARGIN), max(die[1], bounds[1] - ECO_MARGIN),
            min(die[2], bounds[2] + ECO_MARGIN), min(die[3], bounds[3] + ECO_MARGIN))

    entries = []
    if found["taken"]:
        entries.append((f"taken spare cells {len(found['taken'])}", ECO_COLOURS["taken"]))
    entries.append((f"added cells {len(found['added'])}", ECO_COLOURS["added"]))
    entries.append((f"rewired start cells {len(found['rewired'])}", ECO_COLOURS["rewired"]))
    if found["resized"] or found["taken"]:
        entries.append((f"resized start cells {len(found['resized'])}", ECO_COLOURS["resized"]))
    entries.append((f"removed cell places {len(found['removed'])}", ECO_COLOURS["removed"], True))
    if args.rerouted:
        entries.append((f"rerouted nets {len(net_names)}, wires of {len(wires)}", ECO_NET_COLOUR))
    else:
        entries.append((f"wires of listed nets {len(wires)}", ECO_NET_COLOUR))
    taps = sum(1 for c in components if c[1].startswith("TAPCELL"))
    entries.append((f"other cells {len(components) - taps:,}", DIM_COLOUR))
    entries.append(("tap cells", DIM_TAP_COLOUR))
    entries.append(("lanes", LANE_FILL))
    inputs = f"{args.def_file}, {args.start_def} and {args.eco}"

    # Whole engine
    canvas = Canvas(die, args.width, 520)
    draw_eco(canvas, layout, sizes, False, area if args.zoom_out else None)
    frame = [("detail picture area", FRAME_COLOUR, True)] if args.zoom_out else []
    width, height = die[2] - die[0], die[3] - die[1]
    legend(canvas, f"engine eco {width:.1f} x {height:.1f} um", entries + frame)
    write_png(args.out, canvas.image, inputs)

    # ECO cells and 20 um around them
    if args.zoom_out:
        canvas = Canvas(area, round((area[2] - area[0]) * args.zoom_scale), 520)
        draw_eco(canvas, layout, sizes, True)
        notes = [f"x {area[0]:.1f} to {area[2]:.1f} um", f"y {area[1]:.1f} to {area[3]:.1f} um"]
        legend(canvas, "engine eco detail", entries, notes)
        write_png(args.zoom_out, canvas.image, inputs)


def spare_groups(components, sizes, place=lambda box: box):
    # Box of each group's cells, by group number
    boxes = {}
    for name, macro, x, y, orient in components:
        match = SPARE.match(name)
        if match:
            boxes.setdefault(match.group(1), []).append(place(cell_box(macro, x, y, orient, sizes)))
    return {number: ((min(b[0] for b in cells), min(b[1] for b in cells), max(b[2] for b in cells),
                      max(b[3] for b in cells)), len(cells)) for number, cells in boxes.items()}


def draw_dimmed(canvas, components, sizes, spare_colour, place=lambda box: box):
    # Dimmed cells and memories, spare cells on top
    spares = []
    for name, macro, x, y, orient in components:
        if macro.startswith(("FILLER", "DECAP")):
            continue
        box = place(cell_box(macro, x, y, orient, sizes))
        if SPARE.match(name):
            spares.append(box)
        elif is_memory(macro):
            canvas.box(*box, MEMORY_COLOUR)
        else:
            canvas.box(*box, DIM_TAP_COLOUR if macro.startswith("TAPCELL") else DIM_COLOUR)
    for box in spares:
        canvas.box(*box, spare_colour)


def outline_groups(canvas, groups, colour):
    for (x0, y0, x1, y1), _ in groups.values():
        box = (x0 - SPARE_MARGIN, y0 - SPARE_MARGIN, x1 + SPARE_MARGIN, y1 + SPARE_MARGIN)
        canvas.outline(*box, (0, 0, 0), 4)
        canvas.outline(*box, colour, 2)


def number_groups(canvas, groups, colour):
    # Write each number beside its box where no other number stands: above, below, left
    # or right, since groups can lie side by side
    height = canvas.image.shape[0]
    width = canvas.pixel(canvas.die[2], canvas.die[1])[0]
    taken = []
    for number, ((x0, y0, x1, y1), _) in sorted(groups.items()):
        left, top = canvas.pixel(x0 - SPARE_MARGIN, y1 + SPARE_MARGIN)
        right, bottom = canvas.pixel(x1 + SPARE_MARGIN, y0 - SPARE_MARGIN)
        size = (12 * len(number) + 2, 18)
        spots = [(left, top - 20), (left, bottom + 4), (left - size[0] - 4, top), (right + 4, top)]
        for x, y in spots + [spots[0]]:
            x = min(max(x, 2), width - size[0])
            y = min(max(y, 2), height - size[1])
            if not any(x < tx + tw and tx < x + size[0] and y < ty + th and ty < y + size[1]
                       for tx, ty, tw, th in taken):
                break
        taken.append((x, y, *size))
        text(canvas.image, x + 2, y + 2, number, 2, (255, 255, 255), colour)


def report_groups(level, groups):
    cells = sum(count for _, count in groups.values())
    print(f"{len(groups)} spare groups of the {level}, {cells} cells")
    for number, ((x0, y0, x1, y1), count) in sorted(groups.items()):
        print(f"  group {number}: {count} cells, x {x0:.2f} to {x1:.2f} um, y {y0:.2f} to {y1:.2f} um")
    return cells


def draw_lane_spares(args, sizes):
    die, components, _, _ = read_def(args.def_file, False)
    print(f"Read {len(components):,} components of the lane")
    groups = spare_groups(components, sizes)
    if not groups:
        fail(f"no spare cells in {args.def_file}")
    cells = report_groups("lane", groups)

    canvas = Canvas(die, args.width, 470)
    draw_dimmed(canvas, components, sizes, SPARE_COLOUR)
    outline_groups(canvas, groups, SPARE_COLOUR)
    canvas.outline(*die, (0, 0, 0))
    canvas.finish()
    number_groups(canvas, groups, SPARE_COLOUR)

    others = sum(1 for name, macro, *_ in components if not SPARE.match(name)
                 and not macro.startswith(("FILLER", "DECAP", "TAPCELL")) and not is_memory(macro))
    entries = [(f"spare groups {len(groups)}, numbered", SPARE_COLOUR, True),
               (f"spare cells {cells}", SPARE_COLOUR), (f"other cells {others:,}", DIM_COLOUR),
               ("memories", MEMORY_COLOUR), ("tap cells", DIM_TAP_COLOUR)]
    width, height = die[2] - die[0], die[3] - die[1]
    legend(canvas, f"lane {width:.1f} x {height:.1f} um", entries)
    write_png(args.out, canvas.image, args.def_file)


def draw_engine_spares(args, sizes):
    die, components, _, _ = read_def(args.def_file, False)
    print(f"Read {len(components):,} components of the engine")
    lane_die, lane_components, _, _ = read_def(args.lane_def, False)
    print(f"Read {len(lane_components):,} components of the lane")
    lane_size = (round(lane_die[2] - lane_die[0], 3), round(lane_die[3] - lane_die[1], 3))
    if lane_size != sizes["lane"]:
        fail(f"lane DEF outline {lane_die} differs from the lane LEF size {sizes['lane']}")
    lanes = [c for c in components if c[1] == "lane"]
    components = [c for c in components if c[1] != "lane"]
    groups = spare_groups(components, sizes)
    if not groups:
        fail(f"no spare cells in {args.def_file}")
    cells = report_groups("engine", groups)

    canvas = Canvas(die, args.width, 520)
    draw_dimmed(canvas, components, sizes, SPARE_COLOUR)

    # Place the lane's cells in each instance, mirrored for MY (FN in DEF)
    lane_width, lane_height = sizes["lane"]
    lane_groups = 0
    for name, _, x, y, orient in lanes:
        if orient not in ("N", "FN"):
            fail(f"{name} is placed {orient}, only N and FN are drawn")

        def place(box, x=x, y=y, mirror=orient == "FN"):
            x0, y0, x1, y1 = box
            if mirror:
                x0, x1 = lane_width - x1, lane_width - x0
            return x + x0, y + y0, x + x1, y + y1

        canvas.box(x, y, x + lane_width, y + lane_height, LANE_FILL)
        draw_dimmed(canvas, lane_components, sizes, LANE_SPARE_COLOUR, place)
        placed = spare_groups(lane_components, sizes, place)
        outline_groups(canvas, placed, LANE_SPARE_COLOUR)
        lane_groups += len(placed)
        canvas.outline(x, y, x + lane_width, y + lane_height, (0, 0, 0), 0.6)
    outline_groups(canvas, groups, SPARE_COLOUR)
    canvas.outline(*die, (0, 0, 0))
    canvas.finish()
    number_groups(canvas, groups, SPARE_COLOUR)
    print(f"{lane_groups} spare groups in {len(lanes)} lanes")

    for name, _, x, y, orient in lanes:
        left, top = canvas.pixel(x + lane_width / 2, y + lane_height / 2)
        label = f"{name} {'MY' if orient == 'FN' else 'R0'}"
        text(canvas.image, left - 9 * len(label), top - 10, label, 3, (0, 0, 0), (255, 255, 255))

    others = sum(1 for name, macro, *_ in components if not SPARE.match(name)
                 and not macro.startswith(("FILLER", "DECAP", "TAPCELL")))
    entries = [(f"spare groups {len(groups)}, numbered", SPARE_COLOUR, True),
               (f"spare cells {cells}", SPARE_COLOUR),
               (f"lane spare groups {lane_groups}", LANE_SPARE_COLOUR, True),
               (f"other cells {others:,}", DIM_COLOUR), ("lanes", LANE_FILL),
               ("lane memories", MEMORY_COLOUR), ("tap cells", DIM_TAP_COLOUR)]
    width, height = die[2] - die[0], die[3] - die[1]
    legend(canvas, f"engine {width:.1f} x {height:.1f} um", entries,
           ["lane groups are numbered", "in the lane picture"])
    write_png(args.out, canvas.image, f"{args.def_file} and {args.lane_def}")


def main():
    parser = argparse.ArgumentParser(description="Draw a level's layout coloured by unit.")
    parser.add_argument("level", choices=["lane", "engine"])
    parser.add_argument("def_file", help="the level's final DEF")
    parser.add_argument("--lane-def", help="the lane's final DEF, for the engine")
    parser.add_argument("--lane-lef", help="the lane's abstract, for the engine")
    parser.add_argument("--width", type=int, default=1400, help="outline width in pixels")
    parser.add_argument("--out", required=True)
    parser.add_argument("--eco", help="an ECO's list of cells and nets, drawn on the dimmed engine")
    parser.add_argument("--start-def", help="the engine's DEF before the ECO, for removed cells")
    parser.add_argument("--rerouted", help="the nets whose wires differ from the start's, drawn in place of the ECO's list")
    parser.add_argument("--zoom-out", help="a second picture of the ECO's cells and 20 um around")
    parser.add_argument("--zoom-scale", type=float, default=16,
                        help="pixels a micron in the second picture")
    parser.add_argument("--spares", action="store_true",
                        help="draw the spare groups, each boxed and numbered, on the dimmed layout")
    args = parser.parse_args()

    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME must point to the flow with the ASAP7 platform")
    if args.level == "lane" and args.eco:
        fail("--eco is drawn for the engine only")
    if args.zoom_out and not args.eco:
        fail("--zoom-out needs --eco")
    if args.spares and args.eco:
        fail("--spares and --eco are separate pictures")
    lefs = [os.path.join(LEF_DIR, name) for name in KIT_LEFS]
    if args.level == "engine":
        if not (args.lane_lef and (args.lane_def or args.eco)):
            fail("the engine needs --lane-def and --lane-lef")
        lefs.append(args.lane_lef)
    sizes, outputs = read_lefs(lefs)
    if args.eco:
        draw_engine_eco(args, sizes)
    elif args.spares:
        (draw_lane_spares if args.level == "lane" else draw_engine_spares)(args, sizes)
    else:
        (draw_lane if args.level == "lane" else draw_engine)(args, sizes, outputs)


if __name__ == "__main__":
    main()
