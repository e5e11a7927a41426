#!/usr/bin/env python3
# Shift simulation of the stitched rdc scan chains on the kit's cell models.
# Usage: scripts/scan_shift_sim.py --odb build/flow/scan.odb --chains build/flow/scan_chains.txt
#          [--spares spares.txt, lines of "name master used|unused"]
import argparse
import random
import re
import subprocess
import sys
import time
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--odb", help="stitched database, written out as the netlist to simulate")
parser.add_argument("--netlist", help="simulate this netlist instead of the database's")
parser.add_argument("--chains", required=True)
parser.add_argument("--platform", default="/opt/orfs/flow/platforms/asap7")
parser.add_argument("--work", default="build/scan")
parser.add_argument("--tclk-ns", type=float, default=10.0)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--margin", type=int, default=256, help="shift cycles beyond the longest chain")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--timeout", type=int, default=1800)
parser.add_argument("--spares", help='spare cells of the database, lines of "name master used|unused"')
arguments = parser.parse_args()

work = Path(arguments.work)
work.mkdir(parents=True, exist_ok=True)
started = time.time()


def fail(message):
    print(f"scan sim: FAIL {message}")
    sys.exit(1)


def run(command, log):
    with open(log, "w") as file:
        result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    if result.returncode:
        print(Path(log).read_text()[-2000:])
        fail(f"{command[0]} exited with {result.returncode}, see {log}")


# Expected chains
lengths = {}
listed_latches = 0
for line in Path(arguments.chains).read_text().splitlines():
    if line.startswith("#") or not line.strip():
        continue
    chain, order = line.split()[:2]
    if order == "-":
        listed_latches += 1
    else:
        lengths[int(chain)] = lengths.get(int(chain), 0) + 1
if not lengths:
    fail(f"no chains in {arguments.chains}")
chain_count = max(lengths) + 1

# Spare flops
# An unused spare shifts nothing, so the chains are checked against the
# database's flops by name, with the spare rules, before the simulation.
if arguments.spares:
    if not arguments.odb or arguments.netlist:
        fail("--spares checks the database that is simulated, so it takes --odb and no --netlist")
    result = subprocess.run(["openroad", "-python", "-no_splash", "-exit", "-threads", str(arguments.threads),
                             str(Path(__file__).with_name("scan_spares.py")), "--odb", arguments.odb,
                             "--chains", arguments.chains, "--spares", arguments.spares],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=arguments.timeout)
    (work / "scan_spares.log").write_text(result.stdout)
    print("\n".join(line for line in result.stdout.splitlines() if not re.match(r"\[\w+ ORD-00(30|39)\]", line)))
    if result.returncode:
        fail("the spare check failed, the shift is not simulated")

# Netlist
if arguments.netlist:
    netlist = Path(arguments.netlist)
else:
    if not arguments.odb:
        fail("give --odb or --netlist")
    netlist = work / "scan_netlist.v"
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {arguments.odb}\nwrite_verilog {netlist}\n")
    run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(arguments.threads), str(script)],
        work / "write_netlist.log")
text = netlist.read_text()
header = re.search(r"module\s+rdc\s*\((.*?)\);(.*?)\n\s*(?:wire|[A-Za-z_]\w*_ASAP7|fakeram)", text, re.S)
if header is None:
    fail(f"no module rdc in {netlist}")
declarations = re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([\w\\\[\]]+)\s*;", header.group(2))
flop_count = len(re.findall(r"^\s*SDFH\w+\s", text, re.M))
latch_count = len(re.findall(r"^\s*DLL\w+\s", text, re.M))

# Cell models
# The kit ships RVT models only, so the LVT and SLVT ones are renamed copies.
# The shared primitives are guarded against a second definition.
models = work / "models"
models.mkdir(exist_ok=True)
stdcell = Path(arguments.platform) / "verilog" / "stdcell"
sources = sorted(path for path in stdcell.glob("asap7sc7p5t_*.v"))
model_files = [str(path) for path in sources]
for flavor in ("L", "SL"):
    for path in sources + [stdcell / "empty.v"]:
        copy = models / path.name.replace("RVT", f"{flavor}VT").replace(".v", f"_{flavor}.v")
        copy.write_text(path.read_text().replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavor}"))
        model_files.append(str(copy))
model_files.append(str(stdcell / "empty.v"))

# Icarus cannot parse the SRAM model's edge-sensitive path delay, so its copy
# goes without the specify block, which holds only zero delays and checks.
sram = (Path(arguments.platform) / "verilog" / "fakeram_256x64.v").read_text()
sram, removed = re.subn(r"\n\s*specify\b.*?\bendspecify", "", sram, flags=re.S)
if removed != 1:
    fail("the SRAM model has no specify block to remove")
(models / "fakeram_256x64.v").write_text(sram)
model_files.append(str(models / "fakeram_256x64.v"))

# Patterns
# Every chain gets its own random stream, so a chain fed from the wrong place
# cannot line up with its own input.
cycles = max(lengths.values()) + arguments.margin
generator = random.Random(arguments.seed)
patterns = [[generator.getrandbits(1) for _ in range(cycles + 1)] for _ in range(chain_count)]
(work / "scan_in.mem").write_text(
    "".join("".join(str(patterns[chain][cycle]) for chain in reversed(range(chain_count))) + "\n"
            for cycle in range(cycles + 1)))

# Testbench
# scan_in changes and scan_out is sampled at the falling edge of tclk, half a
# period away from the shifting edge.
half = arguments.tclk_ns / 2
connections = []
drives = []
for direction, width, name in declarations:
    connections.append(f".{name}({name})")
    if direction == "output":
        drives.append(f"  wire {width or ''} {name};")
    elif name in ("scan_mode", "scan_en"):
        drives.append(f"  wire {name} = 1'b1;")
    elif name == "tclk":
        drives.append("  reg tclk = 1'b0;")
    elif name == "scan_in":
        drives.append(f"  reg {width or ''} scan_in;")
    else:
        drives.append(f"  wire {width or ''} {name} = '0;")
names = [name for _, _, name in declarations]
for port in ("tclk", "scan_mode", "scan_en", "scan_in", "scan_out"):
    if port not in names:
        fail(f"rdc has no port {port}")
bench = work / "scan_shift_tb.v"
bench.write_text(f"""`timescale 1ns/10ps
module scan_shift_tb;
{chr(10).join(drives)}
  reg [{chain_count - 1}:0] pattern [0:{cycles}];
  integer cycle;
  integer file;

  rdc dut ({", ".join(connections)});

  initial begin
    $readmemb("{(work / 'scan_in.mem').resolve()}", pattern);
    file = $fopen("{(work / 'scan_out.txt').resolve()}", "w");
    scan_in = pattern[0];
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      #{half} tclk = 1'b1;
      #{half} tclk = 1'b0;
      $fwrite(file, "%b\\n", scan_out);
      scan_in = pattern[cycle + 1];
    end
    $fclose(file);
    $finish;
  end
endmodule
""")

# Compile and run
image = work / "scan_shift_tb.vvp"
(work / "scan_out.txt").unlink(missing_ok=True)
run(["iverilog", "-g2012", "-o", str(image), "-s", "scan_shift_tb", str(bench), str(netlist)] + model_files,
    work / "iverilog.log")
run(["vvp", "-n", str(image)], work / "vvp.log")
observed = [line.strip() for line in (work / "scan_out.txt").read_text().splitlines()]
if len(observed) != cycles:
    fail(f"{len(observed)} of {cycles} shift cycles recorded")


# Checks
# After edge k, flop j of a chain holds scan_in of edge k-j+1, inverted once
# per flop, so scan_out of an L-flop chain is scan_in of edge k-L+1 with L
# inversions. The latches add neither a cycle nor an inversion.
def column(chain):
    return [line[len(line) - 1 - chain] for line in observed]


def matches(values, pattern, length, inverted):
    return all(values[cycle] == str(pattern[cycle - length + 1] ^ inverted) for cycle in range(length - 1, cycles))


results = []
for chain in range(chain_count):
    values = column(chain)
    length = lengths[chain]
    inverted = length % 2
    if matches(values, patterns[chain], length, inverted):
        results.append((chain, length, "inverted" if inverted else "true", "pass", ""))
        continue
    seen = next((f"shifts like {found} flops, {'inverted' if flip else 'true'}"
                 for found in range(1, cycles - 64) for flip in (0, 1)
                 if matches(values, patterns[chain], found, flip)), "matches no length")
    unknown = sum(value not in "01" for value in values[length - 1:])
    results.append((chain, length, "inverted" if inverted else "true", "FAIL",
                    f"{seen}, {unknown} unknown bits after the fill"))

print(f"scan sim: {netlist}, {flop_count} scan flops, {latch_count} lock-up latches, "
      f"{cycles} cycles of tclk at {arguments.tclk_ns:g} ns")
print(f"{'chain':>5} {'flops':>6} {'output':>9} {'result':>6}")
for chain, length, polarity, verdict, note in results:
    print(f"{chain:>5} {length:>6} {polarity:>9} {verdict:>6} {note}")
failed = [row for row in results if row[3] != "pass"]
if arguments.spares:
    print(f"scan sim: {flop_count} scan flops matched with the chains and the spare list by name")
elif sum(lengths.values()) != flop_count:
    failed.append(None)
    print(f"scan sim: the chains hold {sum(lengths.values())} flops, the netlist {flop_count}")
if listed_latches != latch_count:
    failed.append(None)
    print(f"scan sim: the chains list {listed_latches} lock-up latches, the netlist has {latch_count}")
print(f"scan sim: {time.time() - started:.0f} s")
if failed:
    fail(f"{len(failed)} chains do not shift as listed")
print("scan sim: PASS")
