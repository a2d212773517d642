#!/usr/bin/env python3
import glob
import os
from pathlib import Path

from check_support import CannotRun, macro_model, main, need_file, need_tool, run, setting, table

SCRIPTS = Path(__file__).resolve().parent
CHAINS = 9
CHAIN_CLOCKS = ["clk"] * 8 + ["ring_clk"]
PATTERN = "0011"
CHECKED_BITS = 64
MAX_CYCLES = 1 << 16


def stimulus_bit(chain, cycle):
    # a marker that differs for every chain, then 0011 repeated so that every flop holds and toggles both ways
    marker = "1101" + format(chain, "04b")
    if cycle < len(marker):
        return int(marker[cycle])
    return int(PATTERN[(cycle - len(marker)) % len(PATTERN)])


def marker_delay(observed, applied, window=16):
    # the cycle in which the marker and the pattern after it come out, of either polarity
    for delay in range(len(observed) - window + 1):
        for parity in (0, 1):
            if all(observed[delay + k] == str(applied[k] ^ parity) for k in range(window)):
                return delay
    return None


def read_trace(path):
    flops = None
    chains = []
    unchained = []
    for number, line in enumerate(need_file(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "flops" and len(fields) == 2:
            flops = int(fields[1])
        elif fields[0] == "chain" and len(fields) == 7:
            counts = dict(item.split("=") for item in fields[5].split(",") if item)
            chains.append({"input": fields[1], "output": fields[2], "length": int(fields[3]),
                           "inverted": int(fields[4]), "clocks": {clock: int(count) for clock, count in counts.items()},
                           "problem": fields[6], "flops": []})
        elif fields[0] == "flop" and len(fields) == 2 and chains:
            chains[-1]["flops"].append(fields[1])
        elif fields[0] == "unchained" and len(fields) == 2:
            unchained.append(fields[1])
        else:
            raise CannotRun(f"{path}:{number} can't be read: {line!r}")
    if flops is None:
        raise CannotRun(f"{path} has no flop count")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise CannotRun(f"{path}: {chain['input']} lists {len(chain['flops'])} flops for a length of {chain['length']}")
    return flops, chains, unchained


def read_flow_chains(path, names):
    # each line that names scan flops is one chain in shift order, whatever else it holds
    # names may be written with or without the backslashes that the database keeps before brackets
    plain = {name.replace("\\", ""): name for name in names}
    listed = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        flops = [plain[token.replace("\\", "")] for token in line.split() if token.replace("\\", "") in plain]
        if not flops:
            raise CannotRun(f"{path}:{number} names no scan flop of the netlist: {line[:80]!r}")
        listed.append(flops)
    return listed


def cell_models(folder):
    platform = Path(setting("FLOW_HOME")) / "platforms/asap7/lib/NLDM"
    libraries = []
    for group in ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]:
        for flavour in ["LVT", "SLVT", "RVT"]:
            found = sorted(glob.glob(str(platform / f"asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib*")))
            if not found:
                raise CannotRun(f"no {group} {flavour} library in {platform}")
            libraries += found
    target = folder / "cells.v"
    script = " ".join(f"read_liberty -ignore_miss_func {library};" for library in libraries)
    run([need_tool("yosys"), "-q", "-p", f"{script} write_verilog -noattr {target}"], folder / "yosys.log", 300)
    return need_file(target)


def check():
    database = need_file(setting("SCAN_DATABASE"))
    folder = Path(setting("SCAN_BUILD", "build/checks/scan"))
    threads = setting("THREADS", "2")
    chain_file = os.environ.get("SCAN_CHAINS", "")
    flow_chains = Path(chain_file) if chain_file else None
    folder.mkdir(parents=True, exist_ok=True)
    faults = []

    # netlist and chains as connected
    netlist = folder / "netlist.v"
    trace = folder / "trace.txt"
    for stale in (netlist, trace):
        stale.unlink(missing_ok=True)
    run([need_tool("openroad"), "-exit", "-no_init", str(SCRIPTS / "trace_scan.tcl")], folder / "trace.log", 600,
        {"SCAN_DATABASE": str(database), "SCAN_NETLIST": str(netlist), "SCAN_TRACE": str(trace)})
    flops, chains, unchained = read_trace(trace)
    print(f"{database}: {flops} scan flops, {len(chains)} chains traced from scan_in")
    if len(chains) != CHAINS:
        raise CannotRun(f"the netlist has {len(chains)} scan_in ports, not {CHAINS}")

    for index, chain in enumerate(chains):
        notes = []
        if chain["problem"]:
            notes.append(chain["problem"])
        elif chain["output"] != f"scan_out[{index}]":
            notes.append(f"ends at {chain['output']}")
        if list(chain["clocks"]) not in ([], [CHAIN_CLOCKS[index]]):
            notes.append("clocks " + ", ".join(f"{clock} {count}" for clock, count in chain["clocks"].items()))
        if not chain["length"]:
            notes.append("no flop")
        chain["notes"] = notes
        chain["traced"] = not notes
        chain["expected"] = chain["length"] if not notes else None
    if unchained:
        faults.append(f"{len(unchained)} scan flops are in no chain, such as {unchained[0]}")

    # the flow's own record of the chains
    flow_lengths = {}
    if flow_chains and flow_chains.is_file():
        names = {flop for chain in chains for flop in chain["flops"]} | set(unchained)
        listed = read_flow_chains(flow_chains, names)
        by_first = {flops[0]: flops for flops in listed}
        if len(listed) != CHAINS:
            faults.append(f"{flow_chains} lists {len(listed)} chains, not {CHAINS}")
        for index, chain in enumerate(chains):
            recorded = by_first.get(chain["flops"][0]) if chain["flops"] else None
            if recorded is None:
                chain["notes"].append("first flop starts no chain of the flow's file")
                continue
            flow_lengths[index] = len(recorded)
            if chain["expected"] is None:
                chain["expected"] = len(recorded)
            if recorded != chain["flops"]:
                position = next((p for p, (a, b) in enumerate(zip(recorded, chain["flops"])) if a != b),
                                min(len(recorded), len(chain["flops"])))
                chain["notes"].append(f"differs from the flow's file at flop {position}")
        print(f"compared with {flow_chains}")
    else:
        print(f"no chain file {chain_file or '(SCAN_CHAINS is not set)'}, so the chains are not compared with the flow's")

    # shift simulation
    expected = [chain["expected"] for chain in chains]
    known = [length for length in expected if length]
    if not known:
        raise CannotRun("no chain has a known length to simulate")
    cycles = max(known) + CHECKED_BITS
    if cycles > MAX_CYCLES:
        raise CannotRun(f"{cycles} shift cycles exceed the testbench's {MAX_CYCLES}")
    stimulus = folder / "stimulus.mem"
    stimulus.write_text("".join("".join(str(stimulus_bit(chain, cycle)) for chain in reversed(range(CHAINS))) + "\n"
                                for cycle in range(cycles)))

    models = [cell_models(folder), macro_model(folder), SCRIPTS / "clock_gate_cell.v"]
    # without the dataflow pass and with unoptimized C++ the build takes a third of the time, and the
    # shift still simulates in about a second
    run([need_tool("verilator"), "--binary", "--timing", "-j", threads, "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-fno-dfg", "--top-module", "scan_shift_tb", "-Mdir", str(folder / "obj"),
         "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
         *map(str, models), str(netlist), str(SCRIPTS / "scan_shift_tb.sv")], folder / "verilator.log", 3600)
    output = run([str(folder / "obj/Vscan_shift_tb"), f"+stimulus={stimulus}", f"+cycles={cycles}"],
                 folder / "simulation.log", 600)

    seen = {}
    finished = False
    for line in output.splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "SHIFT" and fields[1].isdigit() and len(fields[2]) == CHAINS:
            seen[int(fields[1])] = fields[2]
        elif line == "SHIFT done":
            finished = True
        elif line.startswith("- ") or not line.strip():
            continue
        else:
            raise CannotRun(f"simulation line can't be read: {line!r}")
    if not finished or len(seen) != cycles:
        raise CannotRun(f"the simulation gave {len(seen)} of {cycles} cycles")

    rows = []
    for index, chain in enumerate(chains):
        observed = [seen[cycle][CHAINS - 1 - index] for cycle in range(cycles)]
        applied = [stimulus_bit(index, cycle) for cycle in range(cycles)]
        length = chain["expected"]
        checked = 0
        if length:
            # a chain known only from the flow's file is taken to invert at its flops alone
            parity = chain["inverted"] if chain["traced"] else length % 2
            wrong = [cycle for cycle in range(cycles - length)
                     if observed[cycle + length] != str(applied[cycle] ^ parity)]
            checked = cycles - length
            if wrong:
                where = marker_delay(observed, applied)
                chain["notes"].append(f"{len(wrong)} of {checked} bits wrong, first at bit {wrong[0]}, marker "
                                      + (f"seen after {where} cycles" if where is not None else "never seen"))
        else:
            chain["notes"].append("no expected length, so the shift is not judged")

        rows.append([index, chain["input"], chain["output"] or "-", ",".join(chain["clocks"]) or "-", chain["length"],
                     flow_lengths.get(index, "-"), ("inverting" if chain["inverted"] else "plain") if chain["traced"] else "-",
                     checked, "pass" if not chain["notes"] else "FAIL " + "; ".join(chain["notes"])])
        faults += [f"chain {index}: {note}" for note in chain["notes"]]

    print(table(rows, ["chain", "from", "to", "clock", "flops", "flow's file", "parity", "bits checked", "result"]))
    for fault in faults:
        print(f"FAIL {fault}")
    return not faults


if __name__ == "__main__":
    main(check, "scan_shift")
