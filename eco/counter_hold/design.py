#!/usr/bin/env python3
"""Write the design file of the patched copy: its RTL and bench files in place of the base's."""
import json
import os
import sys

base_path, copy_root = sys.argv[1], sys.argv[2]
design = json.load(open(base_path))


def patched(path):
    copy = os.path.join(copy_root, path)
    if not os.path.isfile(copy):
        sys.exit(f"design.py: {copy} is missing from the patched copy")
    return copy


design["files"] = [patched(path) for path in design["files"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
design["model"] = patched(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
