#!/usr/bin/python3
import json
import sys

# Writes the design description of revision D0: every source, bench file, case folder and the model from
# D0's copy of the sources, the core clock at the grade's period, the rest as the frozen description has it.
source, copy, flow_config, period, out = sys.argv[1:6]
sdcs = sys.argv[6:]
with open(source) as handle:
    design = json.load(handle)

design['files'] = [f'{copy}/{path}' for path in design['files']]
design['bench']['files'] = [f'{copy}/{path}' for path in design['bench']['files']]
design['bench']['data'] = [f'{copy}/{path}' for path in design['bench']['data']]
design['model'] = f'{copy}/{design["model"]}'
design['bench']['plusargs'] = [f'{entry} +cases={copy}/tests/cases/' for entry in design['bench']['plusargs']]
for clock in design['clocks']:
    if clock['port'] == 'clk':
        clock['period_ns'] = clock['target_ns'] = float(period)
design['flow']['config'] = flow_config
design['flow']['sdc'] = sdcs

with open(out, 'w') as handle:
    json.dump(design, handle, indent=2)
    handle.write('\n')
