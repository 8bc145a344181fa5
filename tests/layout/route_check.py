#!/usr/bin/python3
import fnmatch
import re
import sys
from pathlib import Path

# Reports of the routed level: the router's own DRC report, and the flow's timing of the routed database
# on extracted parasitics (setup and hold at SS, hold at FF).
TIMING = [
    ('final_timing.txt', 'setup wns (ps)', 'setup/func'),
    ('final_timing.txt', 'hold wns (ps)', 'hold/func'),
    ('final_timing_fast.txt', 'hold wns (ps)', 'hold/func'),
]


def pending_rows(path):
    rows = []
    if path.exists():
        for line in path.read_text().splitlines():
            if line.strip() and not line.startswith('#'):
                rows.append(line.split()[0])
    return rows


def listed(rows, level, check, item):
    for key in rows:
        parts = key.split(':')
        if not fnmatch.fnmatch(level, parts[0]):
            continue
        # The row names sign-off's check, or this check's own name, route.
        if len(parts) < 2 or not (fnmatch.fnmatch(check, parts[1]) or parts[1] == 'route'):
            continue
        if len(parts) < 3:
            return key
        # An item key names the corner last; the flow's reports name their own corners.
        pattern = parts[2] if parts[2].count('/') < 2 else parts[2].rsplit('/', 1)[0]
        if fnmatch.fnmatch(item, pattern):
            return key
    return None


def figure(text, name, path):
    match = re.search(r'^' + re.escape(name) + r'\s+(-?[0-9.]+)\s*$', text, re.M)
    if not match:
        raise SystemExit(f'FAIL {path}: no figure "{name}"')
    return float(match.group(1))


def main(level, reports, *pending):
    reports, rows = Path(reports), [row for path in pending for row in pending_rows(Path(path))]
    misses = 0

    drc = reports / '5_route_drc.rpt'
    if not drc.exists():
        raise SystemExit(f'FAIL {drc}: no router DRC report')
    markers = len(re.findall(r'^violation type:', drc.read_text(), re.M))
    print(f'FIGURE {level} router_violations {markers}')
    if markers:
        key = listed(rows, level, 'routing', 'rules')
        print(f'{"listed" if key else "MISS"} {level}: {markers} router DRC violations' + (f' ({key})' if key else ''))
        misses += key is None

    for name, label, item in TIMING:
        path = reports / name
        if not path.exists():
            raise SystemExit(f'FAIL {path}: no timing report')
        slack = figure(path.read_text(), label, path)
        print(f'FIGURE {level} {name} {label} {slack:.1f}')
        if slack < 0:
            key = listed(rows, level, 'slack', item)
            print(f'{"listed" if key else "MISS"} {level}: {item} {slack:.1f} ps in {name}' + (f' ({key})' if key else ''))
            misses += key is None

    print(f'{level} routed layout: {"FAILED" if misses else "PASSED"}')
    return 1 if misses else 0


if __name__ == '__main__':
    if len(sys.argv) < 4:
        raise SystemExit('usage: route_check.py LEVEL REPORTS_DIR PENDING_FILE...')
    sys.exit(main(*sys.argv[1:]))
