#!/usr/bin/env python3
"""Line rate of the workload run against the count of general active-line entries"""
import argparse
import re
import sys

PHASES = ("mixed", "reads", "writes")
SLOT_RATE = re.compile(r"workload: (\w+) line rate: ([\d.]+) cycles a line from ring slots")
STALL_RATE = re.compile(r"write line interval ([\d.]+) cycles with mem_req_ready low (\d+) of every (\d+) cycles")
ERROR = re.compile(r"workload: ERROR (.*)")

# Errors that measure the rate, by what they cost
WRITES_MISS = re.compile(r"^writes line rate: [\d.]+ cycles a line from ring slots, over the limit")
STALL_MISS = re.compile(r"^writes lost the line rate")
OTHER_RATE = re.compile(r"^(mixed|reads) line rate: [\d.]+ cycles a line from ring slots, over the limit")


def read_run(entries, path):
    """Collect the rates and sort the errors of one run."""
    run = {"entries": entries, "slots": {}, "stalls": [], "writes_miss": False, "stall_miss": False,
           "other_rate": [], "faults": [], "passed": False}
    try:
        text = open(path).read().splitlines()
    except OSError as error:
        run["faults"].append("no log: %s" % error)
        return run
    for line in text:
        found = SLOT_RATE.search(line)
        if found:
            run["slots"][found.group(1)] = float(found.group(2))
        found = STALL_RATE.search(line)
        if found:
            run["stalls"].append((int(found.group(2)), int(found.group(3)), float(found.group(1))))
        found = ERROR.search(line)
        if found:
            message = found.group(1)
            if WRITES_MISS.search(message):
                run["writes_miss"] = True
            elif STALL_MISS.search(message):
                run["stall_miss"] = True
            elif OTHER_RATE.search(message):
                run["other_rate"].append(message.split(":")[0])
            else:
                run["faults"].append(message)
        if line.strip() == "BENCH PASS":
            run["passed"] = True

    # Fail a run that stopped before it measured every phase
    for phase in PHASES:
        if phase not in run["slots"]:
            run["faults"].append("no %s figure from ring slots" % phase)
    if len(run["stalls"]) == 0:
        run["faults"].append("no write rate under memory stalls")
    if not run["passed"] and not (run["writes_miss"] or run["stall_miss"] or run["other_rate"]):
        run["faults"].append("BENCH PASS missing with no rate error")
    return run


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--keep", type=int, required=True, help="entries that must keep the write rate")
    parser.add_argument("--miss", type=int, required=True, help="entries that must miss it")
    parser.add_argument("runs", nargs="+", help="ENTRIES=LOG of each workload run")
    arguments = parser.parse_args()

    runs = []
    for item in arguments.runs:
        entries, path = item.split("=", 1)
        print("active_entries: reading the run with %s general entries (%s)" % (entries, path))
        runs.append(read_run(int(entries), path))

    # Print the rates of every run
    patterns = []
    for run in runs:
        for low, period, _ in run["stalls"]:
            if (low, period) not in patterns:
                patterns.append((low, period))
    header = ["entries"] + ["%s (slots)" % phase for phase in PHASES] + ["writes, %d low of %d" % p for p in patterns] + ["write rate"]
    print(" | ".join(header))
    for run in runs:
        stalls = {(low, period): rate for low, period, rate in run["stalls"]}
        cells = [str(run["entries"])]
        cells += ["%.3f" % run["slots"][phase] if phase in run["slots"] else "-" for phase in PHASES]
        cells += ["%.2f" % stalls[p] if p in stalls else "-" for p in patterns]
        cells += ["missed" if run["writes_miss"] or run["stall_miss"] else "kept"]
        print(" | ".join(cells))

    # Judge the counts
    failures = []
    for run in runs:
        for fault in run["faults"]:
            failures.append("%d entries: %s" % (run["entries"], fault))
        for phase in run["other_rate"]:
            print("active_entries: %d entries: %s over the limit, which make line-rate judges" % (run["entries"], phase))
    by_count = {run["entries"]: run for run in runs}
    if arguments.keep not in by_count or arguments.miss not in by_count:
        failures.append("the runs do not include %d and %d entries" % (arguments.keep, arguments.miss))
    else:
        keep = by_count[arguments.keep]
        miss = by_count[arguments.miss]
        if keep["writes_miss"]:
            failures.append("%d entries lose the rate of writes alone" % arguments.keep)
        if keep["stall_miss"]:
            failures.append("%d entries lose the write rate through 24-cycle memory stalls" % arguments.keep)
        if not (miss["writes_miss"] or miss["stall_miss"]):
            failures.append("%d entries keep the write rate, so the run does not show why more are needed" % arguments.miss)

    for failure in failures:
        print("active_entries: FAILED %s" % failure)
    if failures:
        return 1
    print("active_entries: %d entries keep the write rate and %d miss it" % (arguments.keep, arguments.miss))
    return 0


if __name__ == "__main__":
    sys.exit(main())
