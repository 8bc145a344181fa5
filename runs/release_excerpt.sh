#!/bin/bash
# Excerpt of a release run's logs: CLONE is the release clone, LOGS the folder with the CI check's, make
# signoff's and make handoff's output (ci.log, signoff.log, handoff.log), and from release 1.2 D0's hand-off
# (handoff-d0.log) and the manifest and checksum checks (handoff-manifest*.log, layout-checksums*.log).
set -e
clone=$1
logs=$2
# The levels of the release: A0, B0, from release 1.1 C0 and from release 1.2 D0.
levels="str_carrier str_top str_carrier_b0 str_top_b0"
for revision in c0 d0; do
    if [ -f $clone/signoff/str_carrier_$revision.toml ]; then
        levels="$levels str_carrier_$revision str_top_$revision"
    fi
done
echo "Excerpt of the release run's logs, written by runs/release_excerpt.sh."
echo
echo "== CI check"
grep "^PASS\|^FAIL\|^MISS\|passed, " $logs/ci.log
echo
echo "== layouts (SHA-256 of results/6_final.def, first 16 digits)"
for level in $levels; do
    echo "$(sha256sum $clone/build/$level/results/6_final.def | cut -c1-16)  $level"
done
if [ -f $clone/build/str_carrier_c0/reports/eco.txt ]; then
    echo
    echo "== C0 ECO report of the partition"
    cat $clone/build/str_carrier_c0/reports/eco.txt
fi
for level in $levels; do
    echo
    echo "== signoff run signoff/$level.toml"
    grep "^FAIL\|^ERROR\|^figures:\|^SIGNOFF" $clone/build/signoff_$level.log | fold -w 110
    echo "time and memory: $(head -1 $clone/build/signoff_$level.memory)"
done
echo
echo "== constraint targets, flat timing, clock skew, IR sum and SRAM risk"
grep "TARGETS PASSED\|TARGETS FAILED\|^FLAT TIMING\|^CLOCK SKEW\|^IR DROP\|^FIGURE setup_wns\|^FIGURE hold_wns\|^FIGURE ir_drop_sum\|port registers outside\|^FIGURE sram_" \
    $logs/signoff.log
echo
echo "== hand-off"
grep "extraction: \|port path endpoints compared\|as it must\|files in\|^VIEW CHECK\|^FIGURE view_difference\|^FIGURE insertion_clk\|^FIGURE insertion_reg_clk" $logs/handoff.log
if [ -f $logs/handoff-d0.log ]; then
    echo
    echo "== hand-off of D0"
    grep "extraction: \|port path endpoints compared\|files in\|^VIEW CHECK\|^FIGURE view_difference" $logs/handoff-d0.log
fi
for log in manifest handoff-manifest handoff-manifest-d0; do
    if [ -f $logs/$log.log ]; then
        echo
        echo "== committed manifest against the hand-off ($log)"
        tail -3 $logs/$log.log
    fi
done
for log in layout-checksums layout-checksums-d0; do
    if [ -f $logs/$log.log ]; then
        echo
        echo "== $log"
        grep -v "^cd " $logs/$log.log
    fi
done
