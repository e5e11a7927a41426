# Port timing of the hand-off Liberty models against the flat routed design
# Usage: python3 scripts/handoff_ports.py READBACK_DIR TOLERANCE_PS CORNER...
import sys

folder = sys.argv[1]
tolerance = float(sys.argv[2])
corners = sys.argv[3:]
NAMES = {"slow": "SS", "fast": "FF"}
QUANTITIES = ("setup", "hold", "output_max", "output_min")


def read(side, corner):
    values = {}
    with open(f"{folder}/timing_{side}_{corner}.txt") as file:
        for line in file:
            variant, port, quantity, clock, kind, value = line.split()
            values[(variant, port, quantity, clock, kind)] = float(value)
    if not values:
        raise SystemExit(f"handoff_ports: no port timing in timing_{side}_{corner}.txt")
    return values


lines = [f"Liberty model against the flat routed design (final.v, final.spef), tolerance {tolerance:g} ps",
         "model minus flat in ps, under rdc_func.sdc with port delays and clock uncertainty at 0 ps;",
         "a negative setup or hold and a positive output_min difference are optimistic for the integrating level", ""]
lines.append(f"{'corner':6} {'quantity':11} {'rows':>5} {'worst':>8}  {'port':24} {'over':>5}  {'without derates':>15}")
misses = []
for corner in corners:
    flat = read("flat", corner)
    model = read("model", corner)
    table = [f"rdc port timing at {NAMES[corner]}, ps: rdc_{corner}.lib in a wrapper against final.v with final.spef",
             "setup and hold are the requirements at the port, output_max and output_min the clock-to-output times",
             "port delays and clock uncertainty at 0 ps, otherwise rdc_func.sdc with its drivers, loads and derates",
             "",
             f"{'port':22} {'quantity':11} {'clock':7} {'kind':10} {'flat':>9} {'model':>9} {'diff':>8} {'no derate':>10}"]
    keys = sorted({key[1:] for key in flat} | {key[1:] for key in model})
    missing = []
    worst = {}
    for port, quantity, clock, kind in keys:
        key = ("ocv", port, quantity, clock, kind)
        nominal = ("nominal", port, quantity, clock, kind)
        if key not in flat or key not in model:
            missing.append(f"{port} {quantity} {clock} ({'flat' if key not in flat else 'model'} lacks it)")
            continue
        diff = model[key] - flat[key]
        plain = model[nominal] - flat[nominal]
        table.append(f"{port:22} {quantity:11} {clock:7} {kind:10} {flat[key]:9.1f} {model[key]:9.1f} {diff:8.1f} {plain:10.1f}")
        worst.setdefault(quantity, []).append((abs(diff), diff, port, plain))
    with open(f"{folder}/port_table_{corner}.txt", "w") as file:
        file.write("\n".join(table) + "\n")

    for quantity in QUANTITIES:
        rows = sorted(worst.get(quantity, []), reverse=True)
        if not rows:
            lines.append(f"{NAMES[corner]:6} {quantity:11} {0:5}  no rows")
            misses.append(f"{NAMES[corner]} {quantity} missing")
            continue
        _, diff, port, _ = rows[0]
        over = sum(1 for row in rows if row[0] > tolerance)
        worst_plain = max(rows, key=lambda row: abs(row[3]))[3]
        lines.append(f"{NAMES[corner]:6} {quantity:11} {len(rows):5} {diff:8.1f}  {port:24} {over:5}  {worst_plain:15.1f}")
        if over:
            misses.append(f"{NAMES[corner]} {quantity}")
    for item in missing:
        lines.append(f"{NAMES[corner]:6} missing: {item}")
    if missing:
        misses.append(f"{NAMES[corner]} ports missing")

lines.append("")
lines.append("tables: " + " ".join(f"port_table_{corner}.txt" for corner in corners))
lines.append(f"result: {'FAIL ' + ', '.join(misses) if misses else 'pass'}")
text = "\n".join(lines) + "\n"
with open(f"{folder}/ports.txt", "w") as file:
    file.write(text)
print(text, end="")
