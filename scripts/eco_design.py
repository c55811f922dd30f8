#!/usr/bin/env python3
import json
import os
import sys

source, copy, target = sys.argv[1:]
design = json.load(open(source))
folders = ("rtl", "tb", "model")


# Sources of the copy
def moved(path):
    return f"{copy}/{path}" if path.split("/")[0] in folders else path


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["model"] = moved(design["model"])

# Bench runs of the release
# The sign-off takes at most twelve runs, and release 2.0 has twelve, so the new runs follow the register runs
# (+test=ahb,ring_low) in the same simulation, each from a reset of its own.
listed = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco", "bench_runs")
added = [line.strip() for line in open(listed) if line.strip()]
runs = design["bench"]["plusargs"]
register_runs = [k for k, entry in enumerate(runs) if entry.split()[0].split(",")[0] == "+test=ahb"]
if added and len(register_runs) != 1:
    sys.exit(f"eco_design.py: {len(register_runs)} bench entries start with +test=ahb in {source}, expected 1")
if added:
    k = register_runs[0]
    words = runs[k].split()
    runs[k] = " ".join([",".join([words[0]] + added)] + words[1:])

json.dump(design, open(target, "w"), indent=2)
open(target, "a").write("\n")
