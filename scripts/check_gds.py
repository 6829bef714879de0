# GDS check against the final DEF
import re
import sys

import pya

GATE_LAYER = (7, 0)
DIE_LAYER = (235, 0)
CUT_LAYERS = {(18, 0), (21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0), (85, 0), (95, 0)}
EMPTY_MACROS = re.compile(r"^fakeram")
ROUTING_WORDS = {"NEW", "RECT", "MASK", "VIRTUAL", "SHAPE", "STYLE", "POLYGON"}

failures = []


def check(name, passed, detail):
    if not passed:
        failures.append(name)
    print(f"check_gds: {'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)


def read_def(path):
    """Die box in um, the masters of the components, and the vias that the wiring uses."""
    units = None
    die = None
    masters = set()
    vias = set()
    section = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = [value / units for value in numbers[:4]]
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                masters.add(words[2])
            elif section in ("NETS", "SPECIALNETS"):
                for name in re.findall(r"\)\s+([A-Za-z_][\w\[\]]*)", line):
                    if name not in ROUTING_WORDS:
                        vias.add(name)
    if units is None or die is None or not masters:
        raise RuntimeError(f"{path} has no UNITS, DIEAREA or COMPONENTS")
    return die, masters, vias


def main():
    print(f"check_gds: reading {def_file}", flush=True)
    die, masters, vias = read_def(def_file)
    print(f"check_gds: {len(masters)} masters and {len(vias)} vias in the DEF", flush=True)

    layout = pya.Layout()
    print(f"check_gds: reading {gds_file}", flush=True)
    layout.read(gds_file)
    gate = layout.find_layer(*GATE_LAYER)
    outline = layout.find_layer(*DIE_LAYER)
    cuts = [index for index in layout.layer_indexes() if (layout.get_info(index).layer, layout.get_info(index).datatype) in CUT_LAYERS]

    # Check the top cell
    tops = [cell.name for cell in layout.top_cells()]
    check("top cell", tops == [top], f"{tops}, expected {top}")
    if tops != [top]:
        return

    # Check every master has its layout
    # A master without gate shapes holds only what its LEF gave, so the cell layouts were not merged.
    missing = []
    for master in sorted(masters):
        if EMPTY_MACROS.match(master):
            if not layout.has_cell(master):
                missing.append(master)
        elif not layout.has_cell(master) or gate is None or layout.cell(master).bbox_per_layer(gate).empty():
            missing.append(master)
    check("cell layouts", not missing, f"{len(masters) - len(missing)} of {len(masters)} masters drawn {missing[:5]}")

    # Check every via has cut shapes
    absent = []
    for via in sorted(vias):
        name = f"VIA_{via}"
        if not layout.has_cell(name) or all(layout.cell(name).bbox_per_layer(index).empty() for index in cuts):
            absent.append(via)
    check("via cells", vias and not absent, f"{len(vias) - len(absent)} of {len(vias)} vias with cuts {absent[:5]}")

    # Check the die size
    cell = layout.cell(top)
    drawn = cell.dbbox_per_layer(outline) if outline is not None else pya.DBox()
    expected = pya.DBox(*die)
    close = not drawn.empty() and all(abs(a - b) < 0.001 for a, b in zip(
        (drawn.left, drawn.bottom, drawn.right, drawn.top), (expected.left, expected.bottom, expected.right, expected.top)))
    inside = cell.dbbox().inside(expected.enlarged(0.001, 0.001))
    check("die size", close and inside, f"outline {drawn}, layout {cell.dbbox()}, DEF die {expected}")


try:
    main()
except Exception as error:
    failures.append("run")
    print(f"check_gds: FAIL could not run: {error!r}", flush=True)
print(f"check_gds: {len(failures)} failed", flush=True)
sys.exit(1 if failures else 0)
