#!/usr/bin/env python3
# ============================================================================
# clock_switch.py : clock switch simulation with routed delays
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).parent))
from netlist_sim import cannot_run, simulate, verdict  # noqa: E402

NAME = "clock_switch"
PORTS_IN = ("clk_link", "clk_mem", "scan_clk", "mode_replay", "scan_mode", "rst_core_n")
PORTS_OUT = {"clk_core": "u_clk_mux.u_core_test_mux", "clk_mem_root": "u_clk_mux.u_mem_test_mux"}
OUTPUT_PIN = "Y"

IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
STATEMENT = re.compile(rf"^\s*({IDENTIFIER})\s*({IDENTIFIER})\s*\((\s*\..*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(rf"\.(\w+)\s*\(\s*({IDENTIFIER}(?:\s*\[\d+\])?)?\s*\)")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def sdf_plain(name):
    return re.sub(r"\\(.)", r"\1", name.strip())


SDF_CELL = re.compile(r'^ \(CELL\n  \(CELLTYPE "[^"]*"\)\n  \(INSTANCE ?([^)\n]*)\)\n', re.M)
SDF_WIRE = re.compile(r"^ *\(INTERCONNECT (\S+) (\S+) .*\)$", re.M)


# The chosen cells' entries of a whole layout's SDF, and the wires between
# them and the ports
def sdf_subset(source, chosen, ports, target):
    text = source.read_text()
    starts = list(SDF_CELL.finditer(text))
    if not starts:
        cannot_run(NAME, f"no CELL entry in {source}")
    ending = text.rindex(")")
    head = text[:starts[0].start()]
    cells = []
    wires = []
    for number, start in enumerate(starts):
        end = starts[number + 1].start() if number + 1 < len(starts) else ending
        instance = sdf_plain(start.group(1))
        if instance == "":
            for wire in SDF_WIRE.finditer(text, start.start(), end):
                ends = [sdf_plain(pin) for pin in wire.groups()]
                if all(pin.rpartition("/")[0] in chosen or pin in ports for pin in ends):
                    wires.append(wire.group(0))
        elif instance in chosen:
            cells.append(text[start.start():end].rstrip("\n"))
    top = [" (CELL", '  (CELLTYPE "clk_mux")', "  (INSTANCE)", "  (DELAY", "   (ABSOLUTE",
           *wires, "   )", "  )", " )"]
    target.write_text(head + "\n".join(top + cells) + "\n)\n")
    return len(cells), len(wires)


def delayed_cells(sdf):
    return {sdf_plain(match.group(1)) for match in SDF_CELL.finditer(sdf.read_text())}


# Output pins of every cell model
def directions(models):
    outputs = {}
    for module, body in re.findall(r"^module\s+(\w+)\s*\(.*?\);(.*?)^endmodule", models, re.S | re.M):
        names = re.findall(r"^\s*output\s+(?:reg\s+)?([\w\s,]+);", body, re.M)
        outputs[module] = {pin.strip() for group in names for pin in group.split(",")}
    return outputs


def main():
    parser = argparse.ArgumentParser(description="clock switch simulation on the netlist")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True, help="cell models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--sdf", action="append", required=True, metavar="CORNER:MTM=FILE",
                        help="routed delays of one corner and the triple value it takes")
    arguments = parser.parse_args()

    folder = Path(arguments.folder)
    folder.mkdir(parents=True, exist_ok=True)
    corners = []
    for given in arguments.sdf:
        match = re.fullmatch(r"(\w+):(min|typ|max)=(.+)", given)
        if match is None:
            cannot_run(NAME, f"--sdf {given} is not CORNER:MTM=FILE")
        corners.append(match.groups())
    for file in (arguments.netlist, arguments.cells, arguments.bench, *[file for _, _, file in corners]):
        if not Path(file).is_file():
            cannot_run(NAME, f"missing {file}")
    models = Path(arguments.cells).read_text()
    outputs = directions(models)
    # Cells with a specify path, which the SDF must give delays
    timed = set()
    for module, body in re.findall(r"^module\s+(\w+)\s*\(.*?\);(.*?)^endmodule", models, re.S | re.M):
        if re.search(r"^\s*specify\b.*?[=*]>.*?^\s*endspecify", body, re.S | re.M):
            timed.add(module)

    # Instances with their raw text and pins
    instances = {}
    driver = {}
    for match in STATEMENT.finditer(Path(arguments.netlist).read_text()):
        master, instance, connections = match.groups()
        master = master.strip()
        if master == "module":
            continue
        if master not in outputs:
            if master.startswith("fake"):
                continue
            cannot_run(NAME, f"no model of {master}")
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(connections) if net}
        instances[plain(instance)] = (master, match.group(0).strip(), pins)
        for pin, net in pins.items():
            if pin in outputs[master]:
                driver[net] = plain(instance)
    if not instances:
        cannot_run(NAME, "no instances in the netlist")

    # The mux cells and every cell in front of them, back to the ports
    keep = [name for name in instances if name.startswith("u_clk_mux.")]
    for name in PORTS_OUT.values():
        if name not in instances:
            cannot_run(NAME, f"no {name} in the netlist")
    waiting = list(keep)
    chosen = set(keep)
    ports = set()
    while waiting:
        master, _, pins = instances[waiting.pop()]
        for pin, net in pins.items():
            if pin in outputs[master]:
                continue
            source = driver.get(net)
            if source is None:
                if re.fullmatch(r"1'b[01]", net):
                    continue
                if plain(net) not in PORTS_IN:
                    cannot_run(NAME, f"the mux reaches port or undriven net {plain(net)}")
                ports.add(plain(net))
                continue
            source_master = instances[source][0]
            if source not in chosen:
                if re.match(r"(SDF|DFF|DHL|DLL|ICG)", source_master):
                    cannot_run(NAME, f"the mux takes a register output from {source}")
                chosen.add(source)
                waiting.append(source)

    # Module of the same ports as the RTL's clk_mux
    nets = set()
    for name in chosen:
        nets.update(net for net in instances[name][2].values() if not re.fullmatch(r"1'b[01]", net))
    wires = sorted(net for net in nets if plain(net) not in PORTS_IN)
    lines = ["module clk_mux (", "  input  clk_link,", "  input  clk_mem,", "  input  scan_clk,",
             "  input  mode_replay,", "  input  scan_mode,", "  input  rst_core_n,",
             "  output clk_core,", "  output clk_mem_root", ");"]
    lines += [f"  wire {net if net.startswith(chr(92)) else net.replace('[', '_').replace(']', '_')} ;"
              for net in wires]
    for name in sorted(chosen):
        text = instances[name][1]
        for net in wires:
            if not net.startswith("\\") and "[" in net:
                text = text.replace(f"({net})", f"({net.replace('[', '_').replace(']', '_')})")
        lines.append("  " + text)
    for port, cell in PORTS_OUT.items():
        net = instances[cell][2][OUTPUT_PIN]
        lines.append(f"  assign {port} = {net};")
    lines.append("endmodule")
    extracted = folder / "clk_mux_netlist.v"
    extracted.write_text("\n".join(lines) + "\n")
    print(f"clk_mux from the netlist: {len(keep)} mux cells and {len(chosen) - len(keep)} cells "
          f"in front of them, ports {', '.join(sorted(ports))}")
    for name in sorted(chosen):
        print(f"  {instances[name][0]:28s} {name}")

    # One run for each corner, with the routed delays of the cells kept
    results = []
    for corner, mtm, sdf in corners:
        kept = folder / f"clk_mux_{corner}.sdf"
        cells, wires = sdf_subset(Path(sdf), chosen, set(ports), kept)
        print(f"{corner}: {cells} cells and {wires} wires of {sdf} kept in {kept}")
        missing = sorted(name for name in chosen - delayed_cells(kept) if instances[name][0] in timed)
        if missing:
            cannot_run(NAME, f"{corner}: {len(missing)} timed cells have no delays in {sdf}, "
                             f"such as {missing[0]}")
        status, text = simulate(NAME, arguments.simulator, "clk_switch_tb",
                                [arguments.bench, str(extracted), arguments.cells],
                                folder / f"clock_switch_{corner}.log", timeout=600,
                                sdf=(mtm, "clk_switch_tb.dut", str(kept)))
        print(text.rstrip())
        results.append((corner, status, text, cells, wires))

    passed = True
    figures = []
    for corner, status, text, cells, wires in results:
        annotated = re.search(r"^SDF annotated: cells (\d+) of (\d+), paths (\d+) of (\d+), "
                              r"wires (\d+) of (\d+), instances short of full (\d+)$", text, re.M)
        phases = re.search(r"clk_core phases checked: (\d+), shortest ([0-9.]+) ns, "
                           r"in steady state ([0-9.]+) ns, around a switch ([0-9.]+) ns", text)
        short = [float(value) for value in re.findall(r"clk_core phase of ([0-9.]+) ns", text)]
        if annotated is None:
            passed = False
            figures.append(f"{corner} no annotation count, exit {status}")
            continue
        matched, listed, applied, paths, joined, listed_wires, partial = (int(value) for value in annotated.groups())
        # The file's first entry holds the wires
        if (matched != listed or listed != cells + 1 or applied != paths or paths == 0
                or joined != listed_wires or listed_wires != wires or partial):
            passed = False
            figures.append(f"{corner} SDF not annotated in full (cells {matched} of {cells + 1}, paths "
                           f"{applied} of {paths}, wires {joined} of {wires}, {partial} instances short)")
            continue
        ok = status == 0 and "PASS" in text.splitlines() and phases is not None
        passed = passed and ok
        if phases:
            figures.append(f"{corner} shortest clk_core phase {phases.group(2)} ns of {phases.group(1)} "
                           f"({phases.group(3)} ns in steady state, {phases.group(4)} ns around a switch), "
                           f"{len(short)} under 0.5 ns")
        elif short:
            figures.append(f"{corner} {len(short)} clk_core phases under 0.5 ns, shortest {min(short):.3f} ns, "
                           f"run cut off (exit {status})")
        else:
            figures.append(f"{corner} no phase count, exit {status}")
    verdict(NAME, passed, "; ".join(figures))


if __name__ == "__main__":
    main()
