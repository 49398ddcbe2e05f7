#!/usr/bin/env python3
"""Checks a placed Coruh-CPR database against the floorplan and scan plan."""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

DUMP = r"""
read_db {database}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc box {rect} { return [list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]] }
proc quote {text} { return "\"[string map {\\ \\\\ \" \\\"} $text]\"" }
set out [open {output} w]
puts $out "\{"
puts $out "\"die\": \[[join [box [$block getDieArea]] ,]\],"
puts $out "\"core\": \[[join [box [$block getCoreArea]] ,]\],"

# instances
set cell_area 0.0
set macros {}
set flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    lappend macros "\{\"name\": [quote [$inst getName]], \"orient\": [quote [$inst getOrient]], \"box\": \[[join [box [$inst getBBox]] ,]\], \"status\": [quote [$inst getPlacementStatus]]\}"
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  if {[string match SDFH* $name]} { incr flops }
  if {[string match DFF* $name]} { lappend plain_flops [quote [$inst getName]] }
}
puts $out "\"cell_area\": $cell_area,"
puts $out "\"macros\": \[[join $macros ,]\],"
puts $out "\"scan_flops\": $flops,"
puts $out "\"plain_flops\": \[[join [lrange $plain_flops 0 20] ,]\],"

# rows
set rows {}
foreach row [$block getRows] { lappend rows "\[[join [box [$row getBBox]] ,]\]" }
puts $out "\"rows\": \[[join $rows ,]\],"

# ports
set ports {}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend shapes "\{\"layer\": [quote [[$shape getTechLayer] getName]], \"box\": \[[um [$shape xMin]],[um [$shape yMin]],[um [$shape xMax]],[um [$shape yMax]]\]\}"
    }
  }
  lappend ports "\{\"name\": [quote [$bterm getName]], \"type\": [quote [$bterm getSigType]], \"shapes\": \[[join $shapes ,]\]\}"
}
puts $out "\"ports\": \[[join $ports ,]\],"

# supply wires
set layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      dict set layers [[$shape getTechLayer] getName] 1
    }
  }
}
puts $out "\"supply_layers\": \[[join [lmap layer [dict keys $layers] {quote $layer}] ,]\],"

# supply pins of instances left without a net
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend loose [quote "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
puts $out "\"loose_supply_pins\": \[[join [lrange $loose 0 20] ,]\],"
puts $out "\"loose_supply_count\": [llength $loose],"

# scan chains from each scan_in, through at most one buffer at either end
proc next_stage {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} { return $iterm }
  }
  return ""
}
proc through_buffer {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { return [$out getNet] }
      }
    }
  }
  return $net
}
set chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  set net [$bterm getNet]
  set length 0
  set end ""
  if {$net ne "NULL"} {
    set net [through_buffer $net]
    set seen {}
    while {[set si [next_stage $net]] ne "" && $length <= 1000000} {
      set inst [$si getInst]
      if {[dict exists $seen [$inst getName]]} break
      dict set seen [$inst getName] 1
      incr length
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} break
    }
    if {$net ne "NULL"} {
      foreach candidate [list $net [through_buffer $net]] {
        foreach port [$candidate getBTerms] { set end [$port getName] }
      }
    }
  }
  lappend chains "\{\"start\": [quote [$bterm getName]], \"end\": [quote $end], \"length\": $length\}"
}
puts $out "\"chains\": \[[join $chains ,]\]"
puts $out "\}"
close $out
"""


def make_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def dump(database):
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "dump.tcl")
        output = os.path.join(folder, "dump.json")
        with open(script, "w") as handle:
            handle.write(DUMP.replace("{database}", database).replace("{output}", output))
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                                capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(output):
            sys.exit(f"openroad could not read {database}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
        with open(output) as handle:
            return json.load(handle)


def utilization_bounds(settings):
    """Lowest and highest utilization with the SRAMs, in percent, around the floorplan's target."""
    target = float(settings["CPR_UTILIZATION"])
    return target - 2, target + 8


def side_of(box, die, slack=0.5):
    left, bottom, right, top = box
    if left <= die[0] + slack:
        return "west"
    if right >= die[2] - slack:
        return "east"
    if top >= die[3] - slack:
        return "north"
    if bottom <= die[1] + slack:
        return "south"
    return "inside"


def pin_side(orient):
    # the SRAM's pins are on its west edge in R0
    return "west" if orient in ("R0", "MX") else "east"


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def check(facts, settings, limits):
    failures = []

    def expect(condition, message):
        if not condition:
            failures.append(message)

    die, core = facts["die"], facts["core"]
    core_width, core_height = core[2] - core[0], core[3] - core[1]

    # Outline and utilization
    macro_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in facts["macros"])
    utilization = 100.0 * (facts["cell_area"] + macro_area) / (core_width * core_height)
    lowest, highest = utilization_bounds(settings)
    aspect = core_width / core_height
    expect(lowest <= utilization <= highest,
           f"utilization {utilization:.1f}% is not within {lowest:g} to {highest:g}%, "
           f"the planned {settings['CPR_UTILIZATION']}% less 2 or plus 8 points")
    expect(abs(aspect - float(settings["CPR_ASPECT"])) < 0.05,
           f"core aspect {aspect:.3f} differs from {settings['CPR_ASPECT']}")

    # SRAM array
    macros = facts["macros"]
    expect(len(macros) == 8, f"{len(macros)} SRAMs placed, 8 expected")
    halo_x, halo_y = float(settings["MACRO_ROWS_HALO_X"]), float(settings["MACRO_ROWS_HALO_Y"])
    channel = float(settings["CPR_MACRO_CHANNEL"])
    for macro in macros:
        name, orient, box = macro["name"], macro["orient"], macro["box"]
        expect(macro["status"] in ("FIRM", "LOCKED", "COVER"), f"{name} is {macro['status']}, not fixed")
        expect(orient in ("R0", "MY", "MX", "R180"), f"{name} is turned to {orient}")
        lower = abs(box[1] - core[1]) < 0.3
        expect(lower or abs(box[1] - (core[1] + 42.0)) < 0.3, f"{name} is not in the two rows on the south edge")
        if lower:
            expect(orient in ("R0", "MY"), f"{name} in the lower row has orientation {orient}")
        else:
            expect(orient in ("MX", "R180"), f"{name} in the upper row has orientation {orient}")
        for row in facts["rows"]:
            keep_out = [box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y]
            if overlaps(row, keep_out):
                failures.append(f"a row at y={row[1]:.2f} enters the keep-out of {name}")
                break
    columns = {}
    for macro in macros:
        columns.setdefault(round(macro["box"][0], 1), []).append(macro)
    expect(len(columns) == 4, f"SRAMs stand in {len(columns)} columns, 4 expected")
    if len(columns) == 4:
        ordered = [columns[x] for x in sorted(columns)]
        faces = ["east", "west", "east", "west"]
        for index, column in enumerate(ordered):
            for macro in column:
                expect(pin_side(macro["orient"]) == faces[index],
                       f"{macro['name']} in column {index} has its pins {pin_side(macro['orient'])}, not {faces[index]}")
        for pair in ((0, 1), (2, 3)):
            gap = ordered[pair[1]][0]["box"][0] - ordered[pair[0]][0]["box"][2]
            expect(abs(gap - channel) < 1.0, f"channel between columns {pair} is {gap:.2f} um, not {channel}")
        array_center = (ordered[0][0]["box"][0] + ordered[3][0]["box"][2]) / 2
        core_center = (core[0] + core[2]) / 2
        expect(abs(array_center - core_center) < 1.0,
               f"SRAM array centre {array_center:.2f} is off the core centre {core_center:.2f}")

    # Ports
    middle = (die[0] + die[2]) / 2
    top_layer = limits["routing"]["top_layer"]
    layer_number = lambda name: int(name[1:]) if re.fullmatch(r"M\d+", name) else 99
    plan = [
        (r"clk", "west"), (r"rst_n", "west"), (r"scan_", "west"), (r"pd_", "west"), (r"src_", "west"),
        (r"res_", "north"), (r"lvl_", "north"), (r"rec_", "east"), (r"nbr_", "east"), (r"wt_", "east"),
    ]
    supply_pin_layers = set()
    for port in facts["ports"]:
        name = port["name"]
        if port["type"] in ("POWER", "GROUND"):
            supply_pin_layers.update(shape["layer"] for shape in port["shapes"])
            continue
        if not port["shapes"]:
            failures.append(f"port {name} is not placed")
            continue
        shape = port["shapes"][0]
        side = side_of(shape["box"], die)
        wanted = next((where for prefix, where in plan if name.startswith(prefix)), None)
        expect(wanted is not None, f"port {name} belongs to no interface")
        expect(side == wanted, f"port {name} is on the {side} side, not {wanted}")
        expect(layer_number(shape["layer"]) <= layer_number(top_layer), f"port {name} is on {shape['layer']}")
        y_center = (shape["box"][1] + shape["box"][3]) / 2
        x_center = (shape["box"][0] + shape["box"][2]) / 2
        if name == "clk":
            expect(y_center - die[1] < 2.0, f"clk is {y_center - die[1]:.2f} um above the south-west corner")
        if name == "rst_n" or name.startswith("scan_"):
            expect(y_center - die[1] < 12.5, f"{name} is not at the southern end of the west edge")
        if name.startswith("res_"):
            expect(x_center < middle, f"{name} is on the eastern half")
        if name.startswith("lvl_"):
            expect(x_center >= middle, f"{name} is on the western half")

    # Layers
    expect(settings["MAX_ROUTING_LAYER"] == top_layer,
           f"MAX_ROUTING_LAYER is {settings['MAX_ROUTING_LAYER']}, the limits say {top_layer}")
    expect(settings["MIN_ROUTING_LAYER"] == "M2", f"MIN_ROUTING_LAYER is {settings['MIN_ROUTING_LAYER']}, not M2")
    supply_top = limits["routing"]["top_supply_layer"]
    expect(supply_pin_layers == {"M8", "M9"}, f"supply pins on {sorted(supply_pin_layers)}, not M8 and M9")
    wanted_layers = {"M1", "M2", "M5", "M6", "M7", "M8", "M9"}
    found_layers = set(facts["supply_layers"])
    expect(wanted_layers <= found_layers, f"grid lacks {sorted(wanted_layers - found_layers)}")
    expect(all(layer_number(layer) <= layer_number(supply_top) for layer in found_layers),
           f"supply wires above {supply_top}: {sorted(found_layers)}")
    expect(facts["loose_supply_count"] == 0,
           f"{facts['loose_supply_count']} supply pins without a net: {', '.join(facts['loose_supply_pins'][:5])}")

    # Scan
    chains = facts["chains"]
    wanted_chains = int(settings["CPR_SCAN_CHAINS"])
    expect(len(chains) == wanted_chains, f"{len(chains)} scan inputs, {wanted_chains} expected")
    for chain in chains:
        index = re.search(r"\[(\d+)\]", chain["start"]).group(1)
        expect(chain["end"] == f"scan_out[{index}]",
               f"chain from {chain['start']} ends at '{chain['end'] or 'nothing'}' after {chain['length']} flops")
    lengths = [chain["length"] for chain in chains]
    if lengths:
        expect(max(lengths) - min(lengths) <= 1, f"chain lengths {min(lengths)} to {max(lengths)} are unbalanced")
        expect(sum(lengths) == facts["scan_flops"],
               f"chains hold {sum(lengths)} flops of {facts['scan_flops']}")
    expect(not facts["plain_flops"], f"flops without scan: {', '.join(facts['plain_flops'][:5])}")

    summary = (f"core {core_width:.2f} x {core_height:.2f} um, utilization {utilization:.1f}%, "
               f"{len(macros)} SRAMs, {len(chains)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops")
    return failures, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", nargs="?",
                        default=os.path.join(ROOT, "build/flow/results/asap7/cpr/base/3_3_place_gp.odb"))
    parser.add_argument("--config", default=os.path.join(ROOT, "flow/config.mk"))
    parser.add_argument("--limits", default=os.path.join(ROOT, "signoff/cpr.limits.toml"))
    arguments = parser.parse_args()

    settings = make_settings(arguments.config)
    with open(arguments.limits, "rb") as handle:
        limits = tomllib.load(handle)
    facts = dump(os.path.abspath(arguments.database))
    failures, summary = check(facts, settings, limits)
    print(summary)
    for failure in failures:
        print(f"FAIL {failure}")
    print("FLOORPLAN FAIL" if failures else "FLOORPLAN PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
