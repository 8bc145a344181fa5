#!/usr/bin/python3
"""Layers on which two layouts of one cell differ, by a flat XOR of each layer."""
import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument('--before', required=True)
parser.add_argument('--after', required=True)
parser.add_argument('--top', required=True)
parser.add_argument('--names', help='a layer properties file that names the layers')
arguments = parser.parse_args()

names = {}
if arguments.names:
    for layer, datatype, name in re.findall(r'<name>(\d+)\s*/\s*(\d+)\s+([^<]*)</name>', open(arguments.names).read()):
        names[(int(layer), int(datatype))] = name.strip()

layouts = []
for path in (arguments.before, arguments.after):
    layout = db.Layout()
    layout.read(path)
    if not layout.has_cell(arguments.top):
        sys.exit(f'{path} has no cell {arguments.top}')
    layouts.append(layout)

keys = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
changed = 0
print(f'{"layer":<24} {"area before (um2)":>18} {"area after (um2)":>17} {"XOR area (um2)":>15}')
for layer, datatype in keys:
    regions = []
    for layout in layouts:
        index = layout.find_layer(layer, datatype)
        top = layout.cell(arguments.top)
        region = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
        region.merged_semantics = True
        regions.append(region)
    difference = regions[0] ^ regions[1]
    if difference.is_empty():
        continue
    changed += 1
    dbu = layouts[0].dbu
    label = f'{layer}/{datatype} {names.get((layer, datatype), "")}'
    print(f'{label:<24} {regions[0].area() * dbu * dbu:18.3f} {regions[1].area() * dbu * dbu:17.3f} '
          f'{difference.area() * dbu * dbu:15.3f}')
print(f'{changed} of {len(keys)} layers differ')
