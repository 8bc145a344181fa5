# Herbertia-STR

Herbertia-STR is the symbol timing recovery and fractionally spaced equalizer of a four-carrier DVB-S2X
feeder-link gateway demodulator, between the channelizer and the LDPC decoder cluster. Each carrier takes
two complex 12-bit samples per 1.41 GHz clock (2.82 GS/s), steers two piecewise-parabolic Farrow
interpolators from a timing NCO under a Gardner loop with a tap-centroid term, equalizes the T/2 samples
with an 8-tap complex decision-directed LMS equalizer, and delivers up to one symbol per clock (100 Mbaud to
1.2 Gbaud). The top merges the four symbol streams onto a four-symbol-per-clock credit link to the
decoders. It is built in ASAP7 at 709 ps as one carrier partition (`str_carrier`) placed four times under
the top (`str_top`), with 16 SRAM macros.

![str_top routed](doc/pictures/str_top.png)

The picture is the routed top, drawn by `make doc-pictures` from the layout of run S9 in `runs/`; the
partitions are shown as their abstracts. `doc/pictures/str_carrier.png` shows the routed partition, and
`doc/pictures/str_carrier_drop.png` and `str_top_drop.png` the static drop of each level's VDD rail in
runs S7 and S9 (`make doc-drop-maps`).

## Status

Revision A0 is **signed off**: `signoff run` gives SIGNOFF PASS for `str_carrier` (run S7) and `str_top`
(run S9) in `func` and `shift` at SS, TT and FF, and flat timing across the levels and the IR sum of both
levels pass (F6). The partition's layout was built at a384d86 and the top's at db48d49. The layout runs
at a fixed thread count, and the landing checks' rebuild from a clean clone of 2d1e551 gave the same DEF
at both levels. Later commits change only the GDS redraw of shared cells (db48d49), not the DEF.
`signoff/pending` and `tests/pending` are empty.
The record of the closure is `runs/closure_a0.rst`.

Known weaknesses: the centroid is measured about the span's centre (tap 3.5) while the reset main tap is
tap 4, which holds the strobes about 0.03 symbol early in the model; a credits-run failure seen once in an
earlier trial is not reproduced and its cause is not known (`tb/README.rst`), although the bench now checks
credit conservation in every cycle and repeats a run from its printed seed; the register port's `reg_clk`
tree has 106 ps of skew across its two clock gates (F6), inside its 500 ps window. The window between setup
and hold at the decoder credit inputs is narrow across the levels (flat hold +3.1 ps at FF, flat setup
+8.2 ps at SS). The top's credit inputs get their last hold by a step after routing, since the layout
flow's timing before that step reads them several ps apart from sign-off. The elastic buffer's two-pair
fetch was proved unreachable and removed after RTL freeze (`doc/datapath.rst`).

Revision B0 (hold uncertainty 10 ps, data-net transition 100 ps) is in progress: its constraints, sign-off
configurations and ECO stages exist, and the ECO has run on both A0 levels (E2, E3). The B0 partition
passed every sign-off check but the record of its figures (S10, run without `--record`); the B0 top is
not signed off (`runs/b0_preview.rst`).

| target | specification | measured | run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, routed | 709 ps | setup slack +14.7 ps partition, +19.1 ps top | S7, S9 |
| Hold, FF and SS, routed | at least 0 | +5.3 ps partition, +2.3 ps top | S7, S9 |
| Flat timing across the levels, SS and FF | met | setup +8.2 ps, hold +3.1 ps | F6 |
| Static IR drop, both levels | at most 3% per rail | 0.27% + 2.24% = 2.51% VDD, 0.31% + 1.34% = 1.65% VSS | S7, S9, F6 |
| Link throughput (sustained workload) | at least 4,800 Msym/s | 4,849.1 Msym/s | S7 |
| Slowest carrier | at least 1,200 Msym/s | 1,211.9 Msym/s | S7 |
| Timing loop, NCO to NCO | at most 20 cycles | 15 | LT1 |
| LMS loop, tap write to tap write | at most 10 cycles | 9 | LT1 |
| Partition cells, synthesized (`EQ_TAPS` 8) | about 75,000, at most 150,000 | 92,168 synthesized, 117,541 placed | S7 |
| Top's own cells, synthesized | about 20,000, at most 40,000 | 4,935 | S9 |
| SLVT share | at most 25% of cells | 18.6% partition, 12.5% top | S7, S9 |
| Leakage at TT | not specified | 0.53 mW partition, 1.06 mW top | S7, S9 |
| Hold buffers | under 7% of cell area | 2.06% partition, 5.40% top | S7, S9 |
| Partition utilization | 62% | 61.99% at the floorplan, 68.7% routed (cells and macros) | S7 |
| Channels between partitions | at most 12 um | 11.34 um | M2 |
| Clock skew at port registers, to the mean | 5% of the period (35.5 ps) | partition 15.6 ps; top within the window (clocks check passed, 89.2 ps on the `reg_clk` port registers against 500 ps); 26.5 ps at most from the mean of both levels | S7, S9, F6 |
| Router violations, DRC, LVS | none | 0, 0, clean at both levels | S7, S9 |
| Line and branch coverage | at least 90% | 99.9% and 97.8% (top bench) | S9 |

The runs are listed in `runs/README.rst`. The partition measures 237.7 x 96.7 um and the top
300.9 x 435.8 um (1.45:1).

## Using it

The test command, which CI runs on every landing, is

    make ci

It runs the model checks, the unit and latency tests, the sign-off command's source checks of both levels
(`signoff run ... --only lock,design,bench,mutants,coverage`), the flow at full size through detailed
routing and GDS at both levels, the early sign-off of each placed layout, the equivalence check of each
placed netlist against the RTL, the floorplan and scan checks, the route check (router DRC and routed slack
against the pending lists), flat timing and clock skew across the levels, the scan shift and four-state
simulations and the layout metrics. An own check that fails is a listed miss only where `tests/pending`
names it. `make` rebuilds every result from the committed files, and `make signoff` runs the whole
sign-off of both levels, after which `make ir-sum` adds the two levels' drop.

The project needs the machine's tools: synthesis, the router, the simulator, the equivalence checker and
the `signoff` command, with OpenROAD-flow-scripts and the ASAP7 platform. `tools/README.rst` names them,
their versions and which one runs each step. Results go to `build/`, which is best made a link to a
scratch folder.

## Contents

| folder | what it holds |
|---|---|
| `doc/` | the plan (`plan.rst`), the interface (`interface.rst`), the carrier datapath (`datapath.rst`), the model note and the design review table |
| `rtl/` | the SystemVerilog RTL: `common/` wrappers, `carrier/` the partition, `top/` the top level, `models/` our SRAM models |
| `model/` | the bit-exact reference model and the case generator |
| `tb/` | the self-checking top-level testbench and its test plan |
| `tests/` | the case files, unit tests, the latency test and the project's own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout configuration and scripts by level |
| `tools/` | everything that names the tools |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | the run table and the record of each run that decided something |
