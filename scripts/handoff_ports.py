# Port timing of the hand-off Liberty models against the flat routed design
# Usage: python3 scripts/handoff_ports.py READBACK_DIR ROUNDING_PS PESSIMISM_PS CORNER...
import sys

folder = sys.argv[1]
rounding = float(sys.argv[2])
pessimism_limit = float(sys.argv[3])
corners = sys.argv[4:]
NAMES = {"slow": "SS", "fast": "FF"}
QUANTITIES = ("setup", "hold", "output_max", "output_min")


def read(side, corner):
    values = {}
    path = f"{folder}/timing_{side}_{corner}.txt"
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if len(fields) != 6:
                raise SystemExit(f"handoff_ports: {path}:{number}: unparsed line: {line.rstrip()}")
            port, quantity, clock, kind, edge, value = fields
            values[(port, quantity, clock, kind, edge)] = float(value)
    if not values:
        raise SystemExit(f"handoff_ports: no port timing in {path}")
    return values


def safe_margin(quantity, model, flat):
    # Positive where the model is pessimistic for the integrating level: a
    # larger setup or hold requirement, a later latest change, an earlier
    # earliest change.
    return flat - model if quantity == "output_min" else model - flat


lines = [f"Liberty models against the flat routed design (final.v, final.spef), per port, clock and data edge",
         "under rdc_func.sdc with port delays and clock uncertainty at 0 ps, both sides with its drivers and loads;",
         "the flat design under its OCV derates, the models' own figures with no derate on the instance",
         f"optimism allowed: {rounding:g} ps (the tables' step of 0.001 ps and the read-back's print step of 0.001 ps);",
         f"pessimism allowed: {pessimism_limit:g} ps (the hold uncertainty)", ""]
lines.append(f"{'corner':6} {'quantity':11} {'rows':>5} {'most optimistic':>15} {'port':24} {'count':>5}  "
             f"{'most pessimistic':>16} {'port':24} {'count':>5}")
misses = []
for corner in corners:
    flat = read("flat", corner)
    model = read("model", corner)
    table = [f"rdc port timing at {NAMES[corner]}, ps: rdc_{corner}_late.lib and rdc_{corner}_early.lib in a wrapper "
             "against final.v with final.spef",
             "setup and hold are the requirements at the port, output_max and output_min the clock-to-output times;",
             "margin is positive where the model is pessimistic",
             "",
             f"{'port':22} {'quantity':11} {'clock':7} {'kind':10} {'edge':5} {'flat':>9} {'model':>9} {'margin':>8}"]
    missing = []
    rows = {}
    for key in sorted(set(flat) | set(model)):
        port, quantity, clock, kind, edge = key
        if key not in flat or key not in model:
            missing.append(f"{port} {quantity} {clock} {kind} {edge} ({'flat' if key not in flat else 'model'} lacks it)")
            continue
        margin = safe_margin(quantity, model[key], flat[key])
        table.append(f"{port:22} {quantity:11} {clock:7} {kind:10} {edge:5} {flat[key]:9.3f} {model[key]:9.3f} {margin:8.3f}")
        rows.setdefault(quantity, []).append((margin, port))
    with open(f"{folder}/port_table_{corner}.txt", "w") as file:
        file.write("\n".join(table) + "\n")

    for quantity in QUANTITIES:
        found = rows.get(quantity, [])
        if not found:
            lines.append(f"{NAMES[corner]:6} {quantity:11} {0:5}  no rows")
            misses.append(f"{NAMES[corner]} {quantity} missing")
            continue
        low = min(found)
        high = max(found)
        optimistic = sum(1 for margin, _ in found if margin < -rounding)
        pessimistic = sum(1 for margin, _ in found if margin > pessimism_limit)
        lines.append(f"{NAMES[corner]:6} {quantity:11} {len(found):5} {round(-low[0], 3) + 0.0:15.3f} {low[1]:24} {optimistic:5}  "
                     f"{round(high[0], 3) + 0.0:16.3f} {high[1]:24} {pessimistic:5}")
        if optimistic:
            misses.append(f"{NAMES[corner]} {quantity} optimistic")
        if pessimistic:
            misses.append(f"{NAMES[corner]} {quantity} pessimistic")
    for item in missing:
        lines.append(f"{NAMES[corner]:6} missing: {item}")
    if missing:
        misses.append(f"{NAMES[corner]} ports missing")

lines.append("")
lines.append("most optimistic: how far the model's figure is on the unsafe side (negative: on the safe side);")
lines.append("count: rows beyond the allowed optimism, or beyond the allowed pessimism")
lines.append("tables: " + " ".join(f"port_table_{corner}.txt" for corner in corners))
lines.append(f"result: {'FAIL ' + ', '.join(misses) if misses else 'pass'}")
text = "\n".join(lines) + "\n"
with open(f"{folder}/ports.txt", "w") as file:
    file.write(text)
print(text, end="")
