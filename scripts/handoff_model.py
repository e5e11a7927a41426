# Late and early Liberty models of one corner, from write_timing_model's
# tables with every port arc moved onto the flat routed design's own port timing
# Usage: python3 scripts/handoff_model.py WRITER_LIB WRITER_TIMING FLAT_TIMING CORNER BUILD LATE_LIB EARLY_LIB
import math
import os
import re
import sys

writer_lib, writer_timing, flat_timing, corner, build, late_lib, early_lib = sys.argv[1:8]

# The writer leaves out the derates and keeps one clock-to-output arc per
# output, from the latest path. Each table keeps its shape and moves by the
# difference, at the read-back's drivers and loads, between the flat design
# under OCV and the writer's model in the same wrapper. Setup and the latest
# output change come from the late analysis, hold and the earliest output
# change from the early one.
QUANTITY = {
    ("setup_rising", "late"): "setup", ("setup_rising", "early"): "setup",
    ("hold_rising", "late"): "hold", ("hold_rising", "early"): "hold",
    ("rising_edge", "late"): "output_max", ("rising_edge", "early"): "output_min",
}
EDGE = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}
KEPT_TABLES = {"rise_transition", "fall_transition"}
KEPT_TYPES = {"min_clock_tree_path", "max_clock_tree_path"}


def read_timing(path):
    values = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if len(fields) != 6:
                raise SystemExit(f"handoff_model: {path}:{number}: unparsed line: {line.rstrip()}")
            port, quantity, clock, kind, edge, value = fields
            values.setdefault((port, quantity, clock, edge), {})[kind] = float(value)
    if not values:
        raise SystemExit(f"handoff_model: no port timing in {path}")
    return values


writer = read_timing(writer_timing)
flat = read_timing(flat_timing)

# Every port timing of the flat design needs an arc, and every arc a figure.
unmatched = sorted(set(flat) - set(writer))
if unmatched:
    raise SystemExit("handoff_model: flat port timing that the writer's model has no arc for: "
                     + ", ".join(" ".join(key) for key in unmatched[:10]))


def offset(port, quantity, clock, edge):
    key = (port, quantity, clock, edge)
    if key not in flat or key not in writer:
        raise SystemExit(f"handoff_model: arc {port} {quantity} {clock} {edge} has no "
                         f"{'flat' if key not in flat else 'model'} figure")
    kinds = set(flat[key]) | set(writer[key])
    if kinds - set(flat[key]) or kinds - set(writer[key]):
        raise SystemExit(f"handoff_model: {port} {quantity} {clock} {edge}: kinds differ, "
                         f"flat {sorted(flat[key])}, model {sorted(writer[key])}")
    # One arc serves every kind of check at its pin: the tightest wins.
    moves = [flat[key][kind] - writer[key][kind] for kind in kinds]
    return min(moves) if quantity == "output_min" else max(moves)


def rounded(value, quantity):
    # Rounding stays on the safe side: later for the early change, earlier
    # for every other figure is never allowed.
    step = 1000.0
    value = math.floor(value * step) / step if quantity == "output_min" else math.ceil(value * step) / step
    return f"{value:.3f}"


def rewrite(view):
    lines = open(writer_lib).read().split("\n")
    result = []
    pin = related = kind = table = None
    used = set()
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        match = re.match(r'library\s*\(\s*"?([^")]+)"?\s*\)', stripped)
        if match:
            line = line.replace(match.group(1), f"{match.group(1)}_{view}")
        if stripped.startswith("comment"):
            line = re.sub(r'comment\s*:\s*".*";',
                          f'comment : "rdc {corner} {view} model, made by scripts/handoff_model.py from the tables of '
                          f'write_timing_model (flow/scripts/handoff.tcl) with every port arc on the flat routed '
                          f'design\'s {view} port timing under OCV, build {build}";', line)
        match = re.match(r'pin\s*\(\s*"([^"]+)"\s*\)', stripped)
        if match:
            pin = match.group(1)
        if stripped.startswith("timing()"):
            related = kind = None
        match = re.match(r'related_pin\s*:\s*"([^"]+)"', stripped)
        if match:
            related = match.group(1)
        match = re.match(r"timing_type\s*:\s*(\w+)", stripped)
        if match:
            kind = match.group(1)
            if (kind, view) not in QUANTITY and kind not in KEPT_TYPES:
                raise SystemExit(f"handoff_model: {writer_lib}:{number}: timing type {kind} at {pin} is not handled")
        match = re.match(r"(\w+)\s*\(", stripped)
        if match and match.group(1) in EDGE:
            table = match.group(1)
        elif match and match.group(1) in KEPT_TABLES:
            table = None
        match = re.match(r'(\s*values\s*\(\s*")([^"]*)("\s*\)\s*;?\s*)$', line)
        if stripped.startswith("values") and not match:
            raise SystemExit(f"handoff_model: {writer_lib}:{number}: unparsed table: {stripped}")
        if match and table and kind not in KEPT_TYPES:
            if related is None:
                raise SystemExit(f"handoff_model: {writer_lib}:{number}: arc at {pin} without a related pin")
            quantity = QUANTITY[(kind, view)]
            move = offset(pin, quantity, related, EDGE[table])
            used.add((pin, quantity, related, EDGE[table]))
            numbers = [float(value) + move for value in match.group(2).split(",")]
            line = match.group(1) + ",".join(rounded(value, quantity) for value in numbers) + match.group(3)
            table = None
        result.append(line)
    wanted = {key for key in flat if view == "late" and key[1] in ("setup", "hold", "output_max")
              or view == "early" and key[1] in ("setup", "hold", "output_min")}
    if wanted - used:
        raise SystemExit(f"handoff_model: {view} model lacks arcs for " + ", ".join(" ".join(key) for key in sorted(wanted - used)[:10]))
    return "\n".join(result), len(used)


for view, path in (("late", late_lib), ("early", early_lib)):
    text, count = rewrite(view)
    with open(path + ".tmp", "w") as file:
        file.write(text)
    os.replace(path + ".tmp", path)
    print(f"{path}: {count} tables moved onto the flat design's {view} port timing")
