#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

# shares of the specification, in percent of the supply
PARTITION_PCT = 2.0
TOP_PCT = 1.0
TOTAL_PCT = 3.0
RAILS = ("VDD", "VSS")

SIGNOFF_ITEM = re.compile(r"([0-9.eE+-]+) % \(at most [0-9.]+\), ([0-9.eE+-]+) mV at (.+)$")
FLOW_NET = re.compile(r"^Net\s*:\s*(\S+)\s*$")
FLOW_DROP = re.compile(r"^Percentage drop\s*:\s*([0-9.eE+-]+)\s*%\s*$")


class CheckError(Exception):
    pass


def from_signoff(folder):
    path = folder / "report.json"
    try:
        report = json.loads(path.read_text())
    except FileNotFoundError:
        raise CheckError(f"{path} is missing")
    except json.JSONDecodeError as error:
        raise CheckError(f"unparsed {path}: {error}")
    check = report.get("checks", {}).get("ir")
    if not check:
        raise CheckError(f"{path} holds no ir check")
    if check.get("status") not in ("pass", "fail"):
        raise CheckError(f"the ir check in {path} is {check.get('status')}")
    drops = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        match = SIGNOFF_ITEM.match(item["text"])
        if not match:
            raise CheckError(f"unparsed ir item {item['name']} in {path}: {item['text']!r}")
        drops[item["name"][5:]] = (float(match[1]), f"{float(match[2]):.2f} mV at {match[3]}")
    return drops


def from_flow(path):
    drops = {}
    net = None
    try:
        lines = path.read_text().splitlines()
    except FileNotFoundError:
        raise CheckError(f"{path} is missing")
    for line in lines:
        if FLOW_NET.match(line):
            net = FLOW_NET.match(line)[1]
        elif line.startswith("Percentage drop"):
            match = FLOW_DROP.match(line)
            if not match or net is None:
                raise CheckError(f"unparsed line in {path}: {line!r}")
            drops[net] = (float(match[1]), "flow estimate")
            net = None
    return drops


def read_level(source):
    path = Path(source)
    drops = from_signoff(path) if path.is_dir() else from_flow(path)
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise CheckError(f"{source} gives no drop for {' '.join(missing)}")
    return drops


def main():
    parser = argparse.ArgumentParser(description="static drop of both levels, summed per rail")
    parser.add_argument("--partition", required=True, help="the partition's sign-off folder or flow ir report")
    parser.add_argument("--top", required=True, help="the top's sign-off folder or flow ir report")
    parser.add_argument("--partition-limit", type=float, default=PARTITION_PCT)
    parser.add_argument("--top-limit", type=float, default=TOP_PCT)
    parser.add_argument("--total-limit", type=float, default=TOTAL_PCT)
    args = parser.parse_args()

    try:
        levels = {"partition": read_level(args.partition), "top": read_level(args.top)}
    except CheckError as error:
        print(f"FAIL could not run: {error}")
        sys.exit(2)

    print(f"partition from {args.partition}, top from {args.top}")
    limits = {"partition": args.partition_limit, "top": args.top_limit}
    failed = 0
    for rail in RAILS:
        for level in ("partition", "top"):
            drop, where = levels[level][rail]
            passed = drop <= limits[level]
            failed += not passed
            print(f"{'PASS' if passed else 'FAIL'} {rail} {level}: {drop:.3f}%, at most {limits[level]:.1f} ({where})")
        total = levels["partition"][rail][0] + levels["top"][rail][0]
        passed = total <= args.total_limit
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'} {rail} sum: {total:.3f}%, at most {args.total_limit:.1f}")
    print(f"ir sum: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
