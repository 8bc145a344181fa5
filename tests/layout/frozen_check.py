#!/usr/bin/python3
import argparse
import fnmatch
import sys

SEQUENTIAL = ('DFF', 'SDF', 'DHL', 'DLL', 'ICG', 'ASYNC_DFF')
PHYSICAL_ONLY = ('FILLER', 'DECAP', 'TAPCELL')
ROUTING = ('+ ROUTED', '+ FIXED', '+ COVER', '+ NOSHIELD', 'NEW ')


class Unreadable(Exception):
    pass


# LEF MASTERS
def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            handle = open(path, errors='replace')
        except OSError as error:
            raise Unreadable(f'{path}: {error.strerror}')
        with handle:
            macro = pin = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO' and len(words) > 1:
                    macro = {'class': None, 'pins': {}}
                    masters[words[1]] = macro
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == 'CLASS' and pin is None and macro['class'] is None and len(words) > 1:
                    macro['class'] = words[1].rstrip(';')
                elif words[0] == 'PIN' and len(words) > 1:
                    pin = words[1]
                    macro['pins'][pin] = 'INPUT'
                elif words[0] == 'DIRECTION' and pin is not None and len(words) > 1:
                    macro['pins'][pin] = words[1].rstrip(';')
                elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


# DEF READER
# Only the connection list of each net is read. Its routing is skipped line by line up to the closing
# semicolon, which keeps a routed partition DEF to a few seconds.
def placement(tokens):
    for index, token in enumerate(tokens):
        if token in ('PLACED', 'FIXED', 'COVER') and index + 5 < len(tokens) and tokens[index - 1] == '+':
            return int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
    return None


def connections(tokens):
    pairs = []
    index = 0
    while index < len(tokens):
        if tokens[index] == '(' and index + 2 < len(tokens):
            pairs.append((tokens[index + 1], tokens[index + 2]))
            while index < len(tokens) and tokens[index] != ')':
                index += 1
        index += 1
    return pairs


def net_use(tokens):
    for index, token in enumerate(tokens[:-1]):
        if token == 'USE' and tokens[index - 1] == '+':
            return tokens[index + 1]
    return None


def read_def(path, with_nets):
    design = {'name': path, 'units': 1000, 'components': None, 'pins': {}, 'nets': {}}
    try:
        handle = open(path, errors='replace')
    except OSError as error:
        raise Unreadable(f'{path}: {error.strerror}')

    with handle:
        section = None
        statement = []
        routed = False
        for line in handle:
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'DESIGN' and len(words) > 1:
                    design['name'] = words[1]
                elif words[0] == 'UNITS' and len(words) > 3:
                    design['units'] = int(words[3])
                elif words[0] == 'COMPONENTS':
                    section = 'COMPONENTS'
                    design['components'] = {}
                elif words[0] == 'PINS':
                    section = 'PINS'
                elif words[0] == 'NETS' and with_nets:
                    section = 'NETS'
                elif words[0] in ('SPECIALNETS', 'NETS'):
                    section = 'SKIP'
                continue

            if line.startswith('END '):
                section = None
                statement = []
                routed = False
                if line.split()[1] == 'COMPONENTS' and not with_nets:
                    break
                continue
            if section == 'SKIP':
                continue

            # Routing of the current net
            if routed:
                if '+ USE ' in line:
                    statement.extend(line.split())
                if line.rstrip().endswith(';'):
                    close_net(design, statement)
                    statement = []
                    routed = False
                continue

            stripped = line.strip()
            if section == 'NETS' and stripped.startswith(ROUTING):
                routed = True
                if '+ USE ' in line:
                    statement.extend(line.split())
                if stripped.endswith(';'):
                    close_net(design, statement)
                    statement = []
                    routed = False
                continue

            statement.extend(stripped.split())
            if not stripped.endswith(';'):
                continue
            if statement and statement[0] == '-':
                if section == 'COMPONENTS':
                    design['components'][statement[1]] = (statement[2], placement(statement))
                elif section == 'PINS':
                    design['pins'][statement[1]] = statement
                elif section == 'NETS':
                    close_net(design, statement)
            statement = []

    if design['components'] is None:
        raise Unreadable(f'{path}: no COMPONENTS section')
    return design


def close_net(design, statement):
    if len(statement) < 2 or statement[0] != '-':
        return
    end = len(statement)
    for index, token in enumerate(statement):
        if token == '+':
            end = index
            break
    design['nets'][statement[1]] = (net_use(statement), connections(statement[2:end]))


# PORT REGISTERS
def port_directions(design):
    directions = {}
    for name, tokens in design['pins'].items():
        if 'SPECIAL' in tokens:
            continue
        for index, token in enumerate(tokens[:-1]):
            if token == 'DIRECTION':
                directions[name] = tokens[index + 1]
    return directions


def port_registers(design, masters, control_patterns):
    components = design['components']
    net_of = {}
    port_net = {}
    for net, (use, pairs) in design['nets'].items():
        if use in ('CLOCK', 'POWER', 'GROUND'):
            continue
        for instance, pin in pairs:
            if instance == 'PIN':
                port_net[pin] = net
            else:
                net_of.setdefault(instance, {})[pin] = net

    def kind(instance):
        master = components[instance][0]
        if masters[master]['class'] == 'BLOCK':
            return 'block'
        if master.startswith(SEQUENTIAL):
            return 'register'
        return 'logic'

    def direction(instance, pin):
        pins = masters[components[instance][0]]['pins']
        found = pins.get(pin) or pins.get(pin.replace('\\', ''))
        if found is None:
            raise Unreadable(f'pin {pin} of {instance} is not in the LEF of {components[instance][0]}')
        return found

    def sinks(net):
        return [(instance, pin) for instance, pin in design['nets'][net][1]
                if instance != 'PIN' and instance in components and direction(instance, pin) != 'OUTPUT']

    def drivers(net):
        return [(instance, pin) for instance, pin in design['nets'][net][1]
                if instance != 'PIN' and instance in components and direction(instance, pin) != 'INPUT']

    registers = {}
    walked = bare = 0
    for port, port_direction in sorted(port_directions(design).items()):
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in control_patterns):
            continue
        if port not in port_net:
            continue
        walked += 1
        found = 0
        forward = port_direction == 'INPUT'
        pending = [port_net[port]]
        seen = set()
        while pending:
            net = pending.pop()
            for instance, pin in (sinks(net) if forward else drivers(net)):
                role = kind(instance)
                if role == 'register':
                    registers.setdefault(instance, port)
                    found += 1
                if role != 'logic' or instance in seen:
                    continue
                seen.add(instance)
                for other_pin, other_net in net_of.get(instance, {}).items():
                    pin_direction = direction(instance, other_pin)
                    if pin_direction != ('INPUT' if forward else 'OUTPUT'):
                        pending.append(other_net)
        bare += found == 0
    return registers, walked, bare


# COMPARISON
def same_place(start, final, start_units, final_units):
    if start is None or final is None:
        return start == final
    return (start[0] * final_units == final[0] * start_units and start[1] * final_units == final[1] * start_units
            and start[2] == final[2])


def describe(place, units):
    if place is None:
        return 'unplaced'
    return f'({place[0] / units:g} {place[1] / units:g}) {place[2]}'


def compare(label, start, final, start_units, final_units):
    if final is None:
        return [f'MISS {label}: missing in the final DEF']
    misses = []
    if start[0] != final[0]:
        misses.append(f'MISS {label}: master {start[0]} became {final[0]}')
    if not same_place(start[1], final[1], start_units, final_units):
        misses.append(f'MISS {label}: placed at {describe(start[1], start_units)}, '
                      f'now at {describe(final[1], final_units)}')
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True)
    parser.add_argument('--final', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--control-port', nargs='*', default=[])
    parser.add_argument('--max-moved-pct', type=float, default=2.0)
    options = parser.parse_args()

    try:
        masters = read_lefs(options.lef)
        start = read_def(options.start, with_nets=True)
        final = read_def(options.final, with_nets=False)
        unknown = sorted({master for design in (start, final) for master, _ in design['components'].values()
                          if master not in masters})
        if unknown:
            raise Unreadable(f'{len(unknown)} masters without a LEF: {" ".join(unknown[:8])}')
        registers, walked, bare = port_registers(start, masters, options.control_port)
        if not registers:
            raise Unreadable(f'{options.start}: no port register found from {walked} data ports')
    except Unreadable as error:
        print(f'ERROR {error}')
        print(f'{options.start} frozen placement: FAILED')
        return 2

    level = start['name']
    start_cells, final_cells = start['components'], final['components']
    start_units, final_units = start['units'], final['units']
    misses = []

    # Macros and port registers
    macros = sorted(name for name, (master, _) in start_cells.items() if masters[master]['class'] == 'BLOCK')
    for name in macros:
        misses += compare(f'macro {name}', start_cells[name], final_cells.get(name), start_units, final_units)
    for name in sorted(registers):
        misses += compare(f'port register {name} (port {registers[name]})', start_cells[name],
                          final_cells.get(name), start_units, final_units)

    # Moved share
    # The start's instances that lie elsewhere or turned, over all of the start's instances. Fill, decap and
    # tap cells are left out, and so are macros, which are compared above. A removed instance is counted on
    # its own.
    counted = missing = displaced = turned = 0
    for name, (master, place) in start_cells.items():
        if master.startswith(PHYSICAL_ONLY) or masters[master]['class'] == 'BLOCK':
            continue
        counted += 1
        other = final_cells.get(name)
        if other is None:
            missing += 1
        elif not same_place(place, other[1], start_units, final_units):
            if place and other[1] and place[2] != other[1][2]:
                turned += 1
            else:
                displaced += 1
    if counted == 0:
        print(f'ERROR {options.start}: no instances besides fillers, decaps, taps and macros')
        print(f'{level} frozen placement: FAILED')
        return 2
    moved = displaced + turned
    share = 100.0 * moved / counted
    if share > options.max_moved_pct:
        misses.append(f'MISS moved share {share:.3f}% is above {options.max_moved_pct:g}% '
                      f'({moved} of {counted} instances)')

    print(f'FIGURE {level} macros_checked {len(macros)}')
    print(f'FIGURE {level} port_registers_checked {len(registers)}')
    print(f'FIGURE {level} data_ports_walked {walked}')
    print(f'FIGURE {level} data_ports_without_register {bare}')
    print(f'FIGURE {level} instances {counted}')
    print(f'FIGURE {level} moved {moved}')
    print(f'FIGURE {level} moved_elsewhere {displaced}')
    print(f'FIGURE {level} moved_turned {turned}')
    print(f'FIGURE {level} removed {missing}')
    print(f'FIGURE {level} moved_pct {share:.3f}')
    for line in misses:
        print(line)
    print(f'{level} frozen placement: {"FAILED" if misses else "PASSED"}')
    return 1 if misses else 0


if __name__ == '__main__':
    sys.exit(main())
