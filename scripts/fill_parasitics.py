"""Parasitics of a level with its fill, at the sign-off run's corners.

The fill is drawn in the GDS after extraction, so sign-off's parasitics have
none. scripts/fill_extract.tcl extracts the routed database twice, with the
fill of the judged GDS joined to ground and without it. This script checks
that the extraction without fill equals the sign-off run's, net by net, so
that fill is the only difference, and writes the extraction with fill under
each corner's capacitance unit, as the sign-off run scales its own.

Usage: fill_parasitics.py --without W.spef --with F.spef --signoff DIR --out DIR CORNER...
Exit 0 when the copies are written, 2 when the inputs can't serve.
"""
import argparse
import re
import sys
from pathlib import Path

D_NET = re.compile(r"^\*D_NET (\S+) (\S+)")
C_UNIT = re.compile(r"^\*C_UNIT (\S+) PF\s*$", re.M)


def fail(message):
    print(f"FAIL could not run: {message}")
    sys.exit(2)


def totals(path):
    nets = {}
    with open(path) as stream:
        for line in stream:
            match = D_NET.match(line)
            if match:
                nets[match.group(1)] = float(match.group(2))
    if not nets:
        fail(f"{path} holds no net")
    return nets


def unit(text, path):
    units = C_UNIT.findall(text)
    if len(units) != 1:
        fail(f"{path} states {len(units)} capacitance units, not one")
    return units[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--without", required=True)
    parser.add_argument("--with", dest="filled", required=True)
    parser.add_argument("--signoff", required=True, help="the sign-off run's parasitics folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("corners", nargs="+", help="file stems of the sign-off run's corners")
    args = parser.parse_args()

    without = totals(args.without)
    filled = totals(args.filled)
    if set(filled) != set(without):
        fail("the extractions with and without fill hold different nets")
    for corner in args.corners:
        reference = Path(args.signoff) / f"{corner}.spef"
        if not reference.is_file():
            fail(f"{reference} is missing")
        signed = totals(reference)
        if set(signed) != set(without):
            fail(f"{reference} and the extraction without fill hold different nets")
        worst = max(abs(signed[net] - without[net]) for net in without)
        if worst > 1e-6:
            fail(f"the extraction without fill differs from {reference} by up to {worst:.2e} pF on a net")

    base = sum(without.values())
    added = sum(filled.values()) - base
    if added <= 0:
        fail("the fill adds no capacitance, so the extractor did not see it")
    grown = sorted(((filled[net] - without[net], net) for net in without), reverse=True)
    print(f"wire capacitance {base:.3f} pF without fill, {base + added:.3f} pF with fill joined to ground "
          f"(+{100 * added / base:.1f}%), {len(without)} nets")
    print(f"largest increase {1000 * grown[0][0]:.1f} fF on {grown[0][1]}")

    text = Path(args.filled).read_text()
    if unit(text, args.filled) != "1":
        fail(f"{args.filled} is not in units of 1 pF")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for corner in args.corners:
        reference = Path(args.signoff) / f"{corner}.spef"
        scale = unit(reference.read_text(), reference)
        (out / f"{corner}.spef").write_text(C_UNIT.sub(f"*C_UNIT {scale} PF", text, count=1))
        print(f"{corner}: capacitance unit {scale} pF, as the sign-off run's")


if __name__ == "__main__":
    main()
