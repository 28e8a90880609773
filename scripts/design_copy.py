#!/usr/bin/env python3
# =============================================================================
# design_copy.py: design file of a patched copy of the sources
# =============================================================================

import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--copy", required=True)
args = parser.parse_args()

project = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
copy = os.path.relpath(os.path.abspath(args.copy), project)
path = os.path.join(project, copy, "design.json")
design = json.load(open(path))

# Sources, bench and model are read from the copy. The specification, the
# flow and the macro list stay the project's, since paths count from the
# project's root.
def moved(name):
    target = os.path.join(copy, name)
    if not os.path.exists(os.path.join(project, target)):
        sys.exit(f"design_copy: {target} is missing")
    return target

design["files"] = [moved(name) for name in design["files"]]
design["inc"] = [moved(name) for name in design["inc"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["bench"]["inc"] = [moved(name) for name in design["bench"]["inc"]]
design["bench"]["data"] = [moved(name) for name in design["bench"]["data"]]
design["model"] = moved(design["model"])

with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"design_copy: {os.path.join(copy, 'design.json')} reads {len(design['files'])} sources from {copy}")
