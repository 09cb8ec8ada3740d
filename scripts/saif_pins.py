#!/usr/bin/env python3
# ============================================================================
# saif_pins.py : net activity of a flat netlist onto cell pins
# ============================================================================
import argparse
import re
import sys

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\((\s*\..*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(rf"\.(\w+)\s*\(\s*({IDENTIFIER}(?:\s*\[\d+\])?)?\s*\)")
TOKEN = re.compile(r"\(|\)|(?:\\.|[^\s()\\])+")


# Verilog or SAIF name without its escapes
def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        return re.sub(r"\s+(\[\d+\])$", r"\1", name[1:])
    return re.sub(r"\\(.)", r"\1", name).replace(" ", "")


def escaped(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def parse_saif(path):
    tokens = TOKEN.findall(open(path).read())
    position = 0

    def node():
        nonlocal position
        assert tokens[position] == "("
        position += 1
        items = []
        while tokens[position] != ")":
            if tokens[position] == "(":
                items.append(node())
            else:
                items.append(tokens[position])
                position += 1
        position += 1
        return items

    return node()


def find_scope(tree, scope):
    level = tree
    for name in scope:
        found = None
        for item in level:
            if isinstance(item, list) and item[:1] == ["INSTANCE"] and plain(item[1]) == name:
                found = item
        if found is None:
            sys.exit(f"saif_pins: no instance {name} in the activity file")
        level = found
    return level


def main():
    parser = argparse.ArgumentParser(description="net activity onto cell pins")
    parser.add_argument("--saif", required=True, help="activity by net")
    parser.add_argument("--scope", required=True, help="instance path of the design, separated by /")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--least", type=float, default=95.0, help="least share of pins annotated, in %%")
    arguments = parser.parse_args()

    # Net records of the design's scope
    tree = parse_saif(arguments.saif)
    duration = None
    for item in tree:
        if isinstance(item, list) and item[:1] == ["DURATION"]:
            duration = item[1]
    if duration is None:
        sys.exit("saif_pins: no DURATION in the activity file")
    records = {}
    for item in find_scope(tree, arguments.scope.split("/")):
        if isinstance(item, list) and item[:1] == ["NET"]:
            for net in item[1:]:
                records[plain(net[0])] = net[1:]
    if not records:
        sys.exit("saif_pins: no net records in the design's scope")

    # The simulator writes a flat netlist's activity by net, and the timer
    # reads it by instance pin, so each pin takes the record of its net.
    text = open(arguments.netlist).read()
    module = re.search(r"^module\s.*?^endmodule", text, re.S | re.M)
    if module is None:
        sys.exit("saif_pins: no module in the netlist")
    pins = 0
    annotated = 0
    out = []
    for match in INSTANCE.finditer(module.group(0)):
        master, instance, connections = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        entries = []
        for pin, net in CONNECTION.findall(connections):
            if not net:
                continue
            pins += 1
            record = records.get(plain(net))
            if record is None:
                continue
            annotated += 1
            fields = " ".join(f"({' '.join(field)})" for field in record)
            entries.append(f"({pin} {fields})")
        if entries:
            out.append(f"(INSTANCE {escaped(plain(instance))}\n(NET\n" + "\n".join(entries) + "\n)\n)\n")
    if pins == 0:
        sys.exit("saif_pins: no cell pins in the netlist")
    share = 100.0 * annotated / pins
    print(f"saif_pins: {annotated} of {pins} connected pins annotated ({share:.1f} %), "
          f"{len(records)} nets, duration {duration}")
    if share < arguments.least:
        sys.exit(f"saif_pins: under {arguments.least} % of the pins annotated")

    # Ports keep their own records at the design's level.
    ports = []
    for name in re.findall(r"^\s*(?:input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", module.group(0), re.M):
        high, low, port = name
        bits = [port] if not high else [f"{port}[{bit}]" for bit in range(int(low), int(high) + 1)]
        for bit in bits:
            if bit in records:
                fields = " ".join(f"({' '.join(field)})" for field in records[bit])
                ports.append(f"({escaped(bit)} {fields})")

    scope = arguments.scope.split("/")
    with open(arguments.output, "w") as file:
        file.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n'
                   f"(DIVIDER / )\n(TIMESCALE 1 ps)\n(DURATION {duration})\n")
        for name in scope:
            file.write(f"(INSTANCE {escaped(name)}\n")
        file.write("(NET\n" + "\n".join(ports) + "\n)\n")
        file.writelines(out)
        file.write(")\n" * len(scope) + ")\n")


if __name__ == "__main__":
    main()
