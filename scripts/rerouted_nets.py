#!/usr/bin/env python3
"""Nets whose wires or pins differ between two DEF files of one level."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("changed")
parser.add_argument("--change", help="the change's record, whose nets with other pins are compared with the list")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def read_nets(path):
    """Each net's text in the NETS section, and its USE."""
    nets = {}
    text = open(path).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"FAIL no NETS section in {path}")
    for statement in text[start:end].split(";")[1:]:
        statement = statement.strip()
        if not statement.startswith("- "):
            continue
        name = statement.split()[1]
        use = re.search(r"\+ USE (\w+)", statement)
        nets[name] = (" ".join(statement.split()), use.group(1) if use else "SIGNAL")
    if not nets:
        sys.exit(f"FAIL no nets read from {path}")
    return nets


base = read_nets(args.base)
changed = read_nets(args.changed)
print(f"nets: {len(base)} in {args.base}, {len(changed)} in {args.changed}")

# Unescape DEF names as the change's record writes them
rerouted = sorted(name for name in set(base) | set(changed) if base.get(name, ("",))[0] != changed.get(name, ("",))[0])
clocks = [name for name in rerouted if changed.get(name, base.get(name))[1] == "CLOCK"]
with open(args.out, "w") as handle:
    handle.write(f"# Nets of {args.changed} whose wires or pins differ from {args.base}, written by scripts/rerouted_nets.py\n")
    for name in rerouted:
        handle.write(f"rerouted {name} {changed.get(name, base.get(name))[1]}\n")
print(f"rerouted: {len(rerouted)} nets, {len(clocks)} clock nets {clocks}")

# Compare with the record's nets with other pins
if args.change:
    record = {line.split()[1] for line in open(args.change) if line.startswith("net ")}
    plain = {name.replace("\\", "") for name in rerouted}
    record_plain = {name.replace("\\", "") for name in record}
    print(f"record: {len(record)} nets with other pins, {len(record_plain & plain)} of them rerouted, "
          f"{len(record_plain - plain)} not, {len(plain - record_plain)} rerouted nets not in the record")
    for name in sorted(plain - record_plain):
        print(f"  rerouted, not in the record: {name}")
    for name in sorted(record_plain - plain):
        print(f"  in the record, not rerouted: {name}")
