#!/usr/bin/env python3
# ============================================================================
# netlist_bench.py : an own testbench on the netlist, once for each run
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).parent))
from netlist_sim import cannot_run, simulate, verdict  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="own testbench on the netlist")
    parser.add_argument("--name", required=True, help="name of the check")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--file", action="append", required=True, help="testbench, netlist and models")
    parser.add_argument("--run", action="append", default=[""], help="plusargs of a further run")
    parser.add_argument("--count", help="NAME=PATTERN: +NAME= the netlist's instances of cells matching PATTERN")
    parser.add_argument("--netlist", help="netlist for --count")
    parser.add_argument("--folder", required=True)
    arguments = parser.parse_args()

    counted = []
    if arguments.count:
        name, pattern = arguments.count.split("=", 1)
        if not arguments.netlist or not Path(arguments.netlist).is_file():
            cannot_run(arguments.name, f"no netlist to count {name} in")
        text = Path(arguments.netlist).read_text()
        number = len(re.findall(rf"^\s*(?:{pattern})\s+\S+\s*\(", text, re.M))
        print(f"{name}: {number} instances of {pattern} in {arguments.netlist}")
        counted = [f"+{name}={number}"]

    # Each run ends in "RESULT PASS figure" or "RESULT FAIL figure".
    results = []
    for number, run in enumerate(dict.fromkeys(arguments.run)):
        plusargs = run.split() + counted
        status, text = simulate(arguments.name, arguments.simulator, arguments.top, arguments.file,
                                Path(arguments.folder) / f"run_{number}.log", plusargs)
        lines = [line for line in text.splitlines() if not re.match(r"\S+:\d+: warning:", line)]
        print("\n".join(lines[-12:]))
        found = [line.split(None, 2) for line in lines if line.startswith("RESULT ")]
        if not found or len(found[-1]) < 3:
            cannot_run(arguments.name, f"run '{run}' ended without a result (exit {status})")
        passed = status == 0 and found[-1][1] == "PASS"
        results.append((passed, f"{run or 'base'}: {found[-1][2]}"))

    verdict(arguments.name, all(passed for passed, _ in results), "; ".join(figure for _, figure in results))


if __name__ == "__main__":
    main()
