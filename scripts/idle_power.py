#!/usr/bin/env python3
# ============================================================================
# idle_power.py : workload activity of the netlist for the idle-power check
# ============================================================================

import argparse
import os
import shlex
import subprocess
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).parent))
from netlist_sim import cannot_run, figures, simulate  # noqa: E402

NAME = "idle_power"
IDLE_CYCLES = 64


def main():
    parser = argparse.ArgumentParser(description="idle power against full load")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--layout-tool", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--file", action="append", default=[], help="models, package and bench")
    parser.add_argument("--top", default="ats_tracer_tb")
    parser.add_argument("--scope", default="ats_tracer_tb/dut")
    parser.add_argument("--period-ns", type=float, default=1.0)
    parser.add_argument("--folder", required=True)
    arguments = parser.parse_args()

    folder = Path(arguments.folder)
    folder.mkdir(parents=True, exist_ok=True)
    files = arguments.file + [arguments.netlist]

    # Whole workload run, which gives the windows
    status, text = simulate(NAME, arguments.simulator, arguments.top, files,
                            folder / "workload.log", ["+test=workload"])
    bench = [line.strip() for line in text.splitlines() if line.startswith("BENCH")]
    if status != 0 or bench[-1:] != ["BENCH PASS"] or "BENCH FAIL" in bench:
        cannot_run(NAME, f"workload run on the netlist failed (exit {status}), see {folder}/workload.log")
    found = figures(text)
    needed = ("fullload_start_ns", "fullload_end_ns", "idle_start_ns", "idle_end_ns")
    if any(key not in found for key in needed):
        cannot_run(NAME, "the workload run printed no window figures")
    for key in needed:
        print(f"{key:22s} {found[key]:10.1f}")

    # The idle window must open 64 cycles after the last header, which
    # leaves at the end of the full-load window.
    gap = (found["idle_start_ns"] - found["fullload_end_ns"]) / arguments.period_ns
    print(f"{'idle window opens':22s} {gap:10.1f} cycles after the last header window")
    if gap < IDLE_CYCLES - 0.01:
        cannot_run(NAME, f"idle window opens {gap:.1f} cycles after the last header, not {IDLE_CYCLES}")

    # Activity of each window, by pin
    activity = {}
    for window, start, end in (("full", "fullload_start_ns", "fullload_end_ns"),
                               ("idle", "idle_start_ns", "idle_end_ns")):
        by_net = folder / f"{window}_nets.saif"
        from_ps = round(found[start] * 1000)
        to_ps = round(found[end] * 1000)
        status, _ = simulate(NAME, arguments.simulator, arguments.top, files, folder / f"{window}.log",
                             ["+test=workload"], window=(from_ps, to_ps, by_net.resolve(),
                                                         arguments.scope.replace("/", ".")))
        if status != 0:
            cannot_run(NAME, f"{window} window run failed, see {folder}/{window}.log")
        activity[window] = folder / f"{window}.saif"
        result = subprocess.run([sys.executable, str(Path(__file__).parent / "saif_pins.py"),
                                 "--saif", str(by_net), "--scope", arguments.scope,
                                 "--netlist", arguments.netlist, "--output", str(activity[window])],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        print(result.stdout.strip())
        if result.returncode != 0:
            cannot_run(NAME, f"{window} activity not mapped onto pins")

    # No header in the idle window
    idle_text = (folder / "idle_nets.saif").read_text()
    for line in idle_text.splitlines():
        if line.startswith("(hdr_valid") and "(T1 0)" not in line:
            cannot_run(NAME, f"a header arrives in the idle window: {line.strip()}")

    # Power by the layout tool, which prints the verdict
    environment = dict(os.environ, CHECK_SAIF_FULL=str(activity["full"]),
                       CHECK_SAIF_IDLE=str(activity["idle"]))
    sys.stdout.flush()
    result = subprocess.run(shlex.split(arguments.layout_tool) + ["scripts/idle_power.tcl"], env=environment)
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
