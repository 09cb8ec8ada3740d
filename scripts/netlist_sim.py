# ============================================================================
# netlist_sim.py : simulator runs and verdicts of the own checks
# ============================================================================

import shlex
import subprocess
import sys
from pathlib import Path


def cannot_run(name, reason):
    print(f"FAIL {name} {reason}", flush=True)
    sys.exit(1)


def verdict(name, ok, figure):
    print(flush=True)
    print(f"{'PASS' if ok else 'FAIL'} {name} {figure}", flush=True)
    sys.exit(0 if ok else 1)


# A window is (from_ps, to_ps, activity file, scope), and delays are
# (min, typ or max, scope, SDF file).
def simulate(name, simulator, top, files, log, plusargs=(), window=None, folder=None, timeout=3600,
             sdf=None):
    for file in files:
        if not Path(file).is_file():
            cannot_run(name, f"missing {file}")
    command = shlex.split(simulator)
    if window:
        command += ["-w", *[str(item) for item in window]]
    if sdf:
        command += ["-sdf", sdf[0], sdf[1], str(Path(sdf[2]).resolve())]
    command += [top, *[str(Path(file).resolve()) for file in files], *plusargs]
    Path(log).parent.mkdir(parents=True, exist_ok=True)
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout, cwd=folder)
    except subprocess.TimeoutExpired:
        cannot_run(name, f"simulation of {top} timed out after {timeout} s")
    Path(log).write_text(result.stdout)
    return result.returncode, result.stdout


def figures(text):
    found = {}
    for line in text.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            found[words[1]] = float(words[2])
    return found
