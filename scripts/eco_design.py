#!/usr/bin/env python3
# ============================================================================
# eco_design.py : design description of the patched source copy
# ============================================================================
"""Reads design.json on stdin and writes it with every path that names a
file of the patched copy moved into that copy. Other paths stay as they are."""

import json
import os
import sys


def moved(value, copy):
    if isinstance(value, str):
        if os.path.isfile(os.path.join(copy, value)):
            return os.path.join(copy, value)
        return value
    if isinstance(value, list):
        return [moved(item, copy) for item in value]
    if isinstance(value, dict):
        return {key: moved(item, copy) for key, item in value.items()}
    return value


def main():
    if len(sys.argv) != 2 or not os.path.isdir(sys.argv[1]):
        sys.exit("usage: eco_design.py COPY_FOLDER < design.json > design.json")
    copy = sys.argv[1].rstrip("/")
    design = json.load(sys.stdin)
    result = moved(design, copy)
    if result.get("files") == design.get("files"):
        sys.exit("eco_design: no source file of the description lies in " + copy)
    json.dump(result, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
