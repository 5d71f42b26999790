#!/usr/bin/env python3
"""Scan shift simulation through every chain of a gate-level netlist."""
import argparse
import math
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "SN", "CON"}
SETTLE_CYCLES = 64


class CannotRun(Exception):
    pass


def fail(message):
    print(f"FAIL scan-shift: {message}")
    sys.exit(1)


# Structural netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []

    def bits(self, name, high=None, low=None):
        if high is None:
            if name not in self.widths:
                return [name]
            high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Parser:
    def __init__(self, text):
        self.tokens = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise CannotRun(f"netlist: expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                width = self.range() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if width:
                        module.widths[name] = width
                    if token != "wire":
                        module.directions[name] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.extend(zip(left, right))
            else:
                self.instance(module, token)

    def instance(self, module, master):
        if self.peek() == "#":
            raise CannotRun(f"netlist: parameterised instance of {master}")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if "'" in token:
            size, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [f"const:{(number >> index) & 1}" for index in range(int(size) - 1, -1, -1)]
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                return module.bits(token, high, low)
            self.take("]")
            return [f"{token}[{high}]"]
        return module.bits(token)


class Design:
    def __init__(self, modules, top):
        self.modules = modules
        if top not in modules:
            raise CannotRun(f"netlist: no module {top}")
        self.top = top
        self.drivers = {name: self.index(module) for name, module in modules.items()}

    def pin_bits(self, master, pin, count):
        module = self.modules.get(master)
        if module is None:
            return [pin] if count == 1 else [f"{pin}[{index}]" for index in range(count - 1, -1, -1)]
        return module.bits(pin)

    def index(self, module):
        drivers = {}
        for name, direction in module.directions.items():
            if direction == "input":
                for bit in module.bits(name):
                    drivers[bit] = ("port", bit)
        for left, right in module.assigns:
            drivers[left] = ("assign", right)
        for master, name, pins in module.instances:
            child = self.modules.get(master)
            for pin, nets in pins.items():
                if child is not None:
                    if child.directions.get(pin) != "output":
                        continue
                elif pin not in OUTPUT_PINS:
                    continue
                for pin_bit, net in zip(self.pin_bits(master, pin, len(nets)), nets):
                    drivers[net] = ("cell", master, name, pin_bit, pins)
        return drivers

    def connection(self, master, pins, pin_bit):
        for pin, nets in pins.items():
            for bit, net in zip(self.pin_bits(master, pin, len(nets)), nets):
                if bit == pin_bit:
                    return net
        raise CannotRun(f"{master} has no connection on {pin_bit}")

    def trace(self, output):
        """scan_in bit, stages from scan_in on, and inversion parity of the chain ending on an output bit"""
        stack = [(self.top, "", None)]
        net = output
        stages = []
        parity = 0
        seen = set()
        while True:
            module_name, prefix, parent = stack[-1]
            driver = self.drivers[module_name].get(net)
            where = f"{prefix}{net}"
            if driver is None:
                raise CannotRun(f"{output}: {where} has no driver")
            if driver[0] == "port":
                if parent is None:
                    if not net.startswith("scan_in"):
                        raise CannotRun(f"{output}: chain starts at input {net}, not at scan_in")
                    return net, stages[::-1], parity
                stack.pop()
                master, pins = parent
                net = self.connection(master, pins, net)
                continue
            if driver[0] == "assign":
                net = driver[1]
                if net.startswith("const:"):
                    raise CannotRun(f"{output}: {where} is tied to {net[6:]}")
                continue
            _, master, name, pin_bit, pins = driver
            if master in self.modules:
                stack.append((master, f"{prefix}{name}/", (master, pins)))
                net = pin_bit
                continue
            if f"{prefix}{name}" in seen:
                raise CannotRun(f"{output}: loop through {prefix}{name}")
            seen.add(f"{prefix}{name}")
            if re.match(r"SDF[HL]x", master):
                stages.append("rise" if master.startswith("SDFH") else "fall")
                parity ^= 1
                net = self.connection(master, pins, "SI")
            elif re.match(r"(BUFx|HB\dx|CKBUF)", master):
                net = self.connection(master, pins, "A")
            elif re.match(r"(INVx|CKINV)", master):
                parity ^= 1
                net = self.connection(master, pins, "A")
            elif re.match(r"D[HL]Lx", master):
                stages.append("high" if master.startswith("DHL") else "low")
                net = self.connection(master, pins, "D")
            elif master.startswith("TIE"):
                raise CannotRun(f"{output}: tied off by {master} {prefix}{name}")
            else:
                raise CannotRun(f"{output}: the chain meets {master} {prefix}{name} at {where}")
            if net.startswith("const:"):
                raise CannotRun(f"{output}: {prefix}{name} takes a constant {net[6:]}")


# Cycles from a bit on scan_in to the same bit on scan_out. Time counts in
# scan_clk cycles, rising edges on whole numbers. A bit is applied a quarter
# cycle before a rising edge and scan_out is read just before one, so a
# falling-edge flop or a lock-up latch behind a rising-edge flop adds no cycle.
def latency(stages):
    time = -0.25
    for stage in stages:
        if stage == "rise":
            time = math.floor(time) + 1
        elif stage == "fall":
            time = math.floor(time - 0.5) + 1.5
        elif stage == "low" and time - math.floor(time) < 0.5:
            time = math.floor(time) + 0.5
        elif stage == "high" and time - math.floor(time) >= 0.5:
            time = math.floor(time) + 1
    return math.floor(time) + 1


def run(command, log):
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT)
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        raise CannotRun(f"{command[0]} stopped ({result.returncode}), see {log}:\n" + "\n".join(tail))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True, type=Path)
    parser.add_argument("--models", nargs="*", default=[], type=Path, help="cell and macro models")
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--threads", default="2")
    args = parser.parse_args()

    try:
        for path in args.netlist + args.models:
            if not path.exists():
                raise CannotRun(f"no {path}")
        modules = {}
        for path in args.netlist:
            modules.update(Parser(path.read_text()).modules())
        design = Design(modules, args.top)
        top = modules[args.top]
        outputs = [bit for name in top.ports if name.startswith("scan_out") for bit in top.bits(name)]
        inputs = [bit for name in top.ports if name.startswith("scan_in") for bit in top.bits(name)]
        if not outputs or len(outputs) != len(inputs):
            raise CannotRun(f"{args.top} has {len(inputs)} scan_in and {len(outputs)} scan_out bits")

        # chains, from the netlist's connections
        chains = {}
        problems = []
        for output in outputs:
            try:
                chains[output] = design.trace(output)
            except CannotRun as error:
                problems.append(str(error))
        if problems:
            shown = "\n  ".join(problems[:8])
            more = f"\n  and {len(problems) - 8} more" if len(problems) > 8 else ""
            raise CannotRun(f"{len(problems)} of {len(outputs)} chains are broken:\n  {shown}{more}")
        starts = [start for start, _, _ in chains.values()]
        lengths = {output: latency(stages) for output, (_, stages, _) in chains.items()}
        if len(set(starts)) != len(starts):
            raise CannotRun("two chains start at the same scan_in bit")

        # shift simulation
        width = len(outputs)
        cycles = max(lengths.values()) + SETTLE_CYCLES
        args.build.mkdir(parents=True, exist_ok=True)
        build = args.build.resolve()
        run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
             "--x-assign", "unique", "--x-initial", "unique", "--top-module", "scan_shift_tb",
             f"-GCHAINS={width}", f"-GCYCLES={cycles}", f"+define+SCAN_DUT={args.top}",
             "-j", args.threads, "--build-jobs", args.threads, "-CFLAGS", "-O1",
             "--Mdir", str(build / "obj"), "-o", "scan_shift",
             *[word for path in args.models for word in ("-v", str(path))],
             "scripts/scan_shift_tb.v", *map(str, args.netlist)],
            build / "verilator.log")
        run([str(build / "obj/scan_shift"), "+verilator+seed+7", "+verilator+rand+reset+2"], build / "shift.log")
        lines = re.findall(r"^SHIFT (\d+) ([01]+) ([01xz]+)$", (build / "shift.log").read_text(), re.M)
        if "SHIFT DONE" not in (build / "shift.log").read_text() or len(lines) != cycles:
            raise CannotRun(f"the shift run printed {len(lines)} of {cycles} cycles")
    except CannotRun as error:
        fail(str(error))

    # scan_in and scan_out are printed MSB first
    samples = [(int(cycle), bits_in[::-1], bits_out[::-1]) for cycle, bits_in, bits_out in lines]
    position = {bit: index for index, bit in enumerate(reversed(outputs))}
    in_position = {bit: index for index, bit in enumerate(reversed(inputs))}
    wrong = []
    for output, (start, stages, parity) in sorted(chains.items(), key=lambda item: position[item[0]]):
        length = lengths[output]
        errors = 0
        for cycle, _, bits_out in samples[length:]:
            sent = int(samples[cycle - length][1][in_position[start]])
            seen = bits_out[position[output]]
            if seen != str(sent ^ parity):
                errors += 1
        state = "ok" if errors == 0 else f"{errors} wrong bits"
        flops = sum(stage in ("rise", "fall") for stage in stages)
        others = f" ({stages.count('fall')} on the falling edge, {stages.count('low') + stages.count('high')} latches)" \
            if len(set(stages)) > 1 else ""
        print(f"chain {start} -> {output}: {flops} flops{others}, {length} cycles, "
              f"{'inverting' if parity else 'non-inverting'}, {state}")
        if errors:
            wrong.append(output)
    flops = sum(stage in ("rise", "fall") for _, stages, _ in chains.values() for stage in stages)
    if wrong:
        fail(f"{len(wrong)} of {len(chains)} chains shift wrong bits ({', '.join(wrong[:6])}), {flops} flops in all")
    print(f"PASS scan-shift: {len(chains)} chains, {flops} flops, {cycles} cycles shifted without a wrong bit")


if __name__ == "__main__":
    main()
