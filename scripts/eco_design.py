#!/usr/bin/env python3
"""Design file of a level for the ECO's sign-off: RTL and bench from the patched copy."""

import json
import os
import sys

design_path, tree = sys.argv[1], sys.argv[2]
with open(design_path) as file:
    design = json.load(file)

def patched(path):
    copy = os.path.join(tree, path)
    if not os.path.exists(copy):
        sys.exit(f"eco_design: {copy} is missing from the patched copy")
    return copy

design["files"] = [patched(path) for path in design["files"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
json.dump(design, sys.stdout, indent=2)
print()
