#!/usr/bin/env python3
"""Counts cells, flip-flops and cell area by unit of cpr in a synthesis that keeps the hierarchy."""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))

# Run r26, flat synthesis of the release RTL, SRAMs aside
FLAT_CELLS = 118784
FLAT_RUN = "r26"

# Register cells before the scan swap
FLOP_PATTERN = re.compile(r"^(DFF|SDF|DHL|DLL)")
MACRO = "fakeram_256x64"
FLOP_INSTANCE = re.compile(r"^\s+(?:DFF|SDF)\w*\s+(\S+)\s*\(")
REGISTER_GROUP = re.compile(r"[\[.$]")
NUMBER = re.compile(r"^[0-9.,]+( %)?$")


def synthesize(work, threads):
    command = ["make", "-C", str(ROOT), "synth", f"WORK={work}", f"THREADS={threads}",
               "SYNTH_HIERARCHICAL=1", "SYNTH_MINIMUM_KEEP_SIZE=0"]
    subprocess.run(command, check=True)


def library_files(work):
    # The flow's list, so the areas match the synthesis report
    result = subprocess.run(
        ["make", "--no-print-directory", "-C", str(FLOW_HOME),
         f"DESIGN_CONFIG={ROOT / 'flow' / 'config.mk'}", f"WORK_HOME={work}", "print-LIB_FILES"],
        check=True, capture_output=True, text=True)
    for line in result.stdout.splitlines():
        if line.startswith("LIB_FILES:"):
            return line.split(":", 1)[1].split()
    sys.exit("LIB_FILES not found in the flow's variables")


def statistics(netlist, libraries):
    with tempfile.TemporaryDirectory() as folder:
        output = Path(folder) / "stat.json"
        liberty = " ".join(f"-liberty {library}" for library in libraries)
        script = "; ".join(
            [f"read_liberty -lib {library}" for library in libraries]
            + [f"read_verilog {netlist}",
               "hierarchy -top cpr",
               f"tee -q -o {output} stat -json -hierarchy {liberty}"])
        subprocess.run(["yosys", "-q", "-p", script], check=True, stdout=subprocess.DEVNULL)
        # Yosys writes the liberty readers' messages ahead of the JSON
        text = output.read_text()
        return json.loads(text[text.index("{"):])["modules"]


def instance_path(module):
    # slang names every instance's module type$path (cpr_relay$cpr.u_fwd.g_relay[1].stage)
    return module.lstrip("\\").split("$", 1)[-1].split(".", 1)[-1]


def module_type(module):
    return module.lstrip("\\").split("$", 1)[0]


def summary(entry, include_local=False):
    # Counts and areas include the submodules; the SRAMs are kept apart
    key_count = "local_count" if include_local else "count"
    key_area = "local_area" if include_local else "area"
    cells = flops = 0
    area = 0.0
    for cell_type, figures in entry["num_cells_by_type"].items():
        if cell_type == MACRO:
            continue
        count = int(figures[key_count])
        cells += count
        area += float(figures[key_area])
        if FLOP_PATTERN.match(cell_type):
            flops += count
    return cells, flops, area


def register_arrays(netlist, smallest):
    # Flops by the first part of their RTL name, per module instance
    counts = {}
    module = None
    with open(netlist) as text:
        for line in text:
            if line.startswith("module "):
                module = instance_path(line.split()[1].split("(")[0])
                continue
            match = FLOP_INSTANCE.match(line)
            if match and module:
                name = REGISTER_GROUP.split(match.group(1).lstrip("\\"), 1)[0]
                counts[(module, name)] = counts.get((module, name), 0) + 1
    arrays = [(module, name, count) for (module, name), count in counts.items() if count >= smallest]
    return sorted(arrays, key=lambda array: -array[2])


def table(headings, rows):
    text = [headings] + rows
    widths = [max(len(row[column]) for row in text) for column in range(len(headings))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(text[0], widths)).rstrip(), rule]
    for row in text[1:]:
        cells = [cell.rjust(width) if NUMBER.match(cell) else cell.ljust(width)
                 for cell, width in zip(row, widths)]
        lines.append(" ".join(cells).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="/var/cache/coruh-cpr/units/flow")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--no-synth", action="store_true", help="read the synthesis already in --work")
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    if not arguments.no_synth:
        synthesize(work, arguments.threads)

    netlist = work / "results" / "asap7" / "cpr" / "base" / "1_2_yosys.v"
    modules = statistics(netlist, library_files(work))
    top = modules["\\cpr"] if "\\cpr" in modules else modules["cpr"]
    by_name = {module.lstrip("\\"): entry for module, entry in modules.items()}

    # units of cpr, largest first
    units = []
    for module in top["num_submodules_by_type"]:
        units.append((instance_path(module), module, summary(by_name[module.lstrip("\\")])))
    units.sort(key=lambda unit: -unit[2][0])

    total_cells, total_flops, total_area = summary(top)
    rows = []
    for name, module, (cells, flops, area) in units:
        rows.append((f"{name} ({module_type(module)})", cells, flops, area,
                     f"{100 * cells / total_cells:.1f} %"))

        # named parts inside a unit; the clock gates are counted together
        parts = {}
        for child in by_name[module.lstrip("\\")]["num_submodules_by_type"]:
            child_cells, child_flops, child_area = summary(by_name[child.lstrip("\\")])
            kind = module_type(child)
            if kind == "cpr_sram":
                continue
            if kind == "cpr_clock_gate":
                label = "clock gates"
            else:
                label = f"{instance_path(child).split('.', 1)[1]} ({kind})"
            figures = parts.setdefault(label, [0, 0, 0, 0.0])
            figures[0] += 1
            figures[1] += child_cells
            figures[2] += child_flops
            figures[3] += child_area
        for label, (number, part_cells, part_flops, part_area) in parts.items():
            if label == "clock gates":
                label = f"{number} clock gates"
            rows.append((f"  {label}", part_cells, part_flops, part_area, ""))

    local_cells, local_flops, local_area = summary(top, include_local=True)
    rows.append(("top level (reset and port registers)", local_cells, local_flops, local_area,
                 f"{100 * local_cells / total_cells:.1f} %"))
    rows.append(("total", total_cells, total_flops, total_area, "100.0 %"))
    print(table(("unit", "cells", "flip-flops", "area (um2)", "share"),
                [(name, f"{cells:,}", f"{flops:,}", f"{area:,.1f}", share)
                 for name, cells, flops, area, share in rows]))

    macros = int(top["num_cells_by_type"].get(MACRO, {}).get("count", 0))
    macro_area = float(top["num_cells_by_type"].get(MACRO, {}).get("area", 0.0))
    difference = total_cells - FLAT_CELLS
    print()
    print(f"Indented rows are part of the unit above them. {macros} {MACRO} macros "
          f"({macro_area:,.1f} um2 in their liberty view) are not counted.")
    print(f"Flat synthesis ({FLAT_RUN}): {FLAT_CELLS:,} cells. Hierarchical: {total_cells:,} cells, "
          f"{difference:+,} ({100 * difference / FLAT_CELLS:+.2f} %).")

    # registers of at least 256 flops under one name
    arrays = register_arrays(netlist, 256)
    print()
    print(table(("instance", "register", "flip-flops"),
                [(module, name, f"{count:,}") for module, name, count in arrays]))
    held = sum(count for _, _, count in arrays)
    print()
    print(f"These registers hold {held:,} of the {total_flops:,} flip-flops "
          f"({100 * held / total_flops:.1f} %).")


if __name__ == "__main__":
    main()
