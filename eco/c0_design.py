#!/usr/bin/python3
import json
import sys

# Writes the design description of a revision whose sources lie in a patched copy: every source, bench
# file, case folder and the model are taken from the copy, the rest is the frozen description's.
source, copy, flow_config, out = sys.argv[1:5]
sdcs = sys.argv[5:]
with open(source) as handle:
    design = json.load(handle)

design['files'] = [f'{copy}/{path}' for path in design['files']]
design['bench']['files'] = [f'{copy}/{path}' for path in design['bench']['files']]
design['bench']['data'] = [f'{copy}/{path}' for path in design['bench']['data']]
design['model'] = f'{copy}/{design["model"]}'
# The testbench reads the copy's cases, which the patched model wrote.
design['bench']['plusargs'] = [f'{entry} +cases={copy}/tests/cases/' for entry in design['bench']['plusargs']]
design['flow']['config'] = flow_config
design['flow']['sdc'] = sdcs

with open(out, 'w') as handle:
    json.dump(design, handle, indent=2)
    handle.write('\n')
