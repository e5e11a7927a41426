# Read-back of the hand-off abstract (LEF) against its layout (GDS) and netlist
# Usage: $PYTHON_EXE scripts/handoff_layout.py --lef L --gds G --netlist V --tech-lef T
#          --layer-file klayout.lyt --cell-lefs "A B" --report OUT
import argparse
import re

import klayout.db as db

parser = argparse.ArgumentParser()
for option in ("--lef", "--gds", "--netlist", "--tech-lef", "--layer-file", "--cell-lefs", "--report"):
    parser.add_argument(option, required=True)
args = parser.parse_args()

lines = []
misses = []


def check(item, ok, detail):
    lines.append(f"{'pass' if ok else 'FAIL'}  {item:<28} {detail}")
    if not ok:
        misses.append(item)


# LEF text: macro, size and every pin's rectangles
lef_text = open(args.lef).read()
units = int(re.search(r"DATABASE MICRONS (\d+)", lef_text).group(1))
macro, body = re.search(r"^MACRO (\S+)\n(.*?)^END \1", lef_text, re.M | re.S).groups()
width, height = map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups())
origin = re.search(r"FOREIGN \S+ ([-\d.]+) ([-\d.]+)", body).groups()

pins = {}
for name, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.M | re.S):
    direction = re.search(r"DIRECTION (\w+)", pin_body).group(1).lower()
    use = re.search(r"USE (\w+)", pin_body).group(1)
    rects = []
    for layer, shapes in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT [^;]+;\n)+)", pin_body):
        for rect in re.findall(r"RECT ([^;]+);", shapes):
            rects.append((layer, db.DBox(*map(float, rect.split()))))
    pins[name] = (direction, use, rects)

# LEF through klayout's reader, with the kit's technology LEF and the flow's
# layer map, which also gives the GDS layer of each LEF layer's pins and labels
technology = db.Technology()
technology.load(args.layer_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [args.tech_lef]
options.lefdef_config = config
lef = db.Layout()
lef.read(args.lef, options)
lef_cell = lef.cell(macro)
gds_layer = {lef.get_info(index).name: (lef.get_info(index).layer, lef.get_info(index).datatype)
             for index in lef.layer_indexes()}

gds = db.Layout()
gds.read(args.gds)
tops = gds.top_cells()
top = tops[0]

# Units and scale
lines.append(f"LEF {args.lef}: macro {macro}, DATABASE MICRONS {units}, read by klayout with {args.tech_lef}")
lines.append(f"GDS {args.gds}: database unit {gds.dbu:g} um, top cells {' '.join(cell.name for cell in tops)}")
used = sorted({lef_layer for _, _, rects in pins.values() for lef_layer, _ in rects})
lines.append(f"pin layers in the map of {args.layer_file}: " + ", ".join(
    f"{name} {'/'.join(map(str, gds_layer.get(name + '.PIN', ('none',))))}" for name in used))
lines.append("")

cell_sizes = {}
for path in args.cell_lefs.split():
    for name, w, h in re.findall(r"^MACRO (\S+)\n.*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.M | re.S):
        cell_sizes[name] = db.DBox(0, 0, float(w), float(h))
boundary = gds.find_layer(*map(int, re.search(r"'BOUNDARY : (\d+)/(\d+)'", open(args.layer_file).read()).groups()))
library_cells = [cell for cell in gds.each_cell() if cell.name in cell_sizes]
scaled = [cell.name for cell in library_cells
          if boundary is None or cell.dbbox_per_layer(boundary) != cell_sizes[cell.name]]
empty = sorted(cell.name for cell in gds.each_cell() if cell.is_empty())

check("top cell", len(tops) == 1 and top.name == macro, f"GDS {' '.join(cell.name for cell in tops)}, LEF macro {macro}")
check("library cells at 1x", library_cells and not scaled,
      f"{len(library_cells) - len(scaled)} of {len(library_cells)} cell boundaries equal their LEF SIZE"
      + (f", not {' '.join(scaled[:5])}" if scaled else ""))
check("origin", origin == ("0", "0") and top.dbbox().p1 == db.DPoint(0, 0), f"FOREIGN {' '.join(origin)}, GDS {top.dbbox().p1}")

# Outline
lef_box = db.DBox(0, 0, width, height)
check("size (um)", lef_box == lef_cell.dbbox() == top.dbbox(),
      f"LEF SIZE {width:g} x {height:g}, klayout's LEF outline {lef_cell.dbbox()}, GDS top cell bbox {top.dbbox()}")

# Pins: label, shape and layer
# The GDS writer tags each pin shape with its net's name, which differs from
# the pin's name where a port buffer renamed the net (scan_out[0]_port), so a
# label names the pin and its net's shapes make up the pin's area.
net_shapes = {}
labels = {}
for lef_layer in {lef_layer for _, _, rects in pins.values() for lef_layer, _ in rects}:
    for suffix in ("PIN", "LABEL"):
        index = gds.find_layer(*gds_layer[f"{lef_layer}.{suffix}"]) if f"{lef_layer}.{suffix}" in gds_layer else None
        for shape in top.shapes(index).each() if index is not None else []:
            if suffix == "PIN":
                net_shapes.setdefault((shape.property(1), lef_layer), db.Region()).insert(shape.polygon)
            elif shape.is_text():
                labels.setdefault((shape.text_string, lef_layer), []).append(shape.text_pos)

pin_area = {}
for (name, lef_layer), points in labels.items():
    for (net, layer), region in net_shapes.items():
        if layer == lef_layer and any(polygon.inside(point) for polygon in region.each() for point in points):
            pin_area[(name, lef_layer)] = pin_area.get((name, lef_layer), db.Region()) + region

missing = set()
outside = []
for name, (_, _, rects) in pins.items():
    for lef_layer, box in rects:
        area = pin_area.get((name, lef_layer))
        if area is None:
            missing.add(f"{name} ({lef_layer})")
        elif not (db.Region(box.to_itype(gds.dbu)) - area).is_empty():
            outside.append(f"{name} {box}")
extra = sorted({name for name, _ in labels} - set(pins))
covered = sum(pin_area.values(), db.Region())
loose = sum(1 for region in net_shapes.values() if not (region - covered).is_empty())
lef_shapes = sum(len(rects) for _, _, rects in pins.values())
reader_shapes = sum(lef_cell.shapes(index).size() for index in lef.layer_indexes()
                    if lef.get_info(index).name.endswith(".PIN"))

check("LEF pin shapes", lef_shapes == reader_shapes,
      f"{lef_shapes} rectangles in {len(pins)} pins, {reader_shapes} pin shapes from klayout's reader")
check("pins in the GDS", not missing, f"{len(pins)} LEF pins, each labelled on its layer's pin shapes"
      if not missing else f"{len(missing)} without a label on a pin shape, {' '.join(sorted(missing)[:10])}")
check("pin rectangles inside", not outside, "every LEF rectangle inside its GDS pin shapes" if not outside
      else f"{len(outside)} outside, {' '.join(outside[:5])}")
check("no extra GDS pins", not extra and not loose, "every GDS label is a LEF pin and every pin shape is labelled"
      if not extra and not loose else f"labels {' '.join(extra[:10]) or 'none'} not in the LEF, {loose} unlabelled pin nets")

# Ports of the netlist
header = open(args.netlist).read().split(");", 1)[1].split("endmodule")[0]
ports = {}
for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", header, re.M):
    bits = [name] if msb == "" else [f"{name}[{bit}]" for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1)]
    ports.update({bit: direction for bit in bits})
signals = {name: direction for name, (direction, use, _) in pins.items() if use not in ("POWER", "GROUND")}
supplies = sorted(set(pins) - set(signals))
only_lef = sorted(set(signals) - set(ports))
only_netlist = sorted(set(ports) - set(signals))
turned = sorted(name for name in set(ports) & set(signals) if ports[name] != signals[name])
check("pins against netlist ports", not (only_lef or only_netlist or turned),
      f"{len(signals)} signal pins, {len(ports)} netlist port bits, supplies {' '.join(supplies)}"
      + (f"; only in LEF {' '.join(only_lef[:10])}" if only_lef else "")
      + (f"; only in netlist {' '.join(only_netlist[:10])}" if only_netlist else "")
      + (f"; direction differs {' '.join(turned[:10])}" if turned else ""))

lines.append("")
if empty:
    lines.append(f"cells without layout in the GDS: {' '.join(empty)}")
lines.append(f"result: {'FAIL ' + ', '.join(misses) if misses else 'pass'}")
text = "\n".join(lines) + "\n"
with open(args.report, "w") as file:
    file.write(text)
print(text, end="")
