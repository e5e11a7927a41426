# Spare scan flops of a database against its chains and its spare list
# Usage: openroad -python -no_splash -exit scripts/scan_spares.py --odb final.odb --chains scan_chains.txt
#          --spares spares.txt
# Spare list: one cell a line, "name master used|unused", name as the database
# spells it (as in scan_chains.txt); lines starting with # are comments.
import argparse
import sys
from pathlib import Path

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--spares", required=True)
arguments = parser.parse_args()

problems = []


def stop(message):
    print(f"scan spares: FAIL {message}")
    sys.exit(1)


def problem(message):
    print(f"scan spares: {message}")
    problems.append(message)


def some(names, shown=8):
    names = sorted(names)
    more = f" and {len(names) - shown} more" if len(names) > shown else ""
    return " ".join(names[:shown]) + more


def is_flop(master_name):
    return master_name.startswith("SDFH")


# Spare list
try:
    spare_text = Path(arguments.spares).read_text()
except (OSError, UnicodeDecodeError) as error:
    stop(f"cannot read the spare list: {error}")
spares = {}
for number, line in enumerate(spare_text.splitlines(), 1):
    if line.startswith("#") or not line.strip():
        continue
    fields = line.split()
    if len(fields) != 3 or fields[2] not in ("used", "unused"):
        stop(f"{arguments.spares} line {number} is not \"name master used|unused\": {line.strip()}")
    if fields[0] in spares:
        stop(f"{arguments.spares} line {number} lists {fields[0]} a second time")
    spares[fields[0]] = (fields[1], fields[2])
if not spares:
    stop(f"no spare cells in {arguments.spares}")

# Chains
try:
    chain_text = Path(arguments.chains).read_text()
except (OSError, UnicodeDecodeError) as error:
    stop(f"cannot read the chains: {error}")
chained = {}
for line in chain_text.splitlines():
    if line.startswith("#") or not line.strip():
        continue
    fields = line.split()
    if len(fields) < 3:
        stop(f"{arguments.chains} has a short line: {line.strip()}")
    if fields[1] == "-":
        continue
    if fields[2] in chained:
        problem(f"{fields[2]} is listed on chain {chained[fields[2]]} and on chain {fields[0]}")
    chained[fields[2]] = fields[0]

# Database
database = odb.dbDatabase.create()
if not Path(arguments.odb).is_file() or odb.read_db(database, arguments.odb) is None or database.getChip() is None:
    stop(f"cannot read {arguments.odb}")
block = database.getChip().getBlock()
flops = {inst.getName() for inst in block.getInsts() if is_flop(inst.getMaster().getName())}

# Listed cells
unknown = [name for name in spares if block.findInst(name) is None]
if unknown:
    stop(f"{len(unknown)} listed spares are not in the database: {some(unknown)}")
for name, (master, state) in spares.items():
    actual = block.findInst(name).getMaster().getName()
    if actual != master:
        problem(f"spare {name} is a {actual}, the list says {master}")
spare_flops = {name for name in spares if name in flops}
unused = {name for name in spare_flops if spares[name][1] == "unused"}
used = spare_flops - unused


# Unused spare flops
# A pin is tied low when its net has exactly one driver, the output of a
# tie-low cell, and no port on it. A load on an output makes it live.
def driver_names(net):
    names = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()} ({iterm.getInst().getMaster().getName()})"
             for iterm in net.getITerms() if iterm.isOutputSignal()]
    names += [f"port {bterm.getName()}" for bterm in net.getBTerms() if bterm.getIoType() in ("INPUT", "INOUT")]
    return names


def tied_low(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() in ("INPUT", "INOUT")]
    return len(drivers) == 1 and not ports and drivers[0].getInst().getMaster().getName().startswith("TIELO")


for name in sorted(unused):
    inst = block.findInst(name)
    for pin in ("CLK", "SE"):
        net = inst.findITerm(pin).getNet()
        if net is None:
            problem(f"unused spare {name} has {pin} open, not tied low")
        elif not tied_low(net):
            drivers = driver_names(net)
            problem(f"unused spare {name} has {pin} on {net.getName()}, driven by "
                    f"{', '.join(drivers) if drivers else 'nothing'}, not by a tie-low cell alone")
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if not iterm.isOutputSignal() or net is None:
            continue
        loads = [f"{other.getInst().getName()}/{other.getMTerm().getName()}"
                 for other in net.getITerms() if other.getInst().getId() != inst.getId()]
        loads += [f"port {bterm.getName()}" for bterm in net.getBTerms()]
        if loads:
            problem(f"unused spare {name} drives {net.getName()} from {iterm.getMTerm().getName()}, "
                    f"loaded by {some(loads)}")

# Chain membership
# Every scan flop but an unused spare shifts, so it is on a chain, and every
# name on a chain is a scan flop of this database.
strangers = set(chained) - flops
if strangers:
    problem(f"{len(strangers)} chained names are not scan flops of the database: {some(strangers)}")
idle_on_chain = unused & set(chained)
if idle_on_chain:
    problem(f"{len(idle_on_chain)} unused spares are on a chain: {some(idle_on_chain)}")
used_off_chain = used - set(chained)
if used_off_chain:
    problem(f"{len(used_off_chain)} used spares are on no chain: {some(used_off_chain)}")
missing = flops - spare_flops - set(chained)
if missing:
    problem(f"{len(missing)} scan flops that are not spares are on no chain: {some(missing)}")

print(f"scan spares: {len(spares)} listed cells, {len(spare_flops)} spare flops ({len(used)} used, "
      f"{len(unused)} unused), {len(flops)} scan flops, {len(chained)} chained")
if problems:
    stop(f"spare rules not met, {len(problems)} findings above")
print("scan spares: PASS")
