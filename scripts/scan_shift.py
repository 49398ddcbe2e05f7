#!/usr/bin/env python3
"""Trace the eight scan chains of a cpr gate netlist and shift a random stream through them."""
import argparse
import filecmp
import hashlib
import os
import re
import subprocess
import sys
import time
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
# Each level's checks get their own folder (CPR_OWNSIM), so that two levels can run side by side
BUILD = Path(os.environ.get("CPR_OWNSIM", REPO / "build" / "ownsim"))
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
MODELS = REPO / "scripts" / "xcheck_cells.v"
BENCH = REPO / "scripts" / "scan_shift_tb.v"
BAD_INPUTS = REPO / "tests" / "cases" / "own"
FINAL = REPO / "build" / "flow" / "results" / "asap7" / "cpr" / "base" / "6_final.v"
CHAINS = 8
MARGIN = 64
SEED = 7

PASSED, FOUND, FAILED = 0, 1, 2


class ToolError(Exception):
    pass


def kit_cells():
    """Verilog of every standard cell, from the TT Liberty of each Vt flavour."""
    libraries = []
    for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
        for flavour in ("LVT", "RVT", "SLVT"):
            libraries += sorted(KIT.glob(f"asap7sc7p5t_{group}_{flavour}_TT_nldm_2*.lib*"))[:1]
    if len(libraries) != 15:
        raise ToolError(f"expected 15 Liberty files in {KIT}, found {len(libraries)}")

    # Yosys skips the ICG, whose statetable has no function, so its model is our own.
    # abc rebuilds each function from fewer gates, which halves the Icarus run.
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in libraries)
    script += "abc -g AND,NAND,OR,NOR,XOR,XNOR,ANDNOT,ORNOT,MUX; opt_clean -purge; "
    models = BUILD / f"asap7_cells_{hashlib.sha1(script.encode()).hexdigest()[:8]}.v"
    if models.exists():
        return models
    script += f"write_verilog -noattr {models}.part"
    BUILD.mkdir(parents=True, exist_ok=True)
    run(["yosys", "-q", "-p", script])
    os.replace(f"{models}.part", models)
    return models


def run(command):
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise ToolError(f"{command[0]} exited {result.returncode}\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return result.stdout


def output_pins(model_files):
    outputs = {}
    for path in model_files:
        for name, body in re.findall(r"^module\s+(\w+)(.*?)^endmodule", path.read_text(), re.S | re.M):
            outputs[name] = set(re.findall(r"^\s*output\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)", body, re.M))
    return outputs


def read_netlist(path, outputs):
    """Pins of every instance, the driver of every net, and the assign aliases."""
    text = Path(path).read_text()
    pins_of = {}
    drivers = {}
    aliases = dict(re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M))
    for cell, name, body in re.findall(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        if cell == "module":
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body)}
        pins_of[name] = (cell, pins)
        for pin in outputs.get(cell, ()):
            if pin in pins:
                drivers[pins[pin]] = (name, pin)
    return pins_of, drivers, aliases


def trace(chain, pins_of, drivers, aliases):
    """Walk back from scan_out to scan_in: the flops in shift order and the inverters passed."""
    net = f"scan_out[{chain}]"
    flops = []
    inverters = 0
    seen = set()
    while net != f"scan_in[{chain}]":
        if net in seen:
            raise ValueError(f"loop at {net}")
        seen.add(net)
        if net in aliases:
            net = aliases[net]
            continue
        if re.match(r"\d*'[bh]", net):
            raise ValueError(f"reaches {net} {len(flops)} registers back from scan_out")
        if net not in drivers:
            raise ValueError(f"net {net} has no driver")
        name, pin = drivers[net]
        cell, pins = pins_of[name]
        if cell.startswith("SDFH") and pin == "QN":
            flops.append(name)
            net = pins.get("SI")
        elif cell.startswith(("BUF", "HB")):
            net = pins.get("A")
        elif cell.startswith(("INV", "CKINV")):
            inverters += 1
            net = pins.get("A")
        else:
            raise ValueError(f"net {net} is driven by {cell} {name} pin {pin}")
        if net is None:
            raise ValueError(f"{cell} {name} has an open input")
    return flops[::-1], inverters


def simulate(netlist, cycles):
    """Icarus run of the shift bench: one (scan_in, scan_out) pair of bit strings a cycle."""
    work = BUILD / "scan_sim"
    work.mkdir(parents=True, exist_ok=True)
    image = work / f"{Path(netlist).stem}.vvp"
    start = time.time()
    run(["iverilog", "-g2005", "-s", "scan_shift_tb", "-o", str(image),
         str(BENCH), str(MODELS), str(kit_cells()), str(netlist)])
    compiled = time.time()
    output = run(["vvp", "-n", str(image), f"+cycles={cycles}", f"+seed={SEED}"])
    finished = time.time()
    print(f"icarus: compile {compiled - start:.0f} s, {cycles} cycles {finished - compiled:.0f} s")

    samples = [line.split()[1:] for line in output.splitlines() if re.match(r"\d+ [01xz]{8} [01xz]{8}$", line)]
    if len(samples) != cycles or "done" not in output.splitlines():
        raise ToolError(f"bench printed {len(samples)} of {cycles} cycles")
    return samples


def check(netlist):
    print(f"netlist: {netlist}")
    try:
        outputs = output_pins([kit_cells(), MODELS])
        pins_of, drivers, aliases = read_netlist(netlist, outputs)
    except (ToolError, OSError) as error:
        print(f"FAIL: {error}")
        return FAILED

    scan_flops = {name for name, (cell, _) in pins_of.items() if cell.startswith("SDFH")}
    lengths = []
    on_chains = set()
    status = PASSED
    for chain in range(CHAINS):
        try:
            flops, inverters = trace(chain, pins_of, drivers, aliases)
        except ValueError as error:
            print(f"chain {chain}: cannot be traced: {error}")
            status = FOUND
            continue
        if not flops:
            print(f"chain {chain}: no register between scan_in and scan_out")
            status = FOUND
        if on_chains & set(flops):
            print(f"chain {chain}: shares registers with another chain")
            status = FOUND
        on_chains |= set(flops)
        lengths.append((chain, len(flops), inverters))
    print(f"scan flops: {len(scan_flops)}, on chains: {len(on_chains & scan_flops)}")
    if scan_flops - on_chains:
        print(f"scan flops on no chain: {len(scan_flops - on_chains)}, first {sorted(scan_flops - on_chains)[0]}")
        status = FOUND
    if status != PASSED:
        return status

    cycles = max(length for _, length, _ in lengths) + MARGIN
    try:
        samples = simulate(netlist, cycles)
    except ToolError as error:
        print(f"FAIL: {error}")
        return FAILED

    print("chain  registers  inverters  cycles checked  mismatches  X/Z")
    for chain, length, inverters in lengths:
        bit = 7 - chain
        bad = []
        for cycle in range(length, cycles):
            expected = str(int(samples[cycle - length][0][bit]) ^ length % 2)
            if samples[cycle][1][bit] != expected:
                bad.append(cycle)
        unknown = sum(samples[cycle][1][bit] in "xz" for cycle in bad)
        print(f"{chain:5}  {length:9}  {inverters:9}  {cycles - length:14}  {len(bad) - unknown:10}  {unknown:3}")
        if bad:
            print(f"       first bad cycle {bad[0]}")
            status = FOUND
    return status


def self_test(netlist):
    """Every bad input must be caught, by the trace or by the shift."""
    work = BUILD / "scan_self_test"
    work.mkdir(parents=True, exist_ok=True)
    scripts = sorted(BAD_INPUTS.glob("scan_*.sed"))
    if not scripts:
        print(f"no bad inputs in {BAD_INPUTS}")
        return 1
    missed = 0
    for script in scripts:
        bad = work / f"{script.stem}.v"
        with open(bad, "w") as out:
            subprocess.run(["sed", "-z", "-f", str(script), str(netlist)], stdout=out, check=True)
        if filecmp.cmp(bad, netlist, shallow=False):
            print(f"self-test {script.name}: the script changed nothing")
            missed += 1
            continue
        status = check(bad)
        print(f"self-test {script.name}: {'caught' if status == FOUND else 'NOT caught'}\n")
        missed += status != FOUND
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", help="gate netlist, by default the final one")
    parser.add_argument("--self-test", action="store_true", help="run the bad inputs, which must fail")
    args = parser.parse_args()
    netlist = Path(args.netlist) if args.netlist else FINAL
    if args.self_test:
        return self_test(netlist)
    status = check(netlist)
    print("PASS" if status == PASSED else "FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
