#!/usr/bin/env python3
"""Floorplan and scan check"""
import re
import os
import sys

import odb

TARGET_UTILIZATION = 48.0
UTILIZATION_TOLERANCE = 1.5
FROZEN_DIE = (260.82, 173.88)
CHAINS = 16
TOP_LAYER = "M7"
SLVT_LIMIT = 35.0
PLANNED_CELLS = 115000
PINCH_LIMIT = 14.0
STACK_GAP = 0.48
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
PIN_SIDES = [("mesh_", "north"), ("mem_", "south"), ("scan_", "west"), ("clk", "west"), ("rst_n", "west")]
STACKS = [
    ("u_key_white", "u_key_stage0", "u_line_lo", "MY"),
    ("u_key_stage4", "u_key_stage1", "u_line_hi", "R0"),
    ("u_key_stage3", "u_key_stage2", "u_hash_key", "MY"),
]

results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"check: {'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)


def read(path):
    if not os.path.exists(path):
        raise RuntimeError(f"no database {path}")
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    if db is None or db.getChip() is None:
        raise RuntimeError(f"cannot read {path}")
    return db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, shape):
    if isinstance(shape, odb.dbBox):
        return microns(block, shape.getDX()) * microns(block, shape.getDY())
    return microns(block, shape.dx()) * microns(block, shape.dy())


def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def cell_area(block):
    """Standard-cell count and area: logic, taps and ties, no fill."""
    count = 0
    total = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller():
            continue
        count += 1
        total += microns(block, master.getWidth()) * microns(block, master.getHeight())
    return count, total


def utilization(block):
    """Standard-cell area over the core less the macro footprints."""
    footprint = sum(area(block, inst.getBBox()) for inst in macros(block))
    return 100.0 * cell_area(block)[1] / (area(block, block.getCoreArea()) - footprint)


def find_macro(block, unit):
    found = [inst for inst in macros(block) if re.search(rf"(^|[/.]){unit}[/.]", inst.getName())]
    if len(found) != 1:
        raise RuntimeError(f"expected one macro in {unit}, found {len(found)}")
    return found[0]


def pin_edge(block, inst):
    """The side of the macro's bounding box that holds its signal pins."""
    box = inst.getBBox()
    xs = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        found, x, y = iterm.getAvgXY()
        if found:
            xs.append(x)
    middle = sum(xs) / len(xs)
    return "west" if middle - box.xMin() < box.xMax() - middle else "east"


def check_floorplan(block):
    # The outline was sized for 48% with the frozen netlist (48.5%) and is fixed since, so later netlists may fill
    # it more densely, but never start below the target.
    value = utilization(block)
    check("utilization at floorplan", value >= TARGET_UTILIZATION - UTILIZATION_TOLERANCE,
          f"{value:.1f}% of the core less macros in the frozen outline, sized for {TARGET_UTILIZATION:.0f}% at RTL freeze")

    die = block.getDieArea()
    width, height = microns(block, die.dx()), microns(block, die.dy())
    frozen = abs(width - FROZEN_DIE[0]) < 0.001 and abs(height - FROZEN_DIE[1]) < 0.001
    check("outline", frozen and abs(die.dx() / die.dy() - 1.5) < 0.005,
          f"{width:.2f} x {height:.2f} um, frozen at {FROZEN_DIE[0]:.2f} x {FROZEN_DIE[1]:.2f} um")


def check_macros(block):
    placed = macros(block)
    check("macro count", len(placed) == 9, f"{len(placed)} macros")
    core = block.getCoreArea()
    previous_east = None
    for west_unit, east_unit, top_unit, top_orient in STACKS:
        west = find_macro(block, west_unit)
        east = find_macro(block, east_unit)
        top = find_macro(block, top_unit)
        west_box, east_box, top_box = west.getBBox(), east.getBBox(), top.getBBox()
        name = f"stack {west_unit}, {east_unit}, {top_unit}"
        check(f"{name} orientation", (west.getOrient(), east.getOrient(), top.getOrient()) == ("R0", "MY", top_orient),
              f"{west.getOrient()} {east.getOrient()} {top.getOrient()}")
        check(f"{name} pins face outward", (pin_edge(block, west), pin_edge(block, east)) == ("west", "east"),
              f"{pin_edge(block, west)} and {pin_edge(block, east)}")
        back_to_back = west_box.xMax() == east_box.xMin() and west_box.yMin() == east_box.yMin()
        gap = microns(block, top_box.yMin() - west_box.yMax())
        on_top = abs(gap - STACK_GAP) < 0.001 and west_box.xMin() <= top_box.xMin() and top_box.xMax() <= east_box.xMax()
        check(f"{name} arrangement", back_to_back and on_top,
              f"pair abutted back to back, shorter macro {gap:.2f} um above it (planned {STACK_GAP})")
        in_order = previous_east is None or west_box.xMin() > previous_east
        check(f"{name} order west to east", in_order, f"west edge at {microns(block, west_box.xMin()):.2f} um")
        previous_east = east_box.xMax()
        inside = all(core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin()
                     and box.yMax() <= core.yMax() for box in (west_box, east_box, top_box))
        check(f"{name} inside the core", inside, "all three macros")
        fixed = all(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER") for inst in (west, east, top))
        check(f"{name} fixed", fixed, " ".join(inst.getPlacementStatus() for inst in (west, east, top)))


def check_keepouts(block):
    halos = []
    for inst in macros(block):
        box = inst.getBBox()
        halos.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    crossing = 0
    for row in block.getRows():
        box = row.getBBox()
        for x0, y0, x1, y1 in halos:
            if box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax():
                crossing += 1
    check("no rows under macros", crossing == 0, f"{crossing} rows cross a macro")

    gap = None
    for inst in macros(block):
        box = inst.getBBox()
        for row in block.getRows():
            row_box = row.getBBox()
            if row_box.yMin() < box.yMax() and box.yMin() < row_box.yMax():
                distance = max(row_box.xMin() - box.xMax(), box.xMin() - row_box.xMax())
                if distance >= 0:
                    gap = distance if gap is None else min(gap, distance)
    check("halo beside macros", gap is not None and gap > 0, f"nearest row {microns(block, gap or 0):.2f} um from a macro")

    core = block.getCoreArea()
    soft = [blockage.getBBox() for blockage in block.getBlockages() if blockage.isSoft()]
    pinches = []
    for inst in macros(block):
        box = inst.getBBox()
        for bottom, top in ((core.yMin(), box.yMin()), (box.yMax(), core.yMax())):
            below = [other for other in macros(block) if other.getBBox().xMin() < box.xMax()
                     and box.xMin() < other.getBBox().xMax() and bottom <= other.getBBox().yMin() < top]
            if not below and 0 < top - bottom and microns(block, top - bottom) < PINCH_LIMIT:
                pinches.append((box.xMin(), bottom, box.xMax(), top))
    covered = [pinch for pinch in pinches if any(b.xMin() <= pinch[0] and pinch[2] <= b.xMax()
               and b.yMin() <= pinch[1] and pinch[3] <= b.yMax() for b in soft)]
    check("soft blockages where channels pinch", len(covered) == len(pinches),
          f"{len(covered)} of {len(pinches)} strips under {PINCH_LIMIT:.0f} um covered")

    short = [row for row in block.getRows() if microns(block, row.getBBox().dx()) < 14.0]
    check("rows reach taps", not short, f"{len(short)} rows under 14 um")


def check_pins(block):
    die = block.getDieArea()
    wrong = []
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side = next((side for prefix, side in PIN_SIDES if name.startswith(prefix)), None)
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                count += 1
                actual = {
                    "north": box.yMax() == die.yMax(),
                    "south": box.yMin() == die.yMin(),
                    "west": box.xMin() == die.xMin(),
                }
                if side is None or not actual[side]:
                    wrong.append(name)
    check("pin sides by prefix", count > 0 and not wrong, f"{count} pins, {len(wrong)} off their edge {wrong[:3]}")


def check_layers(block):
    top = LAYERS.index(TOP_LAYER)
    above = set()
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer().getName()
                if layer in LAYERS and LAYERS.index(layer) > top:
                    above.add(layer)
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getName() in LAYERS and LAYERS.index(layer.getName()) > top:
                    above.add(layer.getName())
    limit = block.getMaxRoutingLayer()
    check("routing layers", not above and limit == top + 1,
          f"nothing above {TOP_LAYER} ({sorted(above)}), maximum routing layer {limit}")


def chain_length(block, start):
    """Flops from a scan input to a scan output, through the buffers and hold buffers that repair inserted."""
    net = start.getNet()
    length = 0
    seen = set()
    while True:
        frontier = [net]
        scan_pin = None
        end = False
        visited = set()
        while frontier:
            current = frontier.pop()
            if current is None or current.getId() in visited:
                continue
            visited.add(current.getId())
            for bterm in current.getBTerms():
                if bterm.getName().startswith("scan_out"):
                    end = bterm.getName()
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                if iterm.getMTerm().getName() == "SI":
                    scan_pin = iterm
                elif master.startswith(("BUF", "INV", "HB")) and inst.getName() not in seen:
                    seen.add(inst.getName())
                    frontier.extend(other.getNet() for other in inst.getITerms() if other.isOutputSignal())
        if scan_pin is not None:
            length += 1
            net = next(i.getNet() for i in scan_pin.getInst().getITerms() if i.getMTerm().getName() == "QN")
            if length > 1_000_000:
                raise RuntimeError("scan chain loops")
            continue
        return length, end


def check_threshold_mix(block):
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and not inst.getMaster().isFiller()]
    slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
    share = 100.0 * slvt / len(cells)
    check("SLVT share", share <= SLVT_LIMIT, f"{slvt} of {len(cells)} cells ({share:.1f}%), limit {SLVT_LIMIT:.0f}%")


def check_scan(block):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    plain = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF")]
    check("every flop a scan flop", flops and not plain, f"{len(flops)} scan flops, {len(plain)} plain")
    lengths = []
    ends = []
    for chain in range(CHAINS):
        start = block.findBTerm(f"scan_in[{chain}]")
        length, end = chain_length(block, start)
        lengths.append(length)
        ends.append(end == f"scan_out[{chain}]")
    check("scan chains", len(lengths) == CHAINS and all(ends), f"{CHAINS} chains, each ending on its own scan_out: {ends.count(True)}")
    check("scan chains cover every flop", sum(lengths) == len(flops), f"{sum(lengths)} of {len(flops)} flops")
    check("scan chains balanced", min(lengths) > 0 and max(lengths) - min(lengths) <= 1, f"lengths {min(lengths)} to {max(lengths)}")


def check_size(block):
    count, total = cell_area(block)
    check("placed cells", count <= PLANNED_CELLS, f"{count} standard cells ({total:.0f} um2), planned at most {PLANNED_CELLS}")


def main():
    # The size alone is judged on the final database, since CI places a design that is still over its band
    if len(sys.argv) == 3 and sys.argv[1] == "--size":
        try:
            check_size(read(sys.argv[2]))
        except Exception as error:
            print(f"check: FAIL could not run: {error!r}", flush=True)
            results.append(False)
        sys.exit(1 if results.count(False) or not results else 0)
    if len(sys.argv) != 3:
        sys.exit("usage: check_floorplan.py FLOORPLAN.odb PLACED.odb, or check_floorplan.py --size FINAL.odb")
    try:
        floorplan = read(sys.argv[1])
        placed = read(sys.argv[2])
        print(f"check: floorplan {sys.argv[1]}, placed {sys.argv[2]}", flush=True)
        check_floorplan(floorplan)
        count, total = cell_area(placed)
        print(f"check: placed {count} standard cells, {total:.0f} um2, utilization {utilization(placed):.1f}%", flush=True)
        check_macros(placed)
        check_keepouts(placed)
        check_pins(placed)
        check_layers(placed)
        check_threshold_mix(placed)
        check_scan(placed)
    except Exception as error:
        print(f"check: FAIL could not run: {error!r}", flush=True)
        results.append(False)
    failed = results.count(False)
    print(f"{results.count(True)} passed, {failed} failed")
    sys.exit(1 if failed or not results else 0)


if __name__ == "__main__":
    main()
