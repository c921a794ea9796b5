#!/usr/bin/env python3
# Layout pictures coloured by unit

import argparse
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

COMPONENT = re.compile(r"\s*- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+) ;")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")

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


def read_def(path, with_nets):
    die, components, nets = None, [], []
    section, pending = None, None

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
                section = "nets" if with_nets else None
            elif line.startswith("END "):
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
                    pending = [text]
                elif pending and text.startswith("("):
                    pending.append(text)
                elif pending:
                    close_net()
                    pending = None
    if pending:
        close_net()
    if die is None or not components:
        fail(f"no outline or no components in {path}")
    return die, components, nets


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

    def box(self, x0, y0, x1, y1, colour):
        s, m = self.scale * self.supersample, self.margin * self.supersample
        top = self.image.shape[0] - m
        left, right = round(m + (x0 - self.die[0]) * s), round(m + (x1 - self.die[0]) * s)
        low, high = round(top - (y1 - self.die[1]) * s), round(top - (y0 - self.die[1]) * s)
        self.image[low:max(high, low + 1), left:max(right, left + 1)] = colour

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


def legend(canvas, title, entries):
    image = canvas.image
    x = canvas.legend_x
    y = canvas.margin
    text(image, x, y, title, 3)
    y += 40
    for label, colour in entries:
        image[y:y + 20, x:x + 28] = (0, 0, 0)
        image[y + 1:y + 19, x + 1:x + 27] = colour
        text(image, x + 40, y + 3, label)
        y += 30

    # Draw a 20 um scale bar
    y += 10
    length = int(20 * canvas.scale)
    image[y:y + 6, x:x + length] = (0, 0, 0)
    text(image, x + length + 10, y - 4, "20 um")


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
    die, components, nets = read_def(args.def_file, True)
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
    die, components, nets = read_def(args.def_file, True)
    print(f"Read {len(components):,} components and {len(nets):,} nets of the engine")
    lane_die, lane_components, _ = read_def(args.lane_def, False)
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


def main():
    parser = argparse.ArgumentParser(description="Draw a level's layout coloured by unit.")
    parser.add_argument("level", choices=["lane", "engine"])
    parser.add_argument("def_file", help="the level's final DEF")
    parser.add_argument("--lane-def", help="the lane's final DEF, for the engine")
    parser.add_argument("--lane-lef", help="the lane's abstract, for the engine")
    parser.add_argument("--width", type=int, default=1400, help="outline width in pixels")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME must point to the flow with the ASAP7 platform")
    lefs = [os.path.join(LEF_DIR, name) for name in KIT_LEFS]
    if args.level == "engine":
        if not (args.lane_def and args.lane_lef):
            fail("the engine needs --lane-def and --lane-lef")
        lefs.append(args.lane_lef)
    sizes, outputs = read_lefs(lefs)
    (draw_lane if args.level == "lane" else draw_engine)(args, sizes, outputs)


if __name__ == "__main__":
    main()
