#!/usr/bin/python3
import os
import subprocess
import sys
import threading
import time

THREADS = os.environ.get('THREADS', '8')

# CHECKS
# Each is a make target. A later check may need an earlier one's results (the top places the partition's
# abstract), so a failed layout step stops the steps that build on it.
CHECKS = [
    ('model', ['model-check'], []),
    ('unit', ['unit'], []),
    ('latency', ['latency'], []),
    ('elastic fetch proof', ['formal'], []),
    ('bench and coverage', ['bench'], []),
    ('carrier place', ['str_carrier-place'], []),
    ('carrier early', ['str_carrier-early'], ['carrier place']),
    ('carrier floorplan', ['str_carrier-check'], ['carrier place']),
    ('carrier route', ['str_carrier-finish', 'str_carrier-report-final'], ['carrier place']),
    ('carrier equivalence', ['str_carrier-equivalence'], ['carrier route']),
    ('carrier route check', ['route-check-str_carrier'], ['carrier route']),
    ('carrier views', ['str_carrier-views'], ['carrier route']),
    ('top place', ['str_top-place'], ['carrier views']),
    ('top early', ['str_top-early'], ['top place']),
    ('top floorplan', ['str_top-check'], ['top place']),
    ('top route', ['str_top-finish', 'str_top-report-final'], ['top place']),
    ('top equivalence', ['str_top-equivalence'], ['top route']),
    ('top route check', ['route-check-str_top'], ['top route']),
    ('reset crossings', ['reset-crossing-str_carrier', 'reset-crossing-str_top'], ['carrier route', 'top route']),
    ('reset-crossing check on a bad top', ['reset-crossing-bad'], ['carrier views', 'top place']),
    ('route check on a bad layout', ['route-check-bad'], []),
    ('level checks on bad inputs', ['level-checks-bad'], []),
    ('flat timing', ['flat-timing'], ['carrier route', 'top route']),
    ('clock skew across the levels', ['clock-skew'], ['carrier route', 'top route']),
    ('routed floorplans', ['floorplan-routed'], ['carrier route', 'top route']),
    ('simulation checks', ['sim-checks'], ['carrier route', 'top route']),
    ('layout metrics', ['layout-metrics'], ['carrier route', 'top route']),
    ('pictures', ['str_carrier-picture', 'str_top-picture'], ['carrier route', 'top route']),
    ('b0 carrier eco', ['str_carrier_b0-finish', 'str_carrier_b0-report-final', 'str_carrier_b0-views'],
     ['carrier route']),
    ('b0 carrier equivalence', ['str_carrier_b0-equivalence'], ['b0 carrier eco']),
    ('b0 top eco', ['str_top_b0-finish', 'str_top_b0-report-final'], ['b0 carrier eco', 'top route']),
    ('b0 top equivalence', ['str_top_b0-equivalence'], ['b0 top eco']),
    ('b0 reset crossings', ['reset-crossing-str_carrier_b0', 'reset-crossing-str_top_b0'],
     ['b0 carrier eco', 'b0 top eco']),
    ('b0 frozen placement and metrics', ['frozen-check', 'layout-metrics-b0'],
     ['b0 carrier eco', 'b0 top eco']),
    ('b0 flat timing', ['flat-timing', 'clock-skew', 'FLAT_REVISION=b0'], ['b0 carrier eco', 'b0 top eco']),
    ('b0 constraint targets', ['b0-targets', 'b0-targets-bad'], ['b0 carrier eco', 'b0 top eco']),
    ('c0 sources, model and unit tests', ['c0-source', 'c0-model-check', 'c0-unit'], []),
    ('c0 bench and coverage', ['c0-bench'], ['c0 sources, model and unit tests']),
    ('c0 carrier eco', ['str_carrier_c0-finish', 'str_carrier_c0-report-final', 'str_carrier_c0-views'],
     ['b0 carrier eco', 'c0 sources, model and unit tests']),
    ('c0 carrier equivalence', ['str_carrier_c0-equivalence'], ['c0 carrier eco']),
    ('c0 top', ['str_top_c0-finish', 'str_top_c0-report-final'], ['c0 carrier eco', 'b0 top eco']),
    ('c0 top equivalence', ['str_top_c0-equivalence'], ['c0 top']),
    ('c0 reset crossings', ['reset-crossing-str_carrier_c0', 'reset-crossing-str_top_c0'], ['c0 carrier eco', 'c0 top']),
    ('c0 frozen placement and metrics', ['frozen-check-c0', 'layout-metrics-c0'], ['c0 carrier eco', 'c0 top']),
    ('c0 flat timing', ['flat-timing', 'clock-skew', 'FLAT_REVISION=c0'], ['c0 carrier eco', 'c0 top']),
    ('c0 constraint targets', ['b0-targets', 'TARGET_REVISION=c0'], ['c0 carrier eco', 'c0 top']),
    ('released layouts byte for byte', ['layout-checksums'],
     ['carrier route', 'top route', 'b0 carrier eco', 'b0 top eco', 'c0 carrier eco', 'c0 top']),
    ('hand-off views', ['handoff'], ['b0 carrier eco', 'b0 top eco', 'c0 carrier eco', 'c0 top']),
    ('hand-off manifest', ['handoff-manifest'], ['hand-off views']),
]

# REVISION D0
# The grade's own layout needs no other layout, so its chain runs beside the one above. Both chains take
# the patched copies, which are made once ahead of them. The D0 partition is built at the 8 threads of its
# first full pass. No step of one chain names a level of the other: two make runs on one level race each
# other (both once routed the D0 top when the first chain's pictures took every level).
SOURCES = ('c0 and d0 sources', ['c0-source', 'd0-source'], [])
D0_CHECKS = [
    ('d0 model and latency', ['d0-model-check', 'd0-latency'], ['c0 and d0 sources']),
    ('d0 bench and coverage', ['d0-bench'], ['c0 and d0 sources']),
    ('d0 carrier place', ['str_carrier_d0-place', 'FLOW_THREADS=8'], ['c0 and d0 sources']),
    ('d0 carrier route', ['str_carrier_d0-finish', 'str_carrier_d0-report-final', 'FLOW_THREADS=8'],
     ['d0 carrier place']),
    ('d0 carrier floorplan', ['str_carrier_d0-check'], ['d0 carrier place']),
    ('d0 listed miss on a turned macro', ['floorplan-listed-bad'], ['d0 carrier place']),
    ('d0 carrier early', ['str_carrier_d0-early'], ['d0 carrier place']),
    ('d0 carrier equivalence', ['str_carrier_d0-equivalence'], ['d0 carrier route']),
    ('d0 carrier route check', ['route-check-str_carrier_d0'], ['d0 carrier route']),
    ('d0 carrier views', ['d0-carrier-views'], ['d0 carrier route']),
    ('d0 top place', ['str_top_d0-place'], ['d0 carrier views']),
    ('d0 top route', ['str_top_d0-finish', 'str_top_d0-report-final'], ['d0 top place']),
    ('d0 top floorplan', ['str_top_d0-check'], ['d0 top place']),
    ('d0 top early', ['str_top_d0-early'], ['d0 top place']),
    ('d0 top equivalence', ['str_top_d0-equivalence'], ['d0 top route']),
    ('d0 top route check', ['route-check-str_top_d0'], ['d0 top route']),
    ('d0 reset crossings', ['reset-crossing-str_carrier_d0', 'reset-crossing-str_top_d0'],
     ['d0 carrier route', 'd0 top route']),
    ('d0 simulation checks', ['sim-checks-d0', 'CHECKS_BUILD=build/checks_d0'], ['d0 top route']),
    ('d0 constraint targets', ['b0-targets', 'TARGET_REVISION=d0'], ['d0 carrier views', 'd0 top route']),
    ('d0 constraint targets on a bad period', ['d0-targets-bad'], ['d0 constraint targets']),
    ('d0 layout metrics', ['layout-metrics-d0'], ['d0 top route']),
    ('d0 pictures', ['str_carrier_d0-picture', 'str_top_d0-picture'], ['d0 top route']),
    ('d0 layouts byte for byte', ['layout-checksums-d0'], ['d0 top route']),
    ('d0 hand-off views', ['handoff-d0'], ['d0 top route']),
    ('d0 hand-off manifest', ['handoff-manifest-d0'], ['d0 hand-off views']),
]


def run_chain(checks, failed, passed, lock):
    for name, targets, needs in checks:
        with lock:
            blocked = [need for need in needs if need in failed]
        if blocked:
            print(f'FAIL {name}: not run, it needs {", ".join(needs)}', flush=True)
            with lock:
                failed.append(name)
            continue
        start = time.time()
        result = subprocess.run(['make', '--no-print-directory', f'THREADS={THREADS}', *targets])
        seconds = time.time() - start
        with lock:
            if result.returncode == 0:
                print(f'PASS {name} ({seconds:.0f} s)', flush=True)
                passed.append(name)
            else:
                print(f'FAIL {name} ({seconds:.0f} s)', flush=True)
                failed.append(name)


def main():
    failed, passed = [], []
    lock = threading.Lock()
    run_chain([SOURCES], failed, passed, lock)
    grade = threading.Thread(target=run_chain, args=(D0_CHECKS, failed, passed, lock))
    grade.start()
    run_chain(CHECKS, failed, passed, lock)
    grade.join()
    print(f'{len(passed)} passed, {len(failed)} failed')
    if failed:
        print('failed: ' + ', '.join(failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
