import argparse
import collections
import re
import sys
from pathlib import Path

PORT = re.compile(r'^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);')
INSTANCE = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(')


def fail(text):
    print(f'SCAN SETUP FAILED: {text}')
    sys.exit(1)


def chain_spec(text):
    match = re.fullmatch(r'(\w+):(\d+)(?:-(\d+))?(?::(\w+))?', text)
    if not match:
        raise argparse.ArgumentTypeError(f'{text} is not CLOCK:FIRST[-LAST][:LENGTH or BLOCK]')
    clock, first, last, through = match.groups()
    last = last or first
    return clock, int(first), int(last), int(through) if through and through.isdigit() else through


def block_spec(text):
    match = re.fullmatch(r'(\w+)=([^:]+):([^:]+)', text)
    if not match:
        raise argparse.ArgumentTypeError(f'{text} is not NAME=NETLIST:LISTING')
    return match.groups()


def read_netlist(path):
    text = Path(path).read_text()
    modules = re.findall(r'^module\s+(\w+)', text, re.M)
    if len(modules) != 1:
        fail(f'{path} holds {len(modules)} modules, not one flat level')
    ports = {}
    cells = collections.Counter()
    masters = {}
    for line in text.splitlines():
        match = PORT.match(line)
        if match:
            direction, msb, lsb, names = match.groups()
            width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 0
            for name in names.split(','):
                ports[name.strip()] = (direction, width)
            continue
        match = INSTANCE.match(line)
        if match and match.group(1) not in ('module', 'assign', 'wire', 'input', 'output'):
            cells[match.group(1)] += 1
            masters[match.group(2).lstrip('\\')] = match.group(1)
    return modules[0], ports, cells, masters


def read_listing(path):
    members = collections.defaultdict(list)
    with open(path) as listing:
        header = listing.readline().split()
        if header[:2] != ['chain', 'position']:
            fail(f'{path} is not a chain listing')
        for line in listing:
            if line.strip():
                chain, _, instance = line.split('\t')[:3]
                members[int(chain)].append(instance.replace('\\', ''))
    return members


# The pins of a hardened block, from its LEF, grouped into buses.
def read_block_pins(lefs, name):
    for lef in lefs:
        text = Path(lef).read_text()
        macro = re.search(rf'^MACRO\s+{re.escape(name)}\s*$(.*?)^END\s+{re.escape(name)}\s*$', text, re.M | re.S)
        if not macro:
            continue
        pins = {}
        for pin, body in re.findall(r'^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$', macro.group(1), re.M | re.S):
            direction = re.search(r'DIRECTION\s+(\w+)', body)
            use = re.search(r'USE\s+(\w+)', body)
            if use and use.group(1) in ('POWER', 'GROUND'):
                continue
            base, index = re.fullmatch(r'([^\[]+)(?:\[(\d+)\])?', pin).groups()
            width = pins.get(base, (None, 0))[1]
            pins[base] = (direction.group(1).lower(), max(width, int(index) + 1) if index else 0)
        return pins
    fail(f'no LEF names the block {name}')


def declaration(direction, name, width):
    bus = f' [{width - 1}:0]' if width else ''
    return f'{direction} logic{bus} {name}'


def shell(name, pins, clocks):
    lines = [f'module {name} (']
    lines.append(',\n'.join(f'  {declaration(direction, pin, width)}' for pin, (direction, width) in pins.items()))
    lines.append(');')
    clock = next((pin for pin in pins if pin in clocks), None)
    if clock is None or 'scan_in' not in pins or 'scan_out' not in pins:
        fail(f'the block {name} has no clock or scan ports')
    lines.append(f'  logic [{pins["scan_in"][1] - 1}:0] stage;')
    lines.append(f'  always @(posedge {clock}) stage <= ~scan_in;')
    lines.append('  assign scan_out = stage;')
    for pin, (direction, width) in pins.items():
        if direction == 'output' and pin != 'scan_out':
            lines.append(f"  assign {pin} = '0;")
    lines.append('endmodule')
    return '\n'.join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--listing', required=True)
    parser.add_argument('--chains', type=chain_spec, action='append', required=True)
    parser.add_argument('--high', default='scan_en test_mode rst_n reg_rst_n')
    parser.add_argument('--scan-cells', default='SDF')
    parser.add_argument('--falling-cells', default='SDFL')
    parser.add_argument('--shell', action='append', default=[])
    parser.add_argument('--block', type=block_spec, action='append', default=[])
    parser.add_argument('--lef', action='append', default=[])
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    for path in (arguments.netlist, arguments.listing):
        if not Path(path).is_file():
            fail(f'{path} is missing')
    top, ports, cells, masters = read_netlist(arguments.netlist)
    members = read_listing(arguments.listing)
    listed = {chain: len(flops) for chain, flops in members.items()}
    clocks = sorted({clock for clock, _, _, _ in arguments.chains})
    for port in ['scan_in', 'scan_out', *clocks]:
        if port not in ports:
            fail(f'{top} has no port {port}')
    width = ports['scan_in'][1]

    # HARDENED BLOCKS
    # A block given with its own netlist and listing is simulated as laid out, and its chains run on in the
    # chains of this level in order.
    blocks = {}
    for name, netlist, listing in arguments.block:
        for path in (netlist, listing):
            if not Path(path).is_file():
                fail(f'{path} of the block {name} is missing')
        block_top, _, block_cells, block_masters = read_netlist(netlist)
        if block_top != name:
            fail(f'{netlist} holds {block_top}, not {name}')
        block_flops = sum(count for cell, count in block_cells.items() if cell.startswith(arguments.scan_cells))
        blocks[name] = (read_listing(listing), block_masters, block_flops)
        print(f'{name}: {cells[name]} instances, {block_flops} scan flops each')

    # CHAIN TABLE
    # A chain with a given length runs through the one-flop chains of a block's shell. A bit gains half a
    # cycle where a falling-edge flop hands it to a rising-edge one, so it leaves the chain one sample
    # earlier than its flop count for each such step.
    def chain_row(chain, clock, flops, chain_masters):
        kinds = []
        for instance in flops:
            if instance not in chain_masters:
                fail(f'{instance} of chain {chain} is not in the netlist')
            kinds.append(chain_masters[instance].startswith(arguments.falling_cells))
        steps = sum(1 for falling, next_falling in zip(kinds, kinds[1:]) if falling and not next_falling)
        return chain, clock, len(kinds), steps

    table = []
    shell_flops = 0
    for clock, first, last, through in arguments.chains:
        for chain in range(first, last + 1):
            if chain >= width:
                fail(f'chain {chain} lies beyond scan_in[{width - 1}:0]')
            if isinstance(through, int):
                table.append((chain, clock, through, 0))
                shell_flops += through
            elif through is not None:
                if through not in blocks:
                    fail(f'chains {first} to {last} run through {through}, which has no netlist')
                block_members, block_masters, _ = blocks[through]
                inner = (chain - first) % len(block_members)
                table.append(chain_row(chain, clock, block_members[inner], block_masters))
            else:
                table.append(chain_row(chain, clock, members.get(chain, []), masters))
    unexpected = sorted(set(listed) - {row[0] for row in table})
    if unexpected:
        fail(f'the listing has chains {unexpected} that this level should not have')

    scan_flops = sum(count for cell, count in cells.items() if cell.startswith(arguments.scan_cells))
    scan_flops += sum(cells[name] * block_flops for name, (_, _, block_flops) in blocks.items())
    other_flops = sum(count for cell, count in cells.items() if re.match(r'(DFF|DHL|DLL)', cell))
    print(f'{top}: {sum(cells.values())} cells, {scan_flops} scan flops, {other_flops} other flops and latches')
    print(f'{len(table)} chains, {sum(listed.values())} flops listed by the layout')

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / 'chains.svh', 'w') as header:
        header.write(f'localparam int SCAN_WIDTH = {width};\n')
        header.write(f'localparam int CHAINS = {len(table)};\n')
        header.write(f'localparam int SCAN_FLOPS = {scan_flops};\n')
        header.write(f'localparam int SHELL_FLOPS = {shell_flops};\n')
        header.write(f"localparam int CHAIN_PORT [CHAINS] = '{{{', '.join(str(row[0]) for row in table)}}};\n")
        header.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(str(row[2]) for row in table)}}};\n")
        header.write(f"localparam int CHAIN_EDGE_STEPS [CHAINS] = '{{{', '.join(str(row[3]) for row in table)}}};\n")
        header.write(f"localparam bit CHAIN_ON_REG_CLK [CHAINS] = '{{{', '.join(str(int(row[1] == 'reg_clk')) for row in table)}}};\n")

    # WRAPPER
    high = arguments.high.split()
    connections = []
    for port, (direction, bits) in ports.items():
        if port in ('scan_in', 'scan_out', *clocks):
            connections.append(f'.{port}({port})')
        elif direction == 'input':
            value = "'1" if port in high else "'0"
            connections.append(f'.{port}({value})')
        else:
            connections.append(f'.{port}()')
    lines = ['module scan_dut (',
             '  input logic clk,',
             '  input logic reg_clk,',
             f'  input logic [{width - 1}:0] scan_in,',
             f'  output logic [{width - 1}:0] scan_out',
             ');',
             f'  {top} u_level (',
             ',\n'.join(f'    {connection}' for connection in connections),
             '  );',
             'endmodule']
    for name in arguments.shell:
        lines.append(shell(name, read_block_pins(arguments.lef, name), clocks))
    (out / 'scan_dut.sv').write_text('\n'.join(lines) + '\n')


if __name__ == '__main__':
    main()
