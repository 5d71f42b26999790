#!/usr/bin/env python3
"""Cells and flops per unit of a flat synthesized netlist, as an RST table."""
import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

CELL_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
INPUT_PINS = {"A", "A1", "A2", "A3", "B", "B1", "B2", "B3", "C", "C1", "C2", "D", "E",
              "CLK", "ENA", "SE", "SI", "RESETN", "SETN"}
OWN = "(own)"


class ParseError(Exception):
    pass


# tokens
TOKEN = re.compile(r"\\\S+|\d+'[bB][01xXzZ]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|\S")


def tokens(text):
    return TOKEN.findall(text)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def plain(name):
    return name[1:] if name.startswith("\\") else name


# netlist reader
class Netlist:
    def __init__(self):
        self.widths = {}
        self.inputs = set()
        self.outputs = set()
        self.cells = []
        self.assigns = []

    def bits(self, name, index=None):
        name = plain(name)
        if name not in self.widths:
            raise ParseError(f"net {name} is not declared")
        high, low = self.widths[name]
        if high is None:
            if index is not None:
                raise ParseError(f"scalar net {name} has an index")
            return [name]
        if index is None:
            index = (high, low)
        first, last = index
        if not (min(high, low) <= min(first, last) and max(first, last) <= max(high, low)):
            raise ParseError(f"bits {first}:{last} lie outside {name}[{high}:{low}]")
        step = -1 if first > last else 1
        return [f"{name}[{i}]" for i in range(first, last + step, step)]


def parse_range(items, position):
    if position < len(items) and items[position] == "[":
        try:
            close = items.index("]", position)
        except ValueError:
            raise ParseError("unclosed range")
        inside = items[position + 1:close]
        if len(inside) == 3 and inside[1] == ":":
            return (int(inside[0]), int(inside[2])), close + 1
        if len(inside) == 1:
            return (int(inside[0]), int(inside[0])), close + 1
        raise ParseError("unreadable range " + " ".join(inside))
    return None, position


def expression(netlist, items):
    """Bits of a connection, most significant first; constants read as None."""
    if not items:
        return []
    if items[0] == "{":
        if items[-1] != "}":
            raise ParseError("unclosed concatenation")
        result = []
        part = []
        depth = 0
        for item in items[1:-1]:
            if item == "{":
                depth += 1
            elif item == "}":
                depth -= 1
            if item == "," and depth == 0:
                result += expression(netlist, part)
                part = []
            else:
                part.append(item)
        result += expression(netlist, part)
        return result
    if re.fullmatch(r"\d+'[bB][01xXzZ]+", items[0]) and len(items) == 1:
        width = int(items[0].split("'")[0])
        return [None] * width
    name = items[0]
    index, position = parse_range(items, 1)
    if position != len(items):
        raise ParseError("unreadable connection " + " ".join(items))
    return netlist.bits(name, index)


def read_netlist(path, top):
    try:
        text = path.read_text()
    except OSError as error:
        raise ParseError(f"cannot read {path}: {error.strerror}")
    text = strip_comments(text)
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise ParseError(f"no complete module {top} in {path}")
    body = match.group(2)
    netlist = Netlist()

    # statements end at a semicolon outside an escaped name
    statements = []
    current = []
    for item in tokens(body):
        if item == ";":
            statements.append(current)
            current = []
        else:
            current.append(item)
    if current:
        raise ParseError(f"statement without a semicolon: {' '.join(current[:8])}")

    for items in statements:
        keyword = items[0]
        if keyword in ("input", "output", "wire", "inout"):
            index, position = parse_range(items, 1)
            names = [item for item in items[position:] if item != ","]
            if not names:
                raise ParseError("declaration without a name")
            for name in names:
                name = plain(name)
                netlist.widths[name] = index if index else (None, None)
                if keyword == "input":
                    netlist.inputs.add(name)
                elif keyword == "output":
                    netlist.outputs.add(name)
                elif keyword == "inout":
                    raise ParseError(f"inout port {name}")
        elif keyword == "assign":
            if "=" not in items:
                raise ParseError("assign without '='")
            equal = items.index("=")
            netlist.assigns.append((items[1:equal], items[equal + 1:]))
        elif len(items) >= 4 and items[2] == "(" and items[-1] == ")":
            netlist.cells.append((items[0], plain(items[1]), items[3:-1]))
        else:
            raise ParseError(f"unreadable statement: {' '.join(items[:8])}")

    if not netlist.cells:
        raise ParseError(f"module {top} holds no cell")
    return netlist


def connections(netlist, items):
    pins = {}
    position = 0
    while position < len(items):
        if items[position] == ",":
            position += 1
            continue
        if items[position] != "." or position + 2 >= len(items) or items[position + 2] != "(":
            raise ParseError("unreadable pin list near " + " ".join(items[position:position + 6]))
        pin = items[position + 1]
        depth = 0
        end = position + 2
        while True:
            if end >= len(items):
                raise ParseError(f"unclosed pin {pin}")
            if items[end] == "(":
                depth += 1
            elif items[end] == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        pins[pin] = expression(netlist, items[position + 3:end])
        position = end + 1
    return pins


# RTL hierarchy: a register behind a submodule's output takes the name of the parent's net
MODULE = re.compile(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", re.S)
PORT = re.compile(r"\b(input|output)\s+(?:wire|reg)?\s*(?:\[[^\]]*\])?\s*(\w+)")
INSTANCE = re.compile(r"\b(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s+(\w+)\s*\(\s*\.")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\w+)\s*(?:\[[^\]]*\])?\s*\)")


def read_rtl(directory):
    files = sorted(directory.glob("*.v"))
    if not files:
        raise ParseError(f"no RTL in {directory}")
    modules = {}
    for path in files:
        for name, body in MODULE.findall(strip_comments(path.read_text())):
            header = body.split(";", 1)[0]
            outputs = {port for direction, port in PORT.findall(header) if direction == "output"}
            instances = {}
            for match in INSTANCE.finditer(body):
                kind, instance = match.groups()
                if kind in ("module", "begin", "end", "else", "if"):
                    continue
                end = body.find(");", match.end())
                instances[instance] = (kind, dict(CONNECTION.findall(body[match.start():end])))
            modules[name] = (outputs, instances)
    return modules


def check_top(modules, top, directory):
    if top not in modules:
        raise ParseError(f"no module {top} in the RTL in {directory}")
    return modules


def owner(modules, top, scope, signal):
    """Scope of the module that drives a register named scope.signal in the flat netlist."""
    module = top
    for part in scope:
        instances = modules.get(module, (set(), {}))[1]
        if part in instances:
            module = instances[part][0]
    while True:
        for instance, (kind, pins) in modules.get(module, (set(), {}))[1].items():
            outputs = modules.get(kind, (set(), {}))[0]
            port = next((pin for pin, net in pins.items() if net == signal and pin in outputs), None)
            if port is not None:
                scope = scope + (instance,)
                module = kind
                signal = port
                break
        else:
            return scope


# hierarchy
def scope_of(name):
    """Instance path of a cell, generate indices dropped, without the cell's own name."""
    parts = re.split(r"\.(?![^\[]*\])", name)
    return tuple(re.sub(r"\[\d+\]$", "", part) for part in parts[:-1])


def common_scope(scopes):
    scopes = list(scopes)
    prefix = scopes[0]
    for scope in scopes[1:]:
        length = 0
        while length < min(len(prefix), len(scope)) and prefix[length] == scope[length]:
            length += 1
        prefix = prefix[:length]
    return prefix


def analyse(netlist, modules, top):
    # nets joined by assigns
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            parent[net] = parent.get(parent[net], parent[net])
            net = parent[net]
        return net

    for left, right in netlist.assigns:
        left_bits = expression(netlist, left)
        right_bits = expression(netlist, right)
        if len(left_bits) != len(right_bits):
            raise ParseError("assign of unequal widths: " + " ".join(left))
        for a, b in zip(left_bits, right_bits):
            if a is None:
                raise ParseError("assign to a constant")
            if b is not None:
                parent[find(a)] = find(b)

    scopes = []
    scope_index = {}

    def scope_id(scope):
        if scope not in scope_index:
            scope_index[scope] = len(scopes)
            scopes.append(scope)
        return scope_index[scope]

    own = scope_id(())

    # cells
    kinds = {}
    drivers = {}
    loads = defaultdict(list)
    inputs_of = defaultdict(list)
    block_nets = defaultdict(list)
    counted = {}
    flops = set()
    left_out = defaultdict(int)
    anonymous = set()
    boundary_unit = {}

    for position, (kind, name, pin_items) in enumerate(netlist.cells):
        pins = connections(netlist, pin_items)
        kinds[position] = kind
        named = not re.fullmatch(r"_\d+_", name)
        if CELL_SUFFIX.search(kind):
            base = CELL_SUFFIX.sub("", kind)
            if base.startswith("BUF") or base.startswith("TIE"):
                left_out["buffers" if base.startswith("BUF") else "ties"] += 1
                counted[position] = False
            else:
                counted[position] = True
            sequential = "CLK" in pins
            if sequential and not base.startswith("ICG"):
                flops.add(position)
            for pin, bits in pins.items():
                if len(bits) != 1:
                    raise ParseError(f"pin {name}/{pin} is {len(bits)} bits wide")
                net = bits[0]
                if pin in OUTPUT_PINS:
                    if net is None:
                        raise ParseError(f"output {name}/{pin} tied to a constant")
                    net = find(net)
                    if net in drivers:
                        raise ParseError(f"net {net} has two drivers")
                    drivers[net] = position
                elif pin in INPUT_PINS:
                    if net is not None:
                        net = find(net)
                        loads[net].append(position)
                        inputs_of[position].append(net)
                else:
                    raise ParseError(f"unknown pin {pin} of {kind}")
            if named or sequential:
                signal = re.split(r"[\[$]", re.split(r"\.(?![^\[]*\])", name)[-1])[0]
                boundary_unit[position] = scope_id(owner(modules, top, scope_of(name), signal))
            else:
                anonymous.add(position)
        else:
            # macros and hardened blocks: not counted, their pins' direction follows from the drivers
            left_out["macros and blocks"] += 1
            counted[position] = False
            unit = own if "." not in name else scope_id(scope_of(name))
            boundary_unit[position] = unit
            for bits in pins.values():
                for net in bits:
                    if net is not None:
                        block_nets[find(net)].append(position)

    # sources and sinks at the edge of the logic
    source_unit = {}
    for net, blocks in block_nets.items():
        if net not in drivers:
            source_unit[net] = 1 << boundary_unit[blocks[0]]
    for port in netlist.inputs:
        for net in netlist.bits(port):
            source_unit[find(net)] = 1 << own
    sink_unit = defaultdict(int)
    for net, blocks in block_nets.items():
        if net in drivers:
            for block in blocks:
                sink_unit[net] |= 1 << boundary_unit[block]
    for port in netlist.outputs:
        for net in netlist.bits(port):
            sink_unit[find(net)] |= 1 << own

    outputs_of = defaultdict(list)
    for net, cell in drivers.items():
        outputs_of[cell].append(net)

    # units that a gate feeds, through gates only
    forward = {}

    def feeds(start):
        stack = [(start, False)]
        on_path = set()
        while stack:
            cell, done = stack.pop()
            if cell in forward:
                continue
            if done:
                mask = 0
                for net in outputs_of[cell]:
                    mask |= sink_unit.get(net, 0)
                    for load in loads[net]:
                        mask |= forward[load] if load in anonymous else 1 << boundary_unit[load]
                forward[cell] = mask
                on_path.discard(cell)
                continue
            if cell in on_path:
                raise ParseError("combinational loop through a gate")
            on_path.add(cell)
            stack.append((cell, True))
            for net in outputs_of[cell]:
                for load in loads[net]:
                    if load in anonymous and load not in forward:
                        stack.append((load, False))

    # units that drive a gate, through gates only
    backward = {}

    def driven_by(start):
        stack = [(start, False)]
        while stack:
            cell, done = stack.pop()
            if cell in backward:
                continue
            if done:
                mask = 0
                for net in inputs_of[cell]:
                    driver = drivers.get(net)
                    if driver is None:
                        mask |= source_unit.get(net, 0)
                    elif driver in anonymous:
                        mask |= backward[driver]
                    else:
                        mask |= 1 << boundary_unit[driver]
                backward[cell] = mask
                continue
            stack.append((cell, True))
            for net in inputs_of[cell]:
                driver = drivers.get(net)
                if driver in anonymous and driver not in backward:
                    stack.append((driver, False))

    def members(mask):
        return [index for index in range(len(scopes)) if mask >> index & 1]

    # A gate counts with the unit whose registers, macros or ports it feeds. A gate that feeds
    # several counts with the one of them that also drives it, else with their common parent.
    unit_of = dict(boundary_unit)
    for cell in anonymous:
        feeds(cell)
        sinks = members(forward[cell])
        if len(sinks) == 1:
            unit_of[cell] = sinks[0]
            continue
        driven_by(cell)
        sources = members(backward[cell])
        both = [unit for unit in sinks if unit in sources]
        if len(both) == 1:
            unit_of[cell] = both[0]
        elif sinks or sources:
            unit_of[cell] = scope_id(common_scope(scopes[unit] for unit in (sinks or sources)))
        else:
            unit_of[cell] = own

    cells = defaultdict(int)
    flop_count = defaultdict(int)
    for cell, unit in unit_of.items():
        if counted[cell]:
            cells[scopes[unit]] += 1
            if cell in flops:
                flop_count[scopes[unit]] += 1
    return cells, flop_count, left_out


def table(cells, flops, left_out, expand, source):
    total = sum(cells.values())
    if total == 0:
        raise ParseError("no cell counted")

    def group(depth_scopes):
        grouped = defaultdict(lambda: [0, 0])
        for scope, count in cells.items():
            key = depth_scopes(scope)
            grouped[key][0] += count
            grouped[key][1] += flops.get(scope, 0)
        return grouped

    top = group(lambda scope: scope[:1])
    rows = []
    for key, (count, flop) in sorted(top.items(), key=lambda item: (-item[1][0], item[0])):
        rows.append((f"``{'.'.join(key)}``" if key else "top module " + OWN, count, flop))
        if key and key[0] in expand:
            inner = group(lambda scope: scope[:2] if scope[:1] == key else None)
            for sub, (sub_count, sub_flop) in sorted(inner.items(), key=lambda item: (-item[1][0], str(item[0]))):
                if sub is None:
                    continue
                label = f"``{'.'.join(sub)}``" if len(sub) == 2 else f"``{sub[0]}`` {OWN}"
                rows.append((label, sub_count, sub_flop))

    lines = [
        f".. Generated by scripts/cell_table.py from {source}; do not edit.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 40 20 20 20",
        "",
        "   * - Unit",
        "     - Cells",
        "     - Flops",
        "     - Share",
    ]
    for label, count, flop in rows:
        lines += [
            f"   * - {label}",
            f"     - {count:,}",
            f"     - {flop:,}",
            f"     - {100.0 * count / total:.1f}%",
        ]
    lines += [
        "   * - total",
        f"     - {total:,}",
        f"     - {sum(flops.values()):,}",
        "     - 100.0%",
        "",
        "Not counted: " + ", ".join(f"{count:,} {kind}" for kind, count in sorted(left_out.items())) + ".",
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", type=Path, default=ROOT / "build/flow/cpe_top/1_synth.v")
    parser.add_argument("--top", default="cpe_top")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="the RTL, for the owners of output registers")
    parser.add_argument("--expand", nargs="*", default=["u_tracker"],
                        help="units whose own sub-units get rows too")
    arguments = parser.parse_args()
    try:
        netlist = read_netlist(arguments.netlist, arguments.top)
        cells, flops, left_out = analyse(netlist, check_top(read_rtl(arguments.rtl), arguments.top, arguments.rtl), arguments.top)
        source = os.path.relpath(arguments.netlist.absolute(), ROOT)
        print(table(cells, flops, left_out, set(arguments.expand), source))
    except ParseError as error:
        print(f"cell_table: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
