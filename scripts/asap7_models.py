# ASAP7 cell models for Icarus
import os
import re
from pathlib import Path

MODEL_FILES = ["SIMPLE", "INVBUF", "AO", "OA", "SEQ", "empty"]
VT_SUFFIXES = ["R", "L", "SL"]
FLOP_OUTPUT_DELAY_NS = 0.02


def model_folder():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise SystemExit("FAIL: FLOW_HOME is not set, so the ASAP7 cell models cannot be found")
    folder = Path(flow_home) / "platforms/asap7/verilog/stdcell"
    if not folder.is_dir():
        raise SystemExit(f"FAIL: no cell models in {folder}")
    return folder


def function_only(module):
    # Drop the timing section and tie each delayed input to its pin
    # The kit's models read their inputs through the delayed_* nets of $setuphold. Without a specify block
    # nothing drives them, so each is assigned from its pin instead.
    function = re.sub(r"\bspecify\b.*?\bendspecify\b", "", module, flags=re.S)
    function = function.split("// Timing")[0]
    function = re.sub(r"\bendmodule\s*$", "", function)
    inputs = set()
    for declaration in re.findall(r"^\s*input\s+([^;]*);", function, re.M):
        inputs |= {name.strip() for name in declaration.split(",")}
    delayed = dict.fromkeys(re.findall(r"\bdelayed_(\w+)", function))
    ties = "".join(f"\tassign delayed_{name} = {name};\n" for name in delayed if name in inputs)
    return function.rstrip() + "\n" + ties + "endmodule\n"


def delay_flop_output(module):
    # Delay every flip-flop output by 20 ps
    # Gated clocks reach their flops some delta cycles after clk. A flop output that changed in zero time
    # would then be captured in the same edge behind a clock gate, so each flop output gets a small delay.
    if "altos_dff" not in module:
        return module
    return re.sub(r"^(\s*)buf \((Q|QN),", rf"\1buf #({FLOP_OUTPUT_DELAY_NS}) (\2,", module, flags=re.M)


def physical_only_cells(folder):
    # List the kit's cells that have supply pins alone
    # Some filler, decap and tap cells of the LEF (DECAPx2b, TAPCELL_WITH_FILLER) have no Verilog model, and a
    # routed netlist can hold them, so each gets an empty module.
    cells = set()
    lef_folder = folder.parent.parent / "lef"
    for suffix in VT_SUFFIXES:
        lefs = sorted(lef_folder.glob(f"asap7sc7p5t_28_{suffix}_1x_*.lef"))
        if not lefs:
            raise SystemExit(f"FAIL: no {suffix} cell LEF in {lef_folder}")
        text = lefs[-1].read_text()
        for match in re.finditer(r"^MACRO\s+(\w+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            uses = re.findall(r"^\s*PIN\s+\w+.*?^\s*USE\s+(\w+)", match.group(2), re.S | re.M)
            pins = re.findall(r"^\s*PIN\s+\w+", match.group(2), re.M)
            if len(uses) == len(pins) and all(use in ("POWER", "GROUND") for use in uses):
                cells.add(match.group(1))
    return cells


def write_cell_models(path):
    folder = model_folder()
    primitives = {}
    modules = {}
    for group in MODEL_FILES:
        matches = sorted(folder.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v")) if group != "empty" else [folder / "empty.v"]
        if not matches or not matches[-1].is_file():
            raise SystemExit(f"FAIL: no {group} models in {folder}")
        text = matches[-1].read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
            modules.setdefault(match.group(1), match.group(0))

    # Write one primitive set and a module per threshold flavour
    lines = ["`timescale 1ns/1ps", ""]
    lines += [body + "\n" for body in primitives.values()]
    written = set()
    for name, body in modules.items():
        model = delay_flop_output(function_only(body))
        for suffix in VT_SUFFIXES:
            lines.append(model.replace(f"{name}_ASAP7_75t_R", f"{name}_ASAP7_75t_{suffix}", 1))
            written.add(f"{name}_ASAP7_75t_{suffix}")

    # Add empty modules for the supply-only cells without a model
    for cell in sorted(physical_only_cells(folder) - written):
        lines.append(f"module {cell};\nendmodule\n")
        written.add(cell)
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines))
    return len(written)


def output_pins(path):
    pins = {}
    for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule", Path(path).read_text(), re.S | re.M):
        outputs = re.findall(r"^\s*output\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?([\w,\s]+);", match.group(0), re.M)
        pins[match.group(1)] = {name.strip() for group in outputs for name in group.split(",")}
    return pins
