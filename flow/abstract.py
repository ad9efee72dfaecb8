# ------------------------------------------------------------------
# abstract.py - LEF abstract of a final database
# ------------------------------------------------------------------

import argparse
import os
import sys

import odb
from openroad import Tech

MACRO = "albion_ota"
CLOCK_PINS = ("clk_main", "clk_reg")
SUPPLY_TYPES = ("POWER", "GROUND")
DIRECTIONS = ("INPUT", "OUTPUT", "INOUT")
STRAP_LAYERS = ("M9", "M8")

# Signals are routed on M1 to M7 and the supplies use M8 and M9. M1 to M7 are obstructed over the whole L. M8 also
# carries the rails' via-stack pads between its straps, so it is obstructed wherever it is not a strap. M9 carries
# the straps and nothing else, so it stays open between them and the chip may route over the block there.
FULL_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
CUT_LAYERS = ("M8",)
OPEN_FROM_LEVEL = 9

failures = []


def fail(message):
    failures.append(message)


def finish(summary):
    for message in failures:
        print(f"abstract: FAIL: {message}")
    if failures:
        sys.exit(1)
    print(f"abstract: PASS: {summary}")


def load(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
        finish("")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no block")
        finish("")
    return chip.getBlock()


def box_rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def overlap(first, second):
    return (min(first[2], second[2]) > max(first[0], second[0])
            and min(first[3], second[3]) > max(first[1], second[1]))


# ==================================================================
# Rectilinear geometry
# ==================================================================
def merge_spans(spans):
    merged = []
    for low, high in sorted(spans):
        if merged and low <= merged[-1][1]:
            merged[-1] = (merged[-1][0], max(merged[-1][1], high))
        else:
            merged.append((low, high))
    return merged


def cut_spans(spans, cuts):
    result = []
    for low, high in spans:
        start = low
        for cut_low, cut_high in cuts:
            if cut_high <= start or cut_low >= high:
                continue
            if cut_low > start:
                result.append((start, cut_low))
            start = max(start, cut_high)
        if start < high:
            result.append((start, high))
    return result


def stack(bands):
    """Joins equal x spans of neighbouring y bands into rectangles."""
    rects, started, last = [], {}, None
    for low, high, spans in bands:
        spans = set(spans)
        for span in list(started):
            if span not in spans or low != last:
                rects.append((span[0], started.pop(span), span[1], last))
        for span in spans:
            started.setdefault(span, low)
        last = high
    for span, low in started.items():
        rects.append((span[0], low, span[1], last))
    return sorted(rects, key=lambda rect: (rect[1], rect[0]))


def polygon_rects(points):
    edges = []
    for index, (x0, y0) in enumerate(points):
        x1, y1 = points[(index + 1) % len(points)]
        if x0 == x1 and y0 != y1:
            edges.append((x0, min(y0, y1), max(y0, y1)))
    levels = sorted({y for _, y in points})
    bands = []
    for low, high in zip(levels, levels[1:]):
        crossings = sorted(x for x, bottom, top in edges if bottom <= low and top >= high)
        if len(crossings) % 2:
            fail("the die outline is not a closed rectilinear polygon")
            return []
        bands.append((low, high, merge_spans(zip(crossings[0::2], crossings[1::2]))))
    return stack(bands)


def subtract(regions, holes):
    levels = sorted({rect[1] for rect in regions + holes} | {rect[3] for rect in regions + holes})
    bands = []
    for low, high in zip(levels, levels[1:]):
        cover = merge_spans((rect[0], rect[2]) for rect in regions if rect[1] <= low and rect[3] >= high)
        cuts = merge_spans((rect[0], rect[2]) for rect in holes if rect[1] <= low and rect[3] >= high)
        bands.append((low, high, cut_spans(cover, cuts)))
    return stack(bands)


def inside_polygon(rect, points):
    """True when no edge of the polygon passes through the rectangle and its centre lies inside."""
    for index, (x0, y0) in enumerate(points):
        x1, y1 = points[(index + 1) % len(points)]
        if x0 == x1 and rect[0] < x0 < rect[2] and min(rect[3], max(y0, y1)) > max(rect[1], min(y0, y1)):
            return False
        if y0 == y1 and rect[1] < y0 < rect[3] and min(rect[2], max(x0, x1)) > max(rect[0], min(x0, x1)):
            return False
    mid_x, mid_y = (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2
    crossings = 0
    for index, (x0, y0) in enumerate(points):
        x1, y1 = points[(index + 1) % len(points)]
        if x0 == x1 and x0 > mid_x and min(y0, y1) < mid_y < max(y0, y1):
            crossings += 1
    return crossings % 2 == 1


def polygon_area(points):
    twice = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))
    return abs(twice) // 2


# ==================================================================
# Block contents
# ==================================================================
def outline(block):
    die = block.getDieArea()
    origin = (die.xMin(), die.yMin())
    points = [(point.getX() - origin[0], point.getY() - origin[1])
              for point in block.getDieAreaPolygon().getPoints()]
    points = [point for index, point in enumerate(points) if point != points[index - 1]]
    return origin, (die.dx(), die.dy()), points


def shift(rect, origin):
    return (rect[0] - origin[0], rect[1] - origin[1], rect[2] - origin[0], rect[3] - origin[1])


def signal_pins(block, origin):
    pins = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in SUPPLY_TYPES:
            continue
        name = bterm.getName()
        ports = []
        for bpin in bterm.getBPins():
            shapes = sorted((box.getTechLayer().getName(), shift(box_rect(box), origin)) for box in bpin.getBoxes())
            if shapes:
                ports.append(shapes)
        if not ports:
            fail(f"pin {name} has no shape in the database")
        direction = bterm.getIoType()
        if direction not in DIRECTIONS:
            fail(f"pin {name} has direction {direction}")
        use = "CLOCK" if name in CLOCK_PINS or bterm.getSigType() == "CLOCK" else "SIGNAL"
        pins[name] = (direction, use, ports)
    return pins


def supply_pins(block, origin):
    pins = {}
    for bterm in block.getBTerms():
        use = bterm.getSigType()
        if use not in SUPPLY_TYPES:
            continue
        net = bterm.getNet()
        straps = []
        for swire in net.getSWires() if net else []:
            for box in swire.getWires():
                if box.isVia() or box.getWireShapeType() != "STRIPE":
                    continue
                layer = box.getTechLayer().getName()
                if layer in STRAP_LAYERS:
                    straps.append((layer, shift(box_rect(box), origin)))
        for layer in STRAP_LAYERS:
            if not any(strap_layer == layer for strap_layer, _ in straps):
                fail(f"supply {bterm.getName()} has no {layer} strap in the database")
        straps.sort(key=lambda strap: (STRAP_LAYERS.index(strap[0]), strap[1]))
        pins[bterm.getName()] = ("INOUT", use, [[strap] for strap in straps])
    if not pins:
        fail("the database has no supply pin")
    return pins


def check_open_layers(block, origin, supplies):
    """Every shape on the open layers must be a supply pin, because nothing else there is obstructed."""
    open_names = {layer.getName() for layer in block.getTech().getLayers()
                  if layer.getType() == "ROUTING" and layer.getRoutingLevel() >= OPEN_FROM_LEVEL}
    pin_rects = {}
    for name, (_, _, ports) in supplies.items():
        for layer, rect in (shape for port in ports for shape in port):
            pin_rects.setdefault((name, layer), []).append(rect)

    stray = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    x, y = box.getViaXY()
                    shapes = [(part.getTechLayer().getName(),
                               (part.xMin() + x, part.yMin() + y, part.xMax() + x, part.yMax() + y))
                              for part in via.getBoxes()]
                else:
                    shapes = [(box.getTechLayer().getName(), box_rect(box))]
                for layer, rect in shapes:
                    if layer in open_names and not any(contains(pin, shift(rect, origin))
                                                       for pin in pin_rects.get((net.getName(), layer), [])):
                        stray += 1
    if stray:
        fail(f"{stray} supply shapes on {', '.join(sorted(open_names))} lie outside the supply pins")

    decoder = odb.dbWireDecoder()
    routed = set()
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        decoder.begin(wire)
        while decoder.next() != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getName() in open_names:
                routed.add(net.getName())
    if routed:
        fail(f"{len(routed)} signal nets are routed on {', '.join(sorted(open_names))}, e.g. {sorted(routed)[0]}")

    masters = {inst.getMaster().getName(): inst.getMaster() for inst in block.getInsts()}
    for name, master in sorted(masters.items()):
        layers = {box.getTechLayer().getName() for box in master.getObstructions() if box.getTechLayer()}
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                layers |= {box.getTechLayer().getName() for box in mpin.getGeometry() if box.getTechLayer()}
        if layers & open_names:
            fail(f"cell {name} has shapes on {', '.join(sorted(layers & open_names))}")


# ==================================================================
# Writer
# ==================================================================
def write(args):
    block = load(args.odb)
    dbu = block.getDbUnitsPerMicron()
    places = next(digits for digits in range(9) if 10 ** digits % dbu == 0)

    def microns(values):
        return " ".join(f"{value / dbu:.{places}f}" for value in values)

    origin, size, points = outline(block)
    signals = signal_pins(block, origin)
    supplies = supply_pins(block, origin)
    check_open_layers(block, origin, supplies)

    outline_rects = polygon_rects(points)
    strap_rects = [rect for _, _, ports in supplies.values() for port in ports for layer, rect in port
                   if layer in CUT_LAYERS]
    obstructions = [(layer, outline_rects) for layer in FULL_LAYERS]
    obstructions += [(layer, subtract(outline_rects, strap_rects)) for layer in CUT_LAYERS]
    if failures:
        finish("")

    lines = [
        f"# Generated by flow/abstract.py from {args.odb}",
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "",
        f"MACRO {MACRO}",
        "  CLASS BLOCK ;",
        f"  FOREIGN {MACRO} 0 0 ;",
        "  ORIGIN 0 0 ;",
        f"  SIZE {microns(size[:1])} BY {microns(size[1:])} ;",
        "  SYMMETRY X Y ;",
    ]

    pins = [(name, signals[name]) for name in sorted(signals)] + [(name, supplies[name]) for name in sorted(supplies)]
    for name, (direction, use, ports) in pins:
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;"]
        for port in ports:
            lines.append("    PORT")
            current = None
            for layer, rect in port:
                if layer != current:
                    lines.append(f"      LAYER {layer} ;")
                    current = layer
                lines.append(f"        RECT {microns(rect)} ;")
            lines.append("    END")
        lines.append(f"  END {name}")

    lines.append("  OBS")
    for layer, rects in obstructions:
        lines.append(f"    LAYER {layer} ;")
        lines += [f"      RECT {microns(rect)} ;" for rect in rects]
    lines += ["  END", f"END {MACRO}", "", "END LIBRARY", ""]

    with open(args.lef, "w") as out:
        out.write("\n".join(lines))
    finish(f"{args.lef}: {len(signals)} signal pins, {len(supplies)} supply pins, "
           f"{sum(len(rects) for _, rects in obstructions)} obstruction rectangles")


# ==================================================================
# Read-back check
# ==================================================================
def check(args):
    tech = Tech()
    tech.readLef(args.tech_lef)
    try:
        tech.readLef(args.lef)
    except RuntimeError as error:
        fail(f"{args.lef} can't be read: {error}")
        finish("")
    masters = [master for lib in tech.getDB().getLibs() for master in lib.getMasters() if master.getName() == MACRO]
    if len(masters) != 1:
        fail(f"{args.lef} defines {len(masters)} macros named {MACRO}")
        finish("")
    master = masters[0]

    block = load(args.odb)
    if tech.getDB().getTech().getDbUnitsPerMicron() != block.getDbUnitsPerMicron():
        fail("the database and the technology LEF count different units per um")
    origin, size, points = outline(block)

    # outline
    if master.getType() != "BLOCK":
        fail(f"class is {master.getType()}")
    if (master.getWidth(), master.getHeight()) != size:
        fail(f"size {master.getWidth()} x {master.getHeight()} against the die's {size[0]} x {size[1]}")
    if tuple(master.getOrigin()) != (0, 0):
        fail(f"origin {master.getOrigin()}")
    if not (master.getSymmetryX() and master.getSymmetryY()) or master.getSymmetryR90():
        fail("symmetry is not exactly X Y")

    # pins
    signals = signal_pins(block, origin)
    supplies = supply_pins(block, origin)
    expected = {**signals, **supplies}
    read = {}
    for mterm in master.getMTerms():
        ports = [sorted((box.getTechLayer().getName(), box_rect(box)) for box in mpin.getGeometry())
                 for mpin in mterm.getMPins()]
        read[mterm.getName()] = (mterm.getIoType(), mterm.getSigType(), sorted(ports))
    if set(read) != set(expected):
        missing = sorted(set(expected) - set(read))
        extra = sorted(set(read) - set(expected))
        fail(f"{len(read)} pins against the database's {len(expected)}: missing {missing[:5]}, extra {extra[:5]}")
    differing = 0
    for name in sorted(set(read) & set(expected)):
        direction, use, ports = expected[name]
        if read[name] == (direction, use, sorted(ports)):
            continue
        differing += 1
        if differing > 5:
            continue
        if read[name][:2] != (direction, use):
            fail(f"pin {name} reads back as {' '.join(read[name][:2])}, the database has {direction} {use}")
        else:
            lef_shapes = {shape for port in read[name][2] for shape in port}
            db_shapes = {shape for port in ports for shape in port}
            difference = sorted(lef_shapes ^ db_shapes)
            fail(f"pin {name} has {len(read[name][2])} ports in the abstract and {len(ports)} in the database, "
                 f"first differing shape {difference[0] if difference else 'none'}")
    if differing > 5:
        fail(f"{differing} pins differ from the database in all")

    # supply pins of the database on the straps
    for name in supplies:
        shapes = [shape for port in read.get(name, (None, None, []))[2] for shape in port]
        for bpin in block.findBTerm(name).getBPins():
            for box in bpin.getBoxes():
                layer, rect = box.getTechLayer().getName(), shift(box_rect(box), origin)
                if not any(shape_layer == layer and contains(shape, rect) for shape_layer, shape in shapes):
                    fail(f"{name} pin shape {layer} {rect} of the database is on no strap of the abstract")

    # obstructions
    by_layer = {}
    for box in master.getObstructions():
        by_layer.setdefault(box.getTechLayer().getName(), []).append(box_rect(box))
    die_area = polygon_area(points)
    strap_rects = {}
    for _, _, ports in supplies.values():
        for layer, rect in (shape for port in ports for shape in port):
            strap_rects.setdefault(layer, []).append(rect)
    for layer in FULL_LAYERS + CUT_LAYERS:
        pieces = by_layer.pop(layer, []) + (strap_rects.get(layer, []) if layer in CUT_LAYERS else [])
        outside = [rect for rect in pieces if not inside_polygon(rect, points)]
        if outside:
            fail(f"{layer}: {len(outside)} rectangles reach outside the L, e.g. {outside[0]}")
        crossing = sum(1 for index, first in enumerate(pieces) for second in pieces[index + 1:]
                       if overlap(first, second))
        if crossing:
            fail(f"{layer}: {crossing} pairs of obstruction and pin rectangles overlap")
        covered = sum(area(rect) for rect in pieces)
        if covered != die_area:
            fail(f"{layer}: obstruction and pins cover {covered} of the L's {die_area} square units")
    if by_layer:
        fail(f"obstruction on {', '.join(sorted(by_layer))}, which must stay open")

    finish(f"{args.lef} reads back with {len(read)} pins as in {args.odb}, obstruction on "
           f"{FULL_LAYERS[0]} to {CUT_LAYERS[-1]} within the L")


def main():
    parser = argparse.ArgumentParser(description="Write or check the LEF abstract of a final database.")
    parser.add_argument("step", choices=("write", "check"))
    parser.add_argument("--odb", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech-lef", help="technology LEF, read before the abstract by check")
    args = parser.parse_args()
    if args.step == "write":
        write(args)
    elif args.tech_lef:
        check(args)
    else:
        parser.error("check needs --tech-lef")


if __name__ == "__main__":
    main()
