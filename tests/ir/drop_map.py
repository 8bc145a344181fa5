#!/usr/bin/python3
"""Draws the static drop of one supply net from a sign-off run's pin voltages as a picture."""
import csv
import subprocess
import sys

# COLOURS
# From no drop (dark blue) through green and yellow to the level's share (red); over the share is white.
STOPS = [(0.0, (20, 30, 110)), (0.35, (30, 150, 200)), (0.6, (60, 190, 80)), (0.8, (240, 210, 40)),
         (1.0, (220, 40, 30))]


def colour(fraction):
    if fraction > 1.0:
        return (255, 255, 255)
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


def main():
    if len(sys.argv) != 6:
        sys.exit('usage: drop_map.py VOLTAGE_CSV SUPPLY_V SHARE_PCT CELL_UM OUT.png')
    path, supply, share, cell, out = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), float(sys.argv[4]), \
        sys.argv[5]
    ground = supply == 0.0
    points = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            points.append((float(row['X location']), float(row['Y location']), float(row['Voltage'])))
    if not points:
        sys.exit(f'{path}: no pin voltages')

    # Each picture cell shows the worst drop of the pins inside it.
    width = max(x for x, _, _ in points)
    height = max(y for _, y, _ in points)
    columns = int(width / cell) + 1
    rows = int(height / cell) + 1
    worst = [[None] * columns for _ in range(rows)]
    reference = 0.7 if ground else supply
    for x, y, volts in points:
        drop = volts if ground else supply - volts
        column, row = int(x / cell), int(y / cell)
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop
    limit = reference * share / 100.0

    pixels = bytearray()
    for row in reversed(range(rows)):
        for column in range(columns):
            drop = worst[row][column]
            pixels += bytes((235, 235, 235) if drop is None else colour(drop / limit))
    ppm = f'P6 {columns} {rows} 255\n'.encode() + bytes(pixels)
    subprocess.run(['convert', 'ppm:-', '-scale', '400%', out], input=ppm, check=True)
    peak = max(drop for line in worst for drop in line if drop is not None)
    print(f'{out}: {columns} x {rows} cells of {cell} um, worst {1000 * peak:.2f} mV against {1000 * limit:.2f} mV')


if __name__ == '__main__':
    main()
