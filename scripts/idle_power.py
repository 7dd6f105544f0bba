#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

LIMIT_PCT = 15.0
MINIMUM_ANNOTATED_PCT = 95.0
BENCH = "tb/sdl_top_tb.sv"
WRAPPER = "tests/power_window_tb.sv"
WRAPPER_TOP = "power_window_tb"
SCOPE = "power_window_tb/bench/dut"
WINDOWS = ("idle_start_ns", "idle_end_ns", "busy_start_ns", "busy_end_ns")
SRAMS = ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist")

# read_liberty leaves out cells that are described by a state table
CLOCK_GATE = """module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""

VERILATOR_FLAGS = ["--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-UNOPTFLAT", "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique",
                   "--output-split", "20000", "--output-split-cfuncs", "2000"]

FIGURE = re.compile(r"FIGURE (\w+) ([-0-9.]+)$")


class CheckError(Exception):
    pass


def run(command, log, timeout):
    start = time.monotonic()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} passed its time-out of {timeout} s, see {log}")
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not installed")
    Path(log).write_text(" ".join(str(part) for part in command) + "\n" + result.stdout)
    if result.returncode != 0:
        raise CheckError(f"{Path(command[0]).name} stopped with status {result.returncode}, see {log}")
    return result.stdout, time.monotonic() - start


def kit_models(folder, liberty, timeout):
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CheckError("PDK_ROOT is not set")
    sram_dir = Path(root) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    srams = [sram_dir / f"{name}.v" for name in SRAMS] + [sram_dir / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    for path in [liberty, *srams]:
        if not Path(path).is_file():
            raise CheckError(f"{path} is missing")
    folder.mkdir(parents=True, exist_ok=True)
    cells = folder / "cells.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells}"],
        folder / "cells.log", timeout)
    gate = folder / "clock_gate.v"
    gate.write_text(CLOCK_GATE)
    return [cells, gate, *srams]


def compile_bench(sources, top, folder, timeout, trace):
    command = ["verilator", *VERILATOR_FLAGS, "--top-module", top, "--Mdir", str(folder / "obj"), "-o", "bench",
               "-j", "4", "-Itb", "-Irtl", "-Itests"]
    if trace:
        command += ["--trace-saif", "--trace-underscore"]
    command += [str(source) for source in sources]
    folder.mkdir(parents=True, exist_ok=True)
    _, seconds = run(command, folder / "compile.log", timeout)
    return folder / "obj" / "bench", seconds


def figures(lines):
    found = {}
    for line in lines:
        match = FIGURE.match(line)
        if match:
            found[match[1]] = float(match[2])
    return found


def window_times(image, folder, timeout):
    output, seconds = run([str(image), "+test=workload"], folder / "run.log", timeout)
    lines = output.splitlines()
    if "BENCH PASS" not in lines:
        raise CheckError(f"the workload failed on the RTL, see {folder / 'run.log'}")
    found = figures(lines)
    missing = [name for name in WINDOWS if name not in found]
    if missing:
        raise CheckError(f"the workload printed no {' '.join(missing)}")
    return [found[name] for name in WINDOWS], seconds


def simulate_window(image, name, start, end, folder):
    saif = folder / f"{name}.saif"
    log = folder / f"{name}.log"
    command = [str(image), "+test=workload", f"+from_ns={start}", f"+to_ns={end}", f"+saif={saif}"]
    handle = open(log, "w")
    handle.write(" ".join(command) + "\n")
    handle.flush()
    return subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, text=True), saif, log


def judge_window(process, saif, log, name, start, end, expected, timeout):
    try:
        status = process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        process.kill()
        raise CheckError(f"the {name} window passed its time-out of {timeout} s")
    if status != 0:
        raise CheckError(f"the {name} window stopped with status {status}, see {log}")
    lines = Path(log).read_text().splitlines()
    if not any(line.startswith("WINDOW END") for line in lines):
        raise CheckError(f"the {name} window ended early, see {log}")
    errors = [line for line in lines if line.startswith(("ERROR", "BENCH FAIL", "WINDOW FAIL"))]
    if errors:
        raise CheckError(f"the netlist failed the workload in the {name} window: {errors[0]}")
    # the netlist must reach each window edge that it prints at the RTL's time
    for figure, value in figures(lines).items():
        if figure in expected and abs(value - expected[figure]) > 0.5:
            raise CheckError(f"the netlist printed {figure} {value}, and the RTL {expected[figure]}")
    if not saif.is_file():
        raise CheckError(f"the {name} window wrote no {saif}")
    fix_duration(saif, end - start)


def fix_duration(saif, window_ns):
    # Verilator counts toggles over the window but states the whole run as the
    # duration, so the duration and the time spent at each level are scaled
    text = saif.read_text()
    match = re.search(r"\(TIMESCALE 1(ps|ns)\)\s*\(DURATION (\d+)\)", text)
    if not match:
        raise CheckError(f"unparsed header in {saif}")
    unit = 1000.0 if match[1] == "ps" else 1.0
    duration = int(match[2])
    window = round(window_ns * unit)
    if duration < window:
        raise CheckError(f"{saif} lasts {duration} {match[1]}, less than its window")
    scale = window / duration

    def scaled(level):
        return f"({level[1]} {round(int(level[2]) * scale)})"

    text = text[:match.start()] + f"(TIMESCALE 1{match[1]})\n(DURATION {window})" + text[match.end():]
    text = re.sub(r"\((T0|T1|TX|TZ|TB) (\d+)\)", scaled, text)
    saif.write_text(text)


def power_figures(folder, name):
    path = folder / f"{name}.power.json"
    if not path.is_file():
        raise CheckError(f"no power report for the {name} window")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise CheckError(f"unparsed power report {path}: {error}")
    groups = {}
    for key, value in report.items():
        if isinstance(value, dict) and "total" in value:
            groups[key.lower()] = float(value["total"])
    for group in ("total", "macro", "pad"):
        if group not in groups:
            raise CheckError(f"the {name} power report gives no {group} group")
    return groups


def annotation(lines):
    # each report gives the pins that the saif annotated, then those it missed
    found = []
    annotated = None
    for line in lines:
        match = re.match(r"(saif|unannotated)\s+(\d+)$", line.strip())
        if not match:
            continue
        if match[1] == "saif":
            annotated = int(match[2])
        elif annotated is not None:
            total = annotated + int(match[2])
            found.append(100.0 * annotated / total if total else 0.0)
            annotated = None
    return found


def simulate(args, folder):
    models = kit_models(folder / "models", args.liberty, args.timeout)

    # window edges from the workload on the rtl
    if args.windows:
        edges = args.windows
    else:
        design = json.loads(Path("design.json").read_text())
        image, seconds = compile_bench([*models, *design["files"], BENCH], "sdl_top_tb", folder / "rtl",
                                       args.timeout, False)
        print(f"rtl bench compiled in {seconds:.0f} s")
        edges, seconds = window_times(image, folder / "rtl", args.timeout)
        print(f"rtl workload in {seconds:.0f} s")
    expected = dict(zip(WINDOWS, edges))
    windows = {"idle": (edges[0], edges[1]), "busy": (edges[2], edges[3])}
    print(f"idle window {edges[0]:.1f} to {edges[1]:.1f} ns, busy window {edges[2]:.1f} to {edges[3]:.1f} ns")

    # both windows on the netlists
    image, seconds = compile_bench([*models, args.partition_netlist, args.top_netlist, BENCH, WRAPPER],
                                   WRAPPER_TOP, folder / "netlist", args.timeout, True)
    print(f"netlist bench compiled in {seconds:.0f} s")
    start = time.monotonic()
    runs = {name: simulate_window(image, name, *edges, folder / "netlist") for name, edges in windows.items()}
    for name, edges in windows.items():
        judge_window(*runs[name], name, *edges, expected, args.timeout)
    print(f"netlist windows in {time.monotonic() - start:.0f} s")
    return {name: run[1] for name, run in runs.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--partition-spef", required=True)
    parser.add_argument("--liberty", required=True, help="the cell library of the power corner")
    parser.add_argument("--macro-libs", required=True, nargs="+")
    parser.add_argument("--sdc", default="constraints/sdl_top.func.sdc")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    parser.add_argument("--windows", type=float, nargs=4, help="take these window edges instead of an RTL run")
    parser.add_argument("--saif", nargs=2, help="judge these idle and busy activity files instead of simulating")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=7200)
    args = parser.parse_args()

    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    try:
        for path in (args.top_netlist, args.partition_netlist, BENCH, WRAPPER, *(args.saif or [])):
            if not Path(path).is_file():
                raise CheckError(f"{path} is missing")
        if args.saif:
            saifs = dict(zip(("idle", "busy"), args.saif))
        else:
            saifs = simulate(args, folder)

        # power of each window
        environment = dict(os.environ, MODE="func", CORNER="typ", OUT=str(folder), SDC=args.sdc,
                           LIBS=" ".join([args.liberty, *args.macro_libs]), TOP_NETLIST=args.top_netlist,
                           TOP_SPEF=args.top_spef, PARTITION_NETLIST=args.partition_netlist,
                           PARTITION_SPEF=args.partition_spef, SAIF_SCOPE=SCOPE,
                           SAIF_IDLE=str(saifs["idle"]), SAIF_BUSY=str(saifs["busy"]))
        log = folder / "power.log"
        try:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "scripts/idle_power.tcl"],
                                    stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                    env=environment, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"sta passed its time-out of {args.timeout} s")
        log.write_text(result.stdout)
        lines = result.stdout.splitlines()
        if result.returncode != 0 or "POWER DONE" not in lines:
            failed = [line for line in lines if line.startswith("FAIL")]
            raise CheckError(failed[0] if failed else f"sta stopped with status {result.returncode}, see {log}")
        coverage = annotation(lines)
        if len(coverage) != 2:
            raise CheckError(f"unparsed activity annotation report in {log}")
        power = {name: power_figures(folder, name) for name in ("idle", "busy")}
    except CheckError as error:
        print(f"FAIL could not run: {error}")
        sys.exit(2)

    failed = 0
    for index, name in enumerate(("idle", "busy")):
        passed = coverage[index] >= MINIMUM_ANNOTATED_PCT
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'} annotated {name}: {coverage[index]:.1f}% of the pins, "
              f"at least {MINIMUM_ANNOTATED_PCT:.0f}")
    cells = {}
    for name in ("idle", "busy"):
        groups = power[name]
        cells[name] = groups["total"] - groups["macro"] - groups["pad"]
        print(f"{name}: cells {1e3 * cells[name]:.3f} mW, srams {1e3 * groups['macro']:.3f} mW, "
              f"total {1e3 * groups['total']:.3f} mW")
    ratio = 100.0 * cells["idle"] / cells["busy"] if cells["busy"] > 0 else float("inf")
    passed = ratio <= args.limit
    failed += not passed
    print(f"{'PASS' if passed else 'FAIL'} idle power: {ratio:.1f}% of full load in standard cells, "
          f"at most {args.limit:.0f}")
    print(f"idle power: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
