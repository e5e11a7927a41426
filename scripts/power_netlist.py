#!/usr/bin/env python3
"""Copy a routed netlist for simulation in Verilator.

Usage: power_netlist.py NETLIST COPY
"""
import re
import sys

REGIONS = ("fir", "loops", "adapt", "capture", "coef")


def identifier(name):
    return name[1:] if name.startswith("\\") else name


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: power_netlist.py NETLIST COPY")
    text = open(sys.argv[1]).read()

    modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
    if modules != ["rdc"]:
        sys.exit(f"expected one flat module rdc, found {modules or 'none'}")

    nets = set()
    for match in re.finditer(r"^\s*(?:wire|input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;", text, re.M):
        nets.add(identifier(match.group(1)))

    # Verilator refuses an instance named like a net, which the tie
    # cells of the scan stitching are, so those instances get a suffix.
    renamed = 0

    def rename(match):
        nonlocal renamed
        name = identifier(match.group(2))
        if name not in nets:
            return match.group(0)
        renamed += 1
        escaped = match.group(2).startswith("\\")
        new = f"\\{name}_cell " if escaped else f"{name}_cell"
        return f"{match.group(1)}{new}{match.group(3)}"

    text = re.sub(r"^(\s*[A-Za-z]\w*_ASAP7_75t_\w+\s+)(\\\S+\s|\w+)(\s*\()", rename, text, flags=re.M)

    cells = re.findall(r"^\s*([A-Za-z]\w*_ASAP7_75t_\w+|fakeram_256x64)\s", text, re.M)
    physical = [cell for cell in cells if cell.startswith(("TAPCELL", "FILLER", "DECAP"))]
    if physical:
        sys.exit(f"{len(physical)} tap, fill or decap cells left in the netlist")

    for region in REGIONS:
        pattern = rf"^\s*ICGx\w+_ASAP7_75t_\w+\s+\\u_clocking\.u_gate_{region}\.u_cell\s"
        if not re.search(pattern, text, re.M):
            sys.exit(f"no clock gate u_clocking.u_gate_{region}.u_cell in the netlist")

    srams = cells.count("fakeram_256x64")
    if srams != 8:
        sys.exit(f"{srams} SRAM macros in the netlist, expected 8")

    open(sys.argv[2], "w").write(text)
    print(f"netlist: {len(cells)} instances ({srams} SRAMs), {renamed} renamed for the simulator")


if __name__ == "__main__":
    main()
