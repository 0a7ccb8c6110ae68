#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# targets.py  Targets the sign-off command does not measure
# ------------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# ==============================================================================
# Targets
# ==============================================================================

UTILIZATION_TARGET = 56.0
UTILIZATION_BAND   = 1.0
SLVT_SHARE_MAX     = 32.0
READ_LATENCY_MAX   = 14
CYCLES_PER_LINE    = 1.0

DEFAULT_OUTLINE = ROOT / "build/pnr/reports/1_outline.rpt"
DEFAULT_CELLS   = ROOT / "build/pnr/2_place.def"
DEFAULT_BENCH   = ROOT / "build/signoff/bench/bench"

CHECKS = ["utilization", "slvt", "latency", "throughput"]


class CannotRun(Exception):
    pass


class Result:
    def __init__(self, name, passed, figure, limit, source):
        self.name = name
        self.passed = passed
        self.figure = figure
        self.limit = limit
        self.source = source


def shown(path):
    relative = os.path.relpath(path)
    return path if relative.startswith("..") else relative


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise CannotRun(f"{shown(path)}: {error.strerror}")


# ==============================================================================
# Starting utilization
# ==============================================================================

OUTLINE_LINE = re.compile(
    r"cells (?P<cells>[\d.]+) um2, macros (?P<macros>[\d.]+) um2, "
    r"core (?P<width>[\d.]+) x (?P<height>[\d.]+) um \((?P<core>[\d.]+) um2\), "
    r".*utilization (?P<utilization>[\d.]+) %")


def check_utilization(outline):
    lines = [line for line in read_text(outline).splitlines() if line.strip()]
    if len(lines) != 1:
        raise CannotRun(f"{outline}: expected one outline line, found {len(lines)}")
    match = OUTLINE_LINE.search(lines[0])
    if not match:
        raise CannotRun(f"{outline}: outline line not understood: {lines[0]}")
    area = {key: float(value) for key, value in match.groupdict().items()}

    # Recomputed from the core's sides, which carry more digits than its area.
    core_area = area["width"] * area["height"]
    if abs(core_area - area["core"]) > 0.001 * core_area + 1:
        raise CannotRun(f"{outline}: core {area['width']} x {area['height']} um is not "
                        f"{area['core']} um2")
    utilization = 100 * (area["cells"] + area["macros"]) / core_area
    if abs(utilization - area["utilization"]) > 0.1:
        raise CannotRun(f"{outline}: areas give {utilization:.2f} %, the report says "
                        f"{area['utilization']} %")

    passed = abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_BAND
    return Result("utilization", passed, f"{utilization:.1f} %",
                  f"{UTILIZATION_TARGET:.0f} +- {UTILIZATION_BAND:.0f} %", outline)


# ==============================================================================
# SLVT share
# ==============================================================================

CELL_MASTER = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(R|L|SL)$")
PHYSICAL    = re.compile(r"^(FILLER|FILLERxp|TAPCELL|DECAP)")


def design_macros():
    return set(json.loads(read_text(ROOT / "design.json")).get("macros") or [])


def def_masters(path):
    text = read_text(path)
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise CannotRun(f"{path}: no COMPONENTS section")
    declared = int(section.group(1))
    masters = []
    for statement in section.group(2).split(";"):
        if not statement.strip():
            continue
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise CannotRun(f"{path}: component not understood: {statement.strip()[:80]}")
        masters.append(words[2])
    if len(masters) != declared:
        raise CannotRun(f"{path}: {declared} components declared, {len(masters)} read")
    return masters


NETLIST_INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
NETLIST_WORDS    = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}


def netlist_masters(path):
    masters = []
    for line in read_text(path).splitlines():
        match = NETLIST_INSTANCE.match(line)
        if match and match.group(1) not in NETLIST_WORDS:
            masters.append(match.group(1))
    if not masters:
        raise CannotRun(f"{path}: no cell instance read")
    return masters


def check_slvt(cells_file):
    if str(cells_file).endswith(".def"):
        masters = def_masters(cells_file)
    elif str(cells_file).endswith(".v"):
        masters = netlist_masters(cells_file)
    else:
        raise CannotRun(f"{cells_file}: neither a DEF nor a Verilog netlist")

    macros = design_macros()
    logic = 0
    slvt = 0
    for master in masters:
        if PHYSICAL.match(master) or master in macros:
            continue
        vt = CELL_MASTER.match(master)
        if not vt:
            raise CannotRun(f"{cells_file}: master {master} is no kit cell or macro")
        logic += 1
        if vt.group(1) == "SL":
            slvt += 1
    if logic == 0:
        raise CannotRun(f"{cells_file}: no logic cells")

    share = 100 * slvt / logic
    return Result("slvt", share <= SLVT_SHARE_MAX,
                  f"{share:.1f} % ({slvt} of {logic})",
                  f"<= {SLVT_SHARE_MAX:.0f} %", cells_file)


# ==============================================================================
# Bench figures
# ==============================================================================

FIGURE_LINE = re.compile(r"^FIGURE (\w+) (-?\d+(?:\.\d+)?)$")


def bench_figures(log):
    """Figures of a bench run that passed, by name."""
    lines = read_text(log).splitlines()
    if any(line.startswith("BENCH FAIL") for line in lines):
        raise CannotRun(f"{log}: the run failed, so its figures do not count")
    if "BENCH PASS" not in lines:
        raise CannotRun(f"{log}: the run did not pass")
    figures = {}
    for line in lines:
        if not line.startswith("FIGURE"):
            continue
        match = FIGURE_LINE.match(line.strip())
        if not match:
            raise CannotRun(f"{log}: figure line not understood: {line}")
        figures.setdefault(match.group(1), []).append(float(match.group(2)))
    return figures


def one_figure(figures, name, log):
    values = figures.get(name)
    if not values:
        raise CannotRun(f"{log}: no FIGURE {name}")
    if len(values) != 1:
        raise CannotRun(f"{log}: FIGURE {name} given {len(values)} times")
    return values[0]


def check_latency(log):
    latency = one_figure(bench_figures(log), "read_latency_cycles", log)
    return Result("latency", latency <= READ_LATENCY_MAX, f"{latency:g} cycles",
                  f"<= {READ_LATENCY_MAX} cycles", log)


def check_throughput(log):
    figures = bench_figures(log)
    cycles = one_figure(figures, "read_cycles", log)
    lines = one_figure(figures, "read_lines", log)
    if lines <= 0:
        raise CannotRun(f"{log}: read_lines is {lines:g}")
    ratio = cycles / lines
    return Result("throughput", ratio <= CYCLES_PER_LINE,
                  f"{ratio:.3f} cycles/line ({cycles:g}/{lines:g})",
                  f"<= {CYCLES_PER_LINE:.1f} cycles/line", log)


# ==============================================================================
# Runs
# ==============================================================================

def run_checks(checks, inputs):
    """Runs the checks, prints a row each, returns 0, 1 (miss) or 2 (cannot run)."""
    functions = {
        "utilization": lambda: check_utilization(inputs["outline"]),
        "slvt":        lambda: check_slvt(inputs["cells"]),
        "latency":     lambda: check_latency(inputs["latency"]),
        "throughput":  lambda: check_throughput(inputs["workload"]),
    }
    status = 0
    passed = 0
    print(f"{'target':<12} {'verdict':<8} {'figure':<32} {'limit':<22} source")
    for name in checks:
        try:
            result = functions[name]()
        except CannotRun as error:
            print(f"{name:<12} {'ERROR':<8} cannot run: {error}")
            status = 2
            continue
        verdict = "pass" if result.passed else "FAIL"
        print(f"{name:<12} {verdict:<8} {result.figure:<32} {result.limit:<22} "
              f"{shown(result.source)}")
        if result.passed:
            passed += 1
        elif status == 0:
            status = 1
    print(f"targets: {passed} passed, {len(checks) - passed} failed")
    return status


# Each case file replaces the one input of the check its name starts with.
CASE_CHECKS = {
    "targets_outline_":  ("utilization", "outline"),
    "targets_slvt_":     ("slvt", "cells"),
    "targets_latency_":  ("latency", "latency"),
    "targets_workload_": ("throughput", "workload"),
}


def run_bad_inputs(inputs):
    cases = sorted((ROOT / "tests/cases").glob("targets_*"))
    if not cases:
        print("targets: no tests/cases/targets_* case")
        return 2
    status = 0
    for case in cases:
        prefix = next((p for p in CASE_CHECKS if case.name.startswith(p)), None)
        if prefix is None:
            print(f"targets: case {case.name} names no check")
            status = 2
            continue
        check, key = CASE_CHECKS[prefix]
        print(f"--- bad input {shown(case)}")
        if run_checks([check], dict(inputs, **{key: case})) == 0:
            print(f"targets: bad input {case.name} was not caught")
            status = 1
        else:
            print(f"targets: bad input {case.name} caught")
    return status


def main():
    parser = argparse.ArgumentParser(description="Targets the sign-off command does not measure")
    parser.add_argument("--outline", default=DEFAULT_OUTLINE, help="floorplan outline report")
    parser.add_argument("--cells", default=DEFAULT_CELLS, help="placed DEF or netlist")
    parser.add_argument("--bench-dir", default=DEFAULT_BENCH, help="folder of the bench run logs")
    parser.add_argument("--latency-log", help="log of the latency run")
    parser.add_argument("--workload-log", help="log of the workload run")
    parser.add_argument("--only", help="comma-separated checks: " + ",".join(CHECKS))
    parser.add_argument("--bad-inputs", action="store_true",
                        help="run every tests/cases/targets_* case, each must fail")
    args = parser.parse_args()

    bench = Path(args.bench_dir)
    inputs = {
        "outline":  args.outline,
        "cells":    args.cells,
        "latency":  args.latency_log or bench / "run.test=latency.log",
        "workload": args.workload_log or bench / "run.test=workload.log",
    }
    if args.bad_inputs:
        return run_bad_inputs(inputs)

    checks = args.only.split(",") if args.only else CHECKS
    unknown = [name for name in checks if name not in CHECKS]
    if unknown:
        print(f"targets: unknown check {', '.join(unknown)}")
        return 2
    return run_checks(checks, inputs)


if __name__ == "__main__":
    sys.exit(main())
