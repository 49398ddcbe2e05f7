#!/usr/bin/env python3
"""Four-state reset check of the cpr RTL in Icarus: handshake outputs and scan_out never X after reset."""
import argparse
import filecmp
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
# Work folder, set by make signoff (CPR_OWNSIM)
BUILD = Path(os.environ.get("CPR_OWNSIM", REPO / "build" / "ownsim"))
MODELS = REPO / "scripts" / "xcheck_cells.v"
BENCH = REPO / "tb" / "cpr_xcheck_tb.v"
BAD_INPUTS = REPO / "tests" / "cases" / "own"

PASSED, FOUND, FAILED = 0, 1, 2


class ToolError(Exception):
    pass


def run(command):
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise ToolError(f"{command[0]} exited {result.returncode}\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return result.stdout


def check(root, work):
    """Convert the RTL under root to plain Verilog and run the reset bench on it."""
    design = json.loads((REPO / "design.json").read_text())
    sources = [str(root / name) for name in design["files"]]
    work.mkdir(parents=True, exist_ok=True)
    converted = work / "cpr_rtl.v"
    image = work / "xcheck.vvp"

    # Icarus cannot parse the RTL (unpacked array parameters, struct patterns), so Yosys converts it.
    # proc leaves every register without an initial value. Its muxes merge both inputs on an X select,
    # where the RTL's if would take the else branch, so the converted model is the more pessimistic.
    start = time.time()
    try:
        run(["yosys", "-q", "-p",
             f"read_verilog -lib {MODELS}; read_slang {' '.join(sources)} --top {design['top']}; "
             f"hierarchy -top {design['top']}; proc; bwmuxmap; write_verilog -noattr {converted}"])
        run(["iverilog", "-g2012", "-s", "cpr_xcheck_tb", "-o", str(image), str(BENCH), str(MODELS), str(converted)])
        output = run(["vvp", "-n", str(image)])
    except ToolError as error:
        print(f"FAIL: {error}")
        return FAILED
    print(f"yosys, icarus: {time.time() - start:.0f} s")

    for line in output.splitlines():
        if line.startswith(("X ", "beats ")):
            print(line)
    summary = re.search(r"judged (\d+) samples, findings (\d+), data X while valid (\d+)", output)
    if not summary or int(summary.group(1)) == 0:
        print(f"FAIL: the bench judged nothing\n{output[-2000:]}")
        return FAILED
    judged, findings, data_unknown = map(int, summary.groups())
    print(f"samples judged: {judged} (two a cycle), X/Z on a judged output: {findings}, "
          f"X data under a valid: {data_unknown}")
    return FOUND if findings else PASSED


def self_test():
    """Each bad variant of the RTL must show X. Its first line names the file it edits."""
    design = json.loads((REPO / "design.json").read_text())
    scripts = sorted(BAD_INPUTS.glob("xcheck_*.sed"))
    if not scripts:
        print(f"no bad inputs in {BAD_INPUTS}")
        return 1
    missed = 0
    for script in scripts:
        root = BUILD / "xcheck_self_test" / script.stem
        target = re.match(r"#\s*(\S+):", script.read_text()).group(1)
        for name in design["files"]:
            (root / name).parent.mkdir(parents=True, exist_ok=True)
            shutil.copyfile(REPO / name, root / name)
        with open(root / target, "w") as out:
            subprocess.run(["sed", "-f", str(script), str(REPO / target)], stdout=out, check=True)
        if filecmp.cmp(root / target, REPO / target, shallow=False):
            print(f"self-test {script.name}: the script changed nothing in {target}")
            missed += 1
            continue
        status = check(root, root)
        print(f"self-test {script.name}: {'caught' if status == FOUND else 'NOT caught'}\n")
        missed += status != FOUND
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true", help="run the bad RTL variants, which must fail")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    status = check(REPO, BUILD / "xcheck")
    print("PASS" if status == PASSED else "FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
