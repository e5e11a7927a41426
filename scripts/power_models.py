#!/usr/bin/env python3
"""Write the kit's cell models for a netlist simulation in Verilator and list them.

Usage: power_models.py MODEL_DIR OUT_DIR
"""
import re
import sys
from pathlib import Path

# The kit's models are for the R flavour only, so each file gets L and SL copies.
# Flops, latches and the SRAM get 20 ps from clock to output: with zero-delay
# clock trees, data launched by one flop would otherwise race through to flops
# a few buffers further down the tree in the same time step.
DELAY = "#(0.02)"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: power_models.py MODEL_DIR OUT_DIR")
    models, out = Path(sys.argv[1]), Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)
    sources = sorted((models / "stdcell").glob("asap7sc7p5t_*.v"))
    if len(sources) < 5:
        sys.exit(f"no cell models under {models / 'stdcell'}")

    files = []
    for source in sources:
        text = source.read_text()
        if "_SEQ_" in source.name:
            text, count = re.subn(r"^(\s*)buf \((QN?), ", rf"\1buf {DELAY} (\2, ", text, flags=re.M)
            if count == 0:
                sys.exit(f"flop outputs not found in {source}")
        for flavour in ("R", "L", "SL"):
            copy = out / f"{flavour.lower()}_{source.name}"
            copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            files.append(copy)

    # The kit's SRAM model ORs the written word into the old one, so writes are corrected here.
    sram = (models / "fakeram_256x64.v").read_text()
    sram, reads = re.subn(r"rd_out <= mem", f"rd_out <= {DELAY} mem", sram)
    sram, writes = re.subn(r"mem\[addr_in\] <= \(wd_in\) \| \(mem\[addr_in\]\);", "mem[addr_in] <= wd_in;", sram)
    if reads != 1 or writes != 1:
        sys.exit(f"SRAM read or write port not found in {models / 'fakeram_256x64.v'}")
    (out / "fakeram_256x64.v").write_text(sram)
    files.append(out / "fakeram_256x64.v")
    print(" ".join(str(file) for file in files))


if __name__ == "__main__":
    main()
