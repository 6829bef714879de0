#!/usr/bin/env python3
# Overflow map from the global router's congestion report
import collections
import re
import sys

MARKS = ((0, " "), (20, "."), (100, "o"), (300, "O"))


def mark(overflow):
    symbol = "#"
    for limit, character in reversed(MARKS):
        if overflow <= limit:
            symbol = character
    return symbol


def unit(net):
    name = net.replace("\\", "")
    if "/" in name:
        return name.split("/")[0]
    return re.sub(r"\[[0-9]+\]$", "", name)


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: congestion_map.py CONGESTION.rpt WIDTH HEIGHT [SQUARE]")
    path, width, height = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
    square = float(sys.argv[4]) if len(sys.argv) == 5 else 10.0
    grid = collections.Counter()
    kinds = collections.Counter()
    units = collections.Counter()

    # Read each violation: type, nets, overflow, box
    print(f"congestion_map: reading {path}", flush=True)
    kind = nets = overflow = None
    count = 0
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.strip()
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip()
            elif line.startswith("srcs:"):
                nets = [source[4:] for source in line.split()[1:] if source.startswith("net:")]
            elif line.startswith("comment:"):
                found = re.search(r"overflow:(\d+)", line)
                if not found:
                    sys.exit(f"congestion_map: FAIL: no overflow on line {number}")
                overflow = int(found.group(1))
            elif line.startswith("bbox"):
                corner = re.findall(r"[-0-9.]+", line)
                if kind is None or nets is None or overflow is None or len(corner) < 4:
                    sys.exit(f"congestion_map: FAIL: incomplete violation at line {number}")
                x, y = float(corner[0]), float(corner[1])
                grid[(int(x // square), int(y // square))] += overflow
                kinds[kind] += overflow
                for net in nets:
                    units[unit(net)] += overflow
                count += 1
                kind = nets = overflow = None
            elif line:
                sys.exit(f"congestion_map: FAIL: unread line {number}: {line[:60]}")
    if count == 0:
        sys.exit("congestion_map: FAIL: the report lists no violation")

    # Print the totals and the map, north up
    print(f"congestion_map: {count} congested gcells")
    for kind, overflow in kinds.most_common():
        print(f"congestion_map: {kind}: overflow {overflow}")
    print("congestion_map: overflow by the unit of each net through a gcell: "
          + ", ".join(f"{name} {overflow}" for name, overflow in units.most_common(8)))
    print(f"congestion_map: overflow in {square:g} um squares: "
          + ", ".join(f"'{character}' up to {limit}" for limit, character in MARKS[1:]) + ", '#' above")
    columns = int(width // square) + 1
    for row in range(int(height // square), -1, -1):
        cells = "".join(mark(grid[(column, row)]) for column in range(columns))
        print(f"{row * square:6.0f} |{cells}|")
    print("       " + "".join(str(int(column * square // 100) % 10) if column * square % 100 == 0 else " "
                              for column in range(columns)) + "  (x in 100 um)")


main()
