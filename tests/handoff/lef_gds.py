#!/usr/bin/env python3
"""Compares a level's hand-off LEF abstract with its hand-off GDS.

usage: $PYTHON_EXE tests/handoff/lef_gds.py LEVEL LEF GDS LYT [NETLIST]

LYT is the kit's KLayout technology file, whose layer map names each metal's drawing (M5), pin (M5.PIN) and label
(M5.LABEL) layer. The check reads the LEF's macro LEVEL and the GDS's top cell, and holds:
- the macro's SIZE equals the top cell's box, with its corner at the origin;
- every pin rectangle of the LEF lies on the pin layer of its metal in the top cell, and overlaps drawn metal there (the
  kit's stream-out draws a pin's metal only as far as its wire reaches: the rest of the pin is pin layer alone, which
  a note counts); a port that the hand-off NETLIST, when given, connects to nothing has no wire, and its pin without
  metal is a note;
- every pin of the LEF has a label of its name on its metal's label layer inside one of its rectangles;
- every pin shape of the top cell lies inside the LEF rectangles of its layer, and every label names a LEF pin, so
  that the abstract hides no pin that the GDS has;
- every shape that the top cell or its cells draw on a metal lies under the LEF's obstructions or pins of that metal,
  so that a router that reads the abstract finds no metal of the block in its way.
It prints LEFGDS PASS or LEFGDS FAIL with each fault, and stops with LEFGDS FAIL on a LEF statement that it cannot
read, a layer that the map lacks, or a file that it cannot open.
"""
import re
import sys

import klayout.db as db

DBU = 1000  # GDS units per um, set from the GDS before the LEF is read


def fail(level, faults):
    for fault in faults[:40]:
        print(f"  {fault}")
    if len(faults) > 40:
        print(f"  ... and {len(faults) - 40} more")
    print(f"LEFGDS FAIL {level}: {len(faults)} fault{'s' if len(faults) != 1 else ''}")
    sys.exit(1)


def nm(text):
    """A LEF coordinate in um, in the GDS's units."""
    return int(round(float(text) * DBU))


def read_lef(path, level):
    """Returns (size, pins, obstructions): size as (w, h) in GDS units, pins as {name: [(layer, box)]}, obstructions as
    {layer: [box]}."""
    size, pins, obs = None, {}, {}
    macro = pin = layer = None
    in_obs = False
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#")[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        key = words[0]
        if key == "MACRO":
            macro = words[1]
        elif macro != level:
            continue
        elif key == "SIZE":
            size = (nm(words[1]), nm(words[3]))
        elif key == "ORIGIN" and (nm(words[1]), nm(words[2])) != (0, 0):
            raise ValueError(f"{path}:{number}: ORIGIN {words[1]} {words[2]} is not 0 0")
        elif key == "PIN":
            pin = words[1]
            pins.setdefault(pin, [])
        elif key == "OBS":
            in_obs, pin = True, None
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            values = words[1:]
            if values and values[0] == "MASK":
                values = values[2:]
            if len(values) != 4:
                raise ValueError(f"{path}:{number}: cannot read {line}")
            x1, y1, x2, y2 = (nm(v) for v in values)
            box = db.Box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            if in_obs:
                obs.setdefault(layer, []).append(box)
            elif pin is not None:
                pins[pin].append((layer, box))
            else:
                raise ValueError(f"{path}:{number}: RECT outside a pin or OBS")
        elif key in ("POLYGON", "VIA", "PATH", "WIDTH"):
            raise ValueError(f"{path}:{number}: {key} is not read by this check")
        elif key == "END":
            if len(words) > 1 and words[1] == level:
                macro = None
            elif len(words) > 1 and words[1] == pin:
                pin = None
            elif in_obs and len(words) == 1 and layer is not None and pin is None:
                # END of OBS or of a PORT; a PORT's END keeps the pin open
                in_obs = False
        elif key in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "DIRECTION", "USE", "PORT", "SHAPE", "ANTENNAGATEAREA",
                     "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA", "ANTENNAMODEL", "PROPERTY", "VERSION",
                     "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "UNITS", "DATABASE", "LIBRARY"):
            continue
        else:
            raise ValueError(f"{path}:{number}: cannot read {line}")
    if size is None:
        raise ValueError(f"{path}: no macro {level} with a SIZE")
    return size, pins, obs


def unconnected_ports(path, names):
    """The names among the LEF's pins (scalar ports or bits of a bus) that the netlist's body never names."""
    body = []
    header = False
    for line in open(path):
        if re.match(r"\s*module\b", line):
            header = True
        if header:
            header = not line.rstrip().endswith(");")
            continue
        if not re.match(r"\s*(input|output|inout|wire|endmodule)\b", line):
            body.append(line)
    text = "".join(body)
    used = set(re.findall(r"(?<![\w\\.$])([A-Za-z_][\w$]*(?:\[\d+\])?)(?![\w\[$])", text))
    return {name for name in names if name not in used and name.split("[")[0] not in used}


def read_map(path):
    text = open(path).read()
    found = re.findall(r"'([A-Za-z0-9_.]+) : (\d+)/(\d+)'", text)
    if not found:
        raise ValueError(f"{path}: no layer map")
    return {name: (int(l), int(d)) for name, l, d in found}


def main(argv):
    if len(argv) not in (5, 6):
        sys.exit(__doc__)
    level, lef_path, gds_path, lyt_path = argv[1:5]
    global DBU
    layout = db.Layout()
    try:
        layout.read(gds_path)
    except RuntimeError as error:
        print(f"LEFGDS FAIL {level}: {error}")
        sys.exit(1)
    DBU = 1 / layout.dbu
    if abs(DBU - round(DBU)) > 1e-6:
        print(f"LEFGDS FAIL {level}: the GDS's unit of {layout.dbu} um is no whole fraction of a um")
        sys.exit(1)
    DBU = int(round(DBU))
    try:
        size, pins, obs = read_lef(lef_path, level)
        layer_map = read_map(lyt_path)
        unread = unconnected_ports(argv[5], set(pins)) if len(argv) == 6 else set()
    except (OSError, ValueError) as error:
        print(f"LEFGDS FAIL {level}: {error}")
        sys.exit(1)
    tops = [cell for cell in layout.top_cells() if cell.name == level]
    if not tops:
        print(f"LEFGDS FAIL {level}: no top cell {level} in {gds_path}")
        sys.exit(1)
    top = tops[0]
    faults = []

    def layer_index(name):
        if name not in layer_map:
            raise KeyError(name)
        index = layout.find_layer(*layer_map[name])
        return layout.layer(*layer_map[name]) if index is None else index

    def region(name, texts=False, depth=0):
        if name not in layer_map:
            raise KeyError(name)
        index = layout.find_layer(*layer_map[name])
        if index is None:
            return [] if texts else db.Region()
        if texts:
            return [(shape.text_string, shape.text_pos) for shape in top.shapes(index).each(db.Shapes.STexts)]
        iterator = top.begin_shapes_rec(index)
        if depth == 0:
            iterator.max_depth = 0
        return db.Region(iterator)

    box = top.bbox()
    if (box.left, box.bottom, box.right, box.top) != (0, 0, size[0], size[1]):
        faults.append(f"SIZE {size[0] / DBU} x {size[1] / DBU} um, the GDS's top cell box {top.dbbox().to_s()} um")

    layers = sorted({layer for shapes in pins.values() for layer, _ in shapes})
    try:
        drawn = {layer: layer_index(layer) for layer in layers}
        marked = {layer: region(layer + ".PIN") for layer in layers}
        labels = {layer: region(layer + ".LABEL", texts=True) for layer in layers}
    except KeyError as error:
        print(f"LEFGDS FAIL {level}: the layer map has no layer {error}")
        sys.exit(1)

    lef_by_layer = {}
    partial = []
    notes = []
    bare = []
    for name, shapes in sorted(pins.items()):
        if not shapes:
            faults.append(f"pin {name}: no rectangle in the LEF")
            continue
        for layer, rect in shapes:
            lef_by_layer.setdefault(layer, db.Region()).insert(rect)
            piece = db.Region(rect)
            # Drawn metal at any depth: a via cell's landing counts, as a wire in the top cell does.
            reach = db.Region(top.begin_shapes_rec_overlapping(drawn[layer], rect))
            covered = (piece & reach).area()
            if covered == 0 and name in unread:
                bare.append(name)
            elif covered == 0:
                faults.append(f"pin {name}: {layer} {rect.to_dtype(layout.dbu).to_s()} um has no drawn {layer}")
            elif covered < piece.area():
                partial.append(covered / piece.area())
            if not (piece - marked[layer]).is_empty():
                faults.append(f"pin {name}: {layer} {rect.to_dtype(layout.dbu).to_s()} um is not all on {layer}.PIN")
        if not any(text == name and rect.contains(position)
                   for layer, rect in shapes for text, position in labels[layer]):
            faults.append(f"pin {name}: no {name} label inside its rectangles")

    names = set(pins)
    for layer in layers:
        hidden = marked[layer] - lef_by_layer.get(layer, db.Region())
        if not hidden.is_empty():
            faults.append(f"{layer}.PIN: {hidden.count()} shapes of the GDS outside the LEF's pins, first "
                          f"{next(iter(hidden.each())).bbox().to_dtype(layout.dbu).to_s()} um")
        for text, position in labels[layer]:
            if text not in names:
                faults.append(f"{layer}.LABEL: {text} at {position.to_dtype(layout.dbu).to_s()} um names no LEF pin")
    # Pin layers that the LEF does not use must hold no pin shapes in the GDS either.
    for name in sorted(layer_map):
        if name.endswith(".PIN") and name[:-4] not in layers:
            stray = region(name)
            if not stray.is_empty():
                faults.append(f"{name}: {stray.count()} pin shapes in the GDS on a layer where the LEF has no pin")

    # Metal that the block draws, at any depth of its hierarchy, must lie under the abstract's obstructions or pins of
    # that layer. Only the part of the macro that the obstructions leave open is searched.
    whole = db.Region(db.Box(0, 0, size[0], size[1]))
    metals = sorted(name for name in layer_map if re.fullmatch(r"M\d+", name))
    for metal in metals:
        index = layout.find_layer(*layer_map[metal])
        if index is None or top.begin_shapes_rec(index).at_end():
            continue
        cover = db.Region()
        for rect in obs.get(metal, []):
            cover.insert(rect)
        cover += lef_by_layer.get(metal, db.Region())
        open_area = (whole - cover).merged()
        exposed = db.Region()
        for piece in open_area.each():
            iterator = top.begin_shapes_rec_overlapping(index, piece.bbox())
            exposed += db.Region(iterator) & db.Region(piece)
        outside = db.Region(top.begin_shapes_rec(index)) - whole if not box.inside(whole.bbox()) else db.Region()
        exposed = (exposed.merged() - cover) + outside
        if not exposed.is_empty():
            first = next(iter(exposed.each())).bbox().to_dtype(layout.dbu)
            faults.append(f"{metal}: {exposed.area() / DBU ** 2:.3f} um2 drawn in the GDS outside the LEF's obstructions "
                          f"and pins, first {first.to_s()} um")
        elif not open_area.is_empty():
            notes.append(f"{metal}: {open_area.area() / DBU ** 2:.1f} um2 left open by the obstructions, none of it drawn")

    if faults:
        fail(level, faults)
    rects = sum(len(shapes) for shapes in pins.values())
    for line in notes:
        print(f"note: {line}")
    if bare:
        print(f"note: {len(bare)} pins have no metal, and the netlist connects their ports to nothing: "
              f"{', '.join(sorted(bare))}")
    if partial:
        print(f"note: {len(partial)} pin rectangles are drawn in part only (the rest is pin layer alone), "
              f"{min(partial):.0%} to {max(partial):.0%} of their area")
    print(f"LEFGDS PASS {level}: {len(pins)} pins, {rects} rectangles on {', '.join(layers)}, each on the GDS's pin "
          f"shapes with its label and on drawn metal (but for unconnected ports); size {size[0] / DBU} x {size[1] / DBU} um; "
          f"every drawn metal lies under the obstructions or pins of its layer")


if __name__ == "__main__":
    main(sys.argv)
