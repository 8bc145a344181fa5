from pathlib import Path

from str_carrier import Settings, signed

WIDTH = {'cfg': 10, 'smp': 12, 'sym': 16}


def write_hex(path, kind, values):
    width = WIDTH[kind]
    lines = [f'{len(values):0{width}x}'] + [f'{value:0{width}x}' for value in values]
    Path(path).write_text('\n'.join(lines) + '\n')


def read_hex(path):
    words = [int(line, 16) for line in Path(path).read_text().split()]
    count = words[0]
    if len(words) - 1 != count:
        raise ValueError(f'{path}: count {count} but {len(words) - 1} entries')
    return words[1:]


def symbol_word(symbol):
    yr, yi = symbol.y_on
    return symbol.step << 32 | (yi & 0xFFFF) << 16 | (yr & 0xFFFF)


def cfg_words(settings):
    return [offset << 32 | data for offset, data in settings.writes()]


def load_case(directory):
    directory = Path(directory)
    writes = [(word >> 32, word & 0xFFFFFFFF) for word in read_hex(directory / 'cfg.hex')]
    settings = Settings.from_writes(writes)
    samples = []
    for word in read_hex(directory / 'smp.hex'):
        for part in (0, 1):
            field = word >> (24 * part)
            samples.append((signed(field, 12), signed(field >> 12, 12)))
    expected = read_hex(directory / 'sym.hex')
    return settings, samples, expected
