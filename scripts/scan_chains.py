# Scan chain tracing for netlist simulations
import re
import shutil
import subprocess
import threading
from pathlib import Path

CHAINS = 16

BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDFHx\d_ASAP7_75t_\w+$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)\w*_ASAP7_75t_\w+$")


class ChainError(Exception):
    pass


def run_logged(command, log, timeout, cwd=None):
    # Line-buffer the tool so that its progress shows while it runs
    lines = []
    prefix = ["stdbuf", "-oL"] if shutil.which("stdbuf") else []
    process = subprocess.Popen(prefix + command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=cwd)
    watchdog = threading.Timer(timeout, process.kill)
    watchdog.start()
    for line in process.stdout:
        print(line, end="", flush=True)
        lines.append(line)
    process.wait()
    timed_out = not watchdog.is_alive()
    watchdog.cancel()
    Path(log).write_text("".join(lines))
    if timed_out:
        raise ChainError(f"{command[0]} ran past {timeout} s")
    if process.returncode != 0:
        raise ChainError(f"{command[0]} exited with {process.returncode}")
    return lines


def export_netlist(database, netlist, timeout):
    if shutil.which("openroad") is None:
        raise ChainError("openroad is not installed")
    script = netlist.with_suffix(".tcl")
    script.write_text(f"read_db {database}\nwrite_verilog {netlist}\n")
    print(f"writing the netlist of {database}", flush=True)
    netlist.unlink(missing_ok=True)
    run_logged(["openroad", "-no_splash", "-exit", str(script)], netlist.with_suffix(".log"), timeout)
    if not netlist.is_file():
        raise ChainError(f"openroad wrote no {netlist}")


def check_simulator():
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise ChainError(f"{tool} is not installed")


def stitched_netlist(args, out, timeout):
    # Take the netlist as given, or write it from the placed database
    if args.netlist:
        netlist = Path(args.netlist).resolve()
        if not netlist.is_file():
            raise ChainError(f"no netlist at {args.netlist}")
        return netlist
    database = Path(args.database).resolve()
    if not database.is_file():
        raise ChainError(f"no database at {args.database}")
    netlist = out / "scan.v"
    export_netlist(database, netlist, timeout)
    return netlist


def net_name(text):
    return text.strip().lstrip("\\").strip()


def read_netlist(path, outputs):
    # Collect instances and the driver of each net
    body = Path(path).read_text()
    modules = re.findall(r"^module\s", body, re.M)
    if len(modules) != 1:
        raise ChainError(f"{path} holds {len(modules)} modules; a flat netlist is expected")
    instances = {}
    drivers = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("module", "input", "output", "wire", "endmodule"):
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            drivers.setdefault(net_name(left), []).append(("assign", net_name(right)))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise ChainError(f"cannot read the statement '{statement[:80]}'")
        cell, name = match.group(1), net_name(match.group(2))
        pins = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", match.group(3))}
        instances[name] = (cell, pins)
        if cell not in outputs:
            raise ChainError(f"no model for cell {cell} of {name}")
        for pin in outputs[cell]:
            if pins.get(pin):
                drivers.setdefault(pins[pin], []).append((name, pin))
    return instances, drivers


def trace_chain(chain, instances, drivers):
    # Walk from scan_out back to scan_in through buffers, inverters and scan flops
    # Each element is "inv" for an inverting stage or the name of a flop, whose QN adds one inversion.
    net = f"scan_out[{chain}]"
    elements = []
    seen = set()
    while True:
        start = re.fullmatch(r"scan_in\[(\d+)\]", net)
        if start:
            if int(start.group(1)) != chain:
                raise ChainError(f"scan_out[{chain}] traces back to {net}")
            break
        if net in seen:
            raise ChainError(f"chain {chain} loops at net {net}")
        seen.add(net)
        driver = drivers.get(net, [])
        if not driver:
            raise ChainError(f"chain {chain}: net {net} has no driver")
        if len(driver) > 1:
            names = ", ".join(f"{name} {pin}" for name, pin in driver)
            raise ChainError(f"chain {chain}: net {net} has {len(driver)} drivers ({names})")
        name, pin = driver[0]
        if name == "assign":
            net = pin
            continue
        cell, pins = instances[name]
        if BUFFER.match(cell):
            net = pins.get("A", "")
        elif INVERTER.match(cell):
            elements.append("inv")
            net = pins.get("A", "")
        elif SCAN_FLOP.match(cell) and pin == "QN":
            elements.append(name)
            net = pins.get("SI", "")
        else:
            raise ChainError(f"chain {chain} passes through {cell} {name} pin {pin}")
        if not net:
            raise ChainError(f"chain {chain}: {name} has an unconnected input")
    elements.reverse()

    # Inversions from scan_in to each flop's stored value and from it to scan_out
    flops = []
    parity = 0
    for element in elements:
        if element == "inv":
            parity ^= 1
        else:
            flops.append([element, parity])
            parity ^= 1
    total = parity
    for flop in flops:
        flop.append(total ^ flop[1])
    return flops, total


def trace_chains(netlist, outputs):
    # Trace every chain and check that it holds every flop
    # Each chain is a list of [flop, inversion from scan_in, inversion to scan_out], from scan_in onward.
    instances, drivers = read_netlist(netlist, outputs)
    print(f"{len(instances)} instances in {netlist}", flush=True)
    chains = []
    for chain in range(CHAINS):
        chains.append(trace_chain(chain, instances, drivers))
    chained = {name for flops, _ in chains for name, _, _ in flops}
    loose = sorted(name for name, (cell, _) in instances.items() if SEQUENTIAL.match(cell) and name not in chained)
    if loose:
        raise ChainError(f"{len(loose)} flip-flops are in no chain, the first {loose[0]}")
    lengths = [len(flops) for flops, _ in chains]
    print(f"{len(chained)} flops traced in {CHAINS} chains of {min(lengths)} to {max(lengths)}", flush=True)
    return instances, chains
