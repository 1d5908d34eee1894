#!/usr/bin/env python3
# Design description of the patched sources

import json
import sys

design_file, source_dir = sys.argv[1], sys.argv[2]
design = json.load(open(design_file))

# Point RTL and bench at the patched copy
design["files"] = [f"{source_dir}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{source_dir}/{name}" for name in design["bench"]["files"]]

json.dump(design, sys.stdout, indent=2)
print()
