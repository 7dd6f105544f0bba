#!/usr/bin/env python3
import argparse
import os
import random
import re
import sys
from pathlib import Path

from four_state import CheckError, compile_bench, delayed_cells, kit_paths, run, simulate

BENCH = "tests/scan_shift_tb.sv"
BENCH_TOP = "scan_shift_tb"
CHAINS = {"sdl_top": 5, "sdl_detector": 4}
PATTERN_MARGIN = 256

# cells that pass a chain on, with their input, output and inversion
PASS_CELLS = [
    (re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$"), "A", "X", 0),
    (re.compile(r"sg13g2_inv_\d+$"), "A", "Y", 1),
]

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=#])
""", re.S | re.X)


def tokenize(text, source):
    tokens = []
    position = 0
    while position < len(text):
        found = TOKEN.match(text, position)
        if not found:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{source}:{line}: unparsed text {text[position:position + 40]!r}")
        kind = found.lastgroup
        if kind not in ("space", "comment"):
            tokens.append((kind, found.group(), found.start(), found.end()))
        position = found.end()
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.loads = {}


class Parser:
    def __init__(self, text, source):
        self.text = text
        self.source = source
        self.tokens = tokenize(text, source)
        self.index = 0

    def fail(self, message):
        if self.index < len(self.tokens):
            line = self.text.count("\n", 0, self.tokens[self.index][2]) + 1
        else:
            line = self.text.count("\n") + 1
        raise CheckError(f"{self.source}:{line}: {message}")

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            self.fail("unexpected end of the netlist")
        token = self.tokens[self.index]
        if expected is not None and token[1] != expected:
            self.fail(f"expected {expected!r}, found {token[1]!r}")
        self.index += 1
        return token

    def identifier(self):
        kind, text, start, end = self.take()
        if kind not in ("name", "escaped"):
            self.fail(f"expected a name, found {text!r}")
        if kind == "escaped" and re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", text[1:]):
            return text[1:]
        return text

    def number(self):
        kind, text, start, end = self.take()
        if kind != "number" or not text.isdigit():
            self.fail(f"expected an index, found {text!r}")
        return int(text)

    def modules(self):
        modules = {}
        while self.index < len(self.tokens):
            module = self.module()
            modules[module.name] = module
        return modules

    def module(self):
        self.take("module")
        module = Module(self.identifier())
        self.take("(")
        while self.peek() != ")":
            self.identifier()
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif word == "assign":
                self.assignment(module)
            else:
                self.instance(module)

    def declaration(self, module):
        direction = self.take()[1]
        if self.peek() == "wire":
            self.take()
        bits = None
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            bits = (msb, lsb)
        while True:
            name = self.identifier()
            if bits:
                module.ranges[name] = bits
            if direction != "wire":
                module.ports[name] = direction
            if self.take()[1] == ";":
                return
            if self.tokens[self.index - 1][1] != ",":
                self.fail("expected ',' or ';' in a declaration")

    def reference(self, module):
        name = self.identifier()
        if self.peek() != "[":
            if name in module.ranges:
                msb, lsb = module.ranges[name]
                step = -1 if msb >= lsb else 1
                return [(name, bit) for bit in range(msb, lsb + step, step)]
            return [(name, None)]
        self.take("[")
        high = self.number()
        low = high
        if self.peek() == ":":
            self.take(":")
            low = self.number()
        self.take("]")
        step = -1 if high >= low else 1
        return [(name, bit) for bit in range(high, low + step, step)]

    def expression(self, module):
        kind, text, start, end = self.tokens[self.index]
        if text == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take()[1] == "}":
                    return bits
                if self.tokens[self.index - 1][1] != ",":
                    self.fail("expected ',' or '}' in a concatenation")
        if kind == "number":
            self.take()
            width = text.split("'")[0] if "'" in text else "1"
            return [None] * int(width or 1)
        return self.reference(module)

    def assignment(self, module):
        self.take("assign")
        target = self.expression(module)
        self.take("=")
        source = self.expression(module)
        self.take(";")
        if len(target) != len(source):
            self.fail("assignment of unequal widths")
        for sink, driver in zip(target, source):
            if driver is not None:
                module.loads.setdefault(driver, []).append(("assign", sink, None))

    def instance(self, module):
        cell = self.identifier()
        if self.peek() == "#":
            self.fail(f"parameters on instance of {cell} are not expected in a netlist")
        name = self.identifier()
        self.take("(")
        pins = {}
        spans = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            start = self.tokens[self.index][2]
            bits = [] if self.peek() == ")" else self.expression(module)
            end = self.tokens[self.index - 1][3] if bits else start
            self.take(")")
            pins[pin] = bits
            spans[pin] = (start, end)
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances[name] = (cell, pins, spans)
        for pin, bits in pins.items():
            for position, net in enumerate(bits):
                if net is not None:
                    module.loads.setdefault(net, []).append((name, pin, len(bits) - 1 - position))


def read_netlist(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"netlist {path} is missing")
    return Parser(path.read_text(), str(path)).modules()


def pin_net(module, instance, pin, bit=0):
    cell, pins, spans = module.instances[instance]
    bits = pins.get(pin, [])
    if not bits:
        return None
    return bits[len(bits) - 1 - bit]


def pass_cell(cell):
    for pattern, source, sink, inversion in PASS_CELLS:
        if pattern.match(cell):
            return source, sink, inversion
    return None


def is_scan_flop(module, instance):
    cell, pins, spans = module.instances[instance]
    return cell.startswith("sg13g2_sdf") and "SCD" in pins


def successors(module, net, partitions):
    # everything that a net reaches through buffers and inverters
    found = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        current, inversion = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        if current[0] == "scan_out" and module.ports.get("scan_out") == "output":
            found.append(("out", current[1], inversion))
        for instance, pin, bit in module.loads.get(current, []):
            if instance == "assign":
                frontier.append((pin, inversion))
                continue
            cell = module.instances[instance][0]
            through = pass_cell(cell)
            if through and pin == through[0]:
                output = pin_net(module, instance, through[1])
                if output is not None:
                    frontier.append((output, inversion ^ through[2]))
            elif pin == "SCD" and is_scan_flop(module, instance):
                found.append(("flop", instance, inversion))
            elif cell in partitions and pin == "scan_in":
                found.append(("partition", (instance, bit), inversion))
    return found


def place(kind, target):
    if kind == "out":
        return f"scan_out[{target}]"
    if kind == "partition":
        return f"{target[0]} scan_in[{target[1]}]"
    return f"{target} SCD"


class ChainFault(Exception):
    pass


def follow(module, chain, partitions, visited):
    net = ("scan_in", chain)
    length = 0
    inversion = 0
    registers = []
    while True:
        found = successors(module, net, partitions)
        if len(found) != 1:
            where = registers[-1] if registers else f"scan_in[{chain}]"
            places = ", ".join(place(kind, target) for kind, target, step in found)
            raise ChainFault(f"forks after {where} to {places}" if found else f"is cut after {where}")
        kind, target, step = found[0]
        inversion ^= step
        if kind == "out":
            if target != chain:
                raise ChainFault(f"ends on scan_out[{target}]")
            return length, inversion, registers
        if kind == "flop":
            if target in visited:
                raise ChainFault(f"reaches {target} a second time")
            visited.add(target)
            registers.append(target)
            length += 1
            outputs = [(pin_net(module, target, "Q"), 0), (pin_net(module, target, "Q_N"), 1)]
            outputs = [(output, flip) for output, flip in outputs
                       if output is not None and successors(module, output, partitions)]
            if len(outputs) != 1:
                raise ChainFault(f"cannot leave {target} by exactly one output")
            net, flip = outputs[0]
            inversion ^= flip
        else:
            instance, bit = target
            if bit != chain:
                raise ChainFault(f"enters {instance} on scan_in[{bit}]")
            inner = partitions[module.instances[instance][0]][bit]
            if inner is None:
                raise ChainFault(f"runs through {instance}, whose chain {bit} is faulty")
            registers.append(f"{instance} ({inner[0]} registers)")
            length += inner[0]
            inversion ^= inner[1]
            net = pin_net(module, instance, "scan_out", bit)
            if net is None:
                raise ChainFault(f"leaves {instance} scan_out[{bit}] open")


def trace(module, chains, partitions):
    # length, inversion and registers of each chain, or its fault
    traced = []
    visited = set()
    for chain in range(chains):
        try:
            traced.append((*follow(module, chain, partitions, visited), None))
        except ChainFault as fault:
            traced.append((None, 0, [], str(fault)))
    flops = [name for name in module.instances if is_scan_flop(module, name)]
    return traced, len(flops) - len(visited)


def registers_in(module, partitions):
    count = 0
    for name, (cell, pins, spans) in module.instances.items():
        if is_scan_flop(module, name):
            count += 1
        elif cell in partitions:
            count += sum(inner[0] for inner in partitions[cell] if inner)
    return count


def write_netlist(database, netlist, folder):
    # liberty as the flow reads it, so that write_verilog sees the same cells
    script = folder / f"{Path(netlist).stem}.tcl"
    libraries = [os.environ.get("CELL_LIB_SLOW", ""), *os.environ.get("MACRO_LIBS", "").split()]
    lines = [f"read_liberty {library}" for library in libraries if library]
    lines += [f"read_db {database}", f"write_verilog {netlist}"]
    script.write_text("\n".join(lines) + "\n")
    status, output, seconds = run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                                  folder / f"{Path(netlist).stem}.log", 600)
    if status != 0 or "[ERROR" in output or not Path(netlist).is_file():
        raise CheckError(f"openroad could not write {netlist} from {database}")
    print(f"wrote {netlist} from {database}")


def cut_copy(path, module, registers, folder):
    # the middle register of the chain is bypassed in a copy of the netlist
    victim = registers[len(registers) // 2]
    follower = registers[len(registers) // 2 + 1]
    text = Path(path).read_text()
    victim_start, victim_end = module.instances[victim][2]["SCD"]
    follower_start, follower_end = module.instances[follower][2]["SCD"]
    copy = folder / f"cut_{Path(path).name}"
    copy.write_text(text[:follower_start] + text[victim_start:victim_end] + " " + text[follower_end:])
    print(f"copy {copy} bypasses {victim}")
    return copy


def patterns(chains, cycles):
    streams = [random.Random(f"scan chain {chain}") for chain in range(chains)]
    return [[stream.getrandbits(1) for stream in streams] for cycle in range(cycles)]


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write", help="write the netlist of a placed or routed database")
    writer.add_argument("database")
    writer.add_argument("netlist")
    checker = commands.add_parser("run", help="shift a pattern through every chain")
    checker.add_argument("--level", choices=sorted(CHAINS), required=True)
    checker.add_argument("--netlist", required=True)
    checker.add_argument("--partition", help="netlist of sdl_detector, for the top")
    checker.add_argument("--cut-chain", type=int, help="bypass one register of this chain in a copy")
    checker.add_argument("--out", required=True)
    checker.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    if args.command == "write":
        folder = Path(args.netlist).parent
        folder.mkdir(parents=True, exist_ok=True)
        try:
            if not Path(args.database).is_file():
                raise CheckError(f"{args.database} is missing")
            write_netlist(args.database, args.netlist, folder)
        except CheckError as error:
            print(f"FAIL could not run: {error}")
            sys.exit(2)
        return

    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    chains = CHAINS[args.level]
    print(f"scan shift {args.level} {args.netlist}" + (f", chain {args.cut_chain} cut" if args.cut_chain is not None else ""))
    try:
        paths = kit_paths()
        failed = 0
        partitions = {}
        netlists = [args.netlist]
        if args.level == "sdl_top":
            if not args.partition:
                raise CheckError("the top needs the partition's netlist")
            detector = read_netlist(args.partition).get("sdl_detector")
            if detector is None:
                raise CheckError(f"{args.partition} holds no sdl_detector")
            inner, off = trace(detector, CHAINS["sdl_detector"], {})
            for chain, (length, inversion, registers, fault) in enumerate(inner):
                if fault:
                    print(f"FAIL sdl_detector chain {chain}: {fault}")
                    failed += 1
                else:
                    print(f"sdl_detector chain {chain}: {length} registers in the netlist")
            if off and any(entry[3] for entry in inner):
                print(f"note {off} scan registers of sdl_detector lie beyond the faults above")
            elif off:
                print(f"FAIL {off} scan registers of sdl_detector are on no chain")
                failed += 1
            partitions["sdl_detector"] = [None if fault else (length, inversion)
                                          for length, inversion, registers, fault in inner]
            netlists.append(args.partition)

        module = read_netlist(args.netlist).get(args.level)
        if module is None:
            raise CheckError(f"{args.netlist} holds no {args.level}")
        traced, off = trace(module, chains, partitions)
        for chain, (length, inversion, registers, fault) in enumerate(traced):
            if fault:
                print(f"chain {chain}: {fault}")
            elif length == 0:
                raise CheckError(f"chain {chain} holds no registers")
            else:
                print(f"chain {chain}: {length} registers in the netlist" + (", inverting" if inversion else ""))
        if off and any(entry[3] for entry in traced):
            print(f"note {off} scan registers lie beyond the faults above")
        elif off:
            print(f"FAIL {off} scan registers are on no chain")
            failed += 1

        if args.cut_chain is not None:
            registers = [name for name in traced[args.cut_chain][2] if name in module.instances]
            if len(registers) < 3:
                raise CheckError(f"chain {args.cut_chain} has too few registers of its own to cut")
            netlists[0] = cut_copy(args.netlist, module, registers, folder)

        # a faulty chain is still shifted to show where its pattern comes out,
        # with room for a quarter more than the mean length because its own is unknown
        lengths = [length for length, inversion, registers, fault in traced if length]
        longest = max(lengths, default=1)
        if len(lengths) < chains:
            longest = max(longest, 5 * registers_in(module, partitions) // (4 * chains))
        bits = longest + PATTERN_MARGIN
        cycles = bits + longest + 2
        shifted = patterns(chains, cycles)
        pattern_file = folder / "pattern.txt"
        pattern_file.write_text("".join("".join(str(row[chain]) for chain in reversed(range(chains))) + "\n"
                                        for row in shifted))

        parameters = {"LEVEL": f'"{args.level}"', "CHAINS": chains}
        sources = [BENCH, *netlists, *paths["sram"], delayed_cells(paths, folder), paths["primitives"]]
        image, compile_seconds = compile_bench(sources, BENCH_TOP, parameters, folder, args.timeout)
        lines, run_seconds = simulate(image, [f"+pattern={pattern_file}", f"+cycles={cycles}"], folder, args.timeout)

        observed = []
        ended = False
        for line in lines:
            found = re.fullmatch(r"SCAN (\d+) ([01xz]{%d})" % chains, line)
            if found and int(found[1]) == len(observed):
                observed.append(found[2][::-1])
            elif line == "END":
                ended = True
            elif not re.fullmatch(r"\S+:\d+: \$finish called at \d+ \(\S+\)", line):
                raise CheckError(f"unparsed line from the simulation: {line!r}")
        if not ended or len(observed) != cycles:
            raise CheckError(f"the simulation gave {len(observed)} of {cycles} cycles")
    except CheckError as error:
        print(f"FAIL could not run: {error}")
        sys.exit(2)

    # bit t of the pattern is taken on rising edge t + 1, so after a chain of
    # length n it is sampled at scan_out in cycle t + n - 1
    for chain, (length, inversion, registers, fault) in enumerate(traced):
        sent = [row[chain] ^ inversion for row in shifted]
        seen = [row[chain] for row in observed]
        delays = [delay for delay in range(1, cycles - bits + 2)
                  if all(seen[delay - 1 + t] == str(sent[t]) for t in range(bits))]
        found = ", ".join(str(delay) for delay in delays) if delays else "none"
        if fault:
            print(f"FAIL chain {chain}: {fault}, pattern found after {found}")
            failed += 1
            continue
        compared = seen[length - 1:length - 1 + bits]
        wrong = sum(1 for t, value in enumerate(compared) if value != str(sent[t]))
        unknown = sum(1 for value in compared if value not in "01")
        if wrong or delays != [length]:
            print(f"FAIL chain {chain}: {wrong} of {bits} bits wrong ({unknown} unknown) after {length} registers, "
                  f"pattern found after {found}")
            failed += 1
        else:
            print(f"PASS chain {chain}: {bits} bits out after exactly {length} registers")
    print(f"compile {compile_seconds:.0f} s, simulation {run_seconds:.0f} s for {cycles} shift cycles")
    if failed:
        print(f"scan shift {args.level}: FAIL")
        sys.exit(1)
    print(f"scan shift {args.level}: PASS")


if __name__ == "__main__":
    main()
