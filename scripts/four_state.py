#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

BENCH = "tests/four_state_tb.sv"
BENCH_TOP = "four_state_tb"

# control outputs of each level, and those left out with the reason
SIGNALS = {
    "sdl_top": ["apb_pready", "apb_pslverr", "apb_irq", "apb_prdata_read", "apb_pslverr_read",
                "dma_load_tready", "dma_drain_tvalid", "dma_drain_tlast", "scan_out_core", "scan_out_apb"],
    "sdl_detector": ["cand_valid", "det_busy", "det_error", "scan_out"],
}
SCAN_SIGNALS = {"scan_out_core", "scan_out_apb", "scan_out"}
SCAN_REASON = ("the chains are inserted by the flow, so in a netlist scan_out is the last register of a chain, "
               "which may hold data without a reset; the scan shift simulation covers it")
DATA_REASON = {
    "sdl_top": "dma_drain_tdata is table data, undefined after a core reset",
    "sdl_detector": "cand_data is candidate data, qualified by cand_valid",
}

DESIGNS = {"sdl_top": "design.json", "sdl_detector": "designs/sdl_detector.json"}

LINE = re.compile(r"(SIGNAL|PROBE) (\S+) samples (\d+) unknown (\d+) first (\S+) value (\d+)'b([01xz]{64})$")
FINISH = re.compile(r"\S+:\d+: \$finish called at \d+ \(\S+\)$")

# icarus notes on constructs it handles in a simpler way than the standard
COMPILER_NOTES = re.compile(r"sorry: (ifnone with an edge-sensitive path is not supported"
                            r"|constant selects in always_\* processes are not fully supported"
                            r"|Case unique/unique0 qualities are ignored)")


class CheckError(Exception):
    pass


def kit_paths():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CheckError("PDK_ROOT is not set")
    kit = Path(root) / "ihp-sg13g2" / "libs.ref"
    paths = {
        "cells": kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
        "primitives": kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
        "sram": [kit / "sg13g2_sram" / "verilog" / name for name in
                 ("RM_IHPSG13_1P_512x64_c2_bm_bist.v", "RM_IHPSG13_1P_512x32_c2_bm_bist.v",
                  "RM_IHPSG13_1P_core_behavioral_bm_bist.v")],
    }
    for path in [paths["cells"], paths["primitives"], *paths["sram"]]:
        if not path.is_file():
            raise CheckError(f"kit model {path} is missing")
    return paths


def delayed_cells(paths, folder):
    # the kit's registers switch in zero time, so behind a clock buffer or gate
    # a register can take the value that its neighbour took in the same edge,
    # and the copy gives every register output 0.1 ns to avoid that
    text = paths["cells"].read_text()
    text, count = re.subn(r"^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);", r"\1buf #0.1 (\2, \3);", text, flags=re.M)
    modules = set(re.findall(r"^module (\w+) \(Q\b", text, re.M))
    if count == 0 or count < len(modules):
        raise CheckError(f"the kit's register models have changed: {count} outputs delayed in {len(modules)} modules")
    folder.mkdir(parents=True, exist_ok=True)
    copy = folder / "sg13g2_stdcell_delayed.v"
    copy.write_text(text)
    return copy


def rtl_files(design):
    path = Path(design)
    if not path.is_file():
        raise CheckError(f"{design} is missing")
    files = json.loads(path.read_text())["files"]
    missing = [name for name in files if not Path(name).is_file()]
    if missing:
        raise CheckError(f"{design} lists files that do not exist: {' '.join(missing)}")
    return files


def run(command, log, timeout):
    start = time.monotonic()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except subprocess.TimeoutExpired as expired:
        output = expired.output.decode() if isinstance(expired.output, bytes) else expired.output or ""
        Path(log).write_text(" ".join(str(part) for part in command) + "\n" + output)
        raise CheckError(f"{command[0]} passed its time-out of {timeout} s, see {log}")
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not installed")
    Path(log).write_text(" ".join(str(part) for part in command) + "\n" + result.stdout)
    return result.returncode, result.stdout, time.monotonic() - start


def compile_bench(sources, top, parameters, folder, timeout):
    image = folder / "sim.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", top, "-o", str(image)]
    for name, value in parameters.items():
        command += ["-P", f"{top}.{name}={value}"]
    command += [str(source) for source in sources]
    status, output, seconds = run(command, folder / "compile.log", timeout)
    remarks = [line for line in output.splitlines() if line.strip() and not COMPILER_NOTES.search(line)]
    errors = [line for line in remarks if "error" in line.lower()]
    if status != 0 or errors:
        raise CheckError(f"iverilog failed (status {status}): " + "; ".join((errors or remarks)[:5]))
    for line in remarks[:5]:
        print(f"note iverilog: {line}")
    if len(remarks) > 5:
        print(f"note iverilog: {len(remarks) - 5} more remarks in {folder / 'compile.log'}")
    return image, seconds


def simulate(image, plusargs, folder, timeout):
    status, output, seconds = run(["vvp", "-n", str(image), *plusargs], folder / "sim.log", timeout)
    if status != 0:
        raise CheckError(f"vvp stopped with status {status}, see {folder / 'sim.log'}")
    return output.splitlines(), seconds


def judge(level, lines, netlist, cycles):
    records = {}
    release = None
    ended = False
    for line in lines:
        if line.startswith("RELEASE "):
            release = line.split()[1]
        elif line == "END":
            ended = True
        elif LINE.match(line):
            kind, name, samples, unknown, first, width, value = LINE.match(line).groups()
            records[name] = (kind, int(samples), int(unknown), first, value[64 - int(width):])
        elif FINISH.match(line):
            continue
        else:
            raise CheckError(f"unparsed line from the simulation: {line!r}")
    if release is None or not ended:
        raise CheckError("the simulation ended before its summary")

    print(f"resets released at {release} ns, {cycles} clk_core cycles judged")
    failed = 0
    for name in SIGNALS[level]:
        if name not in records or records[name][0] != "SIGNAL":
            if netlist and name in SCAN_SIGNALS:
                print(f"excluded {name}: {SCAN_REASON}")
                continue
            raise CheckError(f"the simulation reported nothing for {name}")
        kind, samples, unknown, first, value = records[name]
        if samples == 0:
            print(f"FAIL {name}: never sampled")
            failed += 1
        elif unknown:
            print(f"FAIL {name}: unknown in {unknown} of {samples} samples, first at {first} ns as {value}")
            failed += 1
        else:
            print(f"PASS {name}: {samples} samples, none unknown")
    print(f"excluded {DATA_REASON[level]}")
    for name, (kind, samples, unknown, first, value) in records.items():
        if kind == "PROBE":
            detail = f"unknown in {unknown} of {samples} samples, first as {value}" if unknown else "known throughout"
            print(f"note {name}: {detail}")
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(SIGNALS), required=True)
    parser.add_argument("--netlist", nargs="+", help="netlists in place of the RTL, the level's own first")
    parser.add_argument("--design", help="RTL file list (default: the level's own)")
    parser.add_argument("--skip-reset", default="", help="leave this reset released from the start")
    parser.add_argument("--cycles", type=int, default=1000)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    view = "netlist" if args.netlist else "rtl"
    print(f"four-state {args.level} {view}" + (f", {args.skip_reset} left out" if args.skip_reset else ""))
    try:
        paths = kit_paths()
        if args.netlist:
            for name in args.netlist:
                if not Path(name).is_file():
                    raise CheckError(f"netlist {name} is missing")
            sources = [*args.netlist, *paths["sram"], delayed_cells(paths, folder), paths["primitives"]]
        else:
            sources = [*rtl_files(args.design or DESIGNS[args.level]), *paths["sram"], paths["cells"], paths["primitives"]]
        if not Path(BENCH).is_file():
            raise CheckError(f"{BENCH} is missing")
        parameters = {
            "LEVEL": f'"{args.level}"',
            "CHECK_SCAN_OUT": 0 if args.netlist else 1,
            "LINKER_PROBES": 1 if args.level == "sdl_top" and not args.netlist else 0,
            "CYCLES": args.cycles,
        }
        image, compile_seconds = compile_bench([BENCH, *sources], BENCH_TOP, parameters, folder, args.timeout)
        plusargs = [f"+skip_reset={args.skip_reset}"] if args.skip_reset else []
        lines, run_seconds = simulate(image, plusargs, folder, args.timeout)
        failed = judge(args.level, lines, bool(args.netlist), args.cycles)
    except CheckError as error:
        print(f"FAIL could not run: {error}")
        sys.exit(2)
    print(f"compile {compile_seconds:.0f} s, simulation {run_seconds:.0f} s")
    if failed:
        print(f"four-state {args.level} {view}: FAIL, {failed} control outputs unknown after reset")
        sys.exit(1)
    print(f"four-state {args.level} {view}: PASS")


if __name__ == "__main__":
    main()
