# Which hand-off views name their generator and their build in the first lines
# Usage: python3 scripts/handoff_headers.py HANDOFF_DIR FINAL_ODB REPORT VIEW...
import hashlib
import os
import re
import struct
import sys

folder, database, report = sys.argv[1:4]
views = sys.argv[4:]
GENERATORS = r"openroad|opensta|write_sdc|write_timing_model|write_abstract_lef|klayout|def2stream|handoff\.tcl|trunk_report\.py"
HEADER_LINES = 10

# A build is named by the final database's content hash, as the flow's stamps name inputs.
digest = hashlib.sha256()
with open(database, "rb") as file:
    for block in iter(lambda: file.read(1 << 20), b""):
        digest.update(block)
build = digest.hexdigest()[:12]


def gds_header(path):
    # The GDS library name, the only free text before the first cell
    with open(path, "rb") as file:
        while True:
            length, kind = struct.unpack(">HH", file.read(4))
            data = file.read(length - 4)
            if kind == 0x0206:
                return "LIBNAME " + data.rstrip(b"\0").decode()
            if kind == 0x0502 or length < 4:
                return "no LIBNAME"


lines = [f"build {build} (sha256 of {database}, first 12 digits)", "",
         f"{'view':18} {'generator':22} {'build':6} first line"]
misses = []
for view in views:
    path = f"{folder}/{view}"
    if not os.path.exists(path):
        header = "missing"
    elif view.endswith(".gds"):
        header = gds_header(path)
    else:
        with open(path, errors="replace") as file:
            header = "\n".join(line.rstrip("\n") for _, line in zip(range(HEADER_LINES), file))
    generator = re.search(GENERATORS, header, re.I)
    named = build in header
    first = next((line for line in header.splitlines() if line.strip(" #/*")), "")
    lines.append(f"{view:18} {generator.group(0) if generator else 'none':22} {'yes' if named else 'no':6} {first[:60]}")
    if not generator or not named:
        misses.append(view)

lines.append("")
lines.append(f"result: {'FAIL no generator and build in ' + ' '.join(misses) if misses else 'pass'}")
text = "\n".join(lines) + "\n"
with open(report, "w") as file:
    file.write(text)
print(text, end="")
