#!/usr/bin/env python3
# Hand-off manifest

import argparse
import hashlib
import json
import os
import subprocess
import sys

LEVELS = ("lane", "engine")
CORNERS = ("slow", "typical", "fast")

# Build folder and sign-off configuration of each level
FOLDERS = {"lane": "lane", "engine": "engine"}
RUNS = {"lane": "lane", "engine": "engine"}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def level_of(name):
    for level in LEVELS:
        if name == level + os.path.splitext(name)[1] or name.startswith(level + "_"):
            return level
    return None


def source_of(name, build):
    """The build file that a hand-off item copies, if it copies one."""
    base, suffix = os.path.splitext(name)
    level = level_of(name)
    if level is None:
        return None
    folder = os.path.join(build, FOLDERS[level])
    views = os.path.join(folder, "views")
    final = os.path.join(folder, "final")
    if suffix == ".odb":
        return os.path.join(folder, "results", "asap7", level, "base", "6_final.odb")
    if suffix in (".gds", ".v"):
        return os.path.join(final, level + suffix)
    if suffix == ".spef":
        return os.path.join(final, level + ".spef")
    if suffix in (".lef", ".lib"):
        return os.path.join(views, base + suffix)
    return None


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True, check=True).stdout.strip()
    return head + (" with uncommitted changes" if changes else "")


def load_runs(build):
    """Each level's whole sign-off run: its verdict, the inputs it read and the layout it judged."""
    runs = {}
    for level in LEVELS:
        path = os.path.join(build, "signoff", RUNS[level], "report.json")
        run = {"report": path, "verdict": None, "inputs": {}, "layout": None}
        if os.path.exists(path):
            with open(path) as stream:
                report = json.load(stream)
            run["verdict"] = report["verdict"]
            run["inputs"] = report.get("inputs", {})
            layout = os.path.join(build, FOLDERS[level], "final", level + ".def")
            judged = run["inputs"].get(layout)
            run["layout"] = judged is not None and os.path.exists(layout) and judged == sha256(layout)
        runs[level] = run
    return runs


def judged_by(name, build, runs):
    """Verdicts of the runs that judged this file or the layout it comes from."""
    verdicts = []
    source = source_of(name, build)
    source_sha = sha256(source) if source and os.path.exists(source) else None
    for level, run in runs.items():
        if run["verdict"] is None:
            continue
        if source in run["inputs"]:
            judged = run["inputs"][source] == source_sha
        else:
            judged = level == level_of(name) and run["layout"]
        if judged:
            verdicts.append(f"{level} {run['verdict']}")
    return ", ".join(verdicts) if verdicts else "missing"


def main():
    parser = argparse.ArgumentParser(description="Write the hand-off manifest")
    parser.add_argument("--build", default="build")
    parser.add_argument("items", nargs="+")
    args = parser.parse_args()

    folder = os.path.dirname(args.items[0])
    runs = load_runs(args.build)
    lines = [
        "# Hand-off manifest, written by make handoff (scripts/handoff_manifest.py)",
        f"commit {commit()}",
    ]
    for level, run in runs.items():
        if run["verdict"] is None:
            lines.append(f"signoff {level} missing (no {run['report']})")
        elif run["layout"]:
            lines.append(f"signoff {level} {run['verdict']} on this layout ({run['report']})")
        else:
            lines.append(f"signoff {level} missing (the run in {run['report']} judged another layout)")
    lines += [
        "note The kit has one extraction rule set, so each level's slow, typical and fast SPEF are copies",
        "note of one extraction of the final layout and carry the same RC values.",
        "note The constraints are written by the timer after the clock tree with all three corners loaded,",
        "note and budgets.txt holds the functional mode.",
        "# file bytes sha256 judged-by",
    ]

    # List every item, failing on one that is missing or empty
    failed = False
    for item in args.items:
        name = os.path.basename(item)
        if not os.path.isfile(item) or os.path.getsize(item) == 0:
            print(f"FAIL {item} is missing or empty")
            failed = True
            continue
        lines.append(f"{name} {os.path.getsize(item)} {sha256(item)} {judged_by(name, args.build, runs)}")
    if failed:
        sys.exit(1)

    path = os.path.join(folder, "MANIFEST")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"Manifest of {len(args.items)} files in {path}")
    for line in lines[1:4]:
        print(line)


if __name__ == "__main__":
    main()
