#!/usr/bin/env python3
"""Reset-domain crossing check of a gate-level netlist.

A reset that is asserted asynchronously changes at any moment of the clock cycle of the registers that it
does not reset. Where such a reset reaches, through logic, the data input of a register or the enable of a
clock gate, that register may take the old or the new value at the edge next to the change. If two or
more registers of one clock take the change, each resolves on its own and they can disagree. The check
fails where that can happen:

- An asynchronously asserted reset is the output of a register with an asynchronous set or clear, and the
  net that drives such a set or clear pin, traced back through logic to its start (an input port, a
  register output or a macro output).
- From each such reset the check follows the logic forward to register data pins, clock-gate enable and
  test pins, clock pins and macro inputs. A register that the same reset clears or sets asynchronously
  (the second flop of a reset synchronizer) is not a crossing.
- It fails where a reset reaches the data or enable pins of more than one register of one clock, where it
  reaches a clock pin or a macro input (whose registers it can't see), on a cell that no Liberty file
  describes, on a statement it can't parse, and where the number of asynchronously reset registers differs
  from --expect-async.

The check is structural. It says which registers decide on each reset's assertion, not that the one
register it allows resolves in time: reg_ack, the only one that is not the first flop of a reset tree,
has a whole reg_clk cycle before the requester or the port reads it. Reconvergence of one reset with
itself is not judged. The constraints are not read, so paths that only test mode opens count as well.

Usage: check.py --netlist N.v --lib A.lib[.gz] ... --expect-async K [--report FILE]
Exits 0 when every reset reaches at most one register of each clock, 1 otherwise.
"""

import argparse
import collections
import gzip
import re
import sys


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}     # pin or bus name -> input / output / inout / internal
        self.kind = "logic"     # logic, register, latch, clock_gate
        self.clock_pins = set()
        self.async_pins = set()
        self.gate_pins = set()  # clock-gate enable and test pins
        self.macro = False
        self.functions = 0      # output pins with a Boolean function

    def inputs(self):
        return [p for p, d in self.direction.items() if d in ("input", "inout")]

    def outputs(self):
        return [p for p, d in self.direction.items() if d in ("output", "inout")]


def expression_pins(text):
    return set(re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*", text))


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    group = re.compile(r"^\s*([A-Za-z_]+)\s*\(([^)]*)\)\s*\{")
    attribute = re.compile(r"^\s*([A-Za-z_]+)\s*:\s*\"?([^;\"]*)\"?\s*;")
    stack = []          # (group name, argument)
    cell = None
    pin = None
    count = 0
    for line in text.splitlines():
        match = group.match(line)
        if match:
            name, argument = match.group(1), match.group(2).strip().strip('"')
            stack.append((name, argument))
            if name == "cell" and len(stack) == 2:
                cell = Cell(argument)
                cells[argument] = cell
                count += 1
            elif cell is not None and name in ("pin", "bus") and stack[-2][0] == "cell":
                pin = argument
            elif cell is not None and name in ("ff", "latch") and stack[-2][0] == "cell":
                cell.kind = "register" if name == "ff" else "latch"
        else:
            match = attribute.match(line)
            if match and cell is not None:
                key, value = match.group(1), match.group(2).strip()
                inside = stack[-1][0] if stack else ""
                if key == "direction" and inside in ("pin", "bus") and stack[-2][0] == "cell":
                    cell.direction[pin] = value
                elif key in ("clear", "preset") and inside in ("ff", "latch"):
                    cell.async_pins |= expression_pins(value)
                elif key in ("clocked_on", "enable") and inside in ("ff", "latch"):
                    cell.clock_pins |= expression_pins(value)
                elif key == "function" and inside in ("pin", "bus"):
                    cell.functions += 1
                elif key == "clock_gating_integrated_cell":
                    cell.kind = "clock_gate"
                elif key in ("clock_gate_enable_pin", "clock_gate_test_pin") and value == "true":
                    cell.gate_pins.add(pin)
                elif key == "clock_gate_clock_pin" and value == "true":
                    cell.clock_pins.add(pin)
        opened = line.count("{") - (1 if match and group.match(line) else 0)
        closed = line.count("}")
        for _ in range(max(0, opened)):
            stack.append(("", ""))
        for _ in range(closed):
            if not stack:
                raise SystemExit(f"{path}: unbalanced braces")
            name, _ = stack.pop()
            if name == "cell":
                cell = None
            if name in ("pin", "bus"):
                pin = None
    if count == 0:
        raise SystemExit(f"{path}: no cells read")
    # A cell with outputs but neither a function nor a register model is a macro: its inputs end a path.
    for cell in cells.values():
        if cell.kind == "logic" and cell.outputs() and cell.functions == 0:
            cell.macro = True
    return count


# NETLIST
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,:=;#]")


class Netlist:
    def __init__(self):
        self.ranges = {}        # name -> (msb, lsb)
        self.ports = {}         # bit -> direction
        self.instances = []     # (cell, name, {pin: [bits]})
        self.aliases = []       # (bit, bit)


def tokens(statement):
    return TOKEN.findall(statement)


def expand(name, netlist, select=None):
    if select is not None:
        return [f"{name}[{i}]" for i in select]
    if name in netlist.ranges:
        msb, lsb = netlist.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
    return [name]


def parse_expression(items, netlist):
    """Bits of a connection, most significant first; constants give None."""
    bits = []
    position = 0

    def one():
        nonlocal position
        token = items[position]
        if token == "{":
            position += 1
            while items[position] != "}":
                if items[position] == ",":
                    position += 1
                    continue
                one()
            position += 1
            return
        if re.match(r"\d+'", token):
            width = int(token.split("'")[0])
            bits.extend([None] * width)
            position += 1
            return
        name = token[1:] if token.startswith("\\") else token
        position += 1
        if position < len(items) and items[position] == "[":
            msb = int(items[position + 1])
            if items[position + 2] == ":":
                lsb = int(items[position + 3])
                step = -1 if msb >= lsb else 1
                bits.extend(expand(name, netlist, range(msb, lsb + step, step)))
                position += 5
            else:
                bits.append(f"{name}[{msb}]")
                position += 3
            return
        bits.extend(expand(name, netlist))

    while position < len(items):
        if items[position] == ",":
            position += 1
            continue
        one()
    return bits


def read_netlist(path):
    with open(path) as handle:
        text = strip_comments(handle.read())
    netlist = Netlist()
    modules = 0
    for statement in text.split(";"):
        items = tokens(statement)
        if not items:
            continue
        head = items[0]
        if head == "endmodule":
            items = items[1:]
            if not items:
                continue
            head = items[0]
        if head == "module":
            modules += 1
            continue
        if head in ("input", "output", "inout", "wire"):
            rest = items[1:]
            span = None
            if rest and rest[0] == "[":
                span = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in [t for t in rest if t != ","]:
                name = name[1:] if name.startswith("\\") else name
                if span:
                    netlist.ranges[name] = span
                if head != "wire":
                    for bit in expand(name, netlist):
                        netlist.ports[bit] = head
            continue
        if head == "assign":
            equal = items.index("=")
            left = parse_expression(items[1:equal], netlist)
            right = parse_expression(items[equal + 1:], netlist)
            if len(left) != len(right):
                raise SystemExit(f"{path}: assign of unequal widths: {' '.join(items)}")
            netlist.aliases.extend((a, b) for a, b in zip(left, right) if a and b)
            continue
        # an instance: CELL NAME ( .PIN(EXPR), ... )
        if len(items) < 4 or items[2] != "(" or items[-1] != ")":
            raise SystemExit(f"{path}: statement not understood: {' '.join(items)[:200]}")
        cell, name = items[0], items[1][1:] if items[1].startswith("\\") else items[1]
        pins = {}
        position = 3
        while position < len(items) - 1:
            if items[position] == ",":
                position += 1
                continue
            if items[position] != "." or items[position + 2] != "(":
                raise SystemExit(f"{path}: connection not understood in {name}")
            pin = items[position + 1]
            depth = 0
            end = position + 2
            while True:
                if items[end] == "(":
                    depth += 1
                elif items[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            pins[pin] = parse_expression(items[position + 3:end], netlist)
            position = end + 1
        netlist.instances.append((cell, name, pins))
    if modules != 1:
        raise SystemExit(f"{path}: expected one flat module, found {modules}")
    return netlist


# GRAPH
class Union:
    def __init__(self):
        self.parent = {}

    def find(self, a):
        self.parent.setdefault(a, a)
        while self.parent[a] != a:
            self.parent[a] = self.parent[self.parent[a]]
            a = self.parent[a]
        return a

    def join(self, a, b):
        self.parent[self.find(a)] = self.find(b)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--expect-async", type=int, required=True)
    parser.add_argument("--report")
    args = parser.parse_args()

    cells = {}
    for path in args.lib:
        read_liberty(path, cells)
    netlist = read_netlist(args.netlist)
    union = Union()
    for a, b in netlist.aliases:
        union.join(a, b)

    unknown = sorted({cell for cell, _, _ in netlist.instances if cell not in cells})
    if unknown:
        print(f"FAIL: cells that no Liberty file describes: {', '.join(unknown[:10])}")
        return 1

    readers = collections.defaultdict(list)     # net -> [(instance index, pin)]
    drivers = collections.defaultdict(list)     # net -> [(instance index, pin)]
    for index, (cell, name, pins) in enumerate(netlist.instances):
        library = cells[cell]
        for pin, bits in pins.items():
            base = pin
            if base not in library.direction:
                print(f"FAIL: {name} ({cell}) has pin {pin}, which its Liberty lacks")
                return 1
            direction = library.direction[base]
            for bit in bits:
                if bit is None:
                    continue
                net = union.find(bit)
                if direction in ("input", "inout"):
                    readers[net].append((index, pin))
                if direction in ("output", "inout"):
                    drivers[net].append((index, pin))
    input_ports = {union.find(bit) for bit, d in netlist.ports.items() if d == "input"}

    def is_sequential(library):
        return library.kind in ("register", "latch", "clock_gate") or library.macro

    # Start points behind a net: input ports, register and macro outputs, through logic.
    start_cache = {}

    def starts(net, through_gates=False):
        key = (net, through_gates)
        if key in start_cache:
            return start_cache[key]
        found = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in input_ports:
                found.add(current)
            for index, pin in drivers.get(current, []):
                cell, _, pins = netlist.instances[index]
                library = cells[cell]
                if library.kind == "clock_gate" and through_gates:
                    for clock in library.clock_pins:
                        stack.extend(union.find(b) for b in pins.get(clock, []) if b)
                elif is_sequential(library):
                    found.add(current)
                else:
                    for other in library.inputs():
                        stack.extend(union.find(b) for b in pins.get(other, []) if b)
        start_cache[key] = found
        return found

    # Asynchronously reset registers and their resets
    async_registers = {}
    for index, (cell, name, pins) in enumerate(netlist.instances):
        library = cells[cell]
        if library.kind in ("register", "latch") and library.async_pins:
            roots = set()
            for pin in library.async_pins:
                for bit in pins.get(pin, []):
                    if bit is not None:
                        roots |= starts(union.find(bit))
            if roots:
                async_registers[index] = roots

    sources = {}    # net -> set of reset roots it carries
    labels = {}     # net -> how the report names it
    for index, roots in async_registers.items():
        cell, name, pins = netlist.instances[index]
        for pin in cells[cell].outputs():
            for bit in pins.get(pin, []):
                if bit is not None:
                    sources.setdefault(union.find(bit), set()).update(roots)
                    labels[union.find(bit)] = f"{pin} of {name}"
        for root in roots:
            sources.setdefault(root, set()).add(root)
            labels.setdefault(root, f"port {root}" if root in input_ports else root)

    def clock_of(index):
        cell, _, pins = netlist.instances[index]
        library = cells[cell]
        roots = set()
        for pin in library.clock_pins:
            for bit in pins.get(pin, []):
                if bit is not None:
                    roots |= starts(union.find(bit), through_gates=True)
        return ",".join(sorted(roots)) or "(none)"

    lines = []
    failures = []
    names = {index: netlist.instances[index][1] for index in range(len(netlist.instances))}
    lines.append(f"netlist {args.netlist}")
    lines.append(f"{len(netlist.instances)} cells, {len(async_registers)} asynchronously reset registers "
                 f"(expected {args.expect_async}), {len(sources)} asynchronously asserted resets")
    if len(async_registers) != args.expect_async:
        failures.append(f"{len(async_registers)} asynchronously reset registers, expected {args.expect_async}")
    for index in sorted(async_registers, key=lambda i: names[i]):
        lines.append(f"  asynchronous reset of {names[index]}: {', '.join(sorted(async_registers[index]))}")

    for source in sorted(sources, key=lambda net: labels[net]):
        roots = sources[source]
        seen = set()
        stack = [source]
        reached = collections.defaultdict(set)  # (instance, kind) -> pins
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for index, pin in readers.get(net, []):
                cell, _, pins = netlist.instances[index]
                library = cells[cell]
                if library.macro:
                    reached[(index, "macro input")].add(pin)
                elif library.kind == "logic":
                    for out in library.outputs():
                        stack.extend(union.find(b) for b in pins.get(out, []) if b)
                elif pin in library.async_pins:
                    continue
                elif pin in library.clock_pins:
                    reached[(index, "clock pin")].add(pin)
                elif library.kind == "clock_gate":
                    reached[(index, "clock-gate enable")].add(pin)
                else:
                    reached[(index, "data input")].add(pin)
        crossings = collections.defaultdict(list)
        for (index, kind), pins in sorted(reached.items(), key=lambda item: names[item[0][0]]):
            if index in async_registers and async_registers[index] & roots:
                continue
            clock = clock_of(index)
            crossings[clock].append((names[index], kind, sorted(pins)))
        lines.append(f"reset {labels[source]} (from {', '.join(sorted(roots))}):")
        if not crossings:
            lines.append("  reaches no register that it does not reset")
        for clock, items in sorted(crossings.items()):
            for name, kind, pins in items:
                lines.append(f"  {clock}: {kind} {'/'.join(pins)} of {name}")
            registers = {name for name, _, _ in items}
            if len(registers) > 1:
                failures.append(f"reset {labels[source]} reaches {len(registers)} registers of clock {clock}: "
                                f"{', '.join(sorted(registers))}")
            for name, kind, _ in items:
                if kind in ("clock pin", "macro input"):
                    failures.append(f"reset {labels[source]} reaches the {kind} of {name}")

    for failure in failures:
        lines.append(f"FAIL: {failure}")
    lines.append("FAIL" if failures else "PASS: every asynchronously asserted reset reaches at most one "
                 "register of each clock")
    text = "\n".join(lines) + "\n"
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
