#!/usr/bin/env python3
# Power census of the signed-off layouts

import argparse
import json
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import unit_picture  # noqa: E402

LEVELS = ("lane", "engine")
KINDS = ("clock network", "registers", "combinational", "memories")
KIND_OF_GROUP = {"clock": "clock network", "sequential": "registers",
                 "combinational": "combinational", "macro": "memories"}
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
FLAVOURS = (("SLVT", "_SL"), ("LVT", "_L"), ("RVT", "_R"))
BUFFER_GROUPS = (("clock buffers", re.compile(r"clkbuf")),
                 ("hold buffers", re.compile(r"hold\d+$")),
                 ("port buffers", re.compile(r"(input|output)\d+$|port_buffer|scan_out_buffer")),
                 ("repair buffers", re.compile(r"(rebuffer|load_slew|wire|max_length)\d+$")))
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ACTIVITY_END = "foreach {objects setter}"
POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")
ROUTE_START = re.compile(r"\bNEW\b|\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b")
RECT = re.compile(r"RECT \( [-\d ]+ \)")

# A register whose data changes on fewer than 2% of its clock's cycles counts as quiet
QUIET_RATE = 0.02
EVERY_CYCLE = 0.99
SHOWN_MW = 0.005
LONG_UM = 20.0


def fail(message):
    sys.exit(f"power_census: {message}")


def need(path):
    if not path.is_file():
        fail(f"missing file {path}")
    return path


def table(title, header, rows, formats):
    print(f"\n{title}")
    cells = [header] + [[format(value, spec) if spec else str(value)
                         for value, spec in zip(row, formats)] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    for index, row in enumerate(cells):
        print("  " + "  ".join(text.ljust(width) if column == 0 else text.rjust(width)
                               for column, (text, width) in enumerate(zip(row, widths))))
        if index == 0:
            print("  " + "  ".join("-" * width for width in widths))


def is_macro(cell):
    return unit_picture.is_memory(cell) or cell == "lane"


def is_filler(cell):
    return cell.startswith(("FILLER", "DECAP", "TAPCELL"))


# Read the sign-off command's reports

def read_figures(path):
    report = json.loads(need(path).read_text())
    power = report.get("checks", {}).get("power")
    if not power or power.get("status") != "pass":
        fail(f"{path} has no passing power check")
    figures = {}
    for name in FIGURES:
        if name not in power.get("figures", {}):
            fail(f"{path} has no power figure {name}")
        figures[name] = float(power["figures"][name]["value"])
    return figures


def read_instances(path):
    rows = []
    with open(need(path)) as lines:
        if next(lines).split() != ["instance", "cell", "internal_w", "switching_w", "leakage_w",
                                   "total_w"]:
            fail(f"unexpected header in {path}")
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            try:
                name, cell = fields[0], fields[1]
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                fail(f"unparsed line in {path}: {line.strip()}")
            rows.append((name, cell, internal, switching, leakage, total))
    return rows


def read_groups(path):
    groups, finished = {}, False
    for line in need(path).read_text().splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "GROUP":
            groups[words[2]] = words[1]
        elif line == "SCRIPT FINISHED":
            finished = True
        elif not (len(words) == 4 and words[0] == "CLOCK"):
            fail(f"unparsed line in {path}: {line}")
    if not finished or not groups:
        fail(f"{path} did not finish")
    return groups


def read_activity(path):
    activity = {}
    with open(need(path)) as lines:
        for line in lines:
            if line.startswith(ACTIVITY_END):
                break
            match = ACTIVITY.match(line.rstrip("\n"))
            if not match:
                fail(f"unparsed line in {path}: {line.strip()}")
            activity[match[1].replace("\\", "")] = (float(match[2]), float(match[3]))
        else:
            fail(f"{path} ends without applying its activity")
    return activity


def read_timing(path):
    slacks, sinks = [], {}
    with open(need(path)) as lines:
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1:3] == ["max", "setup"]:
                if len(fields) != 7:
                    fail(f"unparsed slack line in {path}: {line.strip()}")
                slacks.append((float(fields[4]), fields[5], fields[6]))
            elif fields[0] == "sink":
                if len(fields) != 4:
                    fail(f"unparsed sink line in {path}: {line.strip()}")
                sinks[fields[2].rsplit("/", 1)[0]] = fields[1]
    if not slacks or not sinks:
        fail(f"{path} holds no setup slack or no clock sink")
    return slacks, sinks


def wire_length(text):
    # Sum the segments of each routed path, where a star repeats the previous coordinate
    total = 0
    for path in ROUTE_START.split(text)[1:]:
        previous = None
        for x_text, y_text in POINT.findall(RECT.sub("", path)):
            x = previous[0] if x_text == "*" else int(x_text)
            y = previous[1] if y_text == "*" else int(y_text)
            if previous:
                total += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
    return total / 1000


def read_def(path):
    components, nets = [], []
    section, pending = None, None

    def close_net():
        text = " ".join(pending)
        use = re.search(r"\+ USE (\w+)", text)
        pins = unit_picture.CONNECTION.findall(text.split(" + ")[0].split(";")[0].replace("\\", ""))
        nets.append((text.split()[1].replace("\\", ""), use[1] if use else "SIGNAL", pins,
                     wire_length(text)))

    with open(need(path)) as lines:
        for line in lines:
            if line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("NETS "):
                section = "nets"
            elif line.startswith("END "):
                if pending:
                    close_net()
                section, pending = None, None
            elif section == "components":
                match = unit_picture.COMPONENT.match(line)
                if not match:
                    fail(f"unparsed component in {path}: {line.strip()}")
                name, cell, x, y, orient = match.groups()
                components.append((name.replace("\\", ""), cell, int(x) / 1000, int(y) / 1000,
                                   orient))
            elif section == "nets":
                text = line.strip()
                if text.startswith("- "):
                    if pending:
                        close_net()
                    pending = [text]
                elif pending and text.startswith(("(", "+", "NEW")):
                    pending.append(text)
                else:
                    fail(f"unparsed net line in {path}: {text}")
    if not components or not nets:
        fail(f"no components or no nets in {path}")
    return components, nets


# Give each cell its unit, by name or through its nets

def buffer_group(name):
    for label, pattern in BUFFER_GROUPS:
        if pattern.match(name):
            return label
    fail(f"buffer {name} fits no buffer group")


def unit_map(components, nets, units, outputs):
    kinds = unit_picture.classify(components, units)
    cells = {name: cell for name, cell, *_ in components if cell != "lane"}
    inferred = unit_picture.infer_units(kinds, cells, [(use, pins) for _, use, pins, _ in nets],
                                        outputs)
    labels = {}
    for name, cell, *_ in components:
        kind = kinds[name]
        if cell == "lane":
            labels[name] = "lanes"
        elif kind in ("fill", "tap"):
            labels[name] = kind
        elif kind == "buffer":
            labels[name] = buffer_group(name)
        elif name in inferred:
            labels[name] = units[inferred[name]][0]
        else:
            labels[name] = "traced to no unit"
    return labels


# Sum power by kind as the sign-off command does

def power_by_kind(rows, groups, extra_mw):
    totals = {row[0]: row[5] for row in rows}
    estimate = defaultdict(float)
    for name, cell, *_ in rows:
        if cell in extra_mw:
            totals[name] += extra_mw[cell] / 1e3
            estimate[name] = extra_mw[cell] / 1e3
    kind_of = {}
    for name, cell, *_ in rows:
        group = "macro" if is_macro(cell) else groups.get(name, "combinational")
        kind_of[name] = KIND_OF_GROUP[group]
    figures = {"power_mw": sum(totals.values()) * 1e3}
    for column, part in enumerate(("internal", "switching", "leakage"), 2):
        figures[f"{part}_power_mw"] = sum(row[column] for row in rows) * 1e3
    for group, kind in KIND_OF_GROUP.items():
        figures[f"{group}_power_mw"] = sum(watts for name, watts in totals.items()
                                           if kind_of[name] == kind) * 1e3
    return figures, kind_of, estimate


def reconcile(level, run, mine, report):
    rows = []
    for name in FIGURES:
        difference = mine[name] - report[name]
        if abs(difference) > 1e-9 * max(1.0, abs(report[name])):
            fail(f"{level}: {name} sums to {mine[name]!r} mW, the report gives {report[name]!r}")
        rows.append((name, report[name], mine[name], difference))
    table(f"{level} ({run}): report.json power figures against the sums of instances.tsv",
          ("figure", "report mW", "sum mW", "difference"), rows, ("", ".6f", ".6f", ".1e"))


def kind_rows(rows, kind_of, estimate):
    sums = {kind: np.zeros(5) for kind in KINDS}
    for name, cell, internal, switching, leakage, total in rows:
        if is_filler(cell):
            continue
        extra = estimate.get(name, 0.0)
        sums[kind_of[name]] += (1, internal + switching, leakage, extra, total + extra)
    for kind, values in sums.items():
        dynamic, leakage, extra, total = values[1:]
        if abs(dynamic + leakage + extra - total) > 1e-9:
            fail(f"{kind}: dynamic, leakage and estimate do not add up to the total")
    return sums


def print_kinds(title, sums, total_mw):
    rows = [(kind, int(values[0]), values[1] * 1e3, values[2] * 1e3, values[3] * 1e3,
             values[4] * 1e3, 100 * values[4] * 1e3 / total_mw) for kind, values in sums.items()]
    grand = sum(sums.values())
    rows.append(("total", int(grand[0]), grand[1] * 1e3, grand[2] * 1e3, grand[3] * 1e3,
                 grand[4] * 1e3, 100 * grand[4] * 1e3 / total_mw))
    table(title, ("kind", "cells", "dynamic mW", "leakage mW", "SRAM est. mW", "total mW",
                  "share %"), rows, ("", ",", ".3f", ".4f", ".3f", ".3f", ".1f"))


# Sum power by unit, threshold voltage and register

def unit_sums(labels, units, rows, kind_of, estimate):
    order = [label for label, *_ in units] + [label for label, _ in BUFFER_GROUPS] + [
        "traced to no unit"]
    sums = {label: np.zeros(7) for label in order}
    for name, cell, internal, switching, leakage, total in rows:
        label = labels.get(name)
        if label is None:
            fail(f"{name} of instances.tsv is not in the DEF")
        if label in ("fill", "tap", "lanes"):
            continue
        extra = estimate.get(name, 0.0)
        sums[label] += (1, kind_of[name] == "registers",
                        kind_of[name] == "clock network" and cell.startswith("ICG"),
                        internal + switching, leakage, extra, total + extra)
    return {label: values for label, values in sums.items() if values[0]}


def print_units(title, sums, total_mw):
    rows = [(label, int(v[0]), int(v[1]), int(v[2]), v[3] * 1e3, v[4] * 1e3, v[5] * 1e3,
             v[6] * 1e3, 100 * v[6] * 1e3 / total_mw) for label, v in sums.items()]
    covered = sum(row[7] for row in rows)
    if abs(covered - total_mw) > 1e-6:
        fail(f"the units cover {covered} mW of {total_mw} mW")
    table(title, ("unit", "cells", "registers", "clock gates", "dynamic mW", "leakage mW",
                  "SRAM est. mW", "total mW", "share %"), rows,
          ("", ",", ",", ",", ".3f", ".4f", ".3f", ".3f", ".1f"))


def print_flavours(level, run, rows):
    counts, leakage = Counter(), defaultdict(float)
    for _, cell, _, _, leak, _ in rows:
        if is_filler(cell) or is_macro(cell):
            continue
        flavour = next((label for label, suffix in FLAVOURS if cell.endswith(suffix)), None)
        if flavour is None:
            fail(f"{cell} has no threshold-voltage suffix")
        counts[flavour] += 1
        leakage[flavour] += leak
    cells, watts = sum(counts.values()), sum(leakage.values())
    table(f"{level} ({run}): threshold voltage, fill, tap and decap cells left out",
          ("flavour", "cells", "share %", "leakage uW", "share %", "uW per cell"),
          [(label, counts[label], 100 * counts[label] / cells, leakage[label] * 1e6,
            100 * leakage[label] / watts, leakage[label] * 1e6 / counts[label])
           for label, _ in FLAVOURS] + [("all", cells, 100.0, watts * 1e6, 100.0,
                                          watts * 1e6 / cells)],
          ("", ",", ".1f", ".3f", ".1f", ".5f"))


def register_table(level, run, rows, kind_of, labels, activity, sinks, outputs, units):
    registers = []
    for name, cell, internal, switching, leakage, total in rows:
        if kind_of[name] != "registers" or is_macro(cell):
            continue
        clock = sinks.get(name)
        pins = [pin for pin in outputs[cell] if f"{name}.{pin}" in activity]
        if clock not in activity or f"{name}.CLK" not in activity or len(pins) != 1:
            fail(f"{level}: no clock or output activity for register {name}")
        edges = activity[f"{name}.CLK"][0]
        cycles = activity[clock][0] / 2
        registers.append({"name": name, "cell": cell, "unit": labels[name], "clock": clock,
                          "internal": internal, "total": total, "edges": edges,
                          "data": activity[f"{name}.{pins[0]}"][0],
                          "scan": activity.get(f"{name}.SI", (0, 0))[0],
                          "rate": activity[f"{name}.{pins[0]}"][0] / cycles,
                          "clocked": edges / activity[clock][0]})

    # Fit each cell's internal power to its clock, data and scan-input transitions, over the
    # registers that clk clocks every cycle. No report gives the clock pin's share apart, and
    # the clock term is that share.
    energy, source = {}, {}
    for cell in sorted({register["cell"] for register in registers}):
        fitted = cell
        chosen = [r for r in registers if r["cell"] == fitted and r["clock"] == "clk"
                  and r["clocked"] >= EVERY_CYCLE]
        if len(chosen) < 8:
            fitted = re.sub(r"x\d+_", "x1_", cell)
            chosen = [r for r in registers if r["cell"] == fitted and r["clock"] == "clk"
                      and r["clocked"] >= EVERY_CYCLE]
        if len(chosen) < 8:
            fail(f"{level}: too few registers of {cell} clocked every cycle to fit")
        design = np.array([[r["edges"], r["data"], r["scan"]] for r in chosen])
        power = np.array([r["internal"] for r in chosen])
        energy[cell] = np.linalg.lstsq(design, power, rcond=None)[0][0]
        source[cell] = (fitted, len(chosen))
    for register in registers:
        register["clock_pin"] = energy[register["cell"]] * register["edges"]
    full = activity["clk"][0]
    table(f"{level} ({run}): fitted clock-pin power of a register clocked every cycle of clk",
          ("cell", "uW", "fitted on", "registers"),
          [(cell, energy[cell] * full * 1e6, *source[cell]) for cell in energy],
          ("", ".3f", "", ","))

    order = [label for label, *_ in units] + [label for label, _ in BUFFER_GROUPS] + [
        "traced to no unit"]
    table_rows = []
    for label in order:
        chosen = [r for r in registers if r["unit"] == label]
        if not chosen:
            continue
        table_rows.append((label, len(chosen), sum(r["total"] for r in chosen) * 1e3,
                           sum(r["clock_pin"] for r in chosen) * 1e3,
                           np.mean([r["rate"] for r in chosen]),
                           100 * np.mean([r["clocked"] >= EVERY_CYCLE for r in chosen]),
                           np.mean([r["clocked"] for r in chosen])))
    table_rows.append(("all", len(registers), sum(r["total"] for r in registers) * 1e3,
                       sum(r["clock_pin"] for r in registers) * 1e3,
                       np.mean([r["rate"] for r in registers]),
                       100 * np.mean([r["clocked"] >= EVERY_CYCLE for r in registers]),
                       np.mean([r["clocked"] for r in registers])))
    table(f"{level} ({run}): registers by unit, with data toggles per cycle of their clock",
          ("unit", "registers", "power mW", "fitted clock pin mW", "mean rate",
           "clocked every cycle %", "mean clock enable"), table_rows,
          ("", ",", ".3f", ".3f", ".4f", ".1f", ".3f"))
    return registers


# Find a register's assignments and load conditions in the RTL

def read_rtl(folder):
    files = {}
    for path in sorted(folder.glob("*.sv")):
        for match in re.finditer(r"^\s*module\s+(\w+)", path.read_text(), re.M):
            files[match[1]] = path
    if not files:
        fail(f"no modules in {folder}")
    children = defaultdict(dict)
    starts = re.compile(rf"^\s*({'|'.join(files)})\b", re.M)
    for module, path in files.items():
        text = path.read_text()
        for match in starts.finditer(text):
            at = skip_space(text, match.end())
            if text[at] == "#":
                at = skip_parentheses(text, skip_space(text, at + 1))
            name = re.match(r"\s*(\w+)\s*\(", text[at:])
            if name:
                children[module][name[1]] = match[1]
    return files, children


def skip_space(text, at):
    while text[at].isspace():
        at += 1
    return at


def skip_parentheses(text, at):
    depth = 0
    for index in range(at, len(text)):
        depth += {"(": 1, ")": -1}.get(text[index], 0)
        if depth == 0:
            return index + 1
    fail("unbalanced parameter list")


def split_path(name):
    return re.findall(r"(?:[^.\[]|\[[^\]]*\])+", name)


def register_source(name, top, files, children):
    segments = split_path(re.sub(r"\$.*$", "", name))
    module = top
    for segment in segments[:-1]:
        module = children[module].get(re.sub(r"\[.*$", "", segment), module)
    register = re.sub(r"\[.*$", "", segments[-1])
    path = files[module]
    lines = path.read_text().splitlines()
    found = []
    for number, line in enumerate(lines, 1):
        if re.search(rf"(?<![\w.]){re.escape(register)}\b(\s*\[[^\]]*\])*\s*<=", line):
            found.append((number, *enclosing(lines, number, path)))
    if not found:
        fail(f"no assignment to {register} in {path}")
    return path, found


IF_LINE = re.compile(r"\s*(?:end\s+)?(else\s+)?if\s*\((.*)\)")
ELSE_LINE = re.compile(r"\s*(?:end\s+)?else\b")


def depth(line):
    return len(line) - len(line.lstrip())


def enclosing(lines, number, path):
    # Walk back to the always_ff, keeping the conditions that hold the assignment
    indent = depth(lines[number - 1])
    conditions = []
    for index in range(number - 2, -1, -1):
        line = lines[index]
        if "always_ff" in line:
            return re.search(r"posedge\s+(\w+)", line)[1], conditions
        if not line.strip() or depth(line) >= indent:
            continue
        indent = depth(line)
        branch = IF_LINE.match(line)
        if branch:
            conditions.append(branch[2].strip())
        if (branch and branch[1]) or (not branch and ELSE_LINE.match(line)):
            conditions.extend(f"!({c})" for c in earlier_branches(lines, index, indent))
    fail(f"{path}:{number} is in no always_ff block")


def earlier_branches(lines, index, indent):
    found = []
    for earlier in range(index - 1, -1, -1):
        line = lines[earlier]
        if not line.strip() or depth(line) > indent:
            continue
        branch = IF_LINE.match(line)
        if depth(line) < indent or not (branch or line.strip().startswith("end")):
            break
        if branch:
            found.append(branch[2].strip())
            if not branch[1]:
                break
    return found


def is_reset(condition):
    words = re.findall(r"\w+", condition)
    return len(words) == 1 and any(re.match(r"h?reset|rst", part) for part in words[0].split("_"))


def load_conditions(found):
    # Drop assignments in a reset branch and the reset's own else
    loads = []
    for number, clock, conditions in found:
        if any(is_reset(c) for c in conditions if not c.startswith("!")):
            continue
        kept = [c for c in conditions if not (c.startswith("!") and is_reset(c[2:-1]))]
        loads.append((number, clock, kept))
    return loads


def quiet_groups(level, run, registers, top, files, children, rtl_root):
    groups = defaultdict(list)
    for register in registers:
        key = re.sub(r"(\[\d+\])+$", "", re.sub(r"\$.*$", "", register["name"]))
        groups[re.sub(r"\[\d+\]", "[*]", key)].append(register)
    chosen = []
    for key, members in groups.items():
        rate = np.mean([r["rate"] for r in members])
        every = all(r["clocked"] >= EVERY_CYCLE for r in members)
        if every and rate < QUIET_RATE:
            chosen.append((sum(r["clock_pin"] for r in members), key, members, rate))
    chosen.sort(key=lambda item: -item[0])
    rows = []
    for clock_pin, key, members, rate in chosen:
        path, found = register_source(members[0]["name"], top, files, children)
        loads = load_conditions(found)
        where = f"{path.relative_to(rtl_root)}:{','.join(str(n) for n, *_ in loads)}"
        clocks = sorted({clock for _, clock, _ in loads})
        if loads and all(conditions for *_, conditions in loads):
            text = " | ".join(dict.fromkeys(" & ".join(c) for *_, c in loads))
            verdict = "yes: " + (text if len(text) <= 48 else text[:45] + "...")
        elif any(conditions for *_, conditions in loads):
            verdict = "in some branches"
        else:
            verdict = "no"
        if clocks not in (["clk"], ["hclk"]):
            verdict += f", on gated clock {','.join(clocks)}"
        synthesis = "enable" if any("DFFE" in r["name"] for r in members) else "plain"
        rows.append((key, len(members), rate, clock_pin * 1e3,
                     sum(r["internal"] for r in members) * 1e3, synthesis, where, verdict))
    shown = [row for row in rows if row[3] >= SHOWN_MW]
    table(f"{level} ({run}): register groups clocked every cycle whose data toggles on fewer "
          f"than {QUIET_RATE:.0%} of cycles, {SHOWN_MW * 1e3:.0f} uW of clock-pin power or more",
          ("register", "bits", "rate", "clock pin mW", "internal mW", "synthesized", "RTL",
           "load condition in the RTL"), shown, ("", ",", ".4f", ".4f", ".4f", "", "", ""))
    rest = rows[len(shown):]
    total = sum(row[3] for row in rows)
    with_enable = sum(row[3] for row in rows if row[7].startswith("yes"))
    print(f"  and {len(rest)} smaller groups of {sum(row[1] for row in rest):,} registers with "
          f"{sum(row[3] for row in rest):.3f} mW")
    print(f"  in all {len(rows)} groups, {sum(row[1] for row in rows):,} registers, {total:.3f} mW "
          f"of clock-pin power, {with_enable:.3f} mW of it behind a load condition of the RTL")


# Measure the merge's place

def lane_pin_centre(path, prefix):
    centres, pin = [], None
    for line in need(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["RECT"] and pin and pin.startswith(prefix):
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            centres.append(((x0 + x1) / 2, (y0 + y1) / 2))
            pin = None
    if not centres:
        fail(f"no pin {prefix}* in {path}")
    return np.mean(centres, axis=0)


def centroid(place, names):
    boxes = np.array([place[name] for name in names])
    if boxes.ndim != 2:
        fail("no cells to place a centroid on")
    return ((boxes[:, :2] + boxes[:, 2:]) / 2).mean(axis=0), boxes


# Trace signal nets from register to register through logic and repeaters
class Wiring:
    def __init__(self, components, nets, labels, kind_of, rows, outputs, place):
        self.labels = labels
        self.cells = {name: cell for name, cell, *_ in components}
        self.switching = {row[0]: row[3] for row in rows}
        self.power = {row[0]: row[5] for row in rows}
        self.kind_of = kind_of
        self.driver, self.loads, self.length, self.span = {}, {}, {}, {}
        self.driven = defaultdict(list)
        for name, use, pins, wire in nets:
            if use != "SIGNAL":
                continue
            drivers = [(cell, pin) for cell, pin in pins
                       if cell in self.cells and pin in outputs.get(self.cells[cell], ())]
            if len(drivers) != 1:
                continue
            self.driver[name] = drivers[0]
            self.driven[drivers[0][0]].append(name)
            # Scan pins cross units by location, so they are left out of the data paths
            self.loads[name] = [cell for cell, pin in pins if cell in self.cells
                                and (cell, pin) != drivers[0] and pin not in ("SI", "SE")]
            self.length[name] = wire
            # A lane's pins lie on its edge, far from its centre, so lanes are left out here
            middles = np.array([[(place[cell][0] + place[cell][2]) / 2,
                                 (place[cell][1] + place[cell][3]) / 2]
                                for cell, _ in pins if cell in place and self.cells[cell] != "lane"])
            self.span[name] = (middles.max(axis=0) - middles.min(axis=0)).sum() if len(middles) else 0
        self.reached = {}

    def stops(self, cell):
        return (self.kind_of.get(cell) in ("registers", "memories") or self.cells[cell] == "lane"
                or self.cells[cell].startswith("ICG"))

    def repeater(self, cell):
        return self.labels.get(cell) in ("repair buffers", "hold buffers", "port buffers")

    def downstream(self, net):
        if net not in self.reached:
            self.reached[net] = set()
            found = set()
            for cell in self.loads[net]:
                if self.stops(cell):
                    found.add(self.labels[cell])
                else:
                    for next_net in self.driven[cell]:
                        found |= self.downstream(next_net)
            self.reached[net] = found
        return self.reached[net]

    def leg(self, roots, target):
        chosen = [net for net in roots if target in self.downstream(net)]
        seen, repeaters, logic = set(), set(), set()
        stack = list(chosen)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for cell in self.loads[net]:
                if self.stops(cell):
                    continue
                for next_net in self.driven[cell]:
                    if target in self.downstream(next_net):
                        (repeaters if self.repeater(cell) else logic).add(cell)
                        stack.append(next_net)
        drivers = {self.driver[net][0] for net in seen}
        long = [net for net in seen if self.span[net] >= LONG_UM]
        return {"bits": len(chosen), "nets": len(seen),
                "length": sum(self.length[net] for net in seen),
                "repeaters": len(repeaters), "logic": len(logic),
                "kinds": "/".join(str(sum(self.labels[cell] == label for cell in repeaters))
                                  for label in ("repair buffers", "hold buffers", "port buffers")),
                "switching": sum(self.switching.get(cell, 0.0) for cell in drivers),
                "repeater_power": sum(self.power[cell] for cell in repeaters),
                "long_nets": len(long), "long_length": sum(self.length[net] for net in long),
                "long_span": sum(self.span[net] for net in long),
                "long_switching": sum(self.switching.get(self.driver[net][0], 0.0)
                                      for net in long)}


def merge_study(components, nets, labels, kind_of, rows, outputs, sizes, slacks, units, lane_lef,
                run, layout):
    place = {name: unit_picture.cell_box(cell, x, y, orient, sizes)
             for name, cell, x, y, orient in components}

    # Find the centroid and box of each unit and of the merge's parts
    spots = [(label, [name for name in place if labels[name] == label]) for label, *_ in units]
    spots += [(f"gen_stage[{n}] record registers",
               [name for name in place if name.startswith(f"gen_stage[{n}].u_stage.record_")])
              for n in range(4)]
    spots += [(f"u_merge.gen_fifo[{n}]",
               [name for name in place if name.startswith(f"u_merge.gen_fifo[{n}].")])
              for n in range(4)]
    spots += [("u_merge insert registers", [name for name in place
                                            if name.startswith("u_merge.insert_")]),
              ("u_sorted_queue.gen_entry[0]", [name for name in place
                                               if name.startswith("u_sorted_queue.gen_entry[0].")])]
    centre, unit_rows = {}, []
    for label, names in spots:
        middle, boxes = centroid(place, names)
        centre[label] = middle
        unit_rows.append((label, len(names), *middle, *boxes[:, :2].min(axis=0),
                          *boxes[:, 2:].max(axis=0)))

    # Place the lanes' result pins, mirrored for the lanes placed FN
    pin = lane_pin_centre(lane_lef, "done_")
    width = sizes["lane"][0]
    for name, cell, x, y, orient in components:
        if cell == "lane":
            local_x = width - pin[0] if orient == "FN" else pin[0]
            centre[f"{name} done_* pins"] = np.array([x + local_x, y + pin[1]])
            unit_rows.append((f"{name} done_* pins", 0, x + local_x, y + pin[1], 0, 0, 0, 0))

    # Measure the spine between the lane columns and the foot band under the lanes
    lanes = [(x, y) for _, cell, x, y, _ in components if cell == "lane"]
    spine = (min(x for x, _ in lanes) + width, max(x for x, _ in lanes))
    foot = min(y for _, y in lanes)
    merge_box = [place[name] for name in place if labels[name] == "merge"]
    centre["spine"] = np.array(spine)
    centre["merge x"] = np.array([min(b[0] for b in merge_box), max(b[2] for b in merge_box)])
    centre["die"] = np.array([max(b[2] for b in place.values()), max(b[3] for b in place.values())])
    band = [b for name, b in place.items() if b[3] <= foot and labels[name] not in ("fill", "tap")]
    used = sum((b[2] - b[0]) * (b[3] - b[1]) for b in band)
    band_area = centre["die"][0] * foot
    merge_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in merge_box)
    print(f"\nSpine from x {spine[0]:.1f} to {spine[1]:.1f} um. Foot band from y 0 to {foot:.2f} um, "
          f"{band_area:,.0f} um2 with {used:,.0f} um2 of cells ({100 * used / band_area:.0f}%). "
          f"The merge's cells take {merge_area:,.0f} um2.")
    table(f"engine ({layout}): centroid and bounding box of cells, um (pins: centre only)",
          ("unit or part", "cells", "x", "y", "x0", "y0", "x1", "y1"), unit_rows,
          ("", ",", ".1f", ".1f", ".1f", ".1f", ".1f", ".1f"))

    # Trace the register-to-register legs of the merge's data path
    wiring = Wiring(components, nets, labels, kind_of, rows, outputs, place)

    def registers_of(label):
        return [net for cell in wiring.driven if labels.get(cell) == label and wiring.stops(cell)
                for net in wiring.driven[cell]]

    lane_pins = [name for name, (cell, pin) in wiring.driver.items()
                 if wiring.cells[cell] == "lane" and pin.startswith("done_")]
    intake = "intake, thresholds, query loads"
    legs, worst = {}, {}
    for name, source, target, roots in (
            ("lane done_* pins to lane stages", "lanes", "lane stages", lane_pins),
            ("lane stages to merge", "lane stages", "merge", registers_of("lane stages")),
            ("merge to lane stages", "merge", "lane stages", registers_of("merge")),
            ("merge to sorted queue", "merge", "sorted queue", registers_of("merge")),
            ("inside the merge", "merge", "merge", registers_of("merge")),
            ("intake to merge", intake, "merge", registers_of(intake)),
            ("merge to intake", "merge", intake, registers_of("merge")),
            ("output buffer to merge", "output buffer", "merge", registers_of("output buffer"))):
        legs[name] = wiring.leg(roots, target)

        # Take the worst setup slack of the endpoints whose worst path runs along the leg
        found = [slack for slack, end, start in slacks
                 if labels.get(start.rsplit("/", 1)[0]) == source
                 and labels.get(end.rsplit("/", 1)[0]) == target
                 and (source != "lanes" or "/done_" in start)]
        worst[name] = (min(found) * 1e3 if found else float("nan"), len(found))

    table(f"engine ({layout} wires, {run} power and SS setup slack): register-to-register legs "
          "of the merge's data path, with the switching of every driver on the leg",
          ("leg", "source bits", "nets", "routed um", "um per bit", "repeaters",
           "repair/hold/port", "logic cells", "switching mW", "repeater mW", "endpoints",
           "worst slack ps"),
          [(name, leg["bits"], leg["nets"], leg["length"], leg["length"] / max(leg["bits"], 1),
            leg["repeaters"], leg["kinds"], leg["logic"], leg["switching"] * 1e3,
            leg["repeater_power"] * 1e3, worst[name][1], worst[name][0])
           for name, leg in legs.items()],
          ("", ",", ",", ",.0f", ".1f", ",", "", ",", ".4f", ".4f", ",", ".1f"))
    table(f"the same legs, nets spanning {LONG_UM:.0f} um or more between their pins",
          ("leg", "nets", "routed um", "pin span um", "routed per span", "switching mW"),
          [(name, leg["long_nets"], leg["long_length"], leg["long_span"],
            leg["long_length"] / leg["long_span"] if leg["long_span"] else float("nan"),
            leg["long_switching"] * 1e3) for name, leg in legs.items()],
          ("", ",", ",.0f", ",.0f", ".2f", ".4f"))
    return centre, legs


def placement_options(centre, legs, ports, layout):
    # Move the merge as one block and price the change of each leg by its bits times the
    # change of the Manhattan distance between centroids, at the leg's routed um per pin-span
    # um and its repeaters and switching per routed um of today's long nets
    record_bits = sum(ports[name] for name in ("record_valid", "record_survive", "record_qid",
                                                "record_index", "record_distance")) // 4
    insert_bits = sum(ports[name] for name in ("insert_valid", "insert_marker", "insert_key",
                                                "insert_index"))
    sources = [centre[f"u_lane{n} done_* pins"] for n in range(4)]
    fifos = [centre[f"u_merge.gen_fifo[{n}]"] for n in range(4)]
    insert, queue = centre["u_merge insert registers"], centre["u_sorted_queue.gen_entry[0]"]
    record, inserted = legs["lane stages to merge"], legs["merge to sorted queue"]

    def manhattan(shift):
        lanes = sum(record_bits * np.abs(source - (fifo + shift)).sum()
                    for source, fifo in zip(sources, fifos))
        return lanes, insert_bits * np.abs(queue - (insert + shift)).sum()

    def rates(leg):
        return (leg["long_length"] / leg["long_span"], leg["repeaters"] / leg["long_length"],
                leg["switching"] / leg["long_length"], leg["repeater_power"] / leg["long_length"])

    record_rates, insert_rates = rates(record), rates(inserted)
    record_now, insert_now = manhattan(np.zeros(2))
    print(f"\nMerge placement model with {record_bits} record bits from each lane and "
          f"{insert_bits} insert bits to the queue, {record_now:,.0f} and {insert_now:,.0f} bit-um "
          "between centroids today")

    # Search the shift of least wire in 1 um steps, keeping the merge inside the spine
    low, high = centre["spine"] - centre["merge x"]
    best, best_cost = None, None
    bottom = -min(point[1] for point in fifos + [insert])
    top = centre["die"][1] - max(point[1] for point in fifos + [insert])
    for dy in np.arange(np.ceil(bottom), np.floor(top) + 1, 1.0):
        for dx in np.arange(np.ceil(low), np.floor(high) + 1, 1.0):
            lanes, to_queue = manhattan(np.array([dx, dy]))
            cost = record_rates[0] * lanes + insert_rates[0] * to_queue
            if best_cost is None or cost < best_cost - 1e-9:
                best, best_cost = np.array([dx, dy]), cost
    options = [("foot band, insert registers at queue entry 0", queue - insert),
               ("least wire, inside the spine", best)]
    rows = []
    for label, shift in options:
        lanes, to_queue = manhattan(shift)
        record_change = record_rates[0] * (lanes - record_now)
        insert_change = insert_rates[0] * (to_queue - insert_now)
        changes = [record_change * rate + insert_change * other
                   for rate, other in zip(record_rates[1:], insert_rates[1:])]
        rows.append((label, *(insert + shift), record_change, insert_change,
                     record_change + insert_change, changes[0], changes[1] * 1e3,
                     changes[2] * 1e3, (changes[1] + changes[2]) * 1e3))
    table(f"merge placement options against {layout}, estimated from today's legs",
          ("option", "insert x", "insert y", "record um", "insert um", "wire um", "repeaters",
           "switching mW", "repeater mW", "power mW"), rows,
          ("", ".1f", ".1f", "+,.0f", "+,.0f", "+,.0f", "+.0f", "+.4f", "+.4f", "+.4f"))


def merge_ports(path):
    text = need(path).read_text()
    header = text[text.index("module engine_merge"):text.index(");")]
    rows = []
    for number, line in enumerate(text.splitlines(), 1):
        match = re.match(r"\s*(input|output)\s+logic\s*((?:\[[^\]]+\])*)\s*(\w+)", line)
        if not match or match[3] not in header:
            continue
        bits = 1
        for high, low in re.findall(r"\[(\d+):(\d+)\]", match[2]):
            bits *= int(high) - int(low) + 1
        rows.append((match[3], match[1], bits, number))
    table(f"{path.name}: ports of the merge", ("port", "direction", "bits", "line"), rows,
          ("", "", ",", ""))
    return {name: bits for name, _, bits, _ in rows}


def main():
    parser = argparse.ArgumentParser(description="Power census of the signed-off layouts.")
    parser.add_argument("--build", default="build", help="the build folder of the release")
    parser.add_argument("--rtl", default=str(Path(__file__).resolve().parents[1] / "rtl"))
    parser.add_argument("--limits", default=str(Path(__file__).resolve().parents[1]
                                                / "signoff/lane.limits.toml"))
    parser.add_argument("--lane-run", default="S-L10", help="the lane's sign-off run")
    parser.add_argument("--engine-run", default="S-E9", help="the engine's sign-off run")
    parser.add_argument("--engine-layout", default="E23", help="the engine's layout run")
    args = parser.parse_args()
    build = Path(args.build)
    runs = {"lane": args.lane_run, "engine": args.engine_run}

    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME must point to the flow with the ASAP7 platform")
    lefs = [need(Path(unit_picture.LEF_DIR) / name) for name in unit_picture.KIT_LEFS]
    sizes, outputs = unit_picture.read_lefs(lefs + [need(build / "lane/views/lane.lef")])
    estimates = tomllib.loads(need(Path(args.limits)).read_text())["power"]["macro_mw"]
    print(f"SRAM estimates from {args.limits}: {estimates}")
    rtl_root = Path(args.rtl)
    files, children = read_rtl(rtl_root)

    data = {}
    for level in LEVELS:
        signoff = build / "signoff" / level
        print(f"\nReading the {level} sign-off reports in {signoff}")
        figures = read_figures(signoff / "report.json")
        rows = read_instances(signoff / "power/instances.tsv")
        groups = read_groups(signoff / "power/clocks.log")
        activity = read_activity(signoff / "activity/activity.tcl")
        slacks, sinks = read_timing(signoff / "timing/func/SS/sta.tsv")
        print(f"  {len(rows):,} instances, {len(activity):,} activities, {len(slacks):,} setup "
              "endpoints")

        # Count each lane of the engine at the lane run's total, as the report does
        extra = dict(estimates) if level == "lane" else {"lane": data["lane"]["figures"]["power_mw"]}
        mine, kind_of, estimate = power_by_kind(rows, groups, extra)
        reconcile(level, runs[level], mine, figures)

        print(f"Reading {build / level / 'final' / f'{level}.def'}")
        components, nets = read_def(build / level / "final" / f"{level}.def")
        units = unit_picture.LANE_UNITS if level == "lane" else unit_picture.ENGINE_UNITS
        labels = unit_map(components, nets, units, outputs)
        print(f"  {len(components):,} components, {len(nets):,} nets, "
              f"{sum(n[3] for n in nets):,.0f} um routed")
        data[level] = {"figures": figures, "rows": rows, "kind_of": kind_of, "estimate": estimate,
                       "activity": activity, "sinks": sinks, "slacks": slacks, "labels": labels,
                       "components": components, "nets": nets, "units": units}

    # Print power by kind
    lane, engine = data["lane"], data["engine"]
    lane_sums = kind_rows(lane["rows"], lane["kind_of"], lane["estimate"])
    print_kinds(f"lane ({runs['lane']}): power by kind", lane_sums, lane["figures"]["power_mw"])
    spine_rows = [row for row in engine["rows"] if row[1] != "lane"]
    spine_mw = sum(row[5] for row in spine_rows) * 1e3
    spine_sums = kind_rows(spine_rows, engine["kind_of"], {})
    print_kinds(f"spine alone ({runs['engine']}): power by kind", spine_sums, spine_mw)
    whole = {kind: spine_sums[kind] + 4 * lane_sums[kind] for kind in KINDS}
    whole_mw = sum(values[4] for values in whole.values()) * 1e3
    if abs(whole_mw - engine["figures"]["power_mw"]) > 1e-6:
        fail(f"spine and four lanes give {whole_mw} mW, the report {engine['figures']['power_mw']}")
    print_kinds(f"whole engine ({runs['engine']} spine and four lanes of {runs['lane']}): "
                "power by kind", whole, whole_mw)
    print(f"  spine {spine_mw:.3f} mW + 4 x lane {lane['figures']['power_mw']:.3f} mW = "
          f"{whole_mw:.3f} mW; report.json gives {engine['figures']['power_mw']:.3f} mW")

    # Print power by unit
    lane_units = unit_sums(lane["labels"], lane["units"], lane["rows"], lane["kind_of"],
                           lane["estimate"])
    print_units(f"lane ({runs['lane']}): power by unit", lane_units, lane["figures"]["power_mw"])
    engine_units = unit_sums(engine["labels"], engine["units"], engine["rows"], engine["kind_of"],
                             {})
    engine_units[f"lanes, 4 x {runs['lane']}"] = 4 * sum(lane_units.values())
    print_units(f"engine ({runs['engine']}): power by unit, each lane at the lane run's power",
                engine_units, engine["figures"]["power_mw"])

    # Count cells and leakage by threshold voltage
    for level in LEVELS:
        print_flavours(level, runs[level], data[level]["rows"])

    # List registers and quiet register groups
    clock_mw = {}
    for level, sums, level_mw in (("lane", lane_sums, lane["figures"]["power_mw"]),
                                  ("engine", spine_sums, spine_mw)):
        d = data[level]
        registers = register_table(level, runs[level], d["rows"], d["kind_of"], d["labels"],
                                   d["activity"], d["sinks"], outputs, d["units"])
        quiet_groups(level, runs[level], registers, level, files, children, rtl_root.parent)
        pins_mw = sum(r["clock_pin"] for r in registers) * 1e3
        clock_mw[level] = (sums["clock network"][4] * 1e3, pins_mw,
                           level_mw - sums["memories"][4] * 1e3, level_mw)
    whole_clock = [spine + 4 * lane_value for spine, lane_value in
                   zip(clock_mw["engine"], clock_mw["lane"])]
    table("clock network and the register clock pins (fitted)",
          ("level", "clock network mW", "register clock pins mW", "together mW",
           "share of logic %", "share of all %"),
          [(label, network, pins, network + pins, 100 * (network + pins) / logic,
            100 * (network + pins) / level_mw)
           for label, (network, pins, logic, level_mw) in
           ((f"lane ({runs['lane']})", clock_mw["lane"]),
            (f"spine ({runs['engine']})", clock_mw["engine"]),
            ("whole engine", whole_clock))],
          ("", ".3f", ".3f", ".3f", ".1f", ".1f"))

    # Measure the merge and price other places for it
    ports = merge_ports(rtl_root / "engine_merge.sv")
    centre, legs = merge_study(engine["components"], engine["nets"], engine["labels"],
                               engine["kind_of"], engine["rows"], outputs, sizes,
                               engine["slacks"], engine["units"], build / "lane/views/lane.lef",
                               runs["engine"], args.engine_layout)
    placement_options(centre, legs, ports, args.engine_layout)


if __name__ == "__main__":
    main()
