#!/usr/bin/env python3
# ------------------------------------------------------------------
# interface_check.py    Directed checks of the top level's port edges
# ------------------------------------------------------------------

import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
MODELS = [
    f"{KIT}/sg13g2_stdcell/verilog/sg13g2_udp.v",
    f"{KIT}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v",
]
BENCH      = "tb/own/pxi_interface_tb.sv"
BENCH_TOP  = "pxi_interface_tb"
MAX_JOBS   = 4

# Run name, bench test, plusargs, statements it must pass, edge limit
RUNS = [
    ("clock",        "clock",        [],                ["S1"], 5_000),
    ("config_reset", "config_reset", [],                ["S2"], 5_000),
    ("order",        "order",        [],                ["S3"], 10_000),
    ("tables",       "tables",       [],                ["S4"], 100_000),
    ("copies",       "copies",       [],                ["S6"], 40_000),
    ("half_free",    "half_free",    [],                ["S7"], 150_000),
    ("drops",        "drops",        [],                ["S8"], 60_000),
]

# 16.8 million and 0.9 million edges, so they run on Verilator outside CI
LONG_RUNS = [
    ("period_valid", "period_limit", ["+period_set=0"], ["S5"], 17_000_000),
    ("period_limit", "period_limit", ["+period_set=1"], ["S5"], 17_000_000),
    ("period_over",  "period_limit", ["+period_set=2"], ["S5"], 17_000_000),
    ("long_period",  "long_period",  [],                ["S9"], 1_200_000),
]

BENCH_LINE = re.compile(r"^(NOTE|MISS|RESULT|SUMMARY|END) ")
SIMULATOR_LINE = re.compile(r"^(\S+:\d+: \$finish called at \d+ \(\w+\)"
                            r"|- \S+:\d+: Verilog \$finish"
                            r"|- S i m u l a t i o n   R e p o r t: .*"
                            r"|- Verilator: .*)$")


def design_sources(rtl_root):
    design = json.load(open("design.json"))
    return [os.path.abspath(os.path.join(rtl_root, path)) for path in design["files"]]


def build_icarus(sources, work):
    folder = os.path.abspath(os.path.join(work, "icarus"))
    os.makedirs(folder, exist_ok=True)
    binary = os.path.join(folder, f"{BENCH_TOP}.vvp")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", binary, "-s", BENCH_TOP,
               *MODELS, *sources, os.path.abspath(BENCH)]
    result = subprocess.run(command, capture_output=True, text=True)
    log = result.stdout + result.stderr
    open(os.path.join(folder, "build.log"), "w").write(log)
    errors = [line for line in log.splitlines() if re.search(r": error:|syntax error|error\(s\)", line, re.I)]
    if result.returncode != 0 or errors or not os.path.exists(binary):
        for line in errors[:10]:
            print(line)
        return None
    return ["vvp", "-n", binary]


def build_verilator(sources, work):
    folder = os.path.abspath(os.path.join(work, "verilator"))
    os.makedirs(folder, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", str(MAX_JOBS), "--timescale", "1ns/1ps",
               "-DFUNCTIONAL", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", BENCH_TOP,
               "--Mdir", os.path.join(folder, "obj"), "-o", BENCH_TOP,
               *MODELS, *sources, os.path.abspath(BENCH)]
    result = subprocess.run(command, capture_output=True, text=True)
    log = result.stdout + result.stderr
    open(os.path.join(folder, "build.log"), "w").write(log)
    binary = os.path.join(folder, "obj", BENCH_TOP)
    errors = [line for line in log.splitlines() if line.startswith("%Error")]
    if result.returncode != 0 or errors or not os.path.exists(binary):
        for line in errors[:10]:
            print(line)
        return None
    return [binary]


def run(simulator, work, timeout, entry):
    name, test, plusargs, statements, edge_limit = entry
    folder = os.path.join(work, name)
    os.makedirs(folder, exist_ok=True)
    command = [*simulator, f"+test={test}", f"+edge_limit={edge_limit}", *plusargs]
    started = time.time()
    try:
        result = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=timeout)
        log = result.stdout + result.stderr
        status = result.returncode
    except OSError as error:
        log = f"cannot run {command[0]}: {error}"
        status = -1
    except subprocess.TimeoutExpired as expired:
        log = expired.stdout or ""
        if isinstance(log, bytes):
            log = log.decode(errors="replace")
        status = None
    seconds = time.time() - started
    open(os.path.join(folder, "simulation.log"), "w").write(log)
    return judge(name, test, statements, log, status, seconds, timeout)


def judge(name, test, statements, log, status, seconds, timeout):
    """Verdict of one run: passed, name, seconds, result lines, problems."""
    lines = log.splitlines()
    problems = []
    passed = {}
    failed = []
    ended = None
    for line in lines:
        if BENCH_LINE.match(line):
            found = re.match(r"RESULT (S\d) (PASS|FAIL) (.*)$", line)
            if found and found.group(2) == "PASS":
                passed[found.group(1)] = found.group(3)
            elif found:
                failed.append(f"{found.group(1)}: {found.group(3)}")
            if line.startswith("MISS "):
                problems.append(line)
            found = re.match(r"END (\w+) errors (\d+)$", line)
            if found:
                ended = (found.group(1), int(found.group(2)))
        elif line.strip() and not SIMULATOR_LINE.match(line):
            problems.append(f"unparsed line: {line.strip()}")

    if status is None:
        problems.append(f"time-out after {timeout} s")
    elif status != 0:
        problems.append(f"simulator exit status {status}")
    if ended is None:
        problems.append("no END line")
    elif ended[0] != test or ended[1] != 0:
        problems.append(f"END {ended[0]} with {ended[1]} errors")
    for statement in statements:
        if statement not in passed:
            problems.append(f"no RESULT {statement} PASS line")
    problems.extend(f"RESULT {text}" for text in failed)

    report = []
    for statement in statements:
        if statement in passed:
            report.append(f"{name} {statement}: {passed[statement]}")
    return (not problems and not failed, name, seconds, report, problems)


def main():
    parser = argparse.ArgumentParser(description="Directed checks of the top level's port edges")
    parser.add_argument("--runs", help="comma-separated run names (default: the CI runs)")
    parser.add_argument("--long", action="store_true", help="the period runs at the counter limit only")
    parser.add_argument("--all", action="store_true", help="the CI runs and the period runs")
    parser.add_argument("--simulator", choices=["icarus", "verilator"],
                        help="default: Icarus for the CI runs, Verilator for the period runs")
    parser.add_argument("--rtl-root", default=".", help="folder that holds the RTL of design.json")
    parser.add_argument("--work", default="build/own_checks/interface")
    parser.add_argument("--jobs", type=int, default=MAX_JOBS)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each simulation")
    parser.add_argument("--list", action="store_true", help="list the runs and stop")
    arguments = parser.parse_args()

    if arguments.list:
        for entry in RUNS + LONG_RUNS:
            name, test, plusargs, statements, edge_limit = entry
            kind = "long" if entry in LONG_RUNS else "ci"
            print(f"{name:14} {kind:5} {','.join(statements):4} +test={test} {' '.join(plusargs)}")
        return 0

    # Selection
    if arguments.runs:
        wanted = arguments.runs.split(",")
        known = {entry[0]: entry for entry in RUNS + LONG_RUNS}
        unknown = [name for name in wanted if name not in known]
        if unknown:
            print(f"interface_check: FAIL, unknown runs {', '.join(unknown)}")
            return 1
        selected = [known[name] for name in wanted]
    elif arguments.long:
        selected = LONG_RUNS
    elif arguments.all:
        selected = RUNS + LONG_RUNS
    else:
        selected = RUNS

    missing = [path for path in [BENCH, "design.json", *MODELS] if not os.path.exists(path)]
    sources = design_sources(arguments.rtl_root)
    missing += [path for path in sources if not os.path.exists(path)]
    if missing:
        print(f"interface_check: FAIL, no file {missing[0]}")
        return 1
    os.makedirs(arguments.work, exist_ok=True)

    # Builds, each simulator once
    groups = {}
    for entry in selected:
        simulator = arguments.simulator or ("verilator" if entry in LONG_RUNS else "icarus")
        groups.setdefault(simulator, []).append(entry)
    commands = {}
    for simulator in groups:
        started = time.time()
        build = build_icarus if simulator == "icarus" else build_verilator
        try:
            commands[simulator] = build(sources, arguments.work)
        except OSError as error:
            print(f"interface_check: FAIL, {simulator} cannot run: {error}")
            return 1
        if commands[simulator] is None:
            print(f"interface_check: FAIL, {simulator} build failed, log {arguments.work}/{simulator}/build.log")
            return 1
        print(f"interface_check: {simulator} build {time.time() - started:.0f} s")

    # Runs, at most four side by side
    jobs = max(1, min(arguments.jobs, MAX_JOBS))
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(run, commands[simulator], arguments.work, arguments.timeout, entry)
                   for simulator, entries in groups.items() for entry in entries]
        results = [future.result() for future in futures]

    failures = 0
    for ok, name, seconds, report, problems in results:
        for line in report:
            print(f"interface_check: {'PASS' if ok else 'FAIL'} {line} ({seconds:.1f} s)")
        if not ok:
            failures += 1
            for line in problems[:12]:
                print(f"interface_check: {name}: {line}")
            if len(problems) > 12:
                print(f"interface_check: {name}: {len(problems) - 12} more, log {arguments.work}/{name}/simulation.log")
            if not report:
                print(f"interface_check: FAIL {name} ({seconds:.1f} s)")
    if failures:
        print(f"interface_check: FAIL, {failures} of {len(results)} runs failed")
        return 1
    print(f"interface_check: PASS, {len(results)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
