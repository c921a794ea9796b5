#!/usr/bin/env python3
# SLVT share and IR-drop sum across the levels
"""Checks two targets that the sign-off command does not measure across the levels:
the SLVT share of each level's final netlist (at most 28% of its cells) and the sum of
the lane's and the engine's static IR drop on each rail (at most 3% of the supply).

Usage: scripts/check_totals.py [--lane-netlist F] [--engine-netlist F]
                               [--lane-report F] [--engine-report F]
"""

import argparse
import json
import re
import sys

SLVT_LIMIT_PCT = 28.0
IR_LIMIT_PCT = 3.0
CELL = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
DROP = re.compile(r"^\s*([0-9.]+)\s*%")

passed = 0
failed = 0


def result(ok, text):
    global passed, failed
    print(("PASS " if ok else "FAIL ") + text)
    if ok:
        passed += 1
    else:
        failed += 1


def slvt_share(path):
    # Count kit cells by threshold flavour, leaving out macros and the lane block
    total = 0
    slvt = 0
    with open(path) as netlist:
        for line in netlist:
            match = CELL.match(line)
            if not match or not match.group(1).endswith(("_R", "_L", "_SL")):
                continue
            total += 1
            if match.group(1).endswith("_SL"):
                slvt += 1
    if total == 0:
        raise ValueError(f"no kit cell found in {path}")
    return slvt, total


def rail_drops(path):
    with open(path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError(f"{path} has no ir check")
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if not match:
            raise ValueError(f"{path}: cannot read the drop of {name}: {item.get('text')!r}")
        drops[name.split("/", 1)[1]] = float(match.group(1))
    if not drops:
        raise ValueError(f"{path} gives no drop per rail")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-netlist", default="build/lane/final/lane.v")
    parser.add_argument("--engine-netlist", default="build/engine/final/engine.v")
    parser.add_argument("--lane-report", default="build/signoff/lane/report.json")
    parser.add_argument("--engine-report", default="build/signoff/engine/report.json")
    arguments = parser.parse_args()

    # SLVT share of each level
    for level, path in (("lane", arguments.lane_netlist), ("engine", arguments.engine_netlist)):
        try:
            slvt, total = slvt_share(path)
        except (OSError, ValueError) as error:
            result(False, f"{level} SLVT share: {error}")
            continue
        share = 100.0 * slvt / total
        result(share <= SLVT_LIMIT_PCT, f"{level} SLVT share {share:.1f}% ({slvt} of {total} cells, at most {SLVT_LIMIT_PCT:.0f}%)")

    # IR drop of both levels added rail by rail
    try:
        lane = rail_drops(arguments.lane_report)
        engine = rail_drops(arguments.engine_report)
    except (OSError, ValueError) as error:
        result(False, f"IR-drop sum: {error}")
    else:
        if set(lane) != set(engine):
            result(False, f"IR-drop sum: rails differ between the levels ({sorted(lane)} and {sorted(engine)})")
        for rail in sorted(set(lane) & set(engine)):
            total = lane[rail] + engine[rail]
            result(total <= IR_LIMIT_PCT, f"{rail} drop {lane[rail]:.2f}% in the lane + {engine[rail]:.2f}% in the engine = {total:.2f}% (at most {IR_LIMIT_PCT:.0f}%)")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
