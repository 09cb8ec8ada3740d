#!/usr/bin/env python3
# ============================================================================
# cell_models.py : kit cell models for every threshold flavour
# ============================================================================
import argparse
import re
import sys
from pathlib import Path

FLAVOURS = ("R", "L", "SL")
PHYSICAL = ("TAPCELL_ASAP7_75t", "FILLER_ASAP7_75t", "FILLERxp5_ASAP7_75t",
            "DECAPx1_ASAP7_75t", "DECAPx2_ASAP7_75t", "DECAPx4_ASAP7_75t",
            "DECAPx6_ASAP7_75t", "DECAPx10_ASAP7_75t")

MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\b", re.S | re.M)


def main():
    parser = argparse.ArgumentParser(description="cell models of every flavour")
    parser.add_argument("--models", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    folder = Path(arguments.models)
    sources = sorted(folder.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if not sources:
        sys.exit(f"cell_models: no RVT models in {folder}")

    # The RVT files go in whole, with their primitives. The other flavours
    # repeat only the modules, under their own names.
    text = []
    count = 0
    for source in sources:
        content = source.read_text()
        text.append(f"// {source.name}\n{content}\n")
        modules = [match.group(0) for match in MODULE.finditer(content)]
        if not modules:
            sys.exit(f"cell_models: no cell module in {source}")
        count += len(modules)
        for flavour in FLAVOURS[1:]:
            text.append(f"// {source.name}, {flavour} flavour\n`timescale 1ns/10ps\n`celldefine\n")
            for module in modules:
                renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", module, count=1)
                text.append(renamed + "\n")
            text.append("`endcelldefine\n")

    text.append("// physical-only cells\n")
    for flavour in FLAVOURS:
        for cell in PHYSICAL:
            text.append(f"module {cell}_{flavour};\nendmodule\n")

    Path(arguments.output).write_text("".join(text))
    print(f"cell_models: {count} cells in {len(FLAVOURS)} flavours to {arguments.output}")


if __name__ == "__main__":
    main()
