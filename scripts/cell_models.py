#!/usr/bin/env python3
# --------------------------------------------------------------
# cell_models.py   ASAP7 cell models for every threshold voltage
# --------------------------------------------------------------
# The kit ships four-state models for the RVT cells only. The LVT
# and SLVT cells behave the same, so their modules are written here
# as renamed copies, into the build folder and never the repository.
import glob
import os
import re
import sys

output = sys.argv[1]
source = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
files = sorted(glob.glob(os.path.join(source, "asap7sc7p5t_*.v"))) + [os.path.join(source, "empty.v")]
if len(files) < 6:
    sys.exit(f"cell_models: kit models not found under {source}")

block = re.compile(r"^(primitive|module)\s+(\w+).*?^end\1\b", re.M | re.S)
primitives = {}
modules = {}
for name in files:
    with open(name) as handle:
        text = handle.read()
    for match in block.finditer(text):
        kind, cell = match.group(1), match.group(2)
        table = primitives if kind == "primitive" else modules
        table.setdefault(cell, match.group(0))

# Flops and latches get 10 ps from clock to output. A clock tree
# of zero-delay buffers reaches its sinks in different delta
# cycles, and without this delay a late sink would take the data
# that an early one has just launched.
sequential = re.compile(r"^(DFF|SDF|DHL|DLL)")
for cell, text in modules.items():
    if sequential.match(cell):
        modules[cell] = re.sub(r"\bbuf \(", "buf #(0.01) (", text)

# Each RVT module again under its LVT and SLVT names
with open(output, "w") as handle:
    handle.write("`timescale 1ns/10ps\n")
    for text in primitives.values():
        handle.write(text + "\n\n")
    count = 0
    for cell, text in modules.items():
        if not cell.endswith("_ASAP7_75t_R"):
            continue
        base = cell[: -len("R")]
        for vt in ("R", "L", "SL"):
            handle.write("`celldefine\n" + text.replace(cell, base + vt, 1) + "\n`endcelldefine\n\n")
            count += 1

print(f"cell_models: {count} modules, {len(primitives)} primitives in {output}")
