# Copies of a final database with one spare island, good and broken, for the shift simulation's spare rules
# Usage: openroad -python -no_splash -exit scripts/spare_list_probe.py --odb final.odb --chains scan_chains.txt --out DIR
import argparse
import sys
from pathlib import Path

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

out = Path(arguments.out).resolve()
out.mkdir(parents=True, exist_ok=True)
chains = str(Path(arguments.chains).resolve())
GATES = ["INVx1", "NAND2xp5", "NOR2xp33", "BUFx2"]


def fail(message):
    print(f"spare probe: {message}")
    sys.exit(1)


# Chains
# The used spare goes between two flops of one chain with no lock-up latch
# between them, on the second one's clock leaf and scan enable.
chain_lines = Path(chains).read_text().splitlines()
entries = [line.split() for line in chain_lines if line.strip() and not line.startswith("#")]
flop_entries = [fields for fields in entries if fields[1] != "-"]
if not flop_entries:
    fail(f"no chained flops in {chains}")
scan_master = flop_entries[0][3]
stitch = next(((first, second) for first, second in zip(entries, entries[1:])
               if first[1] != "-" and second[1] != "-" and first[0] == second[0]), None)
if stitch is None:
    fail("no two neighbouring flops on one chain")
before, after = stitch


# Island
# Placed side by side at the core's lower left corner, over the fill. The
# copies are never routed, so legality does not matter.
def island():
    database = odb.dbDatabase.create()
    if odb.read_db(database, arguments.odb) is None:
        fail(f"cannot read {arguments.odb}")
    block = database.getChip().getBlock()
    row = block.getRows()[0]
    x, y = row.getOrigin()

    def place(master_name, name):
        nonlocal x
        master = database.findMaster(master_name)
        if master is None:
            fail(f"no master {master_name}")
        inst = odb.dbInst_create(block, master, name)
        inst.setOrient(row.getOrient())
        inst.setOrigin(x, y)
        inst.setPlacementStatus("PLACED")
        x += master.getWidth()
        return inst

    tie = place("TIELOx1_ASAP7_75t_L", "spare_0_tie")
    low = odb.dbNet_create(block, "spare_0_low")
    tie.findITerm("L").connect(low)
    flops = [place(scan_master, f"spare_0_flop_{index}") for index in range(2)]
    gates = [place(f"{gate}_ASAP7_75t_L", f"spare_0_{gate.lower()}") for gate in GATES]
    for inst in flops + gates:
        for iterm in inst.getITerms():
            if iterm.isInputSignal():
                iterm.connect(low)
    return database, block, flops, gates, place


def reconnect(iterm, net):
    iterm.disconnect()
    iterm.connect(net)


def write_list(name, used=()):
    lines = ["# spare cells: name master used|unused"]
    for cell in [f"spare_0_flop_{index}" for index in range(2)]:
        lines.append(f"{cell} {scan_master} {'used' if cell in used else 'unused'}")
    for gate in GATES:
        lines.append(f"spare_0_{gate.lower()} {gate}_ASAP7_75t_L unused")
    path = out / name
    path.write_text("\n".join(lines) + "\n")
    return path


cases = []


def case(name, expect, database, chain_file, spares, message):
    cases.append(f"{name} {expect} {database} {chain_file} {spares or '-'} {message}")


# Good island, every spare unused
database, block, flops, gates, place = island()
odb.write_db(database, str(out / "good.odb"))
flop_count = sum(inst.getMaster().getName().startswith("SDFH") for inst in block.getInsts())
spares = write_list("spares.txt")
case("good", "pass", out / "good.odb", chains, spares, "scan sim: PASS")
case("no_list", "fail", out / "good.odb", chains, None,
     f"the chains hold {len(flop_entries)} flops, the netlist {flop_count}")

# Spare list faults
case("list_missing", "fail", out / "good.odb", chains, out / "missing.txt", "cannot read the spare list")
broken = out / "spares_unparsable.txt"
broken.write_text(spares.read_text() + "spare_0_flop_0 unused\n")
case("list_unparsable", "fail", out / "good.odb", chains, broken,
     f"line {len(spares.read_text().splitlines()) + 1} is not")
stranger = out / "spares_unknown.txt"
stranger.write_text(spares.read_text() + f"spare_9_flop_0 {scan_master} unused\n")
case("list_unknown", "fail", out / "good.odb", chains, stranger,
     "1 listed spares are not in the database: spare_9_flop_0")

# Unused flop on a live clock leaf
database, block, flops, gates, place = island()
leaf = block.findInst(after[2]).findITerm("CLK").getNet()
reconnect(flops[0].findITerm("CLK"), leaf)
odb.write_db(database, str(out / "clock.odb"))
case("clock", "fail", out / "clock.odb", chains, spares, f"unused spare spare_0_flop_0 has CLK on {leaf.getName()}")

# Unused flop with its scan enable tied high
database, block, flops, gates, place = island()
high = odb.dbNet_create(block, "spare_0_high")
tie_high = place("TIEHIx1_ASAP7_75t_L", "spare_0_tie_high")
tie_high.findITerm("H").connect(high)
reconnect(flops[0].findITerm("SE"), high)
odb.write_db(database, str(out / "enable_high.odb"))
case("enable_high", "fail", out / "enable_high.odb", chains, spares,
     "unused spare spare_0_flop_0 has SE on spare_0_high, driven by spare_0_tie_high/H")

# Unused flop driving a spare gate
database, block, flops, gates, place = island()
output = odb.dbNet_create(block, "spare_0_flop_0_qn")
flops[0].findITerm("QN").connect(output)
reconnect(gates[0].findITerm("A"), output)
odb.write_db(database, str(out / "output_loaded.odb"))
case("output_loaded", "fail", out / "output_loaded.odb", chains, spares,
     f"unused spare spare_0_flop_0 drives spare_0_flop_0_qn from QN, loaded by {gates[0].getName()}/A")


# Used flop, clocked and enabled like its neighbour on the chain
def hang(block, flop):
    neighbour = block.findInst(after[2])
    reconnect(flop.findITerm("CLK"), neighbour.findITerm("CLK").getNet())
    reconnect(flop.findITerm("SE"), neighbour.findITerm("SE").getNet())
    return neighbour


used_list = write_list("spares_used.txt", used={"spare_0_flop_1"})
database, block, flops, gates, place = island()
hang(block, flops[1])
odb.write_db(database, str(out / "used_off_chain.odb"))
case("used_off_chain", "fail", out / "used_off_chain.odb", chains, used_list,
     "1 used spares are on no chain: spare_0_flop_1")

# Used flop stitched in after the first flop of the pair
database, block, flops, gates, place = island()
neighbour = hang(block, flops[1])
shift_in = neighbour.findITerm("SI")
reconnect(flops[1].findITerm("SI"), shift_in.getNet())
stitched = odb.dbNet_create(block, "spare_0_flop_1_qn")
flops[1].findITerm("QN").connect(stitched)
reconnect(shift_in, stitched)
odb.write_db(database, str(out / "used_on_chain.odb"))
lines = []
for line in chain_lines:
    fields = line.split()
    if line.startswith("#") or len(fields) < 5 or fields[0] != before[0] or fields[1] == "-":
        lines.append(line)
        continue
    if int(fields[1]) > int(before[1]):
        fields[1] = str(int(fields[1]) + 1)
    lines.append(" ".join(fields))
    if fields[2] == before[2]:
        lines.append(f"{before[0]} {int(before[1]) + 1} spare_0_flop_1 {scan_master} {after[4]}")
(out / "used_on_chain_chains.txt").write_text("\n".join(lines) + "\n")
case("used_on_chain", "pass", out / "used_on_chain.odb", out / "used_on_chain_chains.txt", used_list,
     "scan sim: PASS")

(out / "cases.txt").write_text("\n".join(cases) + "\n")
print(f"spare probe: {len(cases)} cases in {out / 'cases.txt'}")
