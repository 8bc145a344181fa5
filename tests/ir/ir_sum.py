#!/usr/bin/python3
import argparse
import json
import re
import sys

PERCENT = re.compile(r'(-?\d+(?:\.\d+)?)\s*%')


def level_drops(path):
    """The drop of each rail in percent, from a sign-off report, and the level's own worst figure."""
    with open(path) as report_file:
        report = json.load(report_file)
    if 'ir' in report.get('not_run', []):
        raise ValueError('the ir check was not run')
    check = report.get('checks', {}).get('ir')
    if check is None:
        raise ValueError('no ir check')
    figure = report.get('figures', {}).get('ir_drop_pct')
    if figure is None:
        figure = check.get('figures', {}).get('ir_drop_pct', {}).get('value')
    if figure is None:
        raise ValueError('no ir_drop_pct figure')

    # Each item of the check is a supply net; its text gives the net's drop.
    rails = {}
    for item in check.get('items', []):
        rail = item.get('name', '').split('/')[-1]
        found = PERCENT.search(item.get('text', ''))
        if rail and found:
            rails[rail] = float(found.group(1))

    # Rail figures that do not reach the level's own worst figure are read wrongly, and are not used.
    if rails and abs(max(rails.values()) - float(figure)) > 0.01:
        rails = {}
    return float(figure), rails


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--partition', required=True, help="the partition's sign-off report.json")
    parser.add_argument('--top', required=True, help="the top's sign-off report.json")
    parser.add_argument('--limit', type=float, default=3.0, help='drop per rail of both levels together, in percent')
    args = parser.parse_args()

    levels = {}
    misses = 0
    for name, path in (('partition', args.partition), ('top', args.top)):
        try:
            levels[name] = level_drops(path)
        except (OSError, ValueError, KeyError, TypeError) as error:
            print(f'MISS: {name} drop from {path}: {error}')
            misses += 1
            continue
        worst, rails = levels[name]
        shown = ', '.join(f'{rail} {drop:.3f}%' for rail, drop in sorted(rails.items())) or 'no rail figures'
        print(f'ok:   {name} drop from {path}: worst {worst:.3f}% ({shown})')
        print(f'FIGURE ir_drop_{name}_pct {worst:.3f}')

    # The drops of the two levels add on each rail. A rail that one level does not list is taken at that
    # level's worst figure.
    if len(levels) == 2:
        names = sorted(set(levels['partition'][1]) | set(levels['top'][1])) or ['worst']
        for rail in names:
            total = sum(rails.get(rail, worst) for worst, rails in levels.values())
            print(f'FIGURE ir_drop_sum_{rail}_pct {total:.3f}')
            if total > args.limit:
                print(f'MISS: {rail}: {total:.3f}% over both levels, limit {args.limit}%')
                misses += 1
            else:
                print(f'ok:   {rail}: {total:.3f}% over both levels, limit {args.limit}%')

    if misses:
        print(f'IR DROP SUM FAILED: {misses} misses')
        return 1
    print('IR DROP SUM PASSED')
    return 0


if __name__ == '__main__':
    sys.exit(main())
