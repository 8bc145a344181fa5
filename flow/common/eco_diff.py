#!/usr/bin/python3
"""Functional ECO plan: the logic of a routed netlist that a resynthesized netlist changes."""
import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

PATTERNS = 4096
TEST_CONTROLS = {'scan_en': 0, 'test_mode': 0}
SCAN_OUTPUTS = re.compile(r'^scan_out\[')


# LIBERTY
def liberty_text(path):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as handle:
        return handle.read()


def read_liberty(paths):
    """Pin directions and output functions of each cell, and whether it holds state."""
    cells = {}
    for path in paths:
        text = liberty_text(path)
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                brace = text.find('{', index)
                close = text.find('}', index)
                if brace != -1 and brace < close:
                    depth += 1
                    index = brace + 1
                else:
                    depth -= 1
                    index = close + 1
            body = text[start:index]
            pins = {}
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', body):
                chunk = body[pin.end():body.find('\n    }', pin.end())]
                direction = re.search(r'direction\s*:\s*"?(\w+)', chunk)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', chunk)
                pins[pin.group(1)] = (direction.group(1) if direction else 'input',
                                      function.group(1) if function else None)
            state = bool(re.search(r'\n\s*(ff|latch|statetable|ff_bank|latch_bank)\s*\(', body)) \
                or 'clock_gating_integrated_cell' in body
            cells[name] = {'pins': pins, 'state': state}
    return cells


def compile_function(text):
    """A Liberty function as a Python expression over the pin values, with MASK for negation."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == '!':
            value = f'(MASK ^ {primary()})'
        elif token == '(':
            value = expression()
            assert take() == ')'
        elif token == '0':
            value = '0'
        elif token == '1':
            value = 'MASK'
        else:
            value = f'v[{token!r}]'
        while peek() == "'":
            take()
            value = f'(MASK ^ {value})'
        return value

    def product():
        value = primary()
        while peek() in ('*', '&') or (peek() is not None and peek() not in ('+', '|', '^', ')')):
            if peek() in ('*', '&'):
                take()
            value = f'({value} & {primary()})'
        return value

    def xor():
        value = product()
        while peek() == '^':
            take()
            value = f'({value} ^ {product()})'
        return value

    def expression():
        value = xor()
        while peek() in ('+', '|'):
            take()
            value = f'({value} | {xor()})'
        return value

    result = expression()
    assert position[0] == len(tokens), text
    return result


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\],;.:=]")


def tokens_of(path):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith('\\') else token


class Netlist:
    """A flat structural netlist, one entry a bit."""

    def __init__(self, path):
        self.ports = {}          # bit name: direction
        self.ranges = {}
        self.insts = {}          # name: (master, {pin bit: net bit})
        tokens = list(tokens_of(path))
        index = 0
        while tokens[index] != 'module':
            index += 1
        index += 1
        self.name = tokens[index]
        while tokens[index] != ';':
            index += 1
        index += 1
        while tokens[index] != 'endmodule':
            token = tokens[index]
            if token in ('input', 'output', 'inout', 'wire'):
                index += 1
                width = None
                if tokens[index] == '[':
                    width = (int(tokens[index + 1]), int(tokens[index + 3]))
                    index += 5
                while True:
                    name = tokens[index]
                    index += 1
                    if width:
                        self.ranges[name] = width
                    if token != 'wire':
                        for bit in self.bits_of(name):
                            self.ports[bit] = token
                    if tokens[index] == ',':
                        index += 1
                        continue
                    break
                index += 1
            elif token == 'assign':
                raise SystemExit(f'{path}: assign statements are not handled')
            else:
                master = token
                name = tokens[index + 1]
                index += 3
                pins = {}
                while tokens[index] != ')':
                    if tokens[index] == ',':
                        index += 1
                        continue
                    assert tokens[index] == '.', tokens[index:index + 5]
                    pin = tokens[index + 1]
                    index += 3
                    bits, index = self.expression(tokens, index)
                    index += 1
                    if len(bits) == 1 and master_is_scalar(bits):
                        pins[pin] = bits[0]
                    else:
                        for offset, bit in enumerate(bits):
                            pins[f'{pin}[{len(bits) - 1 - offset}]'] = bit
                index += 2
                self.insts[name] = (master, pins)
            index += 0 if tokens[index] in ('input', 'output', 'inout', 'wire', 'assign', 'endmodule') else 0

    def bits_of(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f'{name}[{i}]' for i in range(high, low + step, step)]
        return [name]

    def expression(self, tokens, index):
        token = tokens[index]
        if token == ')':
            return [], index
        if token == '{':
            bits = []
            index += 1
            while tokens[index] != '}':
                if tokens[index] == ',':
                    index += 1
                    continue
                more, index = self.expression(tokens, index)
                bits += more
            return bits, index + 1
        if "'" in token:
            width, value = token.split("'")
            base = {'b': 2, 'h': 16, 'd': 10}[value[0].lower()]
            number = int(value[1:].replace('_', ''), base)
            return [f"1'b{number >> i & 1}" for i in reversed(range(int(width)))], index + 1
        index += 1
        if index < len(tokens) and tokens[index] == '[':
            if tokens[index + 2] == ':':
                high, low = int(tokens[index + 1]), int(tokens[index + 3])
                step = -1 if high >= low else 1
                return [f'{token}[{i}]' for i in range(high, low + step, step)], index + 5
            return [f'{token}[{tokens[index + 1]}]'], index + 3
        return self.bits_of(token), index


def master_is_scalar(bits):
    return True


# SIMULATION
class Simulation:
    """Bit-parallel values of every net under random register states and inputs."""

    def __init__(self, netlist, cells, seed_values):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.values = {}
        functions = {}
        for name, (master, pins) in netlist.insts.items():
            cell = cells.get(master)
            for pin, net in pins.items():
                direction = cell['pins'].get(pin, ('input', None))[0] if cell else \
                    ('output' if pin.split('[')[0].endswith('out') else 'input')
                if direction == 'output':
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for bit, direction in netlist.ports.items():
            if direction == 'input':
                self.driver[bit] = ('', bit)
            else:
                self.loads[bit].append(('', bit))
        self.functions = functions
        self.seed_values = seed_values

    def free_value(self, key):
        if key not in self.seed_values:
            self.seed_values[key] = random.getrandbits(PATTERNS)
        return self.seed_values[key]

    def value(self, net):
        stack = [net]
        values = self.values
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            if net.startswith("1'b"):
                values[net] = MASK if net.endswith('1') else 0
                stack.pop()
                continue
            driver = self.driver.get(net)
            if driver is None:
                values[net] = self.free_value(('undriven', net))
                stack.pop()
                continue
            inst, pin = driver
            if inst == '':
                port = pin.split('[')[0]
                values[net] = MASK * TEST_CONTROLS[port] if port in TEST_CONTROLS else self.free_value(('port', pin))
                stack.pop()
                continue
            master, pins = self.netlist.insts[inst]
            cell = self.cells.get(master)
            if cell is None or cell['state']:
                values[net] = self.free_value(('state', inst, pin))
                stack.pop()
                continue
            missing = [other for other, (direction, _) in cell['pins'].items()
                       if direction == 'input' and other in pins and pins[other] not in values]
            if missing:
                stack.extend(pins[other] for other in missing)
                continue
            inputs = {other: values[pins[other]] for other, (direction, _) in cell['pins'].items()
                      if direction == 'input' and other in pins}
            for other, (direction, function) in cell['pins'].items():
                if direction == 'output' and other in pins:
                    values[pins[other]] = evaluate(master, other, function, inputs)
            stack.pop()
        return values[net]


MASK = (1 << PATTERNS) - 1
COMPILED = {}


def evaluate(master, pin, function, inputs):
    key = (master, pin)
    if key not in COMPILED:
        COMPILED[key] = eval(f'lambda v, MASK: {compile_function(function)}')
    return COMPILED[key](inputs, MASK)


# COMPARE POINTS
def compare_points(netlist, cells):
    """Register data pins, clock-gate enables, macro inputs and output ports, by a name common to both."""
    points = {}
    for name, (master, pins) in netlist.insts.items():
        cell = cells.get(master)
        if cell is None:
            for pin, net in pins.items():
                if not pin.split('[')[0].endswith('out'):
                    points[(name, pin)] = net
        elif cell['state']:
            for pin in ('D', 'ENA'):
                if pin in pins:
                    points[(name, pin)] = pins[pin]
    for bit, direction in netlist.ports.items():
        if direction == 'output' and not SCAN_OUTPUTS.match(bit):
            points[('', bit)] = bit
    return points


def is_buffer(cells, master):
    cell = cells.get(master)
    if cell is None or cell['state']:
        return False
    outputs = [function for direction, function in cell['pins'].values() if direction == 'output']
    inputs = [pin for pin, (direction, _) in cell['pins'].items() if direction == 'input']
    return len(outputs) == 1 and len(inputs) == 1 and outputs[0].replace(' ', '').strip('()') == inputs[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True, help='the routed netlist that the ECO starts from')
    parser.add_argument('--revised', required=True, help='the resynthesized netlist of the corrected RTL')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--plan', required=True, help='the edit, as Tcl lists')
    parser.add_argument('--report', required=True)
    parser.add_argument('--prefix', default='eco')
    parser.add_argument('--seed', type=int, default=1)
    arguments = parser.parse_args()
    random.seed(arguments.seed)

    cells = read_liberty(arguments.liberty)
    base = Netlist(arguments.base)
    revised = Netlist(arguments.revised)
    seeds = {}
    base_simulation = Simulation(base, cells, seeds)
    revised_simulation = Simulation(revised, cells, seeds)

    # CHANGED POINTS
    base_points = compare_points(base, cells)
    revised_points = compare_points(revised, cells)
    missing = sorted(set(revised_points) ^ set(base_points))
    if missing:
        sys.exit(f'compare points in one netlist only: {missing[:10]}')
    changed = sorted(key for key in base_points
                     if base_simulation.value(base_points[key]) != revised_simulation.value(revised_points[key]))
    if not changed:
        sys.exit('the netlists do not differ at any compare point')

    # NETS OF THE BASE BY FUNCTION
    # A net of the revised logic is taken from the base where a net of the same function exists there. Nets
    # that are 0 or 1 in every pattern are not matched, since a rare function would pass for a constant.
    by_value = {}
    for net, (inst, pin) in base_simulation.driver.items():
        value = base_simulation.value(net)
        if value in (0, MASK):
            continue
        master = base.insts[inst][0] if inst else ''
        rank = 1 if inst and is_buffer(cells, master) else 0
        if value not in by_value or rank < by_value[value][0]:
            by_value[value] = (rank, net)

    # REVISED CONES
    added = {}
    new_nets = {}
    counter = [0]

    def new_net(net):
        if net not in new_nets:
            counter[0] += 1
            new_nets[net] = f'{arguments.prefix}_net_{counter[0]}'
        return new_nets[net]

    def source(net):
        """The base net that carries the revised net's function, adding revised cells where none does."""
        stack = [net]
        result = {}
        while stack:
            net = stack[-1]
            if net in result:
                stack.pop()
                continue
            value = revised_simulation.value(net)
            if value in by_value:
                result[net] = by_value[value][1]
                stack.pop()
                continue
            driver = revised_simulation.driver.get(net)
            if driver is None or driver[0] == '' or cells.get(revised.insts[driver[0]][0], {'state': True})['state']:
                sys.exit(f'revised net {net} has no match in the base and is not driven by logic')
            inst = driver[0]
            master, pins = revised.insts[inst]
            cell = cells[master]
            todo = [pins[pin] for pin, (direction, _) in cell['pins'].items()
                    if direction == 'input' and pin in pins and pins[pin] not in result
                    and not pins[pin].startswith("1'b")]
            if todo:
                stack.extend(todo)
                continue
            if inst not in added:
                connections = {}
                for pin, (direction, _) in cell['pins'].items():
                    if pin not in pins:
                        continue
                    other = pins[pin]
                    if direction == 'output':
                        connections[pin] = new_net(other)
                    elif other.startswith("1'b"):
                        connections[pin] = other
                    else:
                        connections[pin] = result[other]
                counter[0] += 1
                added[inst] = (f'{arguments.prefix}_{counter[0]}', master, connections)
            result[net] = new_net(net)
            stack.pop()
        return result[stack[0]] if False else result

    reconnect = []
    for key in changed:
        inst, pin = key
        revised_net = revised_points[key]
        mapping = source(revised_net)
        target = mapping[revised_net]
        # A buffer chain in front of the point (hold buffers, say) stays, and its first input is moved.
        load = key
        net = base_points[key]
        while True:
            driver = base_simulation.driver.get(net)
            if driver is None or driver[0] == '' or not is_buffer(cells, base.insts[driver[0]][0]):
                break
            if len(base_simulation.loads[net]) != 1:
                break
            buffer_inst = driver[0]
            buffer_pins = base.insts[buffer_inst][1]
            input_pin = [p for p, (d, _) in cells[base.insts[buffer_inst][0]]['pins'].items() if d == 'input'][0]
            load = (buffer_inst, input_pin)
            net = buffer_pins[input_pin]
        reconnect.append((load, net, target))

    # DEAD LOGIC OF THE BASE
    loads = {net: set(pins) for net, pins in base_simulation.loads.items()}
    for (inst, pin), old, target in reconnect:
        loads[old].discard((inst, pin))
    used = {target for _, _, target in reconnect}
    for _, _, connections in added.values():
        used.update(connections.values())
    removed = set()
    work = [old for _, old, _ in reconnect]
    while work:
        net = work.pop()
        if loads.get(net) or net in used:
            continue
        driver = base_simulation.driver.get(net)
        if driver is None or driver[0] == '' or driver[0] in removed:
            continue
        inst = driver[0]
        master, pins = base.insts[inst]
        cell = cells.get(master)
        if cell is None or cell['state']:
            continue
        outputs = [pins[p] for p, (d, _) in cell['pins'].items() if d == 'output' and p in pins]
        if any(loads.get(output) or output in used for output in outputs):
            continue
        removed.add(inst)
        for p, (d, _) in cell['pins'].items():
            if d == 'input' and p in pins:
                loads[pins[p]].discard((inst, p))
                work.append(pins[p])

    # PLAN
    def tcl_name(name):
        return '{' + name + '}'

    with open(arguments.plan, 'w') as plan:
        plan.write('set eco_remove [list \\\n')
        for inst in sorted(removed):
            plan.write(f'    {tcl_name(inst)} \\\n')
        plan.write(']\n')
        plan.write('set eco_add [list \\\n')
        for source_inst, (name, master, connections) in sorted(added.items(), key=lambda item: item[1][0]):
            pairs = ' '.join(f'{pin} {tcl_name(net)}' for pin, net in sorted(connections.items()))
            plan.write(f'    [list {name} {master} [list {pairs}]] \\\n')
        plan.write(']\n')
        plan.write('set eco_connect [list \\\n')
        for (inst, pin), old, target in reconnect:
            plan.write(f'    [list {tcl_name(inst)} {pin} {tcl_name(target)}] \\\n')
        plan.write(']\n')

    with open(arguments.report, 'w') as report:
        report.write(f'compare points            {len(base_points)}\n')
        report.write(f'compare points changed    {len(changed)}\n')
        report.write(f'base cells removed        {len(removed)}\n')
        report.write(f'revised cells added       {len(added)}\n')
        report.write(f'pins reconnected          {len(reconnect)}\n')
        report.write(f'patterns                  {PATTERNS}\n')
        report.write('changed points:\n')
        for inst, pin in changed:
            report.write(f'  {inst} {pin}\n')
        masters = defaultdict(int)
        for _, master, _ in added.values():
            masters[master] += 1
        report.write('cells added by master:\n')
        for master, count in sorted(masters.items()):
            report.write(f'  {master} {count}\n')
    print(open(arguments.report).read(), end='')


if __name__ == '__main__':
    main()
