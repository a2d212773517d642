#!/usr/bin/env python3
import json
import os
import re
import shutil
import time
from pathlib import Path

from check_support import CannotRun, macro_model, main, need_file, need_tool, run, setting, table
from scan_shift import cell_models

SCRIPTS = Path(__file__).resolve().parent
SHOWN = 20
TIMEOUT = 1800


def sources(folder, patch):
    design = json.loads(need_file("design.json").read_text())
    files = [need_file(name) for name in design["files"]]
    if not patch:
        return files
    copy = folder / "rtl_copy"
    shutil.rmtree(copy, ignore_errors=True)
    for name in files:
        (copy / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(name, copy / name)
    run([need_tool("patch"), "-p1", "-d", str(copy), "-i", str(need_file(patch).resolve())], folder / "patch.log", 60)
    return [copy / name for name in files]


def gate_netlist(folder, database):
    netlist = folder / "netlist.v"
    netlist.unlink(missing_ok=True)
    run([need_tool("openroad"), "-exit", "-no_init", "-threads", setting("THREADS", "2"),
         str(SCRIPTS / "write_netlist.tcl")], folder / "netlist.log", 600,
        {"NETLIST_DATABASE": str(database), "NETLIST": str(netlist)})

    # every flop must start unknown, so no model may give a register an initial value
    cells = cell_models(folder)
    if re.search(r"^\s*initial\b|^\s*reg\b[^;]*=", cells.read_text(), re.M):
        raise CannotRun(f"{cells} gives a register an initial value")
    return [cells, need_file(netlist)]


def check():
    folder = Path(setting("XPROP_BUILD", "build/checks/xprop"))
    patch = os.environ.get("XPROP_PATCH", "")
    database = os.environ.get("XPROP_DATABASE", "")
    folder.mkdir(parents=True, exist_ok=True)

    if database and patch:
        raise CannotRun("XPROP_PATCH applies to the RTL, not to a database")
    if database:
        files = gate_netlist(folder, need_file(database))
        print(f"netlist of {database}")
    else:
        files = sources(folder, patch)
    models = [macro_model(folder), SCRIPTS / "clock_gate_cell.v"]
    simulation = folder / "xprop.vvp"
    simulation.unlink(missing_ok=True)
    start = time.monotonic()
    run([need_tool("iverilog"), "-g2012", "-s", "xprop_tb", "-o", str(simulation),
         *map(str, files + models), str(SCRIPTS / "xprop_tb.sv")], folder / "iverilog.log", TIMEOUT)
    compiled = time.monotonic()
    output = run([need_tool("vvp"), "-n", str(simulation)], folder / "simulation.log", TIMEOUT)
    print(f"compiled in {compiled - start:.1f} s, simulated in {time.monotonic() - compiled:.1f} s")

    unknown = []
    counts = None
    total = None
    timeout = None
    macro_warnings = 0
    for line in output.splitlines():
        if match := re.match(r"^XPROP unknown (core|ring) (\d+) (\w+) ([01xz]+)$", line):
            unknown.append(match.groups())
        elif match := re.match(r"^XPROP counts((?: \w+ \d+)+)$", line):
            words = match.group(1).split()
            counts = {name: int(value) for name, value in zip(words[::2], words[1::2])}
        elif match := re.match(r"^XPROP unknown_total (\d+)$", line):
            total = int(match.group(1))
        elif line.startswith("XPROP timeout"):
            timeout = line
        elif re.match(r"^warning: ce_in=1, we_in is .*, addr_in = .* in fakeram_256x128$", line):
            macro_warnings += 1
        elif re.match(r"^\S+xprop_tb\.sv:\d+: \$finish called at \d+", line):
            continue
        else:
            raise CannotRun(f"simulation line can't be read: {line!r}")
    if counts is None or total is None:
        raise CannotRun("the simulation printed no summary")

    faults = []
    if timeout:
        faults.append(timeout.removeprefix("XPROP "))
    if total:
        faults.append(f"{total} unknown control outputs, the first {min(total, SHOWN)} listed above")
    if macro_warnings:
        faults.append(f"{macro_warnings} macro accesses with an unknown address or write enable")
    for name, value in counts.items():
        if not value:
            faults.append(f"{name} is 0, so that part of the run checked nothing")

    if unknown:
        print(table([list(entry) for entry in unknown], ["domain", "cycle", "output", "value"]))
        print()
    print(table([[name, value] for name, value in counts.items()], ["count", "value"]))
    for fault in faults:
        print(f"FAIL {fault}")
    return not faults


if __name__ == "__main__":
    main(check, "xprop_gate" if os.environ.get("XPROP_DATABASE") else "xprop")
