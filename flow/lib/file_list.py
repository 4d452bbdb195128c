#!/usr/bin/env python3
# --------------------------------------------------------------
# file_list.py   RTL file list of one level
# --------------------------------------------------------------
import glob
import json
import os
import sys

design_file, root = sys.argv[1], sys.argv[2]
path = os.path.join(root, design_file)

# Optional: a level whose own files are left out, and files kept anyway
hardened = sys.argv[3] if len(sys.argv) > 3 else None
shared = sys.argv[4:]

# Until the level has a design file, read every RTL file, package first
if os.path.exists(path):
    with open(path) as handle:
        patterns = json.load(handle)["files"]
    files = []
    for pattern in patterns:
        for name in sorted(glob.glob(os.path.join(root, pattern))):
            name = os.path.relpath(name, root)
            if name not in files:
                files.append(name)
else:
    package = "rtl/crag_pkg.sv"
    others = sorted(os.path.relpath(name, root) for name in glob.glob(os.path.join(root, "rtl", "*.sv")))
    files = [package] + [name for name in others if name != package]

# A hardened level is read from its views, so its RTL stays out
if hardened:
    with open(os.path.join(root, hardened)) as handle:
        patterns = json.load(handle)["files"]
    own = set()
    for pattern in patterns:
        own.update(os.path.relpath(name, root) for name in glob.glob(os.path.join(root, pattern)))
    files = [name for name in files if name not in own or name in shared]

print(" ".join(os.path.join(root, name) for name in files))
