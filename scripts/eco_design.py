#!/usr/bin/env python3
"""Design description of the ECO's engine, from the patched copy's own."""
import json
import sys

source, prefix, out = sys.argv[1], sys.argv[2].rstrip("/"), sys.argv[3]
design = json.load(open(source))


def moved(path):
    return f"{prefix}/{path}"


# Point the RTL, the bench, its stimulus and the model at the patched copy
design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [moved(path) for path in bench["data"]]
bench["plusargs"] = [f"{run} +cases={prefix}/tests/cases" for run in bench["plusargs"]]
design["model"] = moved(design["model"])

with open(out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"wrote {out}: {len(design['files'])} RTL files, {len(bench['plusargs'])} bench runs, from {source}")
