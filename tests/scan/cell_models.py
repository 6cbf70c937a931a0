#!/usr/bin/env python3
"""ASAP7 cell models from the Liberty"""

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

FLAVOURS = ("R", "L", "SL")
LIBRARY_GROUPS = ("SIMPLE", "AO", "OA", "INVBUF", "SEQ")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def library_files():
    folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    files = []
    for group in LIBRARY_GROUPS:
        for flavour in FLAVOURS:
            found = sorted(folder.glob(f"asap7sc7p5t_{group}_{VT_NAMES[flavour]}_TT_nldm_*.lib*"))
            if not found:
                sys.exit(f"cell_models: no {group} {VT_NAMES[flavour]} Liberty in {folder}")
            files.append(found[0])
    return files


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def cell_blocks(text):
    starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        yield match.group(1), text[match.end():end]


def expression(function, cell):
    if "'" in function:
        sys.exit(f"cell_models: postfix negation in {cell}: {function}")
    result = function.replace("!", "~").replace("*", "&").replace("+", "|")
    result = re.sub(r"\b1\b", "1'b1", result)
    result = re.sub(r"\b0\b", "1'b0", result)
    return result


def parse_cell(name, body):
    pins = []
    for match in re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body, re.M):
        following = body[match.end():]
        cut = re.search(r"^\s*(pin|ff|latch|statetable|bus)\s*\(", following, re.M)
        block = following[:cut.start()] if cut else following
        direction = re.search(r"direction\s*:\s*(\w+)", block)
        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", block)
        state = re.search(r"state_function\s*:\s*\"([^\"]*)\"", block)
        pins.append({
            "name": match.group(1),
            "direction": direction.group(1) if direction else "",
            "function": function.group(1) if function else (state.group(1) if state else None),
        })
    flop = re.search(r"\bff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{([^}]*)\}", body)
    latch = re.search(r"\blatch\s*\(", body)
    gate = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)\"?", body)
    return pins, flop, latch, gate


def write_module(name, pins, flop, latch, gate):
    signal_pins = [pin for pin in pins if pin["direction"] in ("input", "output")]
    header = ", ".join(
        f"{pin['direction']} {pin['name']}" for pin in signal_pins
    )
    lines = [f"module {name} ({header});"]

    # clock gate latched while the clock is low
    if gate:
        if gate.group(1) != "latch_posedge_precontrol":
            sys.exit(f"cell_models: clock gate kind {gate.group(1)} of {name}")
        lines.append("  reg IQ;")
        lines.append("  always @(CLK or ENA or SE) if (!CLK) IQ = ENA | SE;")
        lines.append("  assign GCLK = CLK & IQ;")
        lines.append("endmodule")
        return "\n".join(lines)

    if latch:
        sys.exit(f"cell_models: latch cell {name} is not modelled")

    # flip-flop from its clock and next state
    if flop:
        state, inverse, attributes = flop.groups()
        if re.search(r"\b(clear|preset)\s*:", attributes):
            sys.exit(f"cell_models: asynchronous clear or preset in {name}")
        clock = re.search(r"clocked_on\s*:\s*\"([^\"]*)\"", attributes).group(1).strip()
        next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", attributes).group(1)
        edge = "negedge" if clock.startswith("!") else "posedge"
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  always @({edge} {clock.lstrip('!')}) {state} <= {expression(next_state, name)};")

    # outputs from their functions
    for pin in signal_pins:
        if pin["direction"] != "output":
            continue
        if pin["function"] is None:
            sys.exit(f"cell_models: output {pin['name']} of {name} has no function")
        lines.append(f"  assign {pin['name']} = {expression(pin['function'], name)};")
    lines.append("endmodule")
    return "\n".join(lines)


def netlist_cells(paths):
    used = set()
    pattern = re.compile(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", re.M)
    for path in paths:
        used.update(pattern.findall(Path(path).read_text()))
    return used


def main():
    parser = argparse.ArgumentParser(description="ASAP7 cell models for netlist simulation")
    parser.add_argument("output")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--cell", action="append", default=[], help="a cell that RTL instantiates")
    arguments = parser.parse_args()

    # find the cells in use
    used = netlist_cells(arguments.netlists) | set(arguments.cell)
    print(f"cell_models: {len(used)} kit cells used by {len(arguments.netlists)} netlists")

    # model each from its Liberty
    modules = {}
    for path in library_files():
        text = read_text(path)
        for name, body in cell_blocks(text):
            if name in used and name not in modules:
                modules[name] = write_module(name, *parse_cell(name, body))
    missing = sorted(used - modules.keys())
    if missing:
        sys.exit(f"cell_models: no Liberty cell for {' '.join(missing)}")

    # write them out
    title = "// ASAP7 cell models, generated by tests/scan/cell_models.py from the kit's Liberty\n\n"
    Path(arguments.output).write_text(title + "\n\n".join(modules[name] for name in sorted(modules)) + "\n")
    print(f"cell_models: wrote {len(modules)} modules to {arguments.output}")


if __name__ == "__main__":
    main()
