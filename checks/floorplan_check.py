# ------------------------------------------------------------------
# floorplan_check.py - floorplan, pin, grid and scan targets
# ------------------------------------------------------------------
# Run as: openroad -python -exit checks/floorplan_check.py [--floorplan ODB] [--placed ODB]

import argparse
import pathlib
import re
import sys

import odb

ROOT = pathlib.Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "flow"

UTILIZATION = 0.53
SLVT_SHARE = 0.32
CHANNEL_MIN = 15.0
ROW_GAP_MIN = 20.0
CHAINS = 16
TOLERANCE = 0.5
GRID = 0.001
DIE_AREA_MAX = 59900.0

failures = []
notes = []


def check(condition, message):
    (notes if condition else failures).append(("ok    " if condition else "FAIL  ") + message)
    return condition


def load(path):
    if not path.exists():
        sys.exit(f"FAIL  {path} is missing")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    return database.getChip().getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def corners(block, polygon):
    points = [(um(block, p.getX()), um(block, p.getY())) for p in polygon.getPoints()]
    points = [p for i, p in enumerate(points) if p != points[i - 1]]
    turning = []
    for i, (x, y) in enumerate(points):
        (x0, y0), (x1, y1) = points[i - 1], points[(i + 1) % len(points)]
        if (x - x0) * (y1 - y) - (y - y0) * (x1 - x) != 0:
            turning.append((x, y))
    return turning


def outline(block):
    """Die corners, core margin, the core's W and H, and the die's W, H and notch corner."""
    die = corners(block, block.getDieAreaPolygon())
    margin = min(x for x, _ in corners(block, block.getCoreAreaPolygon()))
    die_width = max(x for x, _ in die)
    die_height = max(y for _, y in die)
    notch = [(x, y) for x, y in die if 0 < x < die_width and 0 < y < die_height]
    return die, margin, die_width - 2 * margin, die_height - 2 * margin, (die_width, die_height, notch)


def cell_area(block, classes):
    total = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in classes:
            total += um(block, master.getWidth()) * um(block, master.getHeight())
    return total


# ==================================================================
# Outline and utilization
# ==================================================================
def check_outline(block, label):
    die, margin, width, height, (die_width, die_height, notch) = outline(block)
    check(len(die) == 6 and len(notch) == 1, f"{label}: die is an L of 6 corners ({len(die)})")
    check(abs(die_width / die_height - 1.5) < 1e-4,
          f"{label}: die {die_width:.3f} x {die_height:.3f} um, W/H = {die_width / die_height:.5f} (1.5)")
    check(die_width * die_height <= DIE_AREA_MAX,
          f"{label}: die bounding box {die_width * die_height:.1f} um2 (at most {DIE_AREA_MAX})")
    if len(notch) == 1:
        notch_width = die_width - notch[0][0]
        notch_height = die_height - notch[0][1]
        check(0.25 * die_width - GRID <= notch_width <= 0.25 * die_width + TOLERANCE,
              f"{label}: notch {notch_width:.3f} um wide (W/4 = {0.25 * die_width:.3f})")
        check(0.4 * die_height - GRID <= notch_height <= 0.4 * die_height + TOLERANCE,
              f"{label}: notch {notch_height:.3f} um tall (2H/5 = {0.4 * die_height:.3f})")
    return die, margin, width, height, notch


def check_utilization(block):
    die, margin, width, height, (_, _, notch) = outline(block)
    notch_x, notch_y = (notch[0][0] - 2 * margin, notch[0][1] - 2 * margin) if notch else (width, height)
    core = width * height - (width - notch_x) * (height - notch_y)
    cells = cell_area(block, {"CORE"})
    macros = cell_area(block, {"BLOCK"})
    utilization = (cells + macros) / core
    check(abs(utilization - UTILIZATION) < 0.005,
          f"floorplan: utilization {100 * utilization:.2f}% (cells {cells:.1f}, macros {macros:.1f}, "
          f"core {core:.1f} um2)")


# ==================================================================
# Macros
# ==================================================================
def macro_boxes(block):
    rams = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        name = inst.getName()
        found = re.search(r"bank([01])_row([0-3])", name) or re.search(r"pilot([0-4])", name)
        key = ("coef",) + tuple(int(g) for g in found.groups()) if found and "bank" in found.group(0) else \
              ("pilot", int(found.group(1))) if found else ("other", name)
        rams[key] = (inst, [um(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())])
    return rams


def pins_face(inst):
    return "east" if inst.getOrient() == "MY" else "west"


def check_row(rams, keys, label, orients, flush_x, flush_y):
    boxes = [rams[k][1] for k in keys]
    insts = [rams[k][0] for k in keys]
    for inst, orient in zip(insts, orients):
        check(inst.getOrient() == orient, f"{label}: {inst.getName()} is {inst.getOrient()} ({orient})")
    for (left, right) in zip(boxes, boxes[1:]):
        gap = right[0] - left[2]
        check(abs(gap) < 0.01 or gap >= CHANNEL_MIN - 1e-6, f"{label}: gap {gap:.3f} um abuts or is a channel")
    for inst, box in zip(insts, boxes):
        if pins_face(inst) == "east":
            neighbours = [b[0] for b in boxes if b[0] >= box[2] - 0.01]
            room = min(neighbours, default=flush_x[1]) - box[2]
        else:
            neighbours = [b[2] for b in boxes if b[2] <= box[0] + 0.01]
            room = box[0] - max(neighbours, default=flush_x[0])
        check(room >= CHANNEL_MIN - 1e-6, f"{label}: {inst.getName()} faces a channel of {room:.3f} um")
    check(abs(min(b[0] for b in boxes) - flush_x[0]) < 0.01 if flush_x[2] == "west" else
          abs(max(b[2] for b in boxes) - flush_x[1]) < 0.01, f"{label}: flush with the {flush_x[2]} edge")
    check(all(abs(b[1] - flush_y) < 0.01 or abs(b[3] - flush_y) < 0.01 for b in boxes),
          f"{label}: flush with the {'north' if flush_y > 10 else 'south'} edge")


def check_macros(block, margin, width, height, notch):
    rams = macro_boxes(block)
    coef = [("coef", bank, row) for row in range(4) for bank in range(2)]
    pilot = [("pilot", index) for index in (4, 0, 1, 2, 3)]
    check(sorted(rams) == sorted(coef + pilot), f"macros: {len(rams)} found, 8 coefficient and 5 pilot")
    if sorted(rams) != sorted(coef + pilot):
        return rams
    check_row(rams, coef, "coefficient row", ["MY", "R0"] * 4, (margin, notch[0][0] - margin, "west"),
              margin + height)
    check_row(rams, pilot, "pilot row", ["R0", "MY", "R0", "MY", "R0"], (margin, margin + width, "east"), margin)

    shared = [(c[1], p[1]) for c in rams.values() for p in rams.values()
              if c[1][3] > margin + height / 2 > p[1][1] and c[1][0] < p[1][2] and p[1][0] < c[1][2]]
    gap = min((c[1] - p[3] for c, p in shared), default=height)
    check(gap >= ROW_GAP_MIN - 1e-6, f"macros: {gap:.3f} um between the rows where they share x")
    for (a, box_a) in rams.values():
        for (b, box_b) in rams.values():
            if a.getName() < b.getName():
                overlap = min(box_a[2], box_b[2]) - max(box_a[0], box_b[0]) > 1e-6 and \
                          min(box_a[3], box_b[3]) - max(box_a[1], box_b[1]) > 1e-6
                if overlap:
                    check(False, f"macros: {a.getName()} overlaps {b.getName()}")
    return rams


def channels(rams):
    spans = []
    for row in range(4):
        spans.append((f"coefficient channel {row}", rams[("coef", 0, row)][1][2], rams[("coef", 1, row)][1][0],
                      rams[("coef", 0, row)][1][1], rams[("coef", 0, row)][1][3]))
    for west, east in ((0, 1), (2, 3)):
        spans.append((f"pilot channel P{west}-P{east}", rams[("pilot", west)][1][2], rams[("pilot", east)][1][0],
                      rams[("pilot", west)][1][1], rams[("pilot", west)][1][3]))
    return spans


def check_taps(block, spans):
    taps = [inst for inst in block.getInsts() if inst.getMaster().getType() in ("CORE_WELLTAP", "ENDCAP")]
    check(bool(taps), f"taps: {len(taps)} tap and end cells")
    for name, x0, x1, y0, y1 in spans:
        inside = [t for t in taps if x0 <= um(block, t.getBBox().xMin()) and um(block, t.getBBox().xMax()) <= x1
                  and y0 <= um(block, t.getBBox().yMin()) and um(block, t.getBBox().yMax()) <= y1]
        check(len(inside) > 0, f"taps: {len(inside)} in {name}")


# ==================================================================
# Pins
# ==================================================================
PIN_SIDES = [
    (r"^(clk_main|rst_main_n|scan_\w+)", "south-west"),
    (r"^(clk_reg|rst_reg_n|reg_\w+)", "north-west"),
    (r"^tgt_", "notch"),
    (r"^ifft_", "west"),
    (r"^plt_", "south"),
]


def pin_side(block, box, die):
    x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
    x, y = um(block, x), um(block, y)
    top = max(py for _, py in die)
    right = max(px for px, _ in die)
    notch_x, notch_y = next((px, py) for px, py in die if 0 < px < right and 0 < py < top)
    if abs(x) < TOLERANCE:
        return "west", "vertical"
    if abs(y) < TOLERANCE:
        return ("south-west" if x < notch_x else "south-east"), "horizontal"
    if abs(y - top) < TOLERANCE:
        return "north-west", "horizontal"
    if abs(x - notch_x) < TOLERANCE and y > notch_y:
        return "notch", "vertical"
    return "elsewhere", "none"


def check_pins(block, die):
    layers = {"vertical": {"M4", "M6"}, "horizontal": {"M5", "M7"}}
    wrong = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        wanted = next((side for pattern, side in PIN_SIDES if re.match(pattern, name)), None)
        pins = bterm.getBPins()
        if not pins or not pins[0].getBoxes():
            wrong.append(f"{name} has no pin")
            continue
        box = pins[0].getBoxes()[0]
        side, direction = pin_side(block, box, die)
        layer = box.getTechLayer().getName()
        if wanted == "south" and side == "south-west":
            side = "south"
        if side != wanted and not (wanted == "south" and side == "south-east"):
            wrong.append(f"{name} on {side} ({wanted})")
        elif direction == "none" or layer not in layers[direction]:
            wrong.append(f"{name} on {layer}")
    check(not wrong, f"pins: every port on its edge and layer" + (f": {wrong[:8]}" if wrong else ""))

    boxes = [(bterm.getName(), box.getTechLayer().getName(), [um(block, v) for v in
              (box.xMin(), box.yMin(), box.xMax(), box.yMax())])
             for bterm in block.getBTerms() for pin in bterm.getBPins() for box in pin.getBoxes()
             if bterm.getSigType() not in ("POWER", "GROUND")]
    outside = [name for name, _, (x0, y0, x1, y1) in boxes if not all(inside_die(die, x, y)
               for x, y in ((x0, y0), (x1, y1), (x0, y1), (x1, y0)))]
    check(not outside, f"pins: every pin inside the die" + (f": {outside[:8]}" if outside else ""))
    touching = [(a[0], b[0]) for i, a in enumerate(boxes) for b in boxes[i + 1:]
                if a[1] == b[1] and a[2][0] < b[2][2] and b[2][0] < a[2][2] and a[2][1] < b[2][3] and b[2][1] < a[2][3]]
    check(not touching, f"pins: no two pins overlap" + (f": {touching[:4]}" if touching else ""))


def inside_die(die, x, y):
    top = max(py for _, py in die)
    right = max(px for px, _ in die)
    notch_x, notch_y = next((px, py) for px, py in die if 0 < px < right and 0 < py < top)
    if not (0 <= x <= right and 0 <= y <= top):
        return False
    return not (x > notch_x and y > notch_y)


# ==================================================================
# Layers and power grid
# ==================================================================
def check_layers(block, spans):
    text = (ROOT / "flow" / "global_place.tcl").read_text()
    found = re.search(r"set_routing_layers\s+-signal\s+M(\d)-M(\d)", text)
    check(bool(found) and int(found.group(2)) <= 7, f"layers: signal routing {found.group(0) if found else 'unset'}")

    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        used = set()
        straps = []
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia() or max(sbox.getDX(), sbox.getDY()) < 2 * block.getDbUnitsPerMicron():
                    continue
                layer = sbox.getTechLayer().getName()
                used.add(layer)
                if layer == "M9":
                    straps.append((um(block, sbox.xMin()), um(block, sbox.xMax())))
        check(used <= {"M1", "M2", "M8", "M9"} and {"M8", "M9"} <= used,
              f"grid: {net.getName()} rails and straps on {sorted(used)}")
        pins = {box.getTechLayer().getName() for bterm in net.getBTerms() for pin in bterm.getBPins()
                for box in pin.getBoxes()}
        check(pins == {"M9"}, f"grid: {net.getName()} pins on {sorted(pins)}")
        for name, x0, x1, _, _ in spans:
            check(any(x0 <= a and b <= x1 for a, b in straps), f"grid: {net.getName()} M9 strap crosses {name}")


# ==================================================================
# Scan
# ==================================================================
def ports_behind(net):
    """The ports that reach a net directly or through buffers."""
    ports = {bterm.getName() for bterm in net.getBTerms()}
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster().getName()
        if iterm.isOutputSignal() and master.startswith(("BUF", "HB")):
            source = iterm.getInst().findITerm("A").getNet()
            if source is not None:
                ports |= ports_behind(source)
    return ports


def check_scan(block):
    flops = [i for i in block.getInsts() if i.getMaster().getName().startswith(("DFF", "SDF"))]
    plain = [i.getName() for i in flops if i.getMaster().getName().startswith("DFFHQ")]
    scan = [i for i in flops if i.getMaster().getName().startswith("SDFH")]
    check(not plain, f"scan: {len(scan)} scan flip-flops, {len(plain)} plain ones left {plain[:4]}")
    kinds = {i.getMaster().getName().split("_")[0] for i in scan}
    check(kinds <= {"SDFHx1", "SDFHx2"}, f"scan: scan cells {sorted(kinds)}")

    text = (ROOT / "flow" / "flow.mk").read_text()
    check("DFFHQx4" in re.search(r"FLOW_DONT_USE\s*:?=(.*)", text).group(1), "scan: DFFHQx4 is not used in synthesis")

    cells = [i for i in block.getInsts() if i.getMaster().getType() == "CORE"]
    slvt = sum(i.getMaster().getName().endswith("_SL") for i in cells) / max(len(cells), 1)
    check(slvt <= SLVT_SHARE, f"cells: SLVT {100 * slvt:.1f}% of {len(cells)} cells (at most {100 * SLVT_SHARE:.0f}%)")

    stitched = [i for i in scan if i.findITerm("SI").getNet() is not None]
    if not stitched:
        notes.append("note  scan: chains not stitched yet, chain count not judged")
        return
    starts = set()
    for inst in stitched:
        starts.update(ports_behind(inst.findITerm("SI").getNet()))
    outputs = {b.getName() for b in block.getBTerms() if b.getName().startswith("scan_out")
               and b.getNet() is not None and b.getNet().getITerms()}
    check(len(stitched) == len(scan), f"scan: {len(stitched)} of {len(scan)} scan inputs connected")
    check(len(starts) == CHAINS and len(outputs) == CHAINS,
          f"scan: {len(starts)} chains start at scan_in, {len(outputs)} end at scan_out ({CHAINS})")


# ==================================================================
# Main
# ==================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", type=pathlib.Path, default=BUILD / "2_1_floorplan.odb")
    parser.add_argument("--placed", type=pathlib.Path, default=BUILD / "3_2_detail_place.odb")
    args = parser.parse_args()

    floorplan = load(args.floorplan)
    check_outline(floorplan, "floorplan")
    check_utilization(floorplan)

    placed = load(args.placed)
    die, margin, width, height, notch = check_outline(placed, "placed")
    rams = check_macros(placed, margin, width, height, notch)
    spans = channels(rams) if len(rams) == 13 else []
    check_taps(placed, spans)
    check_pins(placed, die)
    check_layers(placed, spans)
    check_scan(placed)

    for line in notes + failures:
        print(line)
    print(f"floorplan check: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    sys.exit(1 if failures else 0)


main()
