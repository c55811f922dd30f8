#!/usr/bin/env python3
import json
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
json.dump(design, open(target, "w"), indent=2)
open(target, "a").write("\n")
