#!/usr/bin/env python3
"""Measures clock insertion and skew, the Vt mix with leakage, and utilization in OpenROAD, and judges them."""

import argparse
import math
import os
import re
import subprocess
import sys
import time
import tomllib

import check_floorplan

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = os.path.join(ROOT, "build/flow/results/asap7/cpr/base")
CASES = os.path.join(ROOT, "tests/cases/own")

SCRIPTS = {
    "clock": "scripts/clock_report.tcl",
    "vt": "scripts/vt_leakage.tcl",
    "utilization": "scripts/utilization.tcl",
}

# Lines each result must hold; all but TEXT are numbers, and OPTIONAL may also be "none"
TEXT = {"parasitics", "earliest_pin", "latest_pin", "status"}
OPTIONAL = {"max_limit_pct", "min_limit_pct"}
EXPECTED = {
    "clock": ["parasitics", "sinks", "registers", "srams", "insertion_min_ps", "insertion_mean_ps",
              "insertion_max_ps", "port_arrival_ps", "insertion_min_with_port_ps", "insertion_mean_with_port_ps",
              "insertion_max_with_port_ps", "skew_ps", "earliest_pin", "latest_pin", "insertion_limit_ps",
              "skew_limit_ps", "status"],
    "vt": ["cells", "cell_area_um2", "lvt_count", "lvt_count_pct", "lvt_area_pct", "rvt_count", "rvt_count_pct",
           "rvt_area_pct", "slvt_count", "slvt_count_pct", "slvt_area_pct", "excluded_fillers", "excluded_decaps",
           "excluded_taps", "excluded_srams", "leakage_mw", "leakage_cells_mw", "leakage_srams_mw",
           "slvt_limit_pct", "rvt_limit_pct", "status"],
    "utilization": ["die_width_um", "die_height_um", "core_width_um", "core_height_um", "aspect", "cells",
                    "cell_area_um2", "macro_area_um2", "core_area_um2", "utilization_pct", "cell_utilization_pct",
                    "max_limit_pct", "min_limit_pct", "status"],
}

# Rules: check, figure, sense, the line that echoes the limit, the variable that sets it
RULES = [
    ("clock", "insertion_max_ps", "max", "insertion_limit_ps", "INSERTION_MAX_PS"),
    ("clock", "skew_ps", "max", "skew_limit_ps", "SKEW_MAX_PS"),
    ("vt", "slvt_count_pct", "max", "slvt_limit_pct", "SLVT_MAX_PCT"),
    ("vt", "rvt_count_pct", "min", "rvt_limit_pct", "RVT_MIN_PCT"),
    ("utilization", "utilization_pct", "max", "max_limit_pct", "UTILIZATION_MAX_PCT"),
    ("utilization", "utilization_pct", "min", "min_limit_pct", "UTILIZATION_MIN_PCT"),
]
VARIABLES = {rule[4] for rule in RULES}


class MetricError(Exception):
    pass


def read_limits(path):
    """A limits file sets some of the variables in RULES, named in lower case."""
    try:
        with open(path, "rb") as handle:
            table = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise MetricError(f"limits file {path}: {error}")
    limits = {}
    for key, value in table.items():
        if key.upper() not in VARIABLES:
            raise MetricError(f"limits file {path}: unknown key {key}")
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            raise MetricError(f"limits file {path}: {key} is not a number")
        limits[key.upper()] = value
    return limits


def floorplan_limits(path):
    """The utilization bounds that scripts/check_floorplan.py holds the placed design to."""
    try:
        lowest, highest = check_floorplan.utilization_bounds(check_floorplan.make_settings(path))
    except OSError as error:
        raise MetricError(f"floorplan {path}: {error}")
    except (KeyError, ValueError):
        raise MetricError(f"floorplan {path}: no numeric CPR_UTILIZATION")
    return {"UTILIZATION_MIN_PCT": lowest, "UTILIZATION_MAX_PCT": highest}


def parse_result(check, path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise MetricError(f"{check}: no result ({error})")
    figures = {}
    for line in lines:
        match = re.fullmatch(r"(\w+) (\w+) (\S.*)", line)
        if not match or match.group(1) != check:
            raise MetricError(f"{check}: unparsed line in {path}: {line!r}")
        name, value = match.group(2), match.group(3)
        if name in figures:
            raise MetricError(f"{check}: {name} given twice in {path}")
        if name not in TEXT and not (name in OPTIONAL and value == "none"):
            try:
                value = float(value)
            except ValueError:
                raise MetricError(f"{check}: {name} is not a number in {path}: {value!r}")
            if not math.isfinite(value):
                raise MetricError(f"{check}: {name} is {value} in {path}")
        figures[name] = value
    missing = [name for name in EXPECTED[check] if name not in figures]
    if missing:
        raise MetricError(f"{check}: {path} lacks {', '.join(missing)}")
    if figures["status"] not in ("pass", "fail"):
        raise MetricError(f"{check}: status is {figures['status']!r}")
    if check == "clock":
        check_port_arrival(figures, path)
    return figures


def check_port_arrival(figures, path):
    """Each insertion figure counts from the clk pin: the same figure with the port's arrival, less that arrival."""
    for kind in ("min", "mean", "max"):
        from_pin = figures[f"insertion_{kind}_ps"]
        with_port = figures[f"insertion_{kind}_with_port_ps"]
        if abs(with_port - figures["port_arrival_ps"] - from_pin) > 0.2:
            raise MetricError(f"clock: insertion_{kind}_ps {from_pin:g} is not insertion_{kind}_with_port_ps "
                              f"{with_port:g} less port_arrival_ps {figures['port_arrival_ps']:g} in {path}")


def judge(check, figures, limits):
    """The failed rules, judged here again from the figures; the limits echoed must be the ones given."""
    failures = []
    for rule_check, figure, sense, echo, variable in RULES:
        if rule_check != check:
            continue
        limit = figures[echo]
        if variable in limits and limit != float(limits[variable]):
            raise MetricError(f"{check}: {echo} is {limit}, but {variable} was set to {limits[variable]}")
        if limit == "none":
            continue
        value = figures[figure]
        if (sense == "max" and value > limit) or (sense == "min" and value < limit):
            word = "above" if sense == "max" else "below"
            failures.append(f"{figure} {value:g} is {word} the limit of {limit:g}")
    return failures


def run(check, database, out, limits, sdc=None, spef=None, threads=2):
    """Runs one check; returns its figures and failures, or raises MetricError."""
    if not os.path.isfile(database):
        raise MetricError(f"{check}: database {database} not found")
    for path in (sdc, spef):
        if path and not os.path.isfile(path):
            raise MetricError(f"{check}: {path} not found")
    os.makedirs(out, exist_ok=True)
    result = os.path.join(out, f"{check}.txt")
    log = os.path.join(out, f"{check}.log")
    if os.path.exists(result):
        os.remove(result)

    environment = dict(os.environ, METRIC_DB=database, METRIC_RESULT=result)
    for variable in VARIABLES:
        environment.pop(variable, None)
    environment.update({variable: str(value) for variable, value in limits.items()})
    if check == "clock":
        if not sdc:
            raise MetricError("clock: no SDC given")
        environment.update(METRIC_SDC=os.path.abspath(sdc), METRIC_SPEF=os.path.abspath(spef) if spef else "",
                           SIGNOFF_MODE="func")

    command = ["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit",
               os.path.join(ROOT, SCRIPTS[check])]
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            process = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                     timeout=3600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise MetricError(f"{check}: openroad did not finish ({error})")
    seconds = time.monotonic() - start

    if process.returncode not in (0, 1) or not os.path.exists(result):
        with open(log) as handle:
            tail = handle.read()[-1500:]
        raise MetricError(f"{check}: openroad exited with {process.returncode} and no result; log {log}:\n{tail}")
    figures = parse_result(check, result)
    failures = judge(check, figures, limits)
    verdict = "fail" if failures else "pass"
    if figures["status"] != verdict or process.returncode != (1 if failures else 0):
        raise MetricError(f"{check}: the script says {figures['status']} (exit {process.returncode}), "
                          f"the figures say {verdict}")
    figures["seconds"] = seconds
    return figures, failures


def report(check, figures, failures):
    for name in EXPECTED[check]:
        value = figures[name]
        if isinstance(value, float) and value.is_integer():
            value = int(value)
        if name != "status":
            print(f"{check} {name} {value}")
    print(f"{check} seconds {figures['seconds']:.0f}")
    for failure in failures:
        print(f"FAIL {check}: {failure}")
    print(f"{check.upper()} {'FAIL' if failures else 'PASS'}")


def default_spef(database):
    spef = os.path.splitext(database)[0] + ".spef"
    return spef if os.path.isfile(spef) else None


def measure(arguments):
    limits = read_limits(arguments.limits) if arguments.limits else {}
    if arguments.floorplan:
        limits.update(floorplan_limits(arguments.floorplan))
    if arguments.max is not None:
        limits["UTILIZATION_MAX_PCT"] = arguments.max
    if arguments.min is not None:
        limits["UTILIZATION_MIN_PCT"] = arguments.min
    database = os.path.abspath(arguments.db)
    spef = arguments.spef or default_spef(database)
    status = 0
    for check in arguments.checks or list(SCRIPTS):
        try:
            figures, failures = run(check, database, arguments.out, limits, arguments.sdc, spef, arguments.threads)
        except MetricError as error:
            print(f"ERROR {error}")
            print(f"{check.upper()} ERROR")
            status = 2
            continue
        report(check, figures, failures)
        if failures and status == 0:
            status = 1
    return status


def openroad_edit(script, database, edited, threads, **variables):
    """Writes an edited copy of the database with one of the test cases' scripts."""
    environment = dict(os.environ, METRIC_DB=database, EDITED_DB=edited, **variables)
    log = os.path.splitext(edited)[0] + ".log"
    if os.path.exists(edited):
        os.remove(edited)
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", os.path.join(CASES, script)]
    try:
        with open(log, "w") as handle:
            process = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise MetricError(f"{script}: openroad did not finish ({error})")
    if process.returncode != 0 or not os.path.isfile(edited):
        raise MetricError(f"{script} could not edit the database; log {log}")


def self_test(arguments):
    """Every check must fail on its bad input; any that passes, or errors where a failure is due, fails the test."""
    database = os.path.abspath(arguments.db)
    threads = arguments.threads
    out = os.path.join(arguments.out, "self_test")
    os.makedirs(out, exist_ok=True)
    outcomes = []

    def expect(name, wanted, action):
        start = time.monotonic()
        try:
            _, failures = action()
            got = "fail" if failures else "pass"
            detail = "; ".join(failures) or "no failure"
        except MetricError as error:
            got, detail = "error", str(error).splitlines()[0]
        passed = got == wanted if isinstance(wanted, str) else wanted(got, detail)
        outcomes.append(passed)
        print(f"{'ok' if passed else 'WRONG':5} {name}: {got} ({detail}) [{time.monotonic() - start:.0f} s]")

    # Driver
    expect("result with an unparsed line", "error",
           lambda: (parse_result("clock", os.path.join(CASES, "garbled_result.txt")), []))
    expect("clock result counted from the port", "error",
           lambda: (parse_result("clock", os.path.join(CASES, "clock_from_port.txt")), []))
    expect("missing database", "error",
           lambda: run("utilization", os.path.join(out, "absent.odb"), out, {}))
    expect("text file as database", "error",
           lambda: run("utilization", os.path.join(CASES, "not_a_database.txt"), out, {}))

    # Utilization
    expect("utilization under an impossible bound", "fail",
           lambda: run("utilization", database, out, read_limits(os.path.join(CASES, "utilization_tight.toml")),
                       threads=threads))

    # Utilization against floorplans planned about the database's own figure, through the floorplan's bounds
    try:
        built, _ = run("utilization", database, os.path.join(out, "built"), {}, threads=threads)
        figure = built["utilization_pct"]
        print(f"      utilization as built: {figure:g} %")
        for name, target, wanted in (("planned at the figure", figure, "pass"),
                                     ("planned 10 points fuller", figure + 10, "below"),
                                     ("planned 15 points emptier", figure - 15, "above")):
            plan = os.path.join(out, f"floorplan_{target:.2f}.mk")
            with open(plan, "w") as handle:
                handle.write(f"export CPR_UTILIZATION = {target:.2f}\n")
            expect(f"utilization on a floorplan {name}",
                   wanted if wanted == "pass" else lambda got, detail, word=wanted: got == "fail" and word in detail,
                   lambda: run("utilization", database, os.path.join(out, "plan"), floorplan_limits(plan),
                               threads=threads))
    except (OSError, MetricError) as error:
        print(f"WRONG utilization self-test could not be set up: {error}")
        outcomes.append(False)

    # Clock: the latest sink is delayed, against limits just above the figures as built
    # Both runs use placement estimates, because a SPEF would not match the edited nets.
    sdc = os.path.join(ROOT, "flow/cpr_func.sdc")
    try:
        built, _ = run("clock", database, os.path.join(out, "built"), {}, sdc, None, threads)
        print(f"      clock as built: insertion {built['insertion_min_ps']:g} to {built['insertion_max_ps']:g} ps "
              f"from the pin ({built['port_arrival_ps']:g} ps at the port), skew {built['skew_ps']:g} ps, "
              f"latest {built['latest_pin']}")
        edited = os.path.join(out, "late_sink.odb")
        openroad_edit("late_sink.tcl", database, edited, threads, LATE_PIN=built["latest_pin"])
        limits = {"INSERTION_MAX_PS": built["insertion_max_ps"] + 1, "SKEW_MAX_PS": built["skew_ps"] + 1}
        expect("clock with a delayed latest sink", lambda got, detail: got == "fail" and
               "insertion_max_ps" in detail and "skew_ps" in detail,
               lambda: run("clock", edited, os.path.join(out, "late"), limits, sdc, None, threads))
    except MetricError as error:
        print(f"WRONG clock self-test could not be set up: {error}")
        outcomes.append(False)

    # Vt: every cell SLVT must fail, every cell RVT must pass
    for twin, wanted in (("SL", lambda got, detail: got == "fail" and "slvt_count_pct" in detail), ("R", "pass")):
        try:
            edited = os.path.join(out, f"all_{twin}.odb")
            openroad_edit("swap_vt.tcl", database, edited, threads, VT_SUFFIX=twin)
            expect(f"vt with every cell swapped to _{twin}", wanted,
                   lambda: run("vt", edited, os.path.join(out, f"vt_{twin}"), {}, threads=threads))
        except MetricError as error:
            print(f"WRONG vt self-test could not be set up: {error}")
            outcomes.append(False)

    print("SELF-TEST PASS" if all(outcomes) else "SELF-TEST FAIL")
    return 0 if all(outcomes) else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("checks", nargs="*", help="clock, vt, utilization (default: all three)")
    parser.add_argument("--db", default=os.path.join(RESULTS, "6_final.odb"))
    parser.add_argument("--sdc", default=os.path.join(ROOT, "flow/cpr_func.sdc"))
    parser.add_argument("--spef", help="default: the database's name with .spef, when that file exists")
    parser.add_argument("--limits", help="TOML file with other limits, e.g. skew_max_ps = 60")
    parser.add_argument("--floorplan", metavar="CONFIG",
                        help="utilization bounds from the floorplan target in CONFIG (flow/config.mk), "
                             "the ones check_floorplan.py holds the placed design to")
    parser.add_argument("--max", type=float, help="upper bound on utilization, percent")
    parser.add_argument("--min", type=float, help="lower bound on utilization, percent")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/metrics"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--self-test", action="store_true", help="run every check on its bad input")
    arguments = parser.parse_args()
    arguments.out = os.path.abspath(arguments.out)
    unknown = [check for check in arguments.checks if check not in SCRIPTS]
    if unknown:
        parser.error(f"unknown check {', '.join(unknown)}")
    try:
        return self_test(arguments) if arguments.self_test else measure(arguments)
    except MetricError as error:
        print(f"ERROR {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
