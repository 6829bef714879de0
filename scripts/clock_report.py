#!/usr/bin/env python3
# Clock insertion, skew and slew by corner and mode
import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SESSION = ROOT / "scripts/clock_report.tcl"
MACRO_CLOCK_PINS = 9
SINK_GROUPS = ("registers", "macros", "all")
SLEW_GROUPS = ("slew_buffers", "slew_gates", "slew_sinks")
RESULT = re.compile(r"^result: (\w+) (.*)$")


class Failure(Exception):
    pass


def parse(log):
    """Results of one session, by group: count and figures in ps, and the worst pin's name."""
    results = {}
    for line in log.splitlines():
        match = RESULT.match(line)
        if not match:
            continue
        fields = dict(item.split("=", 1) for item in match.group(2).split())
        try:
            values = {key: (value if key == "pin" else float(value)) for key, value in fields.items()}
        except ValueError as error:
            raise Failure(f"unparsed value in '{line}': {error}")
        results[match.group(1)] = values
    for group in SINK_GROUPS:
        if not all(key in results.get(group, {}) for key in ("count", "min", "mean", "max", "skew")):
            raise Failure(f"no insertion figures for {group}")
    for group in SLEW_GROUPS:
        if not all(key in results.get(group, {}) for key in ("count", "worst", "pin")):
            raise Failure(f"no slew figure for {group}")
    if not all(key in results.get("port_registers", {}) for key in ("count", "mean", "worst", "pin")):
        raise Failure("no port register figures")
    if results["registers"]["count"] < 1:
        raise Failure("no register clock pins")
    if results["macros"]["count"] != MACRO_CLOCK_PINS:
        raise Failure(f"{results['macros']['count']:.0f} macro clock pins, expected {MACRO_CLOCK_PINS}")
    return results


def run(corner, mode, sdc, args):
    """One openroad session: the corner's views, the mode's constraints and the corner's SPEF."""
    out = Path(args.out)
    log_path = out / f"clock_{corner}_{mode}.log"
    spef = Path(args.spef.format(corner=corner)) if args.spef else None
    for path, what in ((Path(args.database), "database"), (spef, "SPEF"), (Path(sdc), "SDC")):
        if path is not None and not path.is_file():
            raise Failure(f"no {what} at {path}")
    environment = dict(os.environ, CLOCK_CORNER=corner, CLOCK_DATABASE=str(Path(args.database).resolve()),
                       CLOCK_SPEF=str(spef.resolve()) if spef else "", CLOCK_SDC=str(Path(sdc).resolve()))
    command = ["openroad", "-no_splash", "-exit", str(SESSION)]
    try:
        result = subprocess.run(command, cwd=ROOT, env=environment, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"openroad ran past {args.timeout} s")
    log = result.stdout + result.stderr
    log_path.write_text(log)
    errors = [line for line in log.splitlines() if re.match(r"^(Error|\[ERROR)", line)]
    if result.returncode != 0 or errors:
        raise Failure(f"openroad failed ({result.returncode}): {errors[-1] if errors else 'see ' + str(log_path)}")
    return parse(log)


def table(corner, mode, results):
    lines = [f"Clock clk, corner {corner}, mode {mode} (ps; insertion is the late rising arrival at each clock pin)",
             "",
             f"{'sinks':<12}{'count':>8}{'min':>10}{'mean':>10}{'max':>10}{'skew':>10}"]
    for group in SINK_GROUPS:
        values = results[group]
        lines.append(f"{group:<12}{values['count']:>8.0f}{values['min']:>10.1f}{values['mean']:>10.1f}"
                     f"{values['max']:>10.1f}{values['skew']:>10.1f}")
    ports = results["port_registers"]
    offset = results["macros"]["mean"] - results["registers"]["mean"]
    lines += ["", f"macro clock pins {offset:+.1f} from the mean register insertion"]
    lines += ["", f"port registers {ports['count']:.0f}, worst {ports['worst']:+.1f} from the mean register arrival "
              f"{ports['mean']:.1f} at {ports['pin']}"]
    lines += ["", f"{'slew at':<12}{'pins':>8}{'worst':>10}  pin"]
    for group in SLEW_GROUPS:
        values = results[group]
        worst = f"{values['worst']:>10.1f}" if values["count"] else f"{'-':>10}"
        lines.append(f"{group[5:]:<12}{values['count']:>8.0f}{worst}  {values['pin']}")
    return "\n".join(lines) + "\n"


def per_corner(text):
    """Limits by corner, as in 'SS=450 TT=360 FF=300'."""
    try:
        return {corner: float(value) for corner, value in (item.split("=") for item in text.split())}
    except ValueError:
        raise argparse.ArgumentTypeError(f"expected CORNER=PS pairs, got '{text}'")


def misses(corner, results, args):
    """Figures of one session over the limits."""
    found = []
    registers, every, ports = results["registers"], results["all"], results["port_registers"]
    if registers["max"] > args.max_insertion[corner]:
        found.append(f"register insertion {registers['max']:.1f} ps over {args.max_insertion[corner]}")
    if registers["skew"] > args.max_skew[corner]:
        found.append(f"register skew {registers['skew']:.1f} ps over {args.max_skew[corner]}")
    if abs(ports["worst"]) > args.max_port_skew:
        found.append(f"port register {ports['pin']} {ports['worst']:+.1f} ps from the mean, over {args.max_port_skew}")
    if corner == args.slew_corner:
        for group in SLEW_GROUPS:
            if results[group]["count"] and results[group]["worst"] > args.max_slew:
                found.append(f"{group[5:]} slew {results[group]['worst']:.1f} ps over {args.max_slew} at {results[group]['pin']}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", default="build/flow/final.odb")
    parser.add_argument("--spef", default="build/views/kintampo_mee_{corner}.spef",
                        help="with {corner}; empty to estimate parasitics from placement")
    parser.add_argument("--out", default="build/flow/reports")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--mode", action="append", metavar="NAME=SDC",
                        help="default: func=constraints/func.sdc and shift=constraints/shift.sdc")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--max-slew", type=float, default=60.0, help="ps at every clock tree pin, at the slew corner")
    parser.add_argument("--slew-corner", default="TT")
    parser.add_argument("--max-port-skew", type=float, default=50.0, help="ps from the mean, at every corner")
    parser.add_argument("--max-insertion", type=per_corner, required=True, help="ps at the latest register: SS=N TT=N FF=N")
    parser.add_argument("--max-skew", type=per_corner, required=True, help="ps over all registers: SS=N TT=N FF=N")
    args = parser.parse_args()
    modes = dict(item.split("=", 1) for item in (args.mode or ["func=constraints/func.sdc", "shift=constraints/shift.sdc"]))

    # Check the tool and the environment
    if shutil.which("openroad") is None:
        sys.exit("clock_report: FAIL: openroad is not installed")
    for name in ("FLOW_DIR", "PLATFORM_DIR", "VT_TAGS"):
        if name not in os.environ:
            sys.exit(f"clock_report: FAIL: {name} is not set")
    Path(args.out).mkdir(parents=True, exist_ok=True)

    # Run one session for each corner and mode
    for corner in args.corners:
        if corner not in args.max_insertion or corner not in args.max_skew:
            sys.exit(f"clock_report: FAIL: no insertion or skew limit for corner {corner}")
    cases = [(corner, mode, sdc) for corner in args.corners for mode, sdc in modes.items()]
    failures = []
    summary = []
    over = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run, corner, mode, sdc, args): (corner, mode) for corner, mode, sdc in cases}
        print(f"clock_report: {len(cases)} sessions, {args.jobs} at a time", flush=True)
        for future in concurrent.futures.as_completed(futures):
            corner, mode = futures[future]
            try:
                results = future.result()
            except Failure as error:
                failures.append((corner, mode))
                print(f"clock_report: FAIL {corner} {mode}: {error}", flush=True)
                continue
            report = Path(args.out) / f"clock_{corner}_{mode}.txt"
            report.write_text(table(corner, mode, results))
            print(f"clock_report: {corner} {mode} done, {report}", flush=True)
            summary.append((corner, mode, results))
            for miss in misses(corner, results, args):
                over.append((corner, mode, miss))

    # Print the summary table
    order = {(corner, mode): index for index, (corner, mode, _) in enumerate(cases)}
    print()
    print(f"{'corner':<7}{'mode':<7}{'reg min':>9}{'reg mean':>9}{'reg max':>9}{'reg skew':>9}"
          f"{'mac min':>9}{'mac max':>9}{'all skew':>9}{'port':>8}{'buf slew':>9}{'icg slew':>9}{'sink slew':>10}")
    for corner, mode, results in sorted(summary, key=lambda item: order[item[:2]]):
        registers, macros = results["registers"], results["macros"]
        slews = [f"{results[group]['worst']:>9.1f}" if results[group]["count"] else f"{'-':>9}" for group in SLEW_GROUPS]
        print(f"{corner:<7}{mode:<7}{registers['min']:>9.1f}{registers['mean']:>9.1f}{registers['max']:>9.1f}"
              f"{registers['skew']:>9.1f}{macros['min']:>9.1f}{macros['max']:>9.1f}{results['all']['skew']:>9.1f}"
              f"{results['port_registers']['worst']:>+8.1f}{slews[0]}{slews[1]} {slews[2]}")
    print()
    for corner, mode, miss in over:
        print(f"clock_report: over the limit at {corner} {mode}: {miss}", flush=True)
    if failures:
        print(f"clock_report: FAIL: {len(failures)} of {len(cases)} sessions could not report", flush=True)
        sys.exit(1)
    if over:
        print(f"clock_report: FAIL: {len(over)} figures over their limits", flush=True)
        sys.exit(1)
    print(f"clock_report: {len(cases)} sessions reported (ps)", flush=True)


main()
