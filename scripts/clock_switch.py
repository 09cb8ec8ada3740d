#!/usr/bin/env python3
# ============================================================================
# clock_switch.py : clock switch simulation on the netlist's clk_mux cells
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
    arguments = parser.parse_args()

    folder = Path(arguments.folder)
    folder.mkdir(parents=True, exist_ok=True)
    for file in (arguments.netlist, arguments.cells, arguments.bench):
        if not Path(file).is_file():
            cannot_run(NAME, f"missing {file}")
    outputs = directions(Path(arguments.cells).read_text())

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

    status, text = simulate(NAME, arguments.simulator, "clk_switch_tb",
                            [arguments.bench, str(extracted), arguments.cells],
                            folder / "clock_switch.log", timeout=600)
    print(text.rstrip())
    phases = re.search(r"clk_core phases checked: (\d+), shortest ([0-9.]+) ns", text)
    passed = status == 0 and text.rstrip().splitlines()[-1:] == ["PASS"] and phases is not None
    short = [float(value) for value in re.findall(r"clk_core phase of ([0-9.]+) ns", text)]
    if phases:
        figure = f"shortest clk_core phase {phases.group(2)} ns of {phases.group(1)}"
    elif short:
        figure = f"{len(short)} clk_core phases under 0.5 ns, shortest {min(short):.3f} ns, run cut off (exit {status})"
    else:
        figure = f"no phase count, exit {status}"
    verdict(NAME, passed, figure)


if __name__ == "__main__":
    main()
