#!/usr/bin/env python3
import json
import os
import sys

copy, description = sys.argv[1], sys.argv[2]
path = os.path.join(copy, description)
with open(path) as source:
    design = json.load(source)

for key in ("files", "inc"):
    design[key] = [os.path.join(copy, name) for name in design.get(key, [])]
if "model" in design:
    design["model"] = os.path.join(copy, design["model"])
for key in ("files", "inc", "data"):
    design["bench"][key] = [os.path.join(copy, name) for name in design["bench"].get(key, [])]
with open(path, "w") as target:
    json.dump(design, target, indent=2)
    target.write("\n")
