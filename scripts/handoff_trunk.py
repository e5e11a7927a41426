# Read-back of the hand-off trunk report: every item present, parsable and consistent
# Usage: python3 scripts/handoff_trunk.py TRUNK_REPORT LEF REPORT
import re
import sys

source, lef, report = sys.argv[1:4]
ENDPOINTS = ["u_gate_fir", "u_gate_loops", "u_gate_adapt", "u_gate_capture", "u_gate_coef", "u_buf_port", "u_buf_ctrl"]
NUMBER = r"(-?\d+(?:\.\d+)?)"

text = open(source).read()
width, height = map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+)", open(lef).read()).groups())
lines = [f"{source} against the items the integration needs", ""]
misses = []


def check(item, ok, detail):
    lines.append(f"{'pass' if ok else 'FAIL'}  {item:<32} {detail}")
    if not ok:
        misses.append(item)


def shown(value):
    return "missing" if value is None else f"{value:.1f} ps"


def value(label):
    match = re.search(rf"^{re.escape(label)}[^\d\n]*?{NUMBER} ps", text, re.M)
    return float(match.group(1)) if match else None


# Conditions and columns
title = re.search(r"^sclk trunk, pin to each endpoint, (.*)$", text, re.M)
check("corner and derating", bool(title and "SS with OCV" in title.group(1)),
      title.group(1) if title else "no title line naming the corner")
columns = re.search(r"^endpoint\s+cell\s+x \(um\)\s+y \(um\)\s+early\s+late\s*$", text, re.M)
check("endpoint columns", bool(columns), "endpoint, cell, x (um), y (um), early, late" if columns else "no column line")

# Endpoints
lates = {}
for name in ENDPOINTS:
    row = re.search(rf"^{name}\s+(\S+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s*$", text, re.M)
    if not row:
        check(name, False, "missing or unparsable")
        continue
    cell, x, y, early, late = row.group(1), *map(float, row.groups()[1:])
    lates[name] = late
    inside = 0 <= x <= width and 0 <= y <= height
    check(name, inside and 0 < early <= late,
          f"{cell} at ({x:.1f}, {y:.1f}) um, {early:.1f} to {late:.1f} ps" + ("" if inside else ", outside the block"))

# Budgets and their consistency with the rows
trunk = value("trunk latency, pin to endpoint (late)")
spread = value("endpoint arrival spread (late)")
insertion = value("insertion, pin to any sink (late)")
sinks = re.search(r"^(\d+) sclk sinks \((\d+) SRAMs\)", text, re.M)
complete = len(lates) == len(ENDPOINTS)
check("trunk latency", trunk is not None and complete and abs(trunk - max(lates.values())) <= 0.05,
      f"{shown(trunk)}, latest endpoint {shown(max(lates.values()) if complete else None)}")
check("endpoint spread", spread is not None and complete and abs(spread - (max(lates.values()) - min(lates.values()))) <= 0.15,
      f"{shown(spread)}, from the rows {shown(max(lates.values()) - min(lates.values()) if complete else None)}")
check("sclk insertion", insertion is not None and complete and insertion >= max(lates.values()),
      f"{shown(insertion)} over {sinks.group(1) if sinks else 'an unstated number of'} sinks")

# Skew over the register pairs, late against early with CRPR
for sense, sides, sign in (("setup", ("late", "early"), -1), ("hold", ("early", "late"), 1)):
    budget = value(f"{sense} skew over register pairs")
    pair = re.search(rf"^{sense} skew, register pairs: {NUMBER} = launch {NUMBER} \({sides[0]}\) - "
                     rf"capture {NUMBER} \({sides[1]}\) [-+] CRPR {NUMBER}$", text, re.M)
    if budget is None or not pair:
        check(f"{sense} skew", False, f"budget line {'missing' if budget is None else shown(budget)}, "
              f"worst pair {'given' if pair else 'missing or unparsable'}")
        continue
    skew, launch, capture, crpr = map(float, pair.groups())
    check(f"{sense} skew", abs(abs(skew) - budget) <= 0.05 and abs(launch - capture + sign * crpr - skew) <= 0.15,
          f"{shown(budget)}, worst pair {launch:.1f} - {capture:.1f} {'+' if sign > 0 else '-'} CRPR {crpr:.1f} ps")
covered = re.search(r"^(\d+) register checks over (\d+) sclk sinks \((\d+) SRAMs\)", text, re.M)
check("skew over all sinks", bool(covered and sinks and covered.group(2, 3) == sinks.group(1, 2)),
      f"pairs over {covered.group(2)} sinks ({covered.group(3)} SRAMs) of {sinks.group(1) if sinks else 'unstated'}"
      if covered else "no count of the sinks the pairs cover")

result = re.search(r"^result: (.*)$", text, re.M)
lines.append("")
lines.append(f"budgets as the report states them: {result.group(1) if result else 'no result line'}")
lines.append(f"result: {'FAIL ' + ', '.join(misses) if misses else 'pass'}")
output = "\n".join(lines) + "\n"
with open(report, "w") as file:
    file.write(output)
print(output, end="")
