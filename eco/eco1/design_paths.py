"""Prints the patched copy's design.json with its RTL and bench sources named from the project's root.

Sign-off reads every path in design.json from the project's root, so the copy's own sources would
otherwise resolve to the released files. Cases, model and specification stay the released ones.
usage: design_paths.py COPY
"""
import json
import sys

copy = sys.argv[1].rstrip("/")
design = json.load(open(f"{copy}/design.json"))
design["files"] = [f"{copy}/{name}" for name in design["files"]]
design["inc"] = [f"{copy}/{name}" for name in design["inc"]]
design["bench"]["files"] = [f"{copy}/{name}" for name in design["bench"]["files"]]
design["bench"]["inc"] = [f"{copy}/{name}" for name in design["bench"]["inc"]]
json.dump(design, sys.stdout, indent=2)
sys.stdout.write("\n")
