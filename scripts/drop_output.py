#!/usr/bin/env python3
# ============================================================================
# drop_output.py : turn one output port of a netlist into a wire
# ============================================================================
"""Usage: drop_output.py PORT IN.v OUT.v

The port leaves the module header and its output declaration becomes a wire,
so that its drivers stay and nothing else changes.
"""
import re
import sys

port, source, target = sys.argv[1:4]
text = open(source).read()

header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"drop_output: no module header in {source}")
names = [name.strip() for name in header.group(1).split(",")]
if port not in names:
    sys.exit(f"drop_output: {port} is not a port of {source}")
kept = ",\n    ".join(name for name in names if name != port)
text = text[:header.start(1)] + "\n    " + kept + text[header.end(1):]

declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text, count=1)
if count != 1:
    sys.exit(f"drop_output: no output declaration of {port} in {source}")

open(target, "w").write(text)
