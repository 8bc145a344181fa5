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

The picture is the routed top, drawn by `make doc-pictures` from the layout of run S4 in `runs/`; the
partitions are shown as their abstracts. `doc/pictures/str_carrier.png` shows the routed partition.

## Status

The design is **not signed off**. Both levels are routed to GDS at full size, and the whole sign-off has run
on each (runs S2 and S4 in `runs/first_full_pass.rst`). Setup is met at 709 ps at SS in both modes, and
the router, DRC and LVS checks are clean at both levels. What fails stands in `signoff/pending` and
`tests/pending`:

- static IR drop: 0.571% in the partition against its 0.5% share, and 3.32% at the top against its 2.5%, so
  3.9% in all against 3% per rail;
- hold at FF at the top: -2.9 ps on four decoder credit inputs, which flat timing across the levels also
  shows (-2.4 ps).

The RTL is frozen, with the outlines of `doc/plan.rst` (RTL freeze) held as goals. Known weaknesses: the
centroid is measured about the span's centre (tap 3.5) while the reset main tap is tap 4, which holds the
strobes about 0.03 symbol early in the model; the elastic buffer's two-pair fetch (`issue == 2`) is
believed unreachable, since the window refills one pair a cycle; a credits-run failure seen once in a
trial has not come back in 6,290 runs (`tb/README.rst`); the register port's `reg_clk` tree has 96 ps of
skew across its two clock gates, inside its 500 ps window; the layout flow's own hold estimate at FF reads
about 3 ps better than sign-off's at the top.

| target | specification | measured | run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, routed | 709 ps | setup slack +17.9 ps partition, +33.6 ps top | S2, S4 |
| Hold, FF and SS, routed | at least 0 | +7.7 ps partition; top -2.9 ps at FF (listed) | S2, S4 |
| Flat timing across the levels, SS and FF | met | setup met; hold -2.39 ps at FF (listed) | F1 |
| Static IR drop, both levels | at most 3% per rail | 0.571% + 3.32% = 3.9% (listed) | S2, S4, F1 |
| Link throughput (sustained workload) | at least 4,800 Msym/s | 4,849.1 Msym/s | S2 |
| Slowest carrier | at least 1,200 Msym/s | 1,211.9 Msym/s | S2 |
| Timing loop, NCO to NCO | at most 20 cycles | 15 | LT1 |
| LMS loop, tap write to tap write | at most 10 cycles | 9 | LT1 |
| Partition cells, synthesized (`EQ_TAPS` 8) | about 75,000, at most 150,000 | 93,552 synthesized, 117,028 placed | S2 |
| Top's own cells, synthesized | about 20,000, at most 40,000 | 4,937 | L2 |
| SLVT share | at most 25% of cells | 22.0% partition, 12.6% top | S2, T1 |
| Hold buffers | under 7% of cell area | 1.84% partition, 4.87% top | S2, T1 |
| Partition utilization | 62% | 61.99% at the floorplan, 68.9% routed | S2 |
| Channels between partitions | at most 12 um | 11.34 um | M2 |
| Clock skew at port registers, to the mean | 5% of the period (35.5 ps) | partition 9.4 ps; top within the window (clocks check passed), 20.2 ps at most from the mean of both levels | S2, S4, F1 |
| Router violations, DRC, LVS | none | 0, 0, clean at both levels | S2, S4 |
| Line and branch coverage | at least 90% | 99.8% and 97.5% (top bench) | S2, S4 |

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
