#!/usr/bin/env python3
# Hand-off view check
import argparse
import hashlib
import mmap
import os
import re
import sys
import tomllib

DESIGN = "kintampo_mee"
CORNERS = {"SS": (0.63, 100.0), "TT": (0.70, 25.0), "FF": (0.77, 0.0)}
ROUTING_LAYERS = [f"M{index}" for index in range(1, 8)]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
TOLERANCE = 0.0005

# Pin edges and layers of the floorplan
EDGES = [("mesh_", "north", {"M5"}), ("mem_", "south", {"M5"}), ("", "west", {"M4"})]


class ViewError(Exception):
    pass


def fail(problems, text):
    problems.append(text)
    print(f"check_views: FAIL {text}", flush=True)


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if int(msb) > int(lsb) else 1
    return [f"{name}[{bit}]" for bit in range(int(msb), int(lsb) + step, step)]


def read_outline(config_mk, limits):
    """Die width and height from the flow settings, held to the locked die-area goal."""
    values = {}
    with open(config_mk) as stream:
        for line in stream:
            match = re.match(r"^(DIE_WIDTH|DIE_HEIGHT)\s*:?=\s*([0-9.]+)\s*$", line)
            if match:
                values[match.group(1)] = float(match.group(2))
    if len(values) != 2:
        raise ViewError(f"{config_mk} gives no DIE_WIDTH and DIE_HEIGHT")
    with open(limits, "rb") as stream:
        goals = [goal for goal in tomllib.load(stream).get("goal", []) if goal.get("figure") == "die_area_um2"]
    if len(goals) != 1 or "max" not in goals[0]:
        raise ViewError(f"{limits} has no die_area_um2 goal")
    width, height = values["DIE_WIDTH"], values["DIE_HEIGHT"]
    if width * height > goals[0]["max"] + 0.05:
        raise ViewError(f"{config_mk} gives {width} x {height} um, over the die_area_um2 goal of {goals[0]['max']}")
    return width, height


# LEF abstract

def parse_lef(path):
    """Size, pins and obstructions of the one macro; every line must be a statement that an abstract holds."""
    macro = {"name": None, "size": None, "class": None, "pins": {}, "obstructions": {}}
    state = ["library"]
    pin = None
    layer = None
    with open(path) as stream:
        for number, raw in enumerate(stream, 1):
            line = raw.strip()
            words = line.rstrip(";").split()
            where = state[-1]
            if not line:
                continue
            if where == "library" and words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and line.endswith(";"):
                continue
            if where == "library" and line == "UNITS":
                state.append("units")
            elif where == "units" and words[:2] == ["DATABASE", "MICRONS"] and len(words) == 3:
                continue
            elif where == "units" and line == "END UNITS":
                state.pop()
            elif where == "library" and words[0] == "MACRO" and len(words) == 2:
                macro["name"] = words[1]
                state.append("macro")
            elif where == "library" and line == "END LIBRARY":
                state.pop()
            elif where == "macro" and words[0] in ("FOREIGN", "ORIGIN", "SYMMETRY") and line.endswith(";"):
                continue
            elif where == "macro" and words[0] == "CLASS" and len(words) == 2:
                macro["class"] = words[1]
            elif where == "macro" and words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["size"] = (float(words[1]), float(words[3]))
            elif where == "macro" and words[0] == "PIN" and len(words) == 2:
                pin = {"direction": None, "use": None, "shapes": []}
                macro["pins"][words[1]] = pin
                state.append("pin")
            elif where == "macro" and line == "OBS":
                state.append("obs")
            elif where == "macro" and line == f"END {macro['name']}":
                state.pop()
            elif where == "pin" and words[0] in ("DIRECTION", "USE", "SHAPE") and len(words) == 2:
                pin[words[0].lower()] = words[1]
            elif where == "pin" and line == "PORT":
                state.append("port")
            elif where == "pin" and words[0] == "END" and len(words) == 2:
                state.pop()
            elif where in ("port", "obs") and words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif where in ("port", "obs") and words[0] == "RECT" and len(words) == 5 and layer:
                box = tuple(float(value) for value in words[1:])
                if where == "port":
                    pin["shapes"].append((layer, box))
                else:
                    macro["obstructions"].setdefault(layer, []).append(box)
            elif where in ("port", "obs") and line == "END":
                state.pop()
                layer = None
            else:
                raise ViewError(f"{path} line {number}: cannot read '{line}'")
    if state or macro["size"] is None:
        raise ViewError(f"{path} ends inside {state[-1] if state else 'the macro, with no SIZE'}")
    return macro


def pin_edge(box, width, height):
    x_min, y_min, x_max, y_max = box
    edges = []
    if abs(y_max - height) < TOLERANCE:
        edges.append("north")
    if abs(y_min) < TOLERANCE:
        edges.append("south")
    if abs(x_min) < TOLERANCE:
        edges.append("west")
    if abs(x_max - width) < TOLERANCE:
        edges.append("east")
    return edges


def check_lef(path, outline, problems):
    macro = parse_lef(path)
    width, height = outline
    if macro["name"] != DESIGN or macro["class"] != "BLOCK":
        fail(problems, f"LEF: macro {macro['name']} of class {macro['class']}, not {DESIGN} of class BLOCK")
    size = macro["size"]
    if abs(size[0] - width) > TOLERANCE or abs(size[1] - height) > TOLERANCE:
        fail(problems, f"LEF: size {size[0]} x {size[1]} um, not the locked die {width} x {height} um")

    # Check the obstructions
    for layer in ROUTING_LAYERS:
        boxes = macro["obstructions"].get(layer, [])
        if not any(box[0] <= TOLERANCE and box[1] <= TOLERANCE and box[2] >= width - TOLERANCE and
                   box[3] >= height - TOLERANCE for box in boxes):
            fail(problems, f"LEF: {layer} is not obstructed over the whole block")
    extra = sorted(set(macro["obstructions"]) - set(ROUTING_LAYERS))
    if extra:
        fail(problems, f"LEF: obstructions on layers above M7 or outside routing: {' '.join(extra)}")

    # Check the supply pins
    for name, use in SUPPLIES.items():
        pin = macro["pins"].get(name)
        layers = {layer for layer, _ in pin["shapes"]} if pin else set()
        if not pin or pin["use"] != use or layers != {"M7"}:
            fail(problems, f"LEF: {name} must be a {use} pin on M7 straps, found {pin and pin['use']} on {sorted(layers)}")

    # Check the signal pins by edge and layer
    signals = {name: pin for name, pin in macro["pins"].items() if name not in SUPPLIES}
    misplaced = []
    for name, pin in signals.items():
        _, edge, layers = next(entry for entry in EDGES if name.startswith(entry[0]))
        if pin["use"] != "SIGNAL" or not pin["shapes"]:
            misplaced.append(f"{name} (use {pin['use']}, {len(pin['shapes'])} shapes)")
            continue
        for layer, box in pin["shapes"]:
            if layer not in layers or pin_edge(box, width, height) != [edge]:
                misplaced.append(f"{name} ({layer} at {box[0]:.3f} {box[1]:.3f}, not on the {edge} edge on {'/'.join(sorted(layers))})")
                break
    if misplaced:
        fail(problems, f"LEF: {len(misplaced)} pins off their edge or layer, such as {', '.join(misplaced[:3])}")
    print(f"check_views: LEF {os.path.basename(path)}: {size[0]} x {size[1]} um, {len(signals)} signal pins, "
          f"obstructions on {' '.join(sorted(macro['obstructions']))}", flush=True)
    return {name: pin["direction"].lower() for name, pin in signals.items()}


# Liberty models

LIBERTY_LINES = [
    ("open", re.compile(r"^(\w+)\s*\((.*)\)\s*\{$")),
    ("close", re.compile(r"^\}$")),
    ("attribute", re.compile(r"^(\w+)\s*:\s*(.*?)\s*;?$")),
    ("complex", re.compile(r"^(\w+)\s*\((.*)\)\s*;$")),
]


def parse_liberty(path):
    """The library as nested groups; every line must be a group, an attribute or a closing brace."""
    root = {"kind": "file", "args": "", "attributes": {}, "groups": []}
    stack = [root]
    with open(path) as stream:
        for number, raw in enumerate(stream, 1):
            line = raw.strip()
            if not line or (line.startswith("/*") and line.endswith("*/")):
                continue
            for form, pattern in LIBERTY_LINES:
                match = pattern.match(line)
                if match:
                    break
            else:
                raise ViewError(f"{path} line {number}: cannot read '{line}'")
            if form == "open":
                group = {"kind": match.group(1), "args": match.group(2).strip().strip('"'), "attributes": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
            elif form == "close":
                if len(stack) == 1:
                    raise ViewError(f"{path} line {number}: brace closes nothing")
                stack.pop()
            elif form == "attribute":
                stack[-1]["attributes"][match.group(1)] = match.group(2).strip('"')
    if len(stack) != 1:
        raise ViewError(f"{path} ends inside group {stack[-1]['kind']}({stack[-1]['args']})")
    return root


def liberty_pins(cell):
    pins = []
    for group in cell["groups"]:
        if group["kind"] == "pin":
            pins.append(group)
        elif group["kind"] == "bus":
            pins += [child for child in group["groups"] if child["kind"] == "pin"]
    return pins


def check_liberty(path, corner, outline, problems):
    root = parse_liberty(path)
    libraries = [group for group in root["groups"] if group["kind"] == "library"]
    if len(libraries) != 1:
        raise ViewError(f"{path} holds {len(libraries)} libraries")
    library = libraries[0]
    if library["args"] != f"{DESIGN}_{corner}":
        fail(problems, f"Liberty {corner}: library {library['args']}, not {DESIGN}_{corner}")
    voltage, temperature = CORNERS[corner]
    found = (float(library["attributes"].get("nom_voltage", "nan")), float(library["attributes"].get("nom_temperature", "nan")))
    if abs(found[0] - voltage) > 0.001 or abs(found[1] - temperature) > 0.1:
        fail(problems, f"Liberty {corner}: characterized at {found[0]} V and {found[1]} C, not {voltage} V and {temperature} C")
    cells = [group for group in library["groups"] if group["kind"] == "cell" and group["args"] == DESIGN]
    if len(cells) != 1:
        raise ViewError(f"{path} has no cell {DESIGN}")

    area = float(cells[0]["attributes"].get("area", "nan"))
    if not abs(area - outline[0] * outline[1]) < 0.01:
        fail(problems, f"Liberty {corner}: area {area} um2, not the outline's {outline[0] * outline[1]:.4f}")

    # Check the supply pins
    supplies = {group["args"]: group["attributes"].get("pg_type") for group in cells[0]["groups"] if group["kind"] == "pg_pin"}
    if supplies != {"VDD": "primary_power", "VSS": "primary_ground"}:
        fail(problems, f"Liberty {corner}: supply pins {supplies}, not VDD as primary_power and VSS as primary_ground")

    # Collect each pin's arcs against clk
    pins = {}
    missing = []
    for pin in liberty_pins(cells[0]):
        name = pin["args"]
        direction = pin["attributes"].get("direction")
        arcs = {timing["attributes"].get("timing_type") for timing in pin["groups"] if timing["kind"] == "timing"
                and timing["attributes"].get("related_pin", "clk") == "clk"}
        pins[name] = direction
        if name == "clk":
            needed = {"min_clock_tree_path", "max_clock_tree_path"}
        elif direction == "input":
            needed = {"setup_rising", "hold_rising"}
        else:
            needed = {"rising_edge"}
        if not needed <= arcs:
            missing.append(f"{name} ({' '.join(sorted(needed - arcs))})")
    if missing:
        fail(problems, f"Liberty {corner}: {len(missing)} of {len(pins)} ports lack their arcs against clk, such as {', '.join(missing[:4])}")
    print(f"check_views: Liberty {os.path.basename(path)}: {len(pins)} pins, {len(pins) - len(missing)} with their arcs", flush=True)
    return pins


# Netlists

def check_netlist(path, physical, problems):
    """Ports from the module header; instances counted by master. Every header line must be read."""
    ports = {}
    names = []
    masters = {}
    state = "start"
    with open(path) as stream:
        for number, raw in enumerate(stream, 1):
            line = raw.strip()
            if state == "start":
                if not line or line.startswith("//"):
                    continue
                match = re.match(rf"^module\s+{DESIGN}\s*\((.*)$", line)
                if not match:
                    raise ViewError(f"{path} line {number}: no module {DESIGN} here: '{line}'")
                line = match.group(1)
                state = "header"
            if state == "header":
                names += [name for name in re.split(r"[\s,]+", line.replace(");", "")) if name]
                if line.endswith(");"):
                    state = "declarations"
                continue
            if state == "declarations":
                match = re.match(r"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;$", line)
                if match:
                    if match.group(1) != "wire":
                        for bit in expand(match.group(4), match.group(2), match.group(3)):
                            ports[bit] = match.group(1)
                    continue
                if not line:
                    continue
                state = "body"
            if state == "body":
                match = re.match(r"^(\S+)\s+\S+\s*\(", line)
                if match and not line.startswith(("assign", ".")):
                    masters[match.group(1)] = masters.get(match.group(1), 0) + 1
                elif line == "endmodule":
                    state = "end"
            elif state == "end" and line:
                raise ViewError(f"{path} line {number}: text after endmodule")
    if state != "end":
        raise ViewError(f"{path} has no endmodule")
    declared = {name.split("[")[0] for name in ports}
    if set(names) != declared:
        fail(problems, f"netlist {os.path.basename(path)}: header and declarations differ in {sorted(set(names) ^ declared)[:5]}")

    # Check the physical-only cells
    fill = sum(count for master, count in masters.items() if PHYSICAL_ONLY.match(master))
    if physical and (not fill or not any(master.startswith("TAPCELL") for master in masters)):
        fail(problems, f"netlist {os.path.basename(path)}: holds no taps or fill")
    if not physical and fill:
        fail(problems, f"netlist {os.path.basename(path)}: holds {fill} taps and fill")
    print(f"check_views: netlist {os.path.basename(path)}: {len(ports)} ports, {sum(masters.values())} instances, "
          f"{fill} of them taps and fill", flush=True)
    return ports


# Parasitics

def check_spef(path, problems):
    """Header, name map and ports read strictly, then the nets counted."""
    name_map = {}
    ports = {}
    nets = 0
    ends = 0
    section = "header"
    with open(path) as stream:
        for number, raw in enumerate(stream, 1):
            line = raw.strip()
            if section == "nets":
                if line.startswith("*D_NET"):
                    nets += 1
                elif line == "*END":
                    ends += 1
                continue
            if not line:
                continue
            if line in ("*NAME_MAP", "*PORTS"):
                section = line[1:].lower()
                continue
            if line.startswith("*D_NET"):
                section = "nets"
                nets += 1
                continue
            if section == "header":
                match = re.match(r'^\*(SPEF|DESIGN|DATE|VENDOR|PROGRAM|VERSION|DESIGN_FLOW|DIVIDER|DELIMITER|BUS_DELIMITER|'
                                 r'[TCRL]_UNIT)\s+(.*)$', line)
                if not match:
                    raise ViewError(f"{path} line {number}: cannot read '{line}'")
                if match.group(1) == "DESIGN" and match.group(2).strip('"') != DESIGN:
                    fail(problems, f"SPEF {os.path.basename(path)}: design {match.group(2)}")
            elif section == "name_map":
                match = re.match(r"^(\*\d+)\s+(\S+)$", line)
                if not match:
                    raise ViewError(f"{path} line {number}: cannot read '{line}'")
                name_map[match.group(1)] = match.group(2).replace("\\", "")
            elif section == "ports":
                match = re.match(r"^(\S+)\s+([IOB])(\s.*)?$", line)
                if not match:
                    raise ViewError(f"{path} line {number}: cannot read '{line}'")
                name = name_map.get(match.group(1), match.group(1).replace("\\", ""))
                ports[name] = {"I": "input", "O": "output", "B": "inout"}[match.group(2)]
    if not nets or nets != ends:
        raise ViewError(f"{path}: {nets} nets and {ends} *END lines")
    print(f"check_views: SPEF {os.path.basename(path)}: {len(ports)} ports, {nets} nets", flush=True)
    return ports


# Copies

def digest(path):
    value = hashlib.md5()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 24), b""):
            value.update(block)
    return value.hexdigest()


def check_gds(path, final_gds, problems):
    if not os.path.exists(final_gds):
        raise ViewError(f"no final GDS {final_gds} to compare with")
    if os.path.getsize(path) != os.path.getsize(final_gds) or digest(path) != digest(final_gds):
        fail(problems, f"GDS: {os.path.basename(path)} differs from {final_gds}")
    name = DESIGN.encode()
    record = (len(name) + 4 + len(name) % 2).to_bytes(2, "big") + b"\x06\x06" + name
    with open(path, "rb") as stream, mmap.mmap(stream.fileno(), 0, access=mmap.ACCESS_READ) as data:
        if data[2:4] != b"\x00\x02" or data.find(record) < 0:
            fail(problems, f"GDS: {os.path.basename(path)} is no GDS stream with a structure {DESIGN}")
    print(f"check_views: GDS {os.path.basename(path)}: {os.path.getsize(path)} bytes, the final GDS", flush=True)


def check_sdc(path, source, problems):
    with open(path) as view, open(source) as committed:
        if view.read() != committed.read():
            fail(problems, f"SDC: {os.path.basename(path)} differs from {source}")
    print(f"check_views: SDC {os.path.basename(path)}: the committed {source}", flush=True)


def compare(problems, reference, name, pins):
    """Names and directions of one view against the LEF."""
    only_reference = sorted(set(reference) - set(pins))
    only_view = sorted(set(pins) - set(reference))
    turned = sorted(pin for pin in set(reference) & set(pins) if reference[pin] != pins[pin])
    if only_reference or only_view or turned:
        fail(problems, f"{name}: pins differ from the LEF: missing {only_reference[:4]}, extra {only_view[:4]}, "
                       f"other direction {[(pin, reference[pin], pins[pin]) for pin in turned[:4]]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--flow", default="build/flow")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--limits", default="signoff/kintampo_mee.limits.toml")
    arguments = parser.parse_args()
    views = arguments.views
    problems = []

    # Find every view
    files = {"lef": f"{DESIGN}.lef", "netlist": f"{DESIGN}.v", "physical": f"{DESIGN}_physical.v",
             "gds": f"{DESIGN}.gds", "func": "func.sdc", "shift": "shift.sdc"}
    for corner in CORNERS:
        files[f"lib_{corner}"] = f"{DESIGN}_{corner}.lib"
        files[f"spef_{corner}"] = f"{DESIGN}_{corner}.spef"
    files = {key: os.path.join(views, name) for key, name in files.items()}
    for path in files.values():
        if not os.path.isfile(path) or not os.path.getsize(path):
            fail(problems, f"missing view {path}")
    if problems:
        sys.exit(f"check_views: {len(problems)} failed")

    # Read every view
    try:
        outline = read_outline(arguments.config, arguments.limits)
        print(f"check_views: locked die {outline[0]} x {outline[1]} um", flush=True)
        reference = check_lef(files["lef"], outline, problems)
        compare(problems, reference, "netlist", check_netlist(files["netlist"], False, problems))
        physical = check_netlist(files["physical"], True, problems)
        supplies = {name: physical.pop(name, None) for name in SUPPLIES}
        if supplies != {name: "inout" for name in SUPPLIES}:
            fail(problems, f"physical netlist: supply ports {supplies}, not inout VDD and VSS")
        compare(problems, reference, "physical netlist", physical)
        for corner in CORNERS:
            compare(problems, reference, f"Liberty {corner}", check_liberty(files[f"lib_{corner}"], corner, outline, problems))
            compare(problems, reference, f"SPEF {corner}", check_spef(files[f"spef_{corner}"], problems))
        check_gds(files["gds"], os.path.join(arguments.flow, "final.gds"), problems)
        check_sdc(files["func"], "constraints/func.sdc", problems)
        check_sdc(files["shift"], "constraints/shift.sdc", problems)
    except (OSError, ValueError, ViewError, tomllib.TOMLDecodeError) as error:
        fail(problems, f"could not run: {error}")

    if problems:
        sys.exit(f"check_views: {len(problems)} failed")
    print("check_views: passed", flush=True)


main()
