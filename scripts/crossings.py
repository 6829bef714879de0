#!/usr/bin/env python3
"""Stack crossing budget"""
import collections
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import STACKS, find_macro  # noqa: E402

HALO_X = 2.16
ROUTING_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
BUDGET = 0.60
SHOWN = 8


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def unit(name):
    """The unit that owns an instance or net name: the ring stage or the top-level instance."""
    name = name.replace("\\", "")
    parts = re.split(r"[/.]", name)
    if len(parts) > 2 and parts[0] == "u_ring":
        return "/".join(parts[:2])
    if len(parts) > 1:
        return parts[0]
    return "port"


def bus(name):
    """A net name without its bit index and without synthesis numbering."""
    name = re.sub(r"\[[0-9]+\]", "", name.replace("\\", ""))
    return re.sub(r"(_[0-9]+_|net[0-9]+)$", "*", name)


def is_buffer(master):
    return re.match(r"(BUF|INV|HB)", master.getName()) is not None


def source(net):
    """The net that a chain of buffers and inverters repeats, and its driving unit."""
    for _ in range(64):
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return net, "port"
        inst = driver.getInst()
        if not is_buffer(inst.getMaster()):
            return net, unit(inst.getName())
        upstream = next((iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet()), None)
        if upstream is None:
            return net, unit(inst.getName())
        net = upstream
    return net, "port"


def pin_points(net):
    """Every pin of a net as (x, y, owner, is_driver) in database units."""
    points = []
    for iterm in net.getITerms():
        found, x, y = iterm.getAvgXY()
        if not found:
            box = iterm.getInst().getBBox()
            x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
        points.append((x, y, unit(iterm.getInst().getName()), iterm.isOutputSignal()))
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        points.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2, "port", bterm.getIoType() == "INPUT"))
    return points


def blockages(block, layer):
    """Boxes on one layer that a signal route may not cross: macros and supply wires."""
    boxes = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue

        # Take the whole macro as blocked on a layer that it obstructs, as the SRAM abstracts do
        if any(obstruction.getTechLayer().getName() == layer for obstruction in master.getObstructions()):
            box = inst.getBBox()
            boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.getTechLayer() is not None and box.getTechLayer().getName() == layer and not box.isVia():
                    boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return boxes


def free_tracks(block, layers, left, right, bottom, top):
    """Horizontal tracks of every routing layer that cross the column from left to right between bottom and top."""
    counts = {}
    for grid in block.getTrackGrids():
        layer = grid.getTechLayer()
        name = layer.getName()
        if name not in ROUTING_LAYERS or layer.getDirection() != "HORIZONTAL":
            continue
        boxes = [box for box in layers[name] if box[2] > left and box[0] < right]
        free = 0
        for y in grid.getGridY():
            if bottom <= y < top and not any(box[1] <= y <= box[3] for box in boxes):
                free += 1
        counts[name] = free
    return counts


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: crossings.py PLACED.odb")
    path = sys.argv[1]
    if not os.path.exists(path):
        sys.exit(f"crossings: FAIL: no database {path}")
    db = odb.read_db(odb.dbDatabase.create(), path)
    block = db.getChip().getBlock()
    core = block.getCoreArea()
    halo = int(HALO_X * block.getDbUnitsPerMicron())
    print(f"crossings: {path}", flush=True)

    # Find each stack's column and its strips
    regions = []
    for west_unit, east_unit, top_unit, _ in STACKS:
        boxes = [find_macro(block, name).getBBox() for name in (west_unit, east_unit, top_unit)]
        left = min(box.xMin() for box in boxes) - halo
        right = max(box.xMax() for box in boxes) + halo
        bottom = min(box.yMin() for box in boxes)
        top = max(box.yMax() for box in boxes)
        name = f"stack {len(regions) // 3 + 1}"
        regions.append((f"{name} north strip", left, right, top, core.yMax()))
        regions.append((f"{name} over the macros", left, right, bottom, top))
        regions.append((f"{name} south strip", left, right, core.yMin(), bottom))

    # Count the free tracks of each region
    layers = {name: blockages(block, name) for name in ROUTING_LAYERS}
    tracks = {}
    for name, left, right, bottom, top in regions:
        tracks[name] = free_tracks(block, layers, left, right, bottom, top)

    # Give each crossing net to the strip its pins reach, or else to the macros
    crossing = collections.defaultdict(collections.Counter)
    totals = collections.Counter()
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        points = pin_points(net)
        if len(points) < 2:
            continue
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        origin, owner = source(net)
        sinks = sorted({point[2] for point in points if not point[3]} - {owner})
        group = f"{owner} to {' '.join(sinks) or owner}: {bus(origin.getName())}"
        for index in range(0, len(regions), 3):
            left, right = regions[index][1], regions[index][2]
            if min(xs) >= left or max(xs) <= right:
                continue
            north, over, south = regions[index:index + 3]
            if max(ys) > north[3]:
                region = north[0]
            elif min(ys) < south[4]:
                region = south[0]
            else:
                region = over[0]
            crossing[region][group] += 1
            totals[region] += 1

    # Report each region against its tracks
    failed = 0
    for name, left, right, bottom, top in regions:
        supply = sum(tracks[name].values())
        used = totals[name]
        share = used / supply if supply else float("inf")
        layer_text = ", ".join(f"{layer} {count}" for layer, count in sorted(tracks[name].items()))
        print(f"crossings: {name}: x {microns(block, left):.1f} to {microns(block, right):.1f}, y {microns(block, bottom):.1f} to "
              f"{microns(block, top):.1f} um: {used} nets on {supply} tracks ({layer_text}), {100 * share:.0f}%")
        for group, count in crossing[name].most_common(SHOWN):
            print(f"crossings:     {count:5d}  {group}")
        if share > BUDGET:
            failed += 1
    verdict = "PASS" if not failed else "FAIL"
    print(f"crossings: {verdict}: {failed} of {len(regions)} regions over {100 * BUDGET:.0f}% of their tracks")
    sys.exit(1 if failed else 0)


main()
