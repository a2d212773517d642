#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import sys
from pathlib import Path

from check_support import CannotRun, need_file, need_tool, run, setting, table

ROOT = Path(__file__).resolve().parent.parent

# workload rate of the RTL of commit 8d1f1e0, measured with the present testbench's workload run
FLOORS = {2: 307, 3: 381, 4: 419}

RUNS = ["+test=workload", "+test=backpressure", "+test=starve"]
PARAMETER = "  parameter int NUM_COLLECTORS = 4"


def copy_rtl(source, target, collectors):
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(source, target)
    top = target / "warp_issue.sv"
    lines = need_file(top).read_text().split("\n")
    found = [index for index, line in enumerate(lines) if line == PARAMETER]
    if len(found) != 1:
        raise CannotRun(f"'{PARAMETER.strip()}' found {len(found)} times in {top}, expected once")
    lines[found[0]] = f"  parameter int NUM_COLLECTORS = {collectors}"
    top.write_text("\n".join(lines))


def macro_model(folder):
    # the platform's model ORs every write into the old word, so a register written twice would
    # read the OR of both values. The copy overwrites instead.
    source = need_file(Path(setting("FLOW_HOME")) / "platforms/asap7/verilog/fakeram_256x128.v")
    text = source.read_text()
    merged = "mem[addr_in] <= (wd_in) | (mem[addr_in]);"
    if text.count(merged) != 1:
        raise CannotRun(f"{source}: the write '{merged}' found {text.count(merged)} times, expected once")
    target = folder / "fakeram_256x128.v"
    target.write_text(f"// written by scripts/bench_collectors.py from {source}\n"
                      + text.replace(merged, "mem[addr_in] <= wd_in;"))
    return target


def build(design, rtl, folder, threads):
    # the options of the sign-off bench check
    models = [macro_model(folder), need_file(ROOT / "scripts/clock_gate_cell.v")]
    sources = [rtl / Path(name).name for name in design["files"]]
    bench = [ROOT / name for name in design["bench"]["files"]]
    includes = [f"-I{ROOT / name}" for name in design["bench"]["inc"]]
    objects = folder / "obj"
    run([need_tool("verilator"), "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
         "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
         "-DFUNCTIONAL", "-DUNIT_DELAY=", "--Mdir", str(objects), "--cc", "--main", "--exe",
         "--prefix", "Vbench", "--top-module", design["bench"]["top"], "-o", "bench",
         "--x-initial", "unique", "--x-assign", "unique", "--output-groups", str(threads),
         "--output-split-cfuncs", "1000", f"-I{bench[0].parent}", f"-I{rtl}", *includes,
         *map(str, models), *map(str, sources), *map(str, bench)],
        folder / "verilator.log", 1800, cwd=ROOT)
    run([need_tool("make"), "-s", "-C", str(objects), "-f", "Vbench.mk", "-j", str(threads),
         "OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="], folder / "make.log", 1800)
    return objects / "bench"


def simulate(binary, plusargs, collectors, period, log):
    # a failing bench exits with 0 as well, so only its last lines decide
    command = [str(binary), "+verilator+seed+1", *plusargs.split(), f"+collectors={collectors}",
               f"+period_ns={period}"]
    output = run(command, log, 300, cwd=ROOT)
    verdict = [line for line in output.splitlines() if line.startswith("BENCH ")]
    if not verdict:
        raise CannotRun(f"{' '.join(command)} printed no BENCH line, see {log}")
    figure = re.search(r"^FIGURE warp_instructions_per_kilocycle (\d+)$", output, re.M)
    return verdict[-1], int(figure.group(1)) if figure else None


def check(arguments):
    design = json.loads(need_file(ROOT / "design.json").read_text())
    period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk")
    out = Path(arguments.out).resolve()
    rows = []
    misses = []
    for collectors in arguments.collectors:
        if collectors not in FLOORS:
            raise CannotRun(f"no floor for {collectors} collectors")
        folder = out / f"c{collectors}"
        folder.mkdir(parents=True, exist_ok=True)
        copy_rtl(Path(arguments.rtl).resolve(), folder / "rtl", collectors)
        binary = build(design, folder / "rtl", folder, arguments.threads)

        for plusargs in RUNS:
            name = plusargs.split("=")[1]
            verdict, figure = simulate(binary, plusargs, collectors, period, folder / f"{name}.log")
            result = "pass" if verdict == "BENCH PASS" else "FAIL"
            if result == "FAIL":
                misses.append(f"FAIL C={collectors} {name}: {verdict}")
            if name == "workload":
                floor = FLOORS[collectors]
                if figure is None:
                    misses.append(f"FAIL C={collectors} workload: no FIGURE line")
                    result = "FAIL"
                elif figure < floor:
                    misses.append(f"FAIL C={collectors} workload: {figure} warp instructions a "
                                  f"kilocycle, below the floor of {floor}")
                    result = "FAIL"
                rows.append([collectors, name, result, figure, floor])
            else:
                rows.append([collectors, name, result, "", ""])

    print(table(rows, ["C", "run", "result", "rate", "floor"]))
    for line in misses:
        print(line)
    return not misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=str(ROOT / "rtl"))
    parser.add_argument("--out", default=str(ROOT / "build/bench_collectors"))
    parser.add_argument("--collectors", type=int, nargs="+", default=[2, 3, 4])
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    try:
        passed = check(arguments)
    except CannotRun as problem:
        print(f"bench_collectors: FAIL, cannot run: {problem}")
        sys.exit(2)
    print(f"bench_collectors: {'pass' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
