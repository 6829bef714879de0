#!/usr/bin/env python3
"""Ring entry slot count of the mixed workload run"""
import re
import sys
from collections import Counter

FIXED = {"clear", "exit", "mesh", "predicted_exit"}


def cause(fields):
    """Name what an empty slot waited for."""
    if fields["line_ready"] == "1" and fields["blocks_left"] == "0":
        now = set(fields["users"].split(","))
        return "next line's load refused (port held by %s, and by %s the cycle before)" % (
            "+".join(sorted(now & FIXED)) or fields["users"], fields["previous_users"])
    if fields["write_tweak"] == "1" and fields["write_room"] == "0":
        return "no line with a block ready, write tweaks without a general entry"
    return "no block ready"


def count(path):
    """Count the slots of one log between the workload's measured completions."""
    window = None
    completions = []
    slots = []
    for line in open(path):
        found = re.search(r"workload: line interval over completions (\d+) to (\d+)", line)
        if found and window is None:
            window = (int(found.group(1)), int(found.group(2)))
        if not line.startswith("SLOT "):
            continue
        parts = line.split()
        cycle, kind = int(parts[1]), parts[2]
        fields = dict(part.split("=", 1) for part in parts[3:])
        if kind == "completion":
            completions.append(cycle)
        elif kind in ("taken", "empty", "hash_refused"):
            slots.append((cycle, kind, fields))
        else:
            sys.exit("slots: %s: unknown line: %s" % (path, line.strip()))
    if window is None or len(completions) <= window[1]:
        sys.exit("slots: %s: no workload window with its completions (was the run made with +slot_trace?)" % path)
    start, end = completions[window[0]], completions[window[1]]
    inside = [slot for slot in slots if start < slot[0] <= end]
    taken = sum(1 for slot in inside if slot[1] == "taken")
    empty = [slot for slot in inside if slot[1] == "empty"]
    refused = sum(1 for slot in inside if slot[1] == "hash_refused")
    causes = Counter()
    for cycle, _, fields in empty:
        causes[cause(fields)] += 1
        print("slots: %s cycle %d empty: %s, table %s" % (path, cycle, cause(fields), fields["table"]))
    cycles = end - start
    print("slots: %s: %d cycles over completions %d to %d, %d blocks entered, %d empty slots, %d hash reads refused"
          % (path, cycles, window[0], window[1], taken, len(empty), refused))
    return cycles, taken, len(empty), refused, causes


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: slots.py LOG...")
    runs = [count(path) for path in sys.argv[1:]]
    total = Counter()
    for run in runs:
        total.update(run[4])
    cycles = sum(run[0] for run in runs)
    empty = sum(run[2] for run in runs)
    print("slots: %d runs, %.1f empty slots a run, %.1f hash reads refused a run"
          % (len(runs), empty / len(runs), sum(run[3] for run in runs) / len(runs)))
    for name, number in total.most_common():
        print("slots: %6.2f a run: %s" % (number / len(runs), name))
    print("slots: %.4f cycles a line from empty slots, %.4f from blocks entered"
          % (12 * cycles / (cycles - empty), 6 * cycles / sum(run[1] for run in runs)))


if __name__ == "__main__":
    main()
