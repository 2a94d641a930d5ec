#!/usr/bin/env python3
"""Point the patched copy's design.json at the patched files.

Usage: design_json.py BUILT FINAL

BUILT is the folder in which the copy was patched, and FINAL the folder it will be moved to. Every
path in design.json that names a file of the copy is given the prefix FINAL, and the others (the
specification, the flow settings and the constraints) keep naming the project's own files.
"""

import json
import os
import sys


def moved(value, built, final):
    if isinstance(value, dict):
        return {key: moved(item, built, final) for key, item in value.items()}
    if isinstance(value, list):
        return [moved(item, built, final) for item in value]
    if isinstance(value, str) and os.path.isfile(os.path.join(built, value)):
        return os.path.join(final, value)
    return value


def main():
    built, final = sys.argv[1], sys.argv[2]
    path = os.path.join(built, "design.json")
    with open(path) as handle:
        design = json.load(handle)
    design = moved(design, built, final)
    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
